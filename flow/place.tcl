source flow/common.tcl
source flow/scan.tcl
source flow/reports.tcl

load_stage floorplan
read_constraints constraints/$top.func.sdc
apply_dont_use
set_layer_parasitics
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25

# A partial blockage holds the cells in the band below the SRAM row to part of their usual
# density, since the channels' wires turn there. With 65% cells in that band the router still
# had 1,153 of its 1,582 violations there after pass 5 (route-3c); held to 45%, 174 of 1,013
# (route-3d).
set srams [macro_insts $sram_master]
if {[info exists sram_band_density] && [llength $srams]} {
  set row_bottom [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] yMin}]]
  set core [[block] getCoreArea]
  set band [odb::dbBlockage_create [block] [$core xMin] [expr {$row_bottom - [dbu $sram_band_height]}] [$core xMax] $row_bottom]
  $band setMaxDensity [expr {100.0 * $sram_band_density}]
}

# The same along the edge with the pins, where hold repair later puts its buffers beside the pin
# registers. Placed to the usual density there, that band held 158 hold buffers in 10 x 15 um
# at the threshold and register-bus pins, and 177 of the router's 200 violations after pass 15
# (make-part-1).
if {[info exists pin_band_density]} {
  set core [[block] getCoreArea]
  set pin_band [odb::dbBlockage_create [block] [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [dbu $pin_band_height]}]]
  $pin_band setMaxDensity [expr {100.0 * $pin_band_density}]
}

if {![info exists place_options]} { set place_options {} }
global_placement -density $place_density -timing_driven {*}$place_options
# the legalizer takes any blockage as a full one
if {[info exists band]} { odb::dbBlockage_destroy $band }
if {[info exists pin_band]} { odb::dbBlockage_destroy $pin_band }

stitch_chains $scan_groups $scan_band
repair_tie_fanout -separation 0.5 [join $tie_lo /]
repair_tie_fanout -separation 0.5 [join $tie_hi /]

# Ties for the SRAMs' constant pins, one for each run of sram_tie_fanout pins along the edge.
# Split one a pin, the 64 write-mask ties of each SRAM crowded the band below its channel's
# mouth, and each drew its own wire up the channel: 316 of the router's 434 violations left in
# clean-part-1 lay among them in one 10 um tile. One tie for all 64 pins gave 355 ps of slew on
# its 320 fF of pins.
foreach sram [macro_insts $sram_master] {
  set tied {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[$other isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend tied [list [[$inst getMaster] getName] $y $iterm $net $inst $x]
      }
    }
  }
  set index 0
  set kept_master ""
  foreach item [lsort -index 0 [lsort -integer -index 1 $tied]] {
    lassign $item master y iterm net tie x
    if {$index % $sram_tie_fanout == 0 || $master ne $kept_master} {
      set kept $net
      set kept_master $master
      set index 0
      $tie setLocation [expr {$x - [dbu [expr {$sram_channel / 2}]]}] \
        [expr {[[$sram getBBox] yMin] - [dbu $sram_mouth_gap]}]
    } else {
      reconnect $iterm $kept
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
    incr index
  }
}

check_constraints

# Data nets are repaired to a tighter slew than the sign-off limit, as margin for later
# revisions. scan_en is released from its case analysis meanwhile, or its tree is skipped.
proc repair_nets {} {
  global repair_buffers_dont_use repair_slew_ps max_slew_ps
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  set buffers [get_lib_cells -quiet [lmap pattern $repair_buffers_dont_use {string cat */ $pattern}]]
  if {[llength $buffers]} { set_dont_use $buffers }
  repair_design -slew_margin [expr {int(ceil(100.0 * (1 - double($repair_slew_ps) / $max_slew_ps)))}]
  if {[llength $buffers]} { unset_dont_use $buffers }
  apply_dont_use
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
}

buffer_ports -buffer_cell $port_buffer
repair_nets

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement

# legalizing moves buffers off the partitions and SRAMs, and timing repair resizes drivers
repair_nets
check_legal

save_stage place
report_stage place
