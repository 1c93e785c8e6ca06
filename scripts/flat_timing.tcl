proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

source flow/platform.tcl

set top uster_top
set partition uster_part
set top_netlist [setting TOP_NETLIST build/$top/final/final.v]
set top_spef [setting TOP_SPEF build/$top/final/final.spef]
set part_netlist [setting PART_NETLIST build/$partition/final/final.v]
set part_spef [setting PART_SPEF build/$partition/final/final.spef]
set part_views [setting PART_VIEWS build/$partition/final]
set partition_count 8
set constraints [setting FLAT_CONSTRAINTS constraints]
set extra_sdc [setting FLAT_EXTRA_SDC {}]
set scratch [setting FLAT_DIR build/checks/flat]
set views [setting FLAT_VIEWS {flat top part}]
set modes [setting FLAT_MODES {func shift}]
set corners [setting FLAT_CORNERS {slow typical fast}]
set jobs [setting FLAT_JOBS 2]
set hidden_hold_ps [setting HIDDEN_HOLD_PS 10]

proc view_inputs {view corner mode} {
  global top partition top_netlist top_spef part_netlist part_spef part_views constraints extra_sdc sram_lib
  set files [kit_libs [dict get {slow SS typical TT fast FF} $corner]]
  lappend files $sram_lib
  switch $view {
    flat { lappend files $top_netlist $top_spef $part_netlist $part_spef $constraints/$top.$mode.sdc }
    top { lappend files $top_netlist $top_spef $part_views/${partition}_${corner}_late.lib $part_views/${partition}_${corner}_early.lib $constraints/$top.$mode.sdc }
    part { lappend files $part_netlist $part_spef $constraints/$partition.$mode.sdc }
  }
  if {$extra_sdc ne ""} { lappend files $extra_sdc }
  return $files
}

# Views: flat (both netlists, each partition under its own SPEF, the top's constraints), top
# (the partitions as their timing views) and part (the partition alone). Without FLAT_VIEW the
# script runs itself once for each view, mode and corner, two sessions at a time.
if {![info exists ::env(FLAT_VIEW)]} {
  set missing {}
  set sessions {}
  foreach view $views {
    if {$view ni {flat top part}} {
      puts "flat timing: FAIL, unknown view $view"
      exit 1
    }
    foreach mode $modes {
      foreach corner $corners {
        foreach file [view_inputs $view $corner $mode] {
          if {![file exists $file] && $file ni $missing} { lappend missing $file }
        }
        lappend sessions [list $view $mode $corner]
      }
    }
  }
  if {[llength $missing]} {
    foreach file $missing { puts "flat timing: FAIL, missing input $file" }
    exit 1
  }
  file mkdir $scratch

  set results {}
  set unannotated {}
  set failures {}
  set started [clock seconds]
  while {[llength $sessions]} {
    set running {}
    foreach session [lrange $sessions 0 [expr {$jobs - 1}]] {
      lassign $session view mode corner
      set command [list env FLAT_VIEW=$view FLAT_MODE=$mode FLAT_CORNER=$corner \
        sta -no_init -no_splash -threads 1 -exit [info script]]
      lappend running [list $view $mode $corner [clock seconds] [open "|$command 2>@1" r]]
    }
    set sessions [lrange $sessions $jobs end]
    foreach item $running {
      lassign $item view mode corner begun channel
      set output [read $channel]
      set status [catch {close $channel}]
      set name ${view}_${mode}_$corner
      set log [open $scratch/$name.log w]
      puts -nonewline $log $output
      close $log
      set seconds [expr {[clock seconds] - $begun}]
      set found 0
      foreach line [split $output \n] {
        if {[regexp {^result (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> v m c check wns tns start end]} {
          dict set results $v $m $c $check [list $wns $tns $start $end]
          incr found
        } elseif {[regexp {^parasitics: (\d+) unannotated and (\d+) partially} $line -> none partial]} {
          dict set unannotated $view $mode $corner [list $none $partial]
          puts "$view $mode $corner: $line"
        } elseif {[regexp {^(link|parasitics|problem)} $line]} {
          puts "$view $mode $corner: $line"
          if {[regsub {^problem: } $line {} problem]} { lappend failures "$view $mode $corner: $problem" }
        }
      }
      puts "$view $mode $corner: $found results in $seconds s"
      if {$status || $found != 2} {
        lappend failures "$view $mode $corner: the session stopped (see $scratch/$name.log)"
        puts [join [lrange [split [string trimright $output] \n] end-10 end] \n]
      }
    }
  }

  proc figure {results view mode corner check index} {
    if {![dict exists $results $view $mode $corner $check]} { return "" }
    return [lindex [dict get $results $view $mode $corner $check] $index]
  }
  proc shown {value} { return [expr {$value eq "" ? "--" : [format %.1f $value]}] }

  puts ""
  puts [format "%-6s %-8s %-6s %10s %10s %10s %10s %12s" mode corner check flat "top alone" "part alone" difference "flat TNS"]
  foreach mode $modes {
    foreach corner $corners {
      foreach check {setup hold} {
        set flat [figure $results flat $mode $corner $check 0]
        set alone {}
        foreach view {top part} {
          set value [figure $results $view $mode $corner $check 0]
          if {$value ne ""} { lappend alone $value }
        }
        set difference ""
        if {$flat ne "" && [llength $alone]} { set difference [expr {$flat - [tcl::mathfunc::min {*}$alone]}] }
        puts [format "%-6s %-8s %-6s %10s %10s %10s %10s %12s" $mode $corner $check [shown $flat] \
          [shown [figure $results top $mode $corner $check 0]] [shown [figure $results part $mode $corner $check 0]] \
          [shown $difference] [shown [figure $results flat $mode $corner $check 1]]]
        if {$check eq "hold" && $difference ne "" && [llength $alone] == 2 && $difference < -$hidden_hold_ps} {
          lappend failures [format "%s %s: flat hold %.1f ps is %.1f ps worse than either level alone, more than %s ps" \
            $mode $corner $flat [expr {-$difference}] $hidden_hold_ps]
        }
      }
    }
  }

  # Every net left without parasitics in the flat view must be one of those already left so in
  # a level alone; more point at a partition's SPEF read under the wrong instance.
  foreach mode $modes {
    foreach corner $corners {
      if {![dict exists $unannotated flat $mode $corner] || ![dict exists $unannotated top $mode $corner] \
            || ![dict exists $unannotated part $mode $corner]} continue
      foreach index {0 1} kind {unannotated {partially unannotated}} {
        set flat [lindex [dict get $unannotated flat $mode $corner] $index]
        set alone [expr {[lindex [dict get $unannotated top $mode $corner] $index] \
          + $partition_count * [lindex [dict get $unannotated part $mode $corner] $index]}]
        if {$flat > $alone} { lappend failures "flat $mode $corner: $flat $kind drivers against $alone in the levels alone" }
      }
    }
  }

  # worst paths, and every negative slack
  puts ""
  dict for {view by_mode} $results {
    dict for {mode by_corner} $by_mode {
      dict for {corner by_check} $by_corner {
        dict for {check values} $by_check {
          lassign $values wns tns start end
          if {$view eq "flat"} { puts [format "worst %-5s %-5s %-7s %8.1f ps  %s -> %s" $check $mode $corner $wns $start $end] }
          if {$wns < 0} { lappend failures [format "%s %s %s: %s slack %.1f ps, TNS %.1f ps, %s -> %s" $view $mode $corner $check $wns $tns $start $end] }
        }
      }
    }
  }
  puts "flat timing: [dict size $results] views, [expr {[clock seconds] - $started}] s; reports in $scratch"
  if {[llength $failures]} {
    foreach failure $failures { puts "flat timing: FAIL $failure" }
    exit 1
  }
  puts "flat timing: pass"
  exit 0
}

set view $::env(FLAT_VIEW)
file mkdir $scratch
set session_start [clock seconds]
proc step {what} { puts "step: $what at [expr {[clock seconds] - $::session_start}] s" }
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# the kit's libraries carry timing groups on output pins, and its fast RVT gates lack some of
# the slow ones' arcs
suppress_msg 1212 1111

# The kit's libraries come first, so that the session takes their units (ps and fF), in which
# the constraints are written.
foreach lib [kit_libs [dict get {slow SS typical TT fast FF} $corner]] { read_liberty $lib }
read_liberty $sram_lib
# the partition's late view serves setup and its early view hold
if {$view eq "top"} {
  read_liberty -max $part_views/${partition}_${corner}_late.lib
  read_liberty -min $part_views/${partition}_${corner}_early.lib
}

if {$view in {flat top}} { read_verilog $top_netlist }
if {$view in {flat part}} { read_verilog $part_netlist }
set design [expr {$view eq "part" ? $partition : $top}]
# Taps have no timing view and stay black boxes, and so would a missing module. The warning
# for each is held back, since every leaf without a library cell is counted below.
suppress_msg 198 199
link_design $design
step linked

# every partition instance is linked to the partition's netlist, or to its view at the top
set problems 0
if {$view ne "part"} {
  set instances [get_cells -quiet -filter "ref_name == $partition" *]
  set expected [expr {$view eq "flat"}]
  set wrong 0
  foreach inst $instances {
    if {[string is true -strict [get_property $inst is_hierarchical]] != $expected} { incr wrong }
  }
  puts "link: [llength $instances] $partition instances, $wrong not linked as $view"
  if {[llength $instances] != $partition_count || $wrong} {
    puts "problem: [llength $instances] of $partition_count $partition instances found, $wrong linked wrongly"
    incr problems
  }
}
set physical_only [list $tap_master FILLER* DECAP*]
set unlinked {}
foreach inst [get_cells -hierarchical -quiet *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne ""} continue
  set cell [get_property $inst ref_name]
  if {[lsearch -glob -inline $physical_only $cell] eq "" || $cell eq $partition} { lappend unlinked "[get_full_name $inst] ($cell)" }
}
if {[llength $unlinked]} {
  puts "problem: [llength $unlinked] leaf instances without a library cell, [join [lrange $unlinked 0 4] {, }]"
  incr problems
}

step "instances counted"

# parasitics: the partition's SPEF under each of its instances in the flat view
if {$view eq "part"} {
  read_spef $part_spef
} else {
  read_spef $top_spef
  if {$view eq "flat"} {
    foreach inst $instances {
      if {[get_property $inst is_hierarchical]} { read_spef -path [get_full_name $inst] $part_spef }
    }
  }
}
step "parasitics read"
report_parasitic_annotation > $scratch/${view}_${mode}_$corner.annotation.rpt
set stream [open $scratch/${view}_${mode}_$corner.annotation.rpt]
set annotation [read $stream]
close $stream
set counts {}
foreach kind {unannotated {partially unannotated}} {
  lappend counts [expr {[regexp "Found (\\d+) $kind drivers" $annotation -> count] ? $count : 0}]
}
step "annotation reported"
puts "parasitics: [lindex $counts 0] unannotated and [lindex $counts 1] partially unannotated drivers"

set ::clock_tree_built 1
if {$view eq "flat"} {
  # The top's port budgets count from the mean clock arrival of its own registers, as they do
  # when the top is timed alone, so the partitions' registers are hidden while the SDC is read.
  set prefixes [lmap inst $instances { string cat [get_full_name $inst] / }]
  rename ::sta::all_registers ::sta::all_registers_of_flat
  proc ::sta::all_registers {args} {
    global prefixes
    set found {}
    foreach object [::sta::all_registers_of_flat {*}$args] {
      set name [get_full_name $object]
      set inside 0
      foreach prefix $prefixes { if {[string first $prefix $name] == 0} { set inside 1; break } }
      if {!$inside} { lappend found $object }
    }
    return $found
  }
  read_sdc $constraints/$top.$mode.sdc
  rename ::sta::all_registers {}
  rename ::sta::all_registers_of_flat ::sta::all_registers

  # the register file has a typical view only, derated inside the partition as its own SDC does
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram_master]
} else {
  read_sdc $constraints/$design.$mode.sdc
}
if {$extra_sdc ne ""} { read_sdc $extra_sdc }
step "constraints read"

set name ${view}_${mode}_$corner
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set start --
  set end --
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst ne ""} {
    set start [get_full_name [[[$worst path] start_path] pin]]
    set end [get_full_name [$worst pin]]
  }
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $scratch/$name.$check.rpt
  puts [format "result %s %s %s %s %.2f %.2f %s %s" $view $mode $corner $check $wns $tns \
    [string map {" " _} $start] [string map {" " _} $end]]
  step "$check reported"
}
if {$problems} { exit 1 }
