# write_timing_model leaves out the derates, gives each input one check at the SDC's own drive and
# each output one arc, that of its slowest path, so the top read hold up to 20 ps better than flat
# timing did. Its checks and arcs are measured again here and replaced by scripts/view_bounds.py.
# Every port is timed from the clock port itself, with no uncertainty, which the top adds.

# worst slack from an input edge, with the arrival at the port's first load, which holds the
# driving cell's delay
proc view_edge_slack {edge side port} {
  set ends [find_timing_paths -${edge}_from $port -path_delay $side]
  if {[llength $ends] == 0} { return "" }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_property [lindex [get_property $end points] 1] arrival]]
}

proc write_bounded_views {dir top corner clock} {
  set figures [open $dir/${top}_$corner.ports w]
  set inputs [all_inputs -no_clocks]
  set output_load 5.0
  set_clock_uncertainty 0 [get_clocks $clock]
  set_input_delay -clock $clock 0 $inputs
  set_output_delay -clock $clock 0 [all_outputs]
  set_load $output_load [all_outputs]
  set period [get_property [get_clocks $clock] period]

  # input checks under the derates, at drives from sharp to slow
  foreach {drive transition} {BUFx4_ASAP7_75t_R 0 INVxp33_ASAP7_75t_R 0 INVxp33_ASAP7_75t_R 150 INVxp33_ASAP7_75t_R 400} {
    set_driving_cell -lib_cell $drive -pin Y -input_transition_rise $transition -input_transition_fall $transition $inputs
    foreach port $inputs {
      set row [list input [get_full_name $port] $drive/$transition]
      foreach side {max min} {
        foreach edge {rise fall} {
          set found [view_edge_slack $edge $side $port]
          if {$found eq ""} {
            lappend row NA NA
            continue
          }
          lassign $found slack arrival
          set check [expr {$side eq "max" ? $period - $slack - $arrival : $arrival - $slack}]
          lappend row [get_property $port slew_${side}_$edge] $check
        }
      }
      puts $figures $row
    }
  }

  # output arrivals without derates, since the top derates the view's arcs
  foreach type {cell_delay net_delay} {
    set_timing_derate -early -$type 1.0
    set_timing_derate -late -$type 1.0
  }
  foreach port [all_outputs] {
    set row [list output [get_full_name $port]]
    foreach side {min max} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $side]
        lappend row [expr {[llength $ends] ? [get_property [lindex [get_property [lindex $ends 0] points] end] arrival] : "NA"}]
      }
    }
    puts $figures $row
  }
  close $figures

  # The late view serves setup and the early one hold. Each corner's own view is the one whose
  # check binds there: late at the slow corner, early at the typical and fast ones.
  exec python3 scripts/view_bounds.py --model $dir/${top}_${corner}_model.lib --figures $dir/${top}_$corner.ports \
    --load $output_load --late $dir/${top}_${corner}_late.lib --early $dir/${top}_${corner}_early.lib >@ stdout
  file copy -force $dir/${top}_${corner}_[expr {$corner eq "slow" ? "late" : "early"}].lib $dir/${top}_$corner.lib
}
