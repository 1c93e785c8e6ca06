# The top's global route: flow/global_route.tcl, with the clock nets routed ahead of the signals.
#
# Routed together with the signals, some 30 of the trunk's clock nets went far round the busiest
# channel (one net spanning 79 um took 415 um of M6 and M7, down over partition 1 and back), and on
# the routed parasitics the tree missed by 150 ps of hold and 366 ps of clock slew (run
# top-route-3). The channel's horizontal tracks were full there, and the negotiation moved
# whichever nets it met first. So the first global route here takes the clock nets alone, with
# every signal pin let go, and then routes the signals around them incrementally; the rest of the
# stage is global_route.tcl's own. This wraps the router's command for that one call, so that the
# partition's route stage stays as it is.
#
# Then the drivers of clock nets whose sinks come over the clock slew limit less clock_upsize_margin_ps
# on the routed parasitics are taken one size up, in up to clock_upsize_rounds rounds.

rename ::global_route ::grt_global_route
set ::clock_first_done 0

proc ::route_clock_nets_first {report} {
  set pins {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      lappend pins $iterm $net
      $iterm disconnect
    }
  }
  puts "route: clock nets first, [expr {[llength $pins] / 2}] signal pins let go"
  grt_global_route -allow_congestion
  grt_global_route -start_incremental
  foreach {iterm net} $pins { $iterm connect $net }
  grt_global_route -end_incremental -congestion_report_file $report
  puts "route: signals routed around the clock nets"
}

# next size up within a clock buffer's flavour
proc ::clock_upsize_master {master} {
  set steps {BUFx4f BUFx8 BUFx12f BUFx16f BUFx24}
  if {![regexp {^(BUFx[0-9]+f?)_(.*)$} $master -> size flavour]} { return "" }
  set index [lsearch -exact $steps $size]
  if {$index < 0 || $index == [llength $steps] - 1} { return "" }
  return "[lindex $steps [expr {$index + 1}]]_$flavour"
}

proc ::upsize_clock_drivers {} {
  global max_clock_slew_ps clock_upsize_margin_ps clock_upsize_rounds
  for {set round 0} {$round < $clock_upsize_rounds} {incr round} {
    estimate_parasitics -global_routing
    set drivers {}
    set over 0
    foreach net [[block] getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew > $worst} { set worst $slew }
      }
      if {$driver eq "" || $worst <= $max_clock_slew_ps - $clock_upsize_margin_ps} continue
      incr over
      set next [clock_upsize_master [[$driver getMaster] getName]]
      if {$next ne ""} { lappend drivers $driver $next }
    }
    puts "route: clock upsizing round $round, $over clock nets over [expr {$max_clock_slew_ps - $clock_upsize_margin_ps}] ps, [expr {[llength $drivers] / 2}] drivers to size up"
    if {![llength $drivers]} break
    grt_global_route -start_incremental
    foreach {inst master} $drivers { replace_cell [$inst getName] $master }
    detailed_placement
    grt_global_route -end_incremental
  }
}

proc ::global_route {args} {
  if {!$::clock_first_done && "-start_incremental" ni $args && "-end_incremental" ni $args} {
    set ::clock_first_done 1
    set report ""
    set index [lsearch -exact $args -congestion_report_file]
    if {$index >= 0} { set report [lindex $args [expr {$index + 1}]] }
    route_clock_nets_first $report
    upsize_clock_drivers
    return
  }
  uplevel 1 [list ::grt_global_route {*}$args]
}

# The kit's layer RC comes from small blocks. On make-signoff-1's routed top, the extraction's
# total capacitance and resistance of the same wires came out higher on most layers (medians over
# 2,321 signal nets, runs/top-route.rst), so the repairs of this stage, which aim data nets at
# 100 ps, left thousands over 100 ps and dozens over 150 ps once routed. Every estimate here takes
# each layer's RC as the kit's scaled by those medians, never below the kit's.
set layer_rc_scale {M2 {1.00 1.07} M3 {1.00 1.11} M4 {1.21 1.22} M5 {1.10 1.12} M6 {1.23 1.31} M7 {1.13 1.00}}
set signal_rc_scale_r 1.11
set signal_rc_scale_c 1.16
rename ::estimate_parasitics ::kit_estimate_parasitics
proc ::estimate_parasitics {args} {
  global kit layer_rc_scale clock_wire_layer signal_rc_scale_r signal_rc_scale_c
  set file [open $kit/setRC.tcl]
  foreach line [split [read $file] "\n"] {
    regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> signal_resistance signal_capacitance
    if {![regexp {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} continue
    if {![dict exists $layer_rc_scale $layer]} continue
    lassign [dict get $layer_rc_scale $layer] r c
    set_layer_rc -layer $layer -resistance [expr {$resistance * $r}] -capacitance [expr {$capacitance * $c}]
  }
  close $file
  set_wire_rc -clock -layer $clock_wire_layer
  # placement estimates, which repair reads at the top, take the median of all layers
  set_wire_rc -signal -resistance [expr {$signal_resistance * $signal_rc_scale_r}] -capacitance [expr {$signal_capacitance * $signal_rc_scale_c}]
  uplevel 1 [list ::kit_estimate_parasitics {*}$args]
}

# With the repeaters that these estimates ask for, setup repair crashed while it took one of
# them out again (a segmentation fault in UnbufferMove::removeBuffer, trial rc2), so here it
# keeps them.
rename ::repair_timing ::kit_repair_timing
proc ::repair_timing {args} {
  if {"-setup" in $args && "-skip_buffer_removal" ni $args} { lappend args -skip_buffer_removal }
  uplevel 1 [list ::kit_repair_timing {*}$args]
}

source flow/global_route.tcl
