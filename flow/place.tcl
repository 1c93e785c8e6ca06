source flow/common.tcl
source flow/scan.tcl
source flow/reports.tcl

load_stage floorplan
read_constraints constraints/$top.func.sdc
apply_dont_use
set_layer_parasitics
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25

if {![info exists place_options]} { set place_options {} }
global_placement -density $place_density -timing_driven {*}$place_options

stitch_chains $scan_groups $scan_band
repair_tie_fanout -separation 0.5 [join $tie_lo /]
repair_tie_fanout -separation 0.5 [join $tie_hi /]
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
