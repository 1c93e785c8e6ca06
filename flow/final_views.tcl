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

source flow/view_bounds.tcl
write_bounded_views $dir $top $corner clk
