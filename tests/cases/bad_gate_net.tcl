# Bad gate net for scripts/gate_slew.tcl, made from a good routed database
#
#   run through the flow's run target with GOOD_DB and BAD_DB set (make layout-bad-gate-net)
#
# The flip-flops of two more copies of one entry's gate join the first copy's net, so that one
# sg13g2_slgcp_1 drives eight clock pins on the wire of three copies, over the five that the
# copies are held to.

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set stem u_context_table.g_quadrant\[0\].g_entry\[0\].u_entry.u_clock_gate.u_cell
# The flow keeps the clock network out of its repairs.
set target [[[$block findInst $stem] findITerm GCLK] getNet]
$target setDoNotTouch 0
foreach index {1 2} {
  set copy [$block findInst ${stem}_copy_$index]
  set net [[$copy findITerm GCLK] getNet]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $target
    }
  }
}
set loads [llength [lsearch -all -inline -not [lmap iterm [$target getITerms] {$iterm isInputSignal}] 0]]
utl::info FLW 991 "Bad gate net: [$target getName] drives $loads clock pins"
write_db $::env(BAD_DB)
