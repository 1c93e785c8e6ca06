source flow/common.tcl
source flow/reports.tcl
source flow/clock.tcl

set dir [stage_dir route]
load_stage cts
set ::clock_tree_built 1
read_constraints constraints/$top.func.sdc
apply_dont_use
set_layer_parasitics
set_routing_layers -signal M2-$max_layer -clock $clock_layers
foreach {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
# More held back in the logic band, from the south edge of the core to a gap below the SRAM row,
# where the vertical layers must stay whole for the channels' wires
if {[info exists route_band_adjustment] && [llength [macro_insts $sram_master]]} {
  set core [[block] getCoreArea]
  set row_bottom [tcl::mathfunc::min {*}[lmap sram [macro_insts $sram_master] {[$sram getBBox] yMin}]]
  set band [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [expr {[um $row_bottom] - $route_band_gap}]]
  foreach {layer adjustment} $route_band_adjustment {
    set_global_routing_region_adjustment $band -layer $layer -adjustment $adjustment
  }
  puts "route: band $band held back by $route_band_adjustment"
}

# overflowed gcells, as the congestion report lists them
proc overflow_count {file} {
  if {![file exists $file]} { return 0 }
  set stream [open $file]
  set count [regexp -all -line {^violation type: } [read $stream]]
  close $stream
  return $count
}

file delete {*}[glob -nocomplain $dir/reports/congestion*.rpt]
pin_access
global_route -congestion_report_file $dir/reports/congestion_first.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
puts [format "route: first global route, %d overflowed gcells, setup %.1f ps, hold %.1f ps" \
  [overflow_count $dir/reports/congestion_first.rpt] [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Repair on the routed parasitics; hold again on the shift paths, as after the tree. A level
# may repair on placement parasitics instead (route_repair_parasitics): with routed ones, every
# repeater makes the router scan its whole grid again, which at the top (4 million gcell edges)
# had not finished repair's first pass over 55,000 nets after ten minutes.
proc repair_parasitics {} {
  global route_repair_parasitics
  if {[info exists route_repair_parasitics] && $route_repair_parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
}
# With placement parasitics the router hears of no new net while repair runs, and legalizing a
# new buffer afterwards crashed it (addDirtyNet): so there, the incremental route is opened
# before each repair instead of after it.
proc repair_routed {script report} {
  global route_repair_parasitics
  set early [expr {[info exists route_repair_parasitics] && $route_repair_parasitics eq "placement"}]
  if {$early} { global_route -start_incremental }
  repair_parasitics
  uplevel #0 $script
  if {!$early} { global_route -start_incremental }
  # A repeater that repair puts beside an SRAM pin near the top of its channel is over 27 um
  # from any row, the placer's default reach (DPL-0036 in route-3b).
  detailed_placement -max_displacement {60 60}
  global_route -end_incremental -congestion_report_file $report
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_routed {
  repair_design -slew_margin [expr {int(ceil(100.0 * (1 - double($repair_slew_ps) / $max_slew_ps)))}]
} $dir/reports/congestion_repair_design.rpt
repair_routed {
  repair_timing -setup -setup_margin $setup_margin_ps
  repair_hold $hold_margin_ps route
} $dir/reports/congestion.rpt
set_case_analysis 0 [get_ports scan_en]

# Drivers of data nets over the repair slew on the routed parasitics go up in size. Repair works
# on placement parasitics at the top, and there the global route left 1,681 data pins over 100 ps
# and 148 over 150 ps (trial U), most behind BUFx2 and BUFx3 repeaters on nets of 60 to 110 um.
proc drive_of {name} {
  if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> family size fast flavour]} { return "" }
  return [list $family $flavour [expr {$size + ($fast eq "f" ? 0.5 : 0)}]]
}

proc stronger_master {name} {
  global dont_use stronger
  if {[info exists stronger($name)]} { return $stronger($name) }
  lassign [drive_of $name] family flavour drive
  if {$family eq "" || [regexp {^(TIE|DFF|SDF|DHL|DLL|ICG|HB|FILL|TAP)} $family]} { return "" }
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      lassign [drive_of $other] other_family other_flavour other_drive
      if {$other_family ne $family || $other_flavour ne $flavour || $other_drive <= $drive} continue
      if {[llength [lmap pattern $dont_use {expr {[string match $pattern $other] ? 1 : [continue]}}]]} continue
      if {$other_drive < $best_drive} { set best $other; set best_drive $other_drive }
    }
  }
  set stronger($name) $best
  return $best
}

proc upsize_slow_drivers {limit rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -global_routing
    set drivers {}
    set over 0
    foreach net [[block] getNets] {
      if {[$net getSigType] ne "SIGNAL"} continue
      set driver ""
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew > $worst} { set worst $slew }
      }
      if {$driver eq "" || $worst <= $limit} continue
      incr over
      set next [stronger_master [[$driver getMaster] getName]]
      if {$next ne ""} { lappend drivers $driver $next }
    }
    puts "route: drive round $round, $over data nets over $limit ps, [expr {[llength $drivers] / 2}] drivers to size up"
    if {![llength $drivers]} break
    global_route -start_incremental
    foreach {inst master} $drivers { replace_cell [$inst getName] $master }
    detailed_placement
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
}
upsize_slow_drivers $repair_slew_ps 5
check_legal

set overflow [overflow_count $dir/reports/congestion.rpt]
write_db $dir/[expr {$overflow ? "global_overflow" : "global"}].odb
write_guides $dir/route.guide
report_stage route global_routing
report_clock_tree route
set file [open $dir/reports/route.figures a]
puts $file "overflow_gcells $overflow"
close $file
puts "figure: overflow_gcells $overflow"
if {$overflow} { error "route: $overflow overflowed gcells; see $dir/reports/congestion.rpt" }
