source flow/common.tcl

# One corner a session, so that each view has its own corner's delays. The views are written
# from the SDC without a clock driver, and with the extracted parasitics.
set corner $::env(CORNER)
load_kit $corner
read_db $out/final/final.odb
read_spef $out/final/final.spef
set ::clock_tree_built 1
set timing_view 1
read_constraints constraints/$top.func.sdc

set dir [stage_dir final]
write_timing_model -library_name ${top}_$corner -cell_name $top $dir/${top}_${corner}_model.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $dir/$top.lef }

# The model leaves out the derates, gives each input one check at the SDC's own drive and each
# output one arc, that of its slowest path, so the top read hold up to 20 ps better than flat
# timing did. Its checks and arcs are measured again here and replaced by scripts/view_bounds.py.
# Every port is timed from the clock port itself, with no uncertainty, which the top adds.
set figures [open $dir/${top}_$corner.ports w]
set inputs [all_inputs -no_clocks]
set output_load 5.0
set_clock_uncertainty 0 [get_clocks clk]
set_input_delay -clock clk 0 $inputs
set_output_delay -clock clk 0 [all_outputs]
set_load $output_load [all_outputs]
set period [get_property [get_clocks clk] period]

# worst slack from an input edge, with the arrival at the port's first load, which holds the
# driving cell's delay
proc edge_slack {edge side port} {
  set ends [find_timing_paths -${edge}_from $port -path_delay $side]
  if {[llength $ends] == 0} { return "" }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_property [lindex [get_property $end points] 1] arrival]]
}

# input checks under the derates, at drives from sharp to slow
foreach {drive transition} {BUFx4_ASAP7_75t_R 0 INVxp33_ASAP7_75t_R 0 INVxp33_ASAP7_75t_R 150 INVxp33_ASAP7_75t_R 400} {
  set_driving_cell -lib_cell $drive -pin Y -input_transition_rise $transition -input_transition_fall $transition $inputs
  foreach port $inputs {
    set row [list input [get_full_name $port] $drive/$transition]
    foreach side {max min} {
      foreach edge {rise fall} {
        set found [edge_slack $edge $side $port]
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
