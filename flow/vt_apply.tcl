source flow/common.tcl

# The threshold-voltage ECO's swaps (flow/vt_eco.tcl) made on the routed database as the router
# left it: that stage extracts its own copy, which drops the router's patches. Each line of the
# swap list names a cell, its master in the routed layout and its master after the ECO; names
# keep their escapes, so the line is split on spaces rather than read as a Tcl list.

set dir [stage_dir vt_eco]
load_kit
read_db $out/route/route.odb

set file [open $dir/reports/vt_eco.swaps]
set swapped 0
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set fields [split $line " "]
  if {[llength $fields] != 3} { error "vt_apply: cannot read the swap line '$line'" }
  lassign $fields name old new
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} { error "vt_apply: no cell $name in the routed database" }
  if {[[$inst getMaster] getName] ne $old} { error "vt_apply: $name is [[$inst getMaster] getName], the list says $old" }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} { error "vt_apply: no master $new" }
  $inst swapMaster $master
  incr swapped
}
close $file
puts "vt_apply: $swapped cells swapped on the routed database"
write_db $dir/vt_eco.odb
