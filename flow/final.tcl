source flow/common.tcl
source flow/reports.tcl
source flow/clock.tcl

# the routed database, or the ECO stage's where the level names one (final_input)
if {![info exists final_input]} { set final_input route }
load_stage $final_input
set ::clock_tree_built 1
read_constraints constraints/$top.func.sdc
set dir [stage_dir final]

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
check_macros

puts "final: [rename_nets_apart] nets renamed apart from instances of the same name"

# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage final
write_def $dir/final.def
write_verilog -remove_cells $fill_cells $dir/final.v

# GDS: the DEF streamed by KLayout with the platform's layer map, the cells merged from the
# kit's GDS. The technology file names its LEFs relative to the DEF's folder, or the stream
# loses its vias with only a warning.
set lyt $dir/klayout.lyt
set lefs [concat [list $tech_lef] [kit_cell_lefs] $macro_lefs]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $kit/KLayout/asap7.lyt \
  --output $lyt --reference-dir $dir --lef-files {*}$lefs >@ stdout 2>@ stderr
set gds_files {}
foreach {vt tag} $flavours { lappend gds_files $kit/gds/asap7sc7p5t_28_${tag}_220121a.gds }
lappend gds_files {*}$macro_gds
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz -rd design_name=$top -rd in_def=$dir/final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$dir/final.gds -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# one set of extraction rules serves every corner; the vias take the kit's resistances with
# the layer values
set_layer_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $dir/final.spef
foreach corner {slow fast} { read_spef -corner $corner $dir/final.spef }
# The port delays sit at the registers' mean clock arrival, which the constraints pick when read;
# read before extraction, they picked it on wires without parasitics, and this stage's report
# read setup -25.8 ps on the top's inputs where the ECO's session, reading them on the extracted
# parasitics, read +7.1 ps (trial vt9). So they are read again on the extracted parasitics.
read_constraints constraints/$top.func.sdc

report_stage final none
report_clock_tree final
