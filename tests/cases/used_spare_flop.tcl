# Used spare flop for scripts/recovery_removal.tcl and scripts/pin_slack.tcl, made from a good routed
# database
#
#   run through the flow's run target with GOOD_DB and BAD_DB set (make layout-bad-used-spare)
#
# The Q of spare_08_04_flop drives the A input of its group's inv_a, as half of a fix would, while
# its clock, reset and scan enable stay on the group's tie net spare_08_04_lo_a. The flop is then no
# free spare, and its reset and scan enable are held at a constant.

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set prefix spare_08_04
set flop [$block findInst ${prefix}_flop]
set load [$block findInst ${prefix}_inv_a]
if {$flop eq "NULL" || $load eq "NULL"} {
  utl::error FLW 997 "Used spare flop: no ${prefix}_flop or ${prefix}_inv_a in $::env(GOOD_DB)"
}

# The spare cells and their tie nets are do-not-touch, as the layout leaves them.
$flop setDoNotTouch 0
$load setDoNotTouch 0
set tie [[$load findITerm A] getNet]
$tie setDoNotTouch 0

set net [odb::dbNet_create $block ${prefix}_flop_q]
[$flop findITerm Q] connect $net
[$load findITerm A] disconnect
[$load findITerm A] connect $net

set held [lmap pin {CLK RESET_B SCE} {[[$flop findITerm $pin] getNet] getName}]
utl::info FLW 998 "Used spare flop: [$flop getName] Q drives [$load getName] A, CLK RESET_B SCE on $held"
write_db $::env(BAD_DB)
