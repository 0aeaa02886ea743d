# Functional ECO on release 1.0's routed block: the receive ports' idle flag
#
# The changed registers' cones come from the new synthesized netlist (the cone step's file). Each
# cone gate that the routed block already has, with the same function on the same nets, is reused,
# and the rest are added beside the pins that they join. The old cone gates that nothing reads any
# longer are removed, the new flops join their scan chains, and only the new cells move and only
# the nets that they touch are routed again.

# Design, both corners
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
source $::env(ECO_SCRIPTS)/changed_registers.tcl
source $::env(ECO_CONES)

# The east outputs' hold budget takes our early clock off at the slow corner only, so the session
# reads the constraints as at the fast corner, as the release's repair stage did.
set ::env(SIGNOFF_ROLE) fast
set ::clock_tree_built 1
read_sdc -mode func $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set_mode shift
foreach corner {slow fast} {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set_mode func

# Parasitics at each corner, scaled from the kit's nominal rules as sign-off does
proc read_corner_parasitics {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef ${stem}_nominal.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" ${stem}_nominal.spef > ${stem}_$corner.spef
    read_spef -corner $corner ${stem}_$corner.spef
    read_spef -corner shift_$corner ${stem}_$corner.spef
  }
  file delete ${stem}_nominal.spef
}
read_corner_parasitics $::env(RESULTS_DIR)/eco_before
read_sdc -mode shift [file join [file dirname $::env(CONSTRAINTS_SDC)] shift.sdc]

# Worst slack and failing ends of each mode and side
proc report_modes {stage} {
  puts "ECO $stage: [llength [[ord::get_db_block] getInsts]] instances"
  foreach mode {func shift} {
    foreach side {max min} {
      set scenes [get_scenes -modes $mode]
      set failing [llength [find_timing_paths -scenes $scenes -path_delay $side -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 0.0]]
      set path [lindex [find_timing_paths -scenes $scenes -path_delay $side -sort_by_slack] 0]
      puts [format "ECO %s %s %s: worst %.3f ns, %d ends failing" $stage $mode $side [get_property $path slack] $failing]
    }
  }
  report_check_types -max_slew -max_capacitance -violators -digits 3
}
report_modes before

# Cells as routed, by name, to tell the new, resized and moved ones afterwards
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Netlist helpers
proc is_edge {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# A net and the nets that buffers or even numbers of inverters copy it to carry one signal, so
# gates are compared on the net at the head of the copies. Timing repair left such chains in the
# scan links too.
proc is_inverter {inst} {
  return [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
}

proc head_net {net} {
  set head $net
  set inverted 0
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {[is_inverter $inst]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    if {!$inverted} {
      set head $net
    }
  }
  return $head
}

proc copies_of {net {inverted 0}} {
  set nets [expr {$inverted ? {} : [list $net]}]
  foreach iterm [sinks_of $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend nets {*}[copies_of [[$inst findITerm X] getNet] $inverted]
    } elseif {[is_inverter $inst]} {
      lappend nets {*}[copies_of [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $nets
}

proc function_of {master_name} {
  regsub {_[0-9]+$} $master_name {} function
  return $function
}

# Inputs that may swap without changing the function: the plain inputs of a gate (A to D) and the
# numbered inputs of one AND or OR term (A1 and A2). A multiplexer's inputs never swap.
proc input_groups {function inputs} {
  set groups [dict create]
  foreach {pin net} $inputs {
    if {[string match *mux* $function] || [string match *_N $pin]} {
      set group $pin
    } elseif {[regexp {^[A-D]$} $pin]} {
      set group plain
    } else {
      regsub {[0-9]+$} $pin {} group
    }
    dict lappend groups $group $net
  }
  dict for {group nets} $groups {
    dict set groups $group [lsort $nets]
  }
  return $groups
}

# The clock, reset and scan enable trees are dont_touch, so a pin joins them with that lifted
# for the connection only.
proc connect_pin {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "ECO: net $name exists already"
  }
  return $net
}

# New flops, each with a sibling: a changed flop of the block on the same clock and reset
set added {}
set scan_siblings [dict create]
set mapped [dict create]
foreach row $cone_registers {
  lassign $row name master pins
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  set sibling ""
  foreach other $cone_registers {
    lassign $other other_name - other_pins
    if {[$block findInst $other_name] ne "NULL" && [dict get $other_pins CLK] eq [dict get $pins CLK]
        && [dict get $other_pins RESET_B] eq [dict get $pins RESET_B]} {
      set sibling [$block findInst $other_name]
      break
    }
  }
  if {$sibling eq ""} {
    utl::error FLW 971 "ECO: no flop of the block shares the clock and reset of $name"
  }
  set flop [odb::dbInst_create $block [$sibling getMaster] $name]
  set q [new_net [dict get $pins Q]]
  [$flop findITerm Q] connect $q
  dict set mapped [dict get $pins Q] $q
  dict set scan_siblings $name $sibling
  lappend added $flop
}

# Nets at the cone edges
foreach {name edge} $cone_edges {
  if {[dict exists $mapped $name]} {
    continue
  }
  if {[lindex $edge 0] eq "port"} {
    set net [[$block findBTerm [lindex $edge 1]] getNet]
  } else {
    lassign $edge - inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 972 "ECO: cone edge $inst_name is not in the routed block"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set net [new_net eco_$inst_name.$pin]
      [$inst findITerm $pin] connect $net
    }
  }
  dict set mapped $name [head_net $net]
}

# Cone gates in order from the edges: buffers pass their input through, a gate that the block has
# on the same nets is reused, and any other is added.
set reused 0
set pending [dict keys $cone_cells]
while {[llength $pending]} {
  set waiting {}
  foreach name $pending {
    lassign [dict get $cone_cells $name] master_name pins
    set master [[ord::get_db] findMaster $master_name]
    set inputs {}
    set output ""
    set ready 1
    foreach {pin net} $pins {
      if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
        set output [list $pin $net]
      } elseif {[dict exists $mapped $net]} {
        lappend inputs $pin [dict get $mapped $net]
      } else {
        set ready 0
      }
    }
    if {!$ready} {
      lappend waiting $name
      continue
    }
    lassign $output output_pin output_net

    if {[regexp {^sg13g2_buf} $master_name]} {
      dict set mapped $output_net [dict get $inputs A]
      continue
    }

    set match ""
    if {[llength $inputs]} {
      foreach copy [copies_of [lindex $inputs 1]] {
        foreach iterm [sinks_of $copy] {
          set candidate [$iterm getInst]
          if {[function_of [[$candidate getMaster] getName]] ne [function_of $master_name]} {
            continue
          }
          set candidate_inputs {}
          foreach {pin net} $inputs {
            set other [[$candidate findITerm $pin] getNet]
            lappend candidate_inputs $pin [expr {$other eq "NULL" ? "" : [head_net $other]}]
          }
          set function [function_of $master_name]
          set same [expr {[input_groups $function $candidate_inputs] eq [input_groups $function $inputs]}]
          if {$same} {
            set match $candidate
            break
          }
        }
        if {$match ne ""} {
          break
        }
      }
    }
    if {$match ne ""} {
      dict set mapped $output_net [head_net [[$match findITerm $output_pin] getNet]]
      incr reused
      continue
    }

    regsub -all {_} $name {} number
    set gate [odb::dbInst_create $block $master eco_$number]
    foreach {pin net} $inputs {
      connect_pin [$gate findITerm $pin] $net
    }
    set net [new_net eco_net_$number]
    [$gate findITerm $output_pin] connect $net
    dict set mapped $output_net $net
    lappend added $gate
  }
  if {[llength $waiting] == [llength $pending]} {
    utl::error FLW 973 "ECO: cone gates [lrange $waiting 0 4] never get their inputs"
  }
  set pending $waiting
}

# Registers onto their new next state, and the old cones swept where nothing reads them
set dead_nets {}
set lost_pins [dict create]
foreach row $cone_registers {
  lassign $row name - pins
  set flop [$block findInst $name]
  set d [$flop findITerm D]
  set next [dict get $mapped [dict get $pins D]]
  set old [$d getNet]
  if {$old ne "NULL" && [head_net $old] eq $next} {
    continue
  }
  $d disconnect
  connect_pin $d $next
  if {$old ne "NULL"} {
    lappend dead_nets $old
    dict set lost_pins [$old getName] 1
  }
}

set removed {}
while {[llength $dead_nets]} {
  set net [lindex $dead_nets end]
  set dead_nets [lrange $dead_nets 0 end-1]
  if {[llength [sinks_of $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[is_edge $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$iterm isInputSignal] && ![$other isSpecial]} {
        lappend dead_nets $other
        dict set lost_pins [$other getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
utl::info FLW 974 "ECO: [llength $added] cells added, $reused cone gates reused, [llength $removed] removed"
foreach name $removed {
  utl::info FLW 975 "ECO: removed $name"
}

# Scan
# Each new flop goes into its sibling's chain right after it, so the chain grows by one.
proc scan_next {flop} {
  foreach net [copies_of [[$flop findITerm Q] getNet]] {
    foreach iterm [sinks_of $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
    }
    if {[llength [$net getBTerms]]} {
      return [lindex [$net getBTerms] 0]
    }
  }
  return ""
}

dict for {name sibling} $scan_siblings {
  set flop [$block findInst $name]
  set next [scan_next $sibling]
  if {$next eq ""} {
    utl::error FLW 976 "ECO: the scan chain after [$sibling getName] is not found"
  }
  set link [[$sibling findITerm Q] getNet]
  if {[$next getTypeName] eq "dbITerm"} {
    dict set lost_pins [[$next getNet] getName] 1
  }
  $next disconnect
  $next connect [[$flop findITerm Q] getNet]
  connect_pin [$flop findITerm SCD] $link
}

# Chain lengths, counted from each changed chain's scan output back to its input
proc chain_length {port} {
  set net [head_net [[[ord::get_db_block] findBTerm $port] getNet]]
  set length 0
  while {[set driver [driver_of $net]] ne ""} {
    incr length
    set net [head_net [[[$driver getInst] findITerm SCD] getNet]]
  }
  return $length
}

set chains [dict create]
dict for {name sibling} $scan_siblings {
  set next [scan_next [$block findInst $name]]
  while {[$next getTypeName] eq "dbITerm"} {
    set next [scan_next [$next getInst]]
  }
  regexp {\[([0-9]+)\]} [$next getName] - chain
  foreach row $cone_registers {
    if {[lindex $row 0] eq $name} {
      dict set chains $chain [list [$next getName] [dict get [lindex $row 2] CLK]]
    }
  }
}
dict for {chain row} $chains {
  lassign $row port clock
  utl::info FLW 977 "Scan chain $chain on $clock: [chain_length $port] flops"
}

# Placement
# Each new cell starts at the mean of the cells that it connects to, taken twice so that cells
# between new cells settle too.
proc connected_center {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {!$count} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $added {
    set center [connected_center $inst]
    if {$center ne ""} {
      $inst setLocation {*}$center
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    utl::error FLW 978 "ECO: [$inst getName] connects to no placed cell"
  }
}

# Clock, reset and scan enable of the new flops
# A new flop takes each of the three from the nearest flop whose net comes from the same root as
# its sibling's and has room for one more sink under the library's fanout limit of 8.
set fanout_limit 8
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1" && [dict exists $routed_cells [$inst getName]]} {
    lappend flops $inst
  }
}
dict for {name sibling} $scan_siblings {
  set flop [$block findInst $name]
  set nearest {}
  foreach other $flops {
    lappend nearest [list [distance $flop $other] $other]
  }
  set nearest [lsort -integer -index 0 $nearest]
  foreach pin {CLK RESET_B SCE} {
    set root [head_net [[$sibling findITerm $pin] getNet]]
    set chosen ""
    foreach row $nearest {
      set net [[[lindex $row 1] findITerm $pin] getNet]
      if {[llength [sinks_of $net]] < $fanout_limit && [head_net $net] eq $root} {
        set chosen $net
        break
      }
    }
    if {$chosen eq ""} {
      utl::error FLW 981 "ECO: no $pin net of [$sibling getName]'s root has room for $name"
    }
    connect_pin [$flop findITerm $pin] $chosen
    utl::info FLW 982 "ECO: $name/$pin on [$chosen getName]"
  }
}

# New and resized cells are legalized with every other cell locked.
proc place_changed {reference} {
  set unchanged {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $reference $name] && [dict get $reference $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
}
place_changed $routed_cells

# Hold
# The release meets hold with the layout's margin at every end, so an end below it now lies on a
# path that the change made. Each gets a delay cell in front of its pin, and nothing else is padded.
proc pad_hold {} {
  set padded 0
  for {set round 1} {$round <= 4} {incr round} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
                    -group_path_count 200 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin direction] eq "input"} {
        dict set ends [get_full_name $pin] $pin
      }
    }
    if {![dict size $ends]} {
      break
    }
    dict for {name pin} $ends {
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name eco_hold -net_name eco_hold
      incr padded
    }
  }
  utl::info FLW 983 "ECO: delay cells in front of $padded hold ends"
}

# Routing of every net on a new, resized or moved cell and of every net that lost a pin
proc route_changed {reference lost_pins stage} {
  set block [ord::get_db_block]
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $reference $name] && [dict get $reference $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    utl::info FLW 980 "ECO $stage: changed $name [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $lost_pins {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 979 "ECO $stage: $changed cells new, resized or moved, [dict size $touched] nets routed anew"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$stage.rpt

  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    place_changed $reference
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  }
}

proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Repair of the change alone
# Every release cell is held as it is, so the repair may buffer a net that the change loads and
# size the new cells, but never resizes a release cell. Without this it took the shift-mode delay
# cell after a reset pin for a slow buffer and swapped it, which cost shift removal 0.18 ns.
proc repair_change {reference} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $reference [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_design -slew_margin 10
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_pin_swap -verbose
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# Design rules and setup on the new nets, hold, then the first route
repair_change $routed_cells
pad_hold
place_changed $routed_cells
set_propagated_clock [all_clocks]
route_changed $routed_cells [dict keys $lost_pins] first

# Second round on the routed nets' own parasitics, where the first left a slew, load or timing miss
read_corner_parasitics $::env(RESULTS_DIR)/eco_first
report_modes first
set misses [llength [find_timing_paths -path_delay min_max -slack_max 0.0 -group_path_count 10 -endpoint_path_count 1]]
incr misses [sta::max_slew_violation_count]
incr misses [sta::max_capacitance_violation_count]
if {$misses} {
  set routed [snapshot]
  global_route -start_incremental
  repair_change $routed_cells
  pad_hold
  place_changed $routed
  route_changed $routed {} second
}

# Fill and supplies
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_corner_parasitics $::env(RESULTS_DIR)/eco_after
report_modes after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
