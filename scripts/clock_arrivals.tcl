source flow/common.tcl
source flow/clock.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set odb [setting CHECK_ODB $out/final/final.odb]
set parasitics [setting CHECK_SPEF $out/final/final.spef]
set scratch [setting CHECK_DIR build/checks/$top]
set clock_name [setting ARRIVAL_CLOCK clk]

if {[info exists partition]} {
  set macro_lefs [list $partition_dir/$partition.lef]
  set macro_libs [dict create slow [list $partition_dir/${partition}_slow.lib]]
}

foreach file [list $odb constraints/$top.func.sdc] {
  if {![file exists $file]} {
    puts "clock arrivals: FAIL, missing input $file"
    exit 1
  }
}
load_kit slow
read_db $odb
if {$parasitics eq "estimate"} {
  set_layer_parasitics
  estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  puts "clock arrivals: FAIL, missing input $parasitics"
  exit 1
}
set ::clock_tree_built 1
read_constraints constraints/$top.func.sdc

# late arrival at SS of every register clock pin, with the buffer that drives it
set rows {}
foreach item [clock_tree_pins] {
  lassign $item kind name
  if {$kind ne "register"} continue
  set pin [get_pins $name]
  if {$clock_name ni [lmap clock [get_property $pin clocks] { get_full_name $clock }]} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [lindex [split $name /] end]]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
  }
  lassign [$inst getLocation] x y
  lappend rows [list [get_property $pin arrival_max_rise] $name $driver \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
if {![llength $rows]} {
  puts "clock arrivals: FAIL, no register on $clock_name"
  exit 1
}

set rows [lsort -real -index 0 $rows]
file mkdir $scratch
set table $scratch/clock_arrivals_$clock_name.txt
set channel [open $table w]
foreach row $rows { puts $channel [format "%.1f %s %s %.1f %.1f" {*}$row] }
close $channel

set count [llength $rows]
set sum 0.0
foreach row $rows { set sum [expr {$sum + [lindex $row 0]}] }
proc at {rows fraction} { lindex $rows [expr {int($fraction * [llength $rows])}] 0 }
puts [format "clock arrivals %s slow: %d registers, %.1f to %.1f ps, mean %.1f ps, 5%% to 95%% %.1f to %.1f ps" \
  $clock_name $count [lindex $rows 0 0] [lindex $rows end 0] [expr {$sum / $count}] [at $rows 0.05] [at $rows 0.95]]

# registers behind the buffers that long leaf nets get at both ends (flow/block_clock.tcl)
set rest [lsearch -all -inline -not -regexp $rows {clkbuf_leaf_(near|far)}]
puts [format "clock arrivals %s slow: %d behind long leaf nets' buffers, the other %d from %.1f to %.1f ps" \
  $clock_name [expr {$count - [llength $rest]}] [llength $rest] [lindex $rest 0 0] [lindex $rest end 0]]
puts "clock arrivals: table in $table"
