# Core reset release trees, after global placement

# Each release flop of the core reset synchronizer drives one reset group of about 2,000 flops
# through the test bypass mux. The placer's repair would string these loads on a serial chain,
# so each group gets a balanced tree of fanout 8 here, rooted at the centre of its sinks, and the
# tree is kept out of later repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::root_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::branch_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
source [file join [file dirname [info script]] buffer_tree.tcl]

set release_names {}
foreach inst [$block getInsts] {
  if {[string match {u_core_reset.release_q*} [$inst getName]]} {
    lappend release_names [$inst getName]
  }
}
set release_flops [lmap name [lsort -dictionary $release_names] {$block findInst $name}]
if {[llength $release_flops] == 0} {
  utl::error FLW 951 "No release flops of u_core_reset found"
}

set group 0
foreach release $release_flops {
  # The release flop drives the test bypass mux, whose output is the group's reset.
  set bypass "NULL"
  foreach iterm [[[$release findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set bypass [$iterm getInst]
    }
  }
  if {$bypass eq "NULL" || [is_buffer $bypass]} {
    utl::error FLW 952 "[$release getName] drives no bypass mux"
  }
  set group_net [[output_iterm $bypass] getNet]
  set sinks [collect_sinks $group_net]

  # Release flop and mux at the centre of the group
  lassign [centroid $sinks] x y
  foreach inst [list $release $bypass] {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
  }

  set depth [tree_depth [llength $sinks]]
  set name "reset_tree_${group}"
  set root_net [tree_buffer $::root_master $name $sinks $group_net]
  build_level $sinks $depth $root_net $name $::branch_master $::leaf_master
  $group_net setDoNotTouch 1
  [[$release findITerm Q] getNet] setDoNotTouch 1
  utl::info FLW 953 "Reset tree $group: [llength $sinks] sinks in $depth levels below the root"
  incr group
}

# Leaf sizes
# A leaf drives at most eight reset pins a few tens of um apart, and the reset releases with
# over 5 ns of recovery slack, so the leaves need no more drive than the scan_en tree's buffers.
# Each takes the smallest size that keeps its pins 0.25 ns inside the 1.0 ns transition limit.
estimate_parasitics -placement
set leaf_slew 0.75
set leaves_resized 0
foreach inst [$block getInsts] {
  if {![string match {reset_tree_*} [$inst getName]] || [$inst getMaster] ne $::leaf_master} {
    continue
  }
  foreach size {1 2 4} {
    replace_cell [$inst getName] sg13g2_buf_$size
    if {[worst_load_slew $inst] <= $leaf_slew} {
      break
    }
  }
  if {[[$inst getMaster] getName] ne [$::leaf_master getName]} {
    incr leaves_resized
  }
}
utl::info FLW 955 "Reset trees: $leaves_resized leaves resized below [$::leaf_master getName]"

# The trees are built by hand, so the repairs must leave them as they are.
foreach inst [$block getInsts] {
  if {[string match {reset_tree_*} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match {reset_tree_*} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 954 "Reset trees: $::buffer_tree_count buffers"
