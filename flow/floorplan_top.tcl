source flow/common.tcl
source flow/scan.tcl

load_kit
read_verilog $out/synth/synth.v
link_design $top
read_constraints constraints/$top.func.sdc
apply_dont_use

# buffers from logic mapping; placement buffers again
remove_buffers

swap_scan_flops
connect_test_enables


# partition sites: P0 P1 P2 in the south row, P3 P4 P5 above, P6 P7 on top; the northeast site is the notch
set parts [macro_insts $partition]
if {[llength $parts] != $partition_count} { error "found [llength $parts] $partition, expected $partition_count" }
set master [[lindex $parts 0] getMaster]
set part_width [um [$master getWidth]]
set part_height [um [$master getHeight]]

# sites step on a grid common to the rows and the partitions' tracks and straps, rounded down
# so that no channel is wider than the plan allows
set step_x [snap_down [expr {$part_width + $channel}] 0.432]
set step_y [snap_down [expr {$part_height + $channel}] 2.16]
set origin_x [snap $margin_west 0.432]
set origin_y [snap $margin_south 2.16]
set die_width [snap [expr {$origin_x + 2 * $step_x + $part_width + $margin_east}] 0.432]
set die_height [snap [expr {$origin_y + 2 * $step_y + $part_height + $margin_north}] 2.16]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -site $site \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit/openRoad/make_tracks.tcl

foreach inst $parts {
  if {![regexp {\[(\d+)\]} [plain_name $inst] -> index]} { error "cannot tell the site of [$inst getName]" }
  set column [expr {$index % 3}]
  set row [expr {$index / 3}]
  $inst setPlacementStatus PLACED
  $inst setOrient R0
  $inst setOrigin [dbu [expr {$origin_x + $column * $step_x}]] [dbu [expr {$origin_y + $row * $step_y}]]
  $inst setPlacementStatus FIRM
}

# The notch runs from the middle of the column channel beside it and from the north row's south
# edge to the die's northeast corner. With its south edge in the middle of the row channel, the
# PFC pins' registers and wires shared a strip 5.5 um high above partition 5 with the notch's
# obstruction, where all 22 router violations of make-signoff-1 lay.
set notch_x [expr {$origin_x + 2 * $step_x - ($step_x - $part_width) / 2}]
set notch_y [expr {$origin_y + 2 * $step_y}]
# Its south edge moves down to the middle of a row. On a row's edge it cut the top rail of the
# row below, which then had no via to the grid (PSM-0069) with partitions of 100.98 um.
set row_height [um [[[lindex [[block] getRows] 0] getSite] getHeight]]
set notch_y [expr {$core_margin + (floor(($notch_y - $core_margin) / $row_height - 0.5) + 0.5) * $row_height}]
set notch [list $notch_x $notch_y $die_width $die_height]
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, notch from %.3f %.3f" \
  $die_width $die_height $part_width $part_height $notch_x $notch_y]

# nothing of ours in the notch: no cells, no wires, no grid
lassign [lmap value $notch {dbu $value}] nx0 ny0 nx1 ny1
set blockage [odb::dbBlockage_create [block] $nx0 $ny0 $nx1 $ny1]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create [block] $layer $nx0 $ny0 $nx1 $ny1
}
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ny0 || [$box xMax] <= $nx0} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set keep [expr {($nx0 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$keep > 0} {
    odb::dbRow_create [block] $name $row_site {*}$origin $orient HORIZONTAL $keep $spacing
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# Pins on their edges, in the order of the partitions they serve: slice p of a vector
# belongs to partition p, at column p % 3 and row p / 3 of the L
proc slice_of {name widths} {
  global partition_count
  set base [regsub {\[\d+\]$} $name ""]
  if {![regexp {\[(\d+)\]$} $name -> bit] || ![dict exists $widths $base]} { return -1 }
  return [expr {$bit / ([dict get $widths $base] / $partition_count)}]
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
  return 0
}

set widths {}
foreach bterm [[block] getBTerms] {
  set base [regsub {\[\d+\]$} [$bterm getName] ""]
  dict set widths $base [expr {max([dict exists $widths $base] ? [dict get $widths $base] : 0, [bit_of [$bterm getName]] + 1)}]
}

proc edge_key {edge slice} {
  if {$slice < 0} { return 99 }
  set column [expr {$slice % 3}]
  set row [expr {$slice / 3}]
  switch $edge {
    left { return $slice }
    bottom { return [expr {3 * $column + $row}] }
    right { return [expr {3 * $row + 2 - $column}] }
    top { return [expr {3 * $column + $row}] }
  }
}

set die_box [[block] getDieArea]
set edge_spans [list \
  left [list $core_margin [expr {$die_height - $core_margin}]] \
  bottom [list $core_margin [expr {$die_width - $core_margin}]] \
  right [list $core_margin [expr {$notch_y - $core_margin}]] \
  top [list $core_margin [expr {$notch_x - $core_margin}]]]

foreach {edge patterns} $pin_edges {
  set pins {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    set group -1
    foreach pattern $patterns {
      incr group
      if {[string match $pattern $name]} break
    }
    if {![string match [lindex $patterns $group] $name]} continue
    set slice [slice_of $name $widths]
    set key [expr {[dict exists $pin_keys $name] ? [dict get $pin_keys $name] : [edge_key $edge $slice]}]
    lappend pins [list $key $group [regsub {\[\d+\]$} $name ""] [bit_of $name] $name]
  }
  set pins [lsort -integer -index 3 $pins]
  set pins [lsort -index 2 $pins]
  set pins [lsort -integer -index 1 $pins]
  set pins [lsort -real -index 0 $pins]

  set vertical [expr {$edge in {left right}}]
  set layers [expr {$vertical ? $pin_hor_layers : $pin_ver_layers}]
  lassign [dict get $edge_spans $edge] from to
  set step [expr {($to - $from) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $pin_tracks $layer] offset pitch width
    set along [expr {$offset + round(($from + ($index + 0.5) * $step - $offset) / $pitch) * $pitch}]
    switch $edge {
      left { set location [list [expr {$pin_length / 2}] $along]; set size [list $pin_length $width] }
      right { set location [list [expr {$die_width - $pin_length / 2}] $along]; set size [list $pin_length $width] }
      bottom { set location [list $along [expr {$pin_length / 2}]]; set size [list $width $pin_length] }
      top { set location [list $along [expr {$die_height - $pin_length / 2}]]; set size [list $width $pin_length] }
    }
    place_pin -pin_name [lindex $pin 4] -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: %d pins on the %s edge, %.3f um apart" [llength $pins] $edge $step]
}

source flow/pdn_top.tcl

check_macros
check_supplies
save_stage floorplan
