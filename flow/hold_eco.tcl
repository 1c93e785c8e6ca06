source flow/common.tcl
source flow/reports.tcl
source flow/clock.tcl
source flow/port_registers.tcl

# Hold ECO on the routed database after the threshold-voltage swaps. The swaps leave some paths
# under the hold target at FF where no data cell can go one flavour slower (make-signoff-4: 7
# endpoints at -7.3 ps, mostly input ports into their registers). Those endpoints get hold buffers
# on the extracted parasitics, the changed nets are routed again, and the rest of the routing
# stands. HOLD_ECO_PHASE: extract (one session, since extraction drops the router's patches from
# the session's database) or repair. HOLD_ECO_ROUND: 1 on the threshold-voltage ECO's database, 2
# on round 1's. The second round reads a fresh extraction of the first one's routing, because the
# repair's own view was optimistic on a path whose nets it had not touched (make-signoff-5b: one
# input port path at +8.4 ps there, -0.2 ps on the final extraction, and -0.5 ps when the same
# database and parasitics were loaded again in a session of their own).

set dir [stage_dir hold_eco]
set phase $::env(HOLD_ECO_PHASE)
set round $::env(HOLD_ECO_ROUND)
if {$round ni {1 2}} { error "hold_eco: HOLD_ECO_ROUND is '$round' (1 or 2)" }
set input [expr {$round == 1 ? "$out/vt_eco/vt_eco.odb" : "$dir/round_1.odb"}]
set output [expr {$round == 1 ? "$dir/round_1.odb" : "$dir/hold_eco.odb"}]
set spef $dir/round_$round.spef
# The repair reads the new and rerouted nets on placement estimates, so it keeps a margin of 8 ps
# (with 4 ps, make-signoff-5a left one input port path at -0.6 ps on sign-off's extraction).
foreach {name value} {hold_eco_margin_ps 8.0 hold_eco_slew_ps 120.0 \
                       hold_eco_slew_setup_ps 15.0 hold_eco_slew_buffer BUFx8_ASAP7_75t_L hold_eco_skew_ps 45.0 \
                       hold_eco_endpoint_buffer HB4xp67_ASAP7_75t_R hold_eco_endpoint_setup_ps 60.0} {
  if {![info exists $name]} { set $name $value }
}

load_kit
read_db $input
set ::clock_tree_built 1
puts "hold_eco: [rename_nets_apart] nets renamed apart from instances of the same name"
read_constraints constraints/$top.func.sdc

if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  exit
}
if {$phase ne "repair"} { error "hold_eco: HOLD_ECO_PHASE is '$phase' (extract or repair)" }

proc timing_line {label} {
  global dir hold_eco_margin_ps
  set line [format "hold_eco: %s: setup %.1f ps, hold %.1f ps (fast) %.1f ps (slow), %d endpoints under %.1f ps of hold" \
    $label [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow] \
    [hold_endpoints_under $hold_eco_margin_ps] $hold_eco_margin_ps]
  puts $line
  set file [open $dir/reports/hold_eco.rpt a]
  puts $file $line
  close $file
}

# Nets made by the repair get placement estimates; the others keep the extraction.
apply_dont_use
set_layer_parasitics
set_routing_layers -signal M2-$max_layer -clock $clock_layers
foreach {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $spef }
# the port delays' reference register picked again, on the extracted parasitics
read_constraints constraints/$top.func.sdc
if {$round == 1} { file delete -force $dir/reports/hold_eco.rpt }
timing_line "round $round, routed, extracted"

# the layout before: each net's pins, each cell's place
proc net_signature {net} {
  set terms [lmap iterm [$net getITerms] {$iterm getName}]
  lappend terms {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $terms]
}
set nets_before {}
foreach net [[block] getNets] {
  if {![$net isSpecial]} { dict set nets_before [$net getName] [net_signature $net] }
}
set cells_before {}
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental

# Port skew. Sign-off holds every register on a port path within 5% of the period (58.8 ps) of the
# mean clock arrival, and make-signoff-5a left two such registers late at SS: the first register
# of a scan chain (a dequeue skid register) 68.5 ps after the mean, behind two levels of far-load
# leaf buffers, and a drop report register 59 ps after it, behind one such level and a leaf
# buffer. A port register more than hold_eco_skew_ps after the mean at SS takes its clock from the
# input of the leaf buffer that drives it, and a buffer left without loads is removed. Trunk, drop
# and pad buffers are never skipped, so each register stays below its own clock gate.
set skew_ports [port_registers 1]
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set skew_skipped {}
set skew_moved 0
dict for {pin corners} $clock_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![dict exists $skew_ports [$inst getName]]} continue
  set late [expr {([dict get $corners slow] - [dict get $clock_means slow]) * 1e12}]
  if {$late <= $hold_eco_skew_ps} continue
  set sink [$inst findITerm CLK]
  set buffer ""
  foreach iterm [[$sink getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]] || ![string match clkbuf_* [$buffer getName]] ||
      [regexp {^clkbuf_(drop|trunk)_} [$buffer getName]]} {
    puts [format "hold_eco: %s %.1f ps after the mean at SS, left" [$inst getName] $late]
    continue
  }
  set pin [sta::find_pin [$sink getName]]
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin [get_nets -of_objects [get_pins [$buffer getName]/A]] $pin
  dict set skew_skipped [$buffer getName] 1
  incr skew_moved
  puts [format "hold_eco: %s %.1f ps after the mean at SS, clocked from the input of %s" [$inst getName] $late [$buffer getName]]
}
# the estimator did not see these edits and refuses the repairs until it starts again
if {$skew_moved} {
  estimate_parasitics -placement
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}
timing_line "$skew_moved port registers clocked one leaf buffer earlier"

# Data slew. The route stage sized long nets on estimates, and some routed wires came out slower
# (make-signoff-5: 9 pins over the 150 ps limit at SS, most of them on nets driven by SDFHx1
# flops, which have no stronger twin, or on repeater nets whose wire is too long for one stage).
# Each net with a load over hold_eco_slew_ps gets a buffer that drives its loads: at the driver
# where that is a logic cell or a register, and halfway to the loads' centre where it is a buffer
# or an inverter already, so that the wire is split. A net under the limit whose driver has less
# setup slack than hold_eco_slew_setup_ps is left alone, since the buffer adds its own delay.
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "" || $pin eq "NULL"} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "INF" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
set slew_buffers 0
set slew_nets {}
set slew_skipped 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set slew [load_slew $net]
  if {$slew <= $hold_eco_slew_ps} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1} continue
  set driver [lindex $drivers 0]
  set pin [sta::find_pin [$driver getName]]
  if {$slew <= $max_slew_ps && [get_property $pin slack_max] < $hold_eco_slew_setup_ps} {
    incr slew_skipped
    continue
  }
  lassign [$driver getAvgXY] found x y
  if {[regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set loads 0
    set load_x 0
    set load_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr loads
      incr load_x $pin_x
      incr load_y $pin_y
    }
    set x [expr {($x + $load_x / $loads) / 2}]
    set y [expr {($y + $load_y / $loads) / 2}]
  }
  lappend slew_nets [list [$net getName] $slew [um $x] [um $y]]
}
foreach item $slew_nets {
  lassign $item name slew x y
  insert_buffer -net [sta::find_net $name] -buffer_cell $hold_eco_slew_buffer \
    -location [list $x $y] -buffer_name slew_eco_$slew_buffers
  incr slew_buffers
}
timing_line "$slew_buffers slew buffers ($slew_skipped nets left for setup), estimates for the new nets"
foreach item $slew_nets {
  lassign $item name before
  set net [[block] findNet $name]
  puts [format "hold_eco: slew of %s from %.1f ps to %.1f ps" $name $before [load_slew $net]]
}

# Round 2 reads the extraction of round 1's route, but the repair below took its last endpoints
# as met (make-signoff-6's round 2: two endpoints at 0.0 ps on the extraction, no buffer, and
# +8.4 ps on the stage's next reading). So in that round each endpoint still under the margin
# first gets one hold buffer in front of its data pin, where its setup slack can pay for it. The
# endpoints are read before the first insertion, which makes the path objects stale.
if {$round == 2} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $hold_eco_margin_ps] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set endpoint_buffers 0
  foreach name $endpoints {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup < $hold_eco_endpoint_setup_ps} {
      puts [format "hold_eco: %s left, setup slack %.1f ps" $name $setup]
      continue
    }
    lassign [[lindex [sta::sta_to_db_pin $pin] 0] getAvgXY] found x y
    insert_buffer -buffer_cell $hold_eco_endpoint_buffer -load_pins [list $pin] -location [list [um $x] [um $y]] \
      -buffer_name hold_end_$endpoint_buffers
    incr endpoint_buffers
    puts [format "hold_eco: %s buffered, setup slack %.1f ps" $name $setup]
  }
  timing_line "$endpoint_buffers endpoints buffered on the extracted view"
}

# Hold buffers only, setup kept as repair keeps it; the shift paths are repaired with the
# functional ones, as in the route stage.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_hold $hold_eco_margin_ps hold_eco
set_case_analysis 0 [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_en]

set new {}
foreach inst [[block] getInsts] {
  if {![dict exists $cells_before [$inst getName]]} { lappend new [sta::find_instance [$inst getName]] }
}
if {[llength $new]} { set_placement_padding -instances $new -left 1 -right 1 }
detailed_placement -max_displacement {60 60}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_route -end_incremental -congestion_report_file $dir/reports/congestion.rpt
check_legal
timing_line "repaired, estimates for the new nets"

# leaf buffers that the port skew step left without loads; the estimates fail if they go earlier
set clock_removed {}
foreach name [dict keys $skew_skipped] {
  set buffer [[block] findInst $name]
  set net [[$buffer findITerm Y] getNet]
  if {[llength [$net getITerms]] > 1} continue
  delete_instance [get_cells $name]
  delete_net [get_nets [$net getName]]
  lappend clock_removed $name
}
puts "hold_eco: [llength $clock_removed] leaf buffers without loads removed"

# The nets whose pins changed lose their wires and are routed again. A cell the repair moved or
# resized fails the stage: the routing stands only around cells that kept their place.
set changed {}
dict for {name before} $cells_before {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $clock_removed} { lappend changed "$name removed" }
    continue
  }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $before} { lappend changed "$name changed" }
}
if {[llength $changed]} { error "hold_eco: the repair touched cells of the layout: [lrange $changed 0 9]" }
set rerouted 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "hold_eco: [expr {[llength $new] - $slew_buffers}] hold buffers and $slew_buffers slew buffers added, $rerouted nets routed again"

proc read_figures {path} {
  set file [open $path]
  set figures [dict create {*}[read $file]]
  close $file
  return $figures
}

# the detailed route as in the route stage, supply pads' tracks covered where the level covers them
if {![info exists route_iterations]} { set route_iterations 20 }
set blockages {}
if {[info exists route_pad_stacks]} {
  source flow/pad_tracks.tcl
  lassign [supply_pad_track_blockages $route_pad_stacks $route_pad_layers] blockages kept_for_wires kept_for_pins
}
if {$rerouted} {
  detailed_route -output_drc $dir/reports/route_drc_$round.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $route_iterations
  set violations [drt::detailed_route_num_drvs]
} elseif {$round == 1} {
  set violations 0
} else {
  set violations [dict get [read_figures $dir/reports/round_1.figures] router_violations]
}
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
write_db $output

# figures of this round, and of the stage once the second round is done
set figures [dict create hold_buffers_added [expr {[llength $new] - $slew_buffers}] slew_buffers_added $slew_buffers \
  clock_buffers_removed [llength $clock_removed] port_registers_moved $skew_moved \
  nets_rerouted $rerouted router_violations $violations]
set file [open $dir/reports/round_$round.figures w]
dict for {name value} $figures { puts $file "$name $value" }
close $file
if {$round == 2} {
  dict for {name value} [read_figures $dir/reports/round_1.figures] {
    if {$name ne "router_violations"} { dict incr figures $name $value }
  }
  set file [open $dir/reports/hold_eco.figures w]
  dict for {name value} $figures {
    puts $file "$name $value"
    puts "figure: $name $value"
  }
  close $file
}
