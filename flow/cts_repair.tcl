source flow/common.tcl
source flow/reports.tcl
source flow/clock.tcl

# The tree's repairs run in a session of their own. On the top, repair_design crashed in the
# session that had built the trunk (a segfault in dbNetwork::findFlatDbNet) and ran clean on the
# same database read again.
load_stage cts_tree
set ::clock_tree_built 1
read_constraints constraints/$top.func.sdc
apply_dont_use
set_layer_parasitics
set_routing_layers -signal M2-$max_layer -clock $clock_layers
estimate_parasitics -placement

# Hold is repaired on the shift paths as well: scan_en is let free, and its own paths, which
# are constant in both modes, are left out.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design -slew_margin [expr {int(ceil(100.0 * (1 - double($repair_slew_ps) / $max_slew_ps)))}]
repair_timing -setup -setup_margin $setup_margin_ps
repair_hold $hold_margin_ps cts
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_legal

save_stage cts
report_stage cts
report_clock_tree cts
