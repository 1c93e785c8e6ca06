source flow/common.tcl
source flow/reports.tcl
source flow/clock.tcl
source flow/port_registers.tcl

# Threshold-voltage ECO on the routed database.
#
# The kit's three flavours of each cell (LVT, RVT and SLVT) share one layout but for their implant
# layers: the cell LEFs differ only in those layers (compared for all 212 cells), so swapping a
# cell for its twin of another flavour changes neither a pin nor a wire, and the routed database
# stays routed. The repairs before the detailed route worked on estimated parasitics; here the
# routed layout is extracted as the final stage extracts it, and on those parasitics:
#
# - setup: cells on paths under vt_setup_target at the slow corner go one flavour faster
#   (RVT to LVT, LVT to SLVT), each kept only if no path through it comes under vt_hold_floor at
#   any corner (or under its hold slack before, where that was lower);
# - clock gates: a gate whose enable still misses setup goes one flavour faster, judged on the
#   whole design (below);
# - data slew: the drivers of pins over vt_slew_target at the slow corner go one flavour faster,
#   under the same hold guard;
# - hold: cells on paths under vt_hold_target at any corner, the launching register included, go
#   one flavour slower (SLVT to LVT, LVT to RVT), each kept only if no path through it comes under
#   vt_setup_floor (or under its setup slack before, where that was lower);
# - clock: where a path still misses hold, a buffer on its launching clock that the capturing
#   clock does not share and that clocks no register on a port path goes one flavour slower,
#   judged on the whole design (below).
#
# Data swaps leave clock cells alone. A data swap is judged by the slack on the pins of the
# swapped cell, which is the worst slack of the paths through it; swaps that change the input
# capacitance seen by the driver ahead are judged again on the full timing after each round. A
# setup round tries every cell of each path under the target, a hold round at most one cell a
# path, and each phase stops when a round keeps none or after vt_rounds rounds. The final stage
# then reads the routed database with these swaps made (flow/vt_apply.tcl).

set dir [stage_dir vt_eco]
load_kit
read_db $out/route/route.odb
set ::clock_tree_built 1
read_constraints constraints/$top.func.sdc
set_layer_parasitics

# settings, with the level's own where it gives them
foreach {name value} [list vt_setup_target 0.0 vt_setup_floor 10.0 vt_hold_target $hold_margin_ps \
                        vt_hold_floor 5.0 vt_slew_target [expr {$max_slew_ps - 5.0}] vt_rounds 12 \
                        vt_paths 5000 vt_slvt_share 0.20] {
  if {![info exists $name]} { set $name $value }
}

puts "vt_eco: [rename_nets_apart] nets renamed apart from instances of the same name"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $dir/vt_eco.spef
foreach corner {slow fast} { read_spef -corner $corner $dir/vt_eco.spef }
# the port delays' reference register picked again, on the extracted parasitics (see the clock
# phase below)
read_constraints constraints/$top.func.sdc

proc timing_line {label} {
  global vt_hold_target max_slew_ps
  set line [format "vt_eco: %s: setup %.1f ps, hold %.1f ps (fast) %.1f ps (slow), %d endpoints under %.1f ps of hold, %d slew violations" \
    $label [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow] \
    [hold_endpoints_under $vt_hold_target] $vt_hold_target [sta::max_slew_violation_count]]
  puts $line
  return $line
}

# the flavour ladder, slowest first
set ladder {R L SL}
proc flavour_of {master} {
  if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base tag]} { return [list $base $tag] }
  return {}
}
# the twin one step faster (+1) or slower (-1), or "" where there is none
proc twin {inst step} {
  global ladder
  set parts [flavour_of [[$inst getMaster] getName]]
  if {![llength $parts]} { return "" }
  lassign $parts base tag
  set index [expr {[lsearch -exact $ladder $tag] + $step}]
  if {$index < 0 || $index >= [llength $ladder]} { return "" }
  set name ${base}_ASAP7_75t_[lindex $ladder $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return [expr {[[$inst getMaster] getType] ne "CORE"}]
}

# worst setup (max) or hold (min) slack over a cell's pins
proc cell_slack {inst kind} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# the standard cells on a path's data part, from its startpoint on
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $cells $inst] < 0 && ![clock_cell $inst]} { lappend cells $inst }
  }
  return $cells
}

# read all paths before any swap: a swap makes the tool's path objects stale (a crash in a trial)
proc paths_cells {paths} { return [lmap path $paths {path_cells $path}] }

set swaps {}
# SLVT cells, held under vt_slvt_share of the standard cells (the specification's limit is 25%)
set slvt_cells 0
set std_cells 0
foreach inst [[block] getInsts] {
  set parts [flavour_of [[$inst getMaster] getName]]
  if {![llength $parts]} continue
  incr std_cells
  if {[lindex $parts 1] eq "SL"} { incr slvt_cells }
}
set round_swaps {}
proc try_swap {inst step guard floor} {
  global swaps round_swaps slvt_cells std_cells vt_slvt_share
  set name [twin $inst $step]
  if {$name eq ""} { return 0 }
  set to_slvt [string match *_SL $name]
  set from_slvt [string match *_SL [[$inst getMaster] getName]]
  if {$to_slvt && $slvt_cells + 1 > $vt_slvt_share * $std_cells} { return 0 }
  set old [[$inst getMaster] getName]
  set before [cell_slack $inst $guard]
  replace_cell [$inst getName] $name
  set after [cell_slack $inst $guard]
  if {$after < min($floor, $before)} {
    replace_cell [$inst getName] $old
    return 0
  }
  lappend round_swaps [list $inst $old $name $guard [expr {min($floor, $before)}]]
  incr slvt_cells [expr {$to_slvt - $from_slvt}]
  return 1
}

# After each round the timing is found again in full, and each of the round's swaps is judged
# again on it: in a trial, incremental timing after many swaps read setup 700 ps worse than a
# fresh session on the same database did. A swap that no longer passes its guard is undone.
proc end_round {label} {
  global swaps round_swaps slvt_cells
  set before [worst_slack -max -corner slow]
  sta::find_timing_cmd 1
  set undone 0
  foreach swap $round_swaps {
    lassign $swap inst old name guard floor
    if {[cell_slack $inst $guard] >= $floor} {
      lappend swaps [list [$inst getName] $old $name]
      continue
    }
    replace_cell [$inst getName] $old
    incr slvt_cells [expr {[string match *_SL $old] - [string match *_SL $name]}]
    incr undone
  }
  set round_swaps {}
  if {$undone} { sta::find_timing_cmd 1 }
  puts [format "vt_eco: %s: setup %.1f ps incrementally, %.1f ps in full; %d swaps undone on the full timing" \
    $label $before [worst_slack -max -corner slow] $undone]
  return $undone
}

set lines [list [timing_line "routed layout, extracted"]]
set counts [dict create setup 0 slew 0 hold 0]

# setup at the slow corner: one flavour faster, guarded by hold
for {set round 0} {$round < $vt_rounds} {incr round} {
  set kept 0
  foreach cells [paths_cells [find_timing_paths -path_delay max -corner slow -slack_max $vt_setup_target \
                  -group_path_count $vt_paths -endpoint_path_count 1 -sort_by_slack]] {
    foreach inst $cells {
      if {[try_swap $inst 1 min $vt_hold_floor]} { incr kept }
    }
  }
  incr kept [expr {-[end_round "setup round $round"]}]
  dict incr counts setup $kept
  puts "vt_eco: setup round $round: $kept cells one flavour faster"
  if {!$kept} break
}

# A clock gate's enable is checked against the gate's own clock pin, which sits near the root of
# its branch, so a path into an enable can miss setup where every data cell is already SLVT (the
# top's deq_ready paths). There the gate itself goes one flavour faster, which also shortens its
# setup time; that moves its whole branch earlier, so it is judged on the whole design: kept only
# if the worst setup slack at the slow corner improves and no more endpoints miss hold.
proc clock_gate_endpoints {target} {
  set gates {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $target -group_path_count 1000 -endpoint_path_count 1] {
    set iterm [lindex [sta::sta_to_db_pin [get_property $path endpoint]] 0]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $gates $inst] < 0} { lappend gates $inst }
  }
  return $gates
}
dict set counts gate 0
for {set round 0} {$round < $vt_rounds} {incr round} {
  set kept 0
  foreach gate [clock_gate_endpoints $vt_setup_target] {
    set name [twin $gate 1]
    if {$name eq ""} continue
    set old [[$gate getMaster] getName]
    set setup_before [worst_slack -max -corner slow]
    set hold_before [hold_endpoints_under 0.0]
    replace_cell [$gate getName] $name
    sta::find_timing_cmd 1
    if {[worst_slack -max -corner slow] > $setup_before && [hold_endpoints_under 0.0] <= $hold_before} {
      lappend swaps [list [$gate getName] $old $name]
      incr kept
    } else {
      replace_cell [$gate getName] $old
      sta::find_timing_cmd 1
    }
  }
  dict incr counts gate $kept
  puts "vt_eco: clock gate round $round: $kept gates one flavour faster"
  if {!$kept} break
}
lappend lines [timing_line "setup swaps"]

# data slew at the slow corner: the driver one flavour faster, guarded by hold
proc slew_drivers {target} {
  set drivers {}
  foreach inst [[block] getInsts] {
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
      if {[get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "INF" || $slew <= $target} continue
      set net [[lindex [sta::sta_to_db_pin $pin] 0] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [lsearch -exact $drivers [$iterm getInst]] < 0} { lappend drivers [$iterm getInst] }
      }
    }
  }
  return $drivers
}
for {set round 0} {$round < $vt_rounds} {incr round} {
  set kept 0
  foreach inst [slew_drivers $vt_slew_target] {
    if {![clock_cell $inst] && [try_swap $inst 1 min $vt_hold_floor]} { incr kept }
  }
  incr kept [expr {-[end_round "slew round $round"]}]
  dict incr counts slew $kept
  puts "vt_eco: slew round $round: $kept drivers one flavour faster"
  if {!$kept} break
}
lappend lines [timing_line "slew swaps"]

# hold at either corner: one flavour slower, guarded by setup
for {set round 0} {$round < $vt_rounds} {incr round} {
  set kept 0
  foreach cells [paths_cells [find_timing_paths -path_delay min -slack_max $vt_hold_target \
                  -group_path_count $vt_paths -endpoint_path_count 1 -sort_by_slack]] {
    foreach inst $cells {
      if {[try_swap $inst -1 max $vt_setup_floor]} { incr kept; break }
    }
  }
  incr kept [expr {-[end_round "hold round $round"]}]
  dict incr counts hold $kept
  puts "vt_eco: hold round $round: $kept cells one flavour slower"
  if {!$kept} break
}
lappend lines [timing_line "hold swaps"]

# Hold where no data cell is left to slow: the launching clock one flavour slower. A path's launch
# and capture clocks are traced up the tree in the database; the buffers on the launch side only
# are the candidates, nearest the register first. Such a swap delays every register below the
# buffer, so it is judged on the whole design: it is kept only if the sum of hold shortfalls under
# vt_hold_target falls, the worst setup slack at the slow corner stays at or above
# min(vt_setup_floor, its value before), and the clock transition at the buffer's sinks stays
# within vt_clock_slew_ps at the slow corner (or its value before, where that was higher).
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}
# the clock cells above a register's clock pin, nearest first: each cell's clock input is its
# CLK, clk (a partition) or A pin
proc clock_input {inst} {
  foreach name {CLK clk A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}
proc clock_chain {inst} {
  set chain {}
  set iterm [clock_input $inst]
  while {$iterm ne ""} {
    set driver [clock_driver $iterm]
    if {$driver eq "" || [lsearch -exact $chain $driver] >= 0} break
    lappend chain $driver
    set iterm [clock_input $driver]
  }
  return $chain
}
proc pin_inst {pin} {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$iterm eq "" || $iterm eq "NULL"} { return "" }
  return [$iterm getInst]
}
# the sum of hold shortfalls under the target, with what lies under 0 ps counted
# vt_clock_negative_weight times more, so that a swap that clears real misses wins over one that
# only lifts endpoints inside the margin
proc hold_shortfall {target} {
  global vt_clock_negative_weight
  set sum 0.0
  foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set sum [expr {$sum + $target - $slack + $vt_clock_negative_weight * max(0.0, -$slack)}]
  }
  return $sum
}
proc sink_clock_slew {inst} {
  set worst 0.0
  set net [[$inst findITerm Y] getNet]
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} continue
    set mterm [[$sink getMTerm] getName]
    foreach pin [get_pins -of_objects [sta::find_instance [[$sink getInst] getName]]] {
      if {![string match "*/$mterm" [get_full_name $pin]]} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "INF" && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}
# Registers on port paths must stay near the mean clock arrival (sign-off's port skew: 5% of the
# period at ASAP7), and a chain of launch buffers taken one flavour slower each moved a dequeue
# lane's skid registers 106 ps late in make-signoff-5. So a buffer whose subtree clocks a port
# register is never a candidate.
proc clocks_port_register {buffer} {
  global port_registers
  set todo [list [[$buffer findITerm Y] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} continue
      set inst [$sink getInst]
      if {[dict exists $port_registers [$inst getName]]} { return 1 }
      if {[is_register $inst] && ![string match ICG* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
      }
    }
  }
  return 0
}
set port_registers [port_registers]
puts "vt_eco: [dict size $port_registers] registers on port paths, kept out of the clock phase"

if {![info exists vt_clock_slew_ps]} { set vt_clock_slew_ps 60.0 }
if {![info exists vt_clock_negative_weight]} { set vt_clock_negative_weight 10.0 }
if {![info exists vt_clock_tries]} { set vt_clock_tries 150 }
# each clock round takes about ten minutes at the top (a full timing update for each try), and
# the third kept few in a trial (71, 51, then 8 swaps)
if {![info exists vt_clock_rounds]} { set vt_clock_rounds 3 }
dict set counts clock 0
set port_clock {}
# the constraints read again first, so that the port delays sit at the mean arrival as it now is
read_constraints constraints/$top.func.sdc
sta::find_timing_cmd 1
set cost [hold_shortfall $vt_hold_target]
set clock_setup_start [worst_slack -max -corner slow]
for {set round 0} {$round < $vt_clock_rounds} {incr round} {
  set start [clock seconds]
  set kept 0
  set tried 0
  set round_clock_swaps {}
  # the launch-side buffers of each failing path, worst path first, each buffer once a round
  set candidates {}
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count $vt_paths -endpoint_path_count 1 -sort_by_slack] {
    set launch [pin_inst [get_property $path startpoint]]
    set capture [pin_inst [get_property $path endpoint]]
    if {$launch eq "" || $capture eq ""} continue
    set capture_chain [clock_chain $capture]
    foreach buffer [clock_chain $launch] {
      if {[lsearch -exact $capture_chain $buffer] >= 0} break
      if {![string match BUF* [[$buffer getMaster] getName]] || [lsearch -exact $candidates $buffer] >= 0} continue
      if {[dict exists $port_clock $buffer]} continue
      if {[clocks_port_register $buffer]} {
        dict set port_clock $buffer 1
        continue
      }
      lappend candidates $buffer
    }
  }
  foreach buffer $candidates {
    if {$tried >= $vt_clock_tries} break
    set name [twin $buffer -1]
    if {$name eq ""} continue
    incr tried
    set old [[$buffer getMaster] getName]
    set setup_before [worst_slack -max -corner slow]
    set slew_before [sink_clock_slew $buffer]
    replace_cell [$buffer getName] $name
    sta::find_timing_cmd 1
    set new_cost [hold_shortfall $vt_hold_target]
    set setup_after [worst_slack -max -corner slow]
    set slew_after [sink_clock_slew $buffer]
    if {$new_cost < $cost - 0.5 && $setup_after >= min($vt_setup_floor, $setup_before) \
          && $slew_after <= max($vt_clock_slew_ps, $slew_before)} {
      lappend swaps [list [$buffer getName] $old $name]
      lappend round_clock_swaps [list $buffer $old $name]
      set cost $new_cost
      incr kept
    } else {
      replace_cell [$buffer getName] $old
      sta::find_timing_cmd 1
    }
  }
  # The port delays are set at the registers' mean clock arrival, which the constraints pick
  # when they are read (sign-off's at_mean_arrival), so a session that slows clock buffers keeps
  # timing the ports against the register it picked before. In a trial (vt8) the session read
  # setup +1.8 ps where a fresh one read -34.1 ps: the mean had moved 37 ps later. So the
  # constraints are read again after each round, and the round's swaps are undone, last first,
  # while the worst setup slack stays under min(vt_setup_floor, its value before the phase).
  read_constraints constraints/$top.func.sdc
  sta::find_timing_cmd 1
  set undone 0
  while {[worst_slack -max -corner slow] < min($vt_setup_floor, $clock_setup_start) && [llength $round_clock_swaps]} {
    lassign [lindex $round_clock_swaps end] buffer old name
    set round_clock_swaps [lrange $round_clock_swaps 0 end-1]
    replace_cell [$buffer getName] $old
    set swaps [lrange $swaps 0 end-1]
    read_constraints constraints/$top.func.sdc
    sta::find_timing_cmd 1
    incr undone
    incr kept -1
  }
  set cost [hold_shortfall $vt_hold_target]
  dict incr counts clock $kept
  puts [format "vt_eco: clock round %d: %d of %d launch buffers one flavour slower (%d undone on the constraints read again), hold shortfall %.1f ps, setup %.1f ps (%d s)" \
    $round $kept $tried $undone $cost [worst_slack -max -corner slow] [expr {[clock seconds] - $start}]]
  puts "vt_eco: clock round $round: [dict size $port_clock] launch buffers left alone above port registers"
  if {!$kept} break
}
lappend lines [timing_line "clock swaps"]

# swaps undone in later rounds leave no trace here: the list has each cell's last master
set final_masters [dict create]
set first_masters [dict create]
foreach swap $swaps {
  lassign $swap name old new
  if {![dict exists $first_masters $name]} { dict set first_masters $name $old }
  dict set final_masters $name $new
}
set changed 0
set file [open $dir/reports/vt_eco.swaps w]
puts $file "# cell, master in the routed layout, master after the ECO, separated by single spaces (written by flow/vt_eco.tcl)"
dict for {name new} $final_masters {
  if {[dict get $first_masters $name] eq $new} continue
  puts $file "$name [dict get $first_masters $name] $new"
  incr changed
}
close $file
set file [open $dir/reports/vt_eco.rpt w]
puts $file [join $lines \n]
puts $file "swaps kept: setup [dict get $counts setup], clock gates [dict get $counts gate], slew [dict get $counts slew], hold [dict get $counts hold], clock [dict get $counts clock]; cells changed $changed"
close $file
puts "vt_eco: $changed cells changed flavour"

# Extraction drops the router's patches from this database (a trial that wrote it had thousands
# of corner-spacing hits and 9 wires missing from the GDS), so it is not written: flow/vt_apply.tcl
# makes the same swaps on the routed database as the router left it.
report_stage vt_eco none
set file [open $dir/reports/vt_eco.figures a]
puts $file "vt_cells_changed $changed"
close $file
