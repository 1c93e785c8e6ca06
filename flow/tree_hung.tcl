# The top's clock tree: the partition pins and the clock gates come off the port's tree before it
# is built and are hung on it after, each by a chain of buffers at the arrival it needs
# (procedures in flow/block_clock.tcl). Sourced by flow/cts.tcl in place of the plain tree.
source flow/block_clock.tcl

set blocks {}
if {[info exists block_clock_pin]} { set blocks [detach_block_clocks $block_clock_pin] }
# Clock gates hung by hand (flow/block_clock.tcl): the trees below them are built as trees of
# their own, in the same run as the clock ports' trees, and the gates are off the port's tree.
set gates {}
set clock_nets {}
if {[info exists gate_clock_buffer]} {
  set gates [clock_gates_on $clock_gate_port]
  move_gates_to_banks $gates
  detailed_placement
  set clock_nets [gated_nets [gate_insts]]
  detach_gate_clocks $gates
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend clock_nets [[[[block] findBTerm [get_full_name $port]] getNet] getName]
    }
  }
  set clock_nets [list -clk_nets $clock_nets]
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets \
  {*}$cts_options {*}$clock_nets
detailed_placement

# long leaf wires get their own buffers, on the port's tree and the gates' trees, before the
# gates and blocks are hung by their measured arrivals
if {[info exists clock_leaf_reach]} {
  set roots [list [[[block] findBTerm $block_clock_port] getNet]]
  foreach gate $gates { lappend roots [[$gate findITerm GCLK] getNet] }
  repair_clock_leaves $roots $clock_leaf_buffer $clock_leaf_reach
  detailed_placement
}

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints constraints/$top.func.sdc
estimate_parasitics -placement
if {[llength $gates]} {
  attach_gate_clocks $gates $clock_gate_port $gate_clock_buffer $gate_clock_stages
  read_constraints constraints/$top.func.sdc
  estimate_parasitics -placement
}
if {[llength $blocks]} {
  attach_block_clocks $blocks $block_clock_pin $block_clock_port $block_clock_buffer $block_clock_view \
    [free_register_mean $block_clock_port]
  # the port budgets count from the tree's mean arrival, so the constraints are read again
  read_constraints constraints/$top.func.sdc
  estimate_parasitics -placement
}
