source flow/common.tcl
source flow/reports.tcl
source flow/clock.tcl

load_stage place
read_constraints constraints/$top.func.sdc
apply_dont_use
set_layer_parasitics
set_routing_layers -signal M2-$max_layer -clock $clock_layers
estimate_parasitics -placement

# SRAM channels. An input net shared by several SRAMs was routed straight across the SRAM row,
# where neither horizontal layer is free, and overflowed there. Each such pin gets a buffer of
# its own below the mouth of its channel. Cells put right at the mouth crowded the gcells where
# the channel's wires turn, so they keep a few rows away.
set shared {}
foreach sram [macro_insts $sram_master] {
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set srams {}
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} { lappend srams [$other getInst] }
    }
    if {[llength [lsort -unique $srams]] > 1} { lappend shared $iterm }
  }
}
foreach iterm $shared {
  set sram [$iterm getInst]
  foreach pin [get_pins -of_objects [get_cells [$sram getName]]] {
    if {[get_property $pin lib_pin_name] eq [[$iterm getMTerm] getName]} break
  }
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $sram_pin_buffer -load_pins $pin -buffer_name sram_input -net_name sram_input \
    -location [list [expr {[um $x] - $sram_channel / 2}] [expr {[um [[$sram getBBox] yMin]] - $sram_mouth_gap}]]
}
puts "cts: [llength $shared] shared SRAM inputs buffered at their channels"

# Cells that placement left beside the SRAM row, on nets of an SRAM further along it (tie cells
# and repair buffers among them), move to the mouth of that SRAM's channel for the same reason.
set moved 0
foreach sram [macro_insts $sram_master] {
  set row_bottom [[$sram getBBox] yMin]
  set mouth_y [expr {$row_bottom - [dbu $sram_mouth_gap]}]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
      lassign [$inst getLocation] cell_x cell_y
      if {$cell_y < $row_bottom || abs($cell_x - $x) < [dbu [expr {$sram_channel + 1.0}]]} continue
      $inst setLocation [expr {$x - [dbu [expr {$sram_channel / 2}]]}] $mouth_y
      incr moved
    }
  }
}
puts "cts: $moved cells beside the SRAM row moved to the channels"

# Each SRAM clock pin lies at the far end of its channel, which has no rows. Its gate is moved
# to the channel's mouth and sized up to drive the channel alone; left where placement put it,
# an ICGx1 gave 490 ps of slew, and the tree was padded to that latency everywhere. The wire up
# the channel is drawn at double width, as its resistance alone took the pin to 90 ps.
set srams [macro_insts $sram_master]
if {[llength $srams]} { create_ndr -name sram_clock -width $sram_clock_width -spacing $sram_clock_spacing }
foreach sram $srams {
  set box [$sram getBBox]
  foreach name $sram_clock_pins {
    set pin [$sram findITerm $name]
    foreach iterm [[$pin getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set gate [$iterm getInst]
      $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
      lassign [$pin getAvgXY] found x y
      $gate setLocation [expr {$x - [dbu $sram_channel]}] [expr {[$box yMin] - [dbu 1.0]}]
      assign_ndr -ndr sram_clock -net [[$pin getNet] getName]
    }
  }
}
detailed_placement

if {![info exists cts_options]} { set cts_options {} }
if {[info exists clock_tree_script]} {
  # a level whose tree hangs some sinks by hand builds it in a script of its own
  source $clock_tree_script
} else {
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets \
    {*}$cts_options
  detailed_placement
  # port budgets count from the mean arrival of the built tree, so the constraints are read again
  set ::clock_tree_built 1
  read_constraints constraints/$top.func.sdc
  estimate_parasitics -placement
}
report_stage cts_tree
report_clock_tree cts_tree

save_stage cts_tree
