proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} { return [dict get {L LVT R RVT SL SLVT} $tag] }
  return ""
}

# standard cells by threshold flavour, taps aside
proc vt_counts {} {
  global tap_master
  set counts {LVT 0 RVT 0 SLVT 0}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tap_master} continue
    set vt [vt_of $master]
    if {$vt ne ""} { dict incr counts $vt }
  }
  return $counts
}

proc utilization {} {
  set core [[block] getCoreArea]
  set free 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set free [expr {$free + [um [$box dx]] * [um [$box dy]]}]
  }
  set cells 0.0
  set macros 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  return [dict create core_um2 $core_area cells_um2 $cells macros_um2 $macros \
    utilization [expr {($cells + $macros) / $core_area}] row_utilization [expr {$cells / $free}]]
}

# endpoints with less hold slack than the margin kept for later revisions
proc hold_endpoints_under {margin} {
  set count 0
  foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $margin] {
    incr count
  }
  return $count
}

# one line a path: slack, start, end and logic stages
proc worst_paths {file count} {
  set out [open $file w]
  puts $out [format "%8s %6s  %-50s %s" slack stages startpoint endpoint]
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set path [$end path]
    set start [[$path start_path] pin]
    set stages 0
    foreach pin [$path pins] {
      if {$pin eq $start} break
      if {[$pin is_driver]} { incr stages }
    }
    puts $out [format "%8.1f %6d  %-50s %s" [sta::time_sta_ui [$end slack]] $stages \
      [get_full_name $start] [get_full_name [$end pin]]]
  }
  close $out
}

# timing, area and flavour figures of a stage, and its reports
# parasitics: placement or global_routing estimates, or none when extracted ones are read
proc report_stage {stage {parasitics placement}} {
  global out period repair_slew_ps max_slew_ps hold_margin_ps
  set dir [stage_dir $stage]/reports
  if {$parasitics ne "none"} { estimate_parasitics -$parasitics }

  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $dir/$stage.setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $dir/$stage.hold.rpt
  report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end \
    -digits 1 > $dir/$stage.setup_endpoints.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $dir/$stage.drv.rpt
  report_design_area > $dir/$stage.area.rpt
  report_cell_usage -verbose -file $dir/$stage.cells.rpt

  set figures [dict create stage $stage]
  dict set figures setup_wns_ps [format %.1f [worst_slack -max -corner slow]]
  dict set figures setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]]
  dict set figures hold_wns_ps [format %.1f [worst_slack -min -corner fast]]
  dict set figures hold_tns_ps [format %.1f [total_negative_slack -min -corner fast]]
  dict set figures hold_endpoints_under_margin [hold_endpoints_under $hold_margin_ps]
  dict set figures period_ps $period
  set area [utilization]
  dict set figures core_um2 [format %.1f [dict get $area core_um2]]
  dict set figures cell_area_um2 [format %.1f [dict get $area cells_um2]]
  dict set figures macro_area_um2 [format %.1f [dict get $area macros_um2]]
  dict set figures utilization_pct [format %.1f [expr {100 * [dict get $area utilization]}]]
  set counts [vt_counts]
  set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
  dict set figures cells $cells
  dict for {vt count} $counts { dict set figures cells_$vt $count }
  dict set figures slvt_pct [format %.1f [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 0}]]
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures cap_violations [sta::max_capacitance_violation_count]
  if {[info exists ::hold_repair_stopped]} { dict set figures hold_repair_stopped 1 }

  # pins above the repair target, still inside the sign-off limit
  set_max_transition $repair_slew_ps [current_design]
  dict set figures pins_over_repair_slew [sta::max_slew_violation_count]
  set_max_transition $max_slew_ps [current_design]

  worst_paths $dir/$stage.worst_paths.rpt 20

  set file [open $dir/$stage.figures w]
  dict for {key value} $figures { puts $file "$key $value" }
  close $file
  dict for {key value} $figures { puts "figure: $key $value" }
  return $figures
}
