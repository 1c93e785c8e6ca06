source flow/common.tcl
source flow/reports.tcl
source flow/clock.tcl

# ECO on the routed database, on extracted parasitics. A trial, outside the chain to the final
# stage: its route does not yet converge once the repairs add hundreds of cells (runs/top-eco.rst).
#
# Repair up to the route stage works on estimated parasitics, and the routed layout misses what
# those estimates hid: hold between the partitions and the edge registers, data and clock slew on
# long wires, and a few setup paths. Here the routed layout is extracted as the final stage
# extracts it, and on those parasitics the clock drivers of slow clock nets are sized up or split,
# then data slew, setup and hold are repaired, with the layout's cells locked. The new and resized
# cells are legalized with a free site on each side. Every net whose pins changed, whose cells
# were added, resized or moved, or whose wires lie over such a cell loses its wires and guides,
# and gets guides of its own. The detailed router, which keeps its guides and markers in the
# database, then routes those nets on the routed database and leaves the others as they are,
# except where it must repair a violation.

set dir [stage_dir eco]
load_kit
# ECO_RESUME=1 starts again from the repaired database that a run of this stage saved ahead of its
# detailed route
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) eq "1"}]
read_db [expr {$resume ? "$dir/repaired.odb" : "$out/route/route.odb"}]
set ::clock_tree_built 1
read_constraints constraints/$top.func.sdc
apply_dont_use
set_layer_parasitics
set_routing_layers -signal M2-$max_layer -clock $clock_layers

# settings, with the level's own where it gives them
if {![info exists eco_hold_margin_ps]} { set eco_hold_margin_ps $hold_margin_ps }
if {[info exists ::env(ECO_HOLD_MARGIN_PS)] && $::env(ECO_HOLD_MARGIN_PS) ne ""} { set eco_hold_margin_ps $::env(ECO_HOLD_MARGIN_PS) }
if {![info exists eco_clock_slew_ps]} { set eco_clock_slew_ps [expr {$max_clock_slew_ps - $clock_upsize_margin_ps}] }
# the repairs made, in this order (ECO_REPAIRS may name fewer)
set eco_repairs {clock slew setup hold}
if {[info exists ::env(ECO_REPAIRS)] && $::env(ECO_REPAIRS) ne ""} { set eco_repairs $::env(ECO_REPAIRS) }
if {![info exists eco_route_iterations]} {
  set eco_route_iterations [expr {[info exists route_iterations] ? $route_iterations : 20}]
}

define_process_corner -ext_model_index 0 X
proc extract {name} {
  global kit dir
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $dir/$name.spef
  foreach corner {slow fast} { read_spef -corner $corner $dir/$name.spef }
}

proc timing_line {label} {
  global eco_hold_margin_ps
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, %d hold endpoints under %s ps, %d slew violations" \
    $label [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
    [hold_endpoints_under $eco_hold_margin_ps] $eco_hold_margin_ps [sta::max_slew_violation_count]]
}

proc net_signature {net} {
  set terms [lmap iterm [$net getITerms] {$iterm getName}]
  lappend terms {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $terms]
}

if {!$resume} {
# Nets changed by the repairs get their parasitics from placement estimates; the others keep the
# extraction's.
estimate_parasitics -placement
extract before
timing_line "routed layout, extracted"

# the layout before: each net's pins, each cell's master, place and orientation
set nets_before {}
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_signature $net]
}
set cells_before {}
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# --- clock nets: sinks over eco_clock_slew_ps at the slow corner ------------------------------
# The driver goes one size up within its flavour; a driver already at the largest size is split:
# a second buffer of its master, fed from the same net, takes the half of the sinks on the far
# side of the net's longer extent and sits at their centre. A net with fewer than four sinks gets
# that buffer halfway between its driver and their centre, driving them all.
proc clock_upsize_master {master} {
  set steps {BUFx4f BUFx8 BUFx12f BUFx16f BUFx24}
  if {![regexp {^(BUFx[0-9]+f?)_(.*)$} $master -> size flavour]} { return "" }
  set index [lsearch -exact $steps $size]
  if {$index < 0 || $index == [llength $steps] - 1} { return "" }
  return "[lindex $steps [expr {$index + 1}]]_$flavour"
}

proc split_clock_net {net driver} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$driver getLocation] dx dy
  if {[llength $sinks] < 4} {
    # a long net to a few sinks: a repeater after the driver, halfway to them
    set far $sinks
    set input $net
    set mid 1
  } else {
    # the half farther from the driver along the longer extent, from a second driver beside it
    set axis [expr {[extent $sinks 1] >= [extent $sinks 2] ? 1 : 2}]
    set own [expr {$axis == 1 ? $dx : $dy}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set far [expr {abs($own - [lindex $low 0 $axis]) > abs($own - [lindex $high end $axis]) ? $low : $high}]
    set input [[$driver findITerm A] getNet]
    set mid 0
  }
  set master [$driver getMaster]
  set name [$driver getName]_split
  while {[[block] findInst $name] ne "NULL"} { append name _ }
  set buffer [odb::dbInst_create [block] $master $name]
  set new_net [odb::dbNet_create [block] ${name}_clk]
  $new_net setSigType CLOCK
  set cx 0; set cy 0
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $new_net
    set cx [expr {$cx + [lindex $sink 1]}]
    set cy [expr {$cy + [lindex $sink 2]}]
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $new_net
  set cx [expr {round($cx / [llength $far])}]
  set cy [expr {round($cy / [llength $far])}]
  if {$mid} {
    set cx [expr {($cx + $dx) / 2}]
    set cy [expr {($cy + $dy) / 2}]
  }
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  return [llength $far]
}

proc extent {points index} {
  set values [lmap point $points {lindex $point $index}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc repair_clock_slew {} {
  global eco_clock_slew_ps
  set upsized 0
  set split 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    if {$driver eq "" || $worst <= $eco_clock_slew_ps} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^BUF} $master]} {
      puts "eco: clock net [$net getName] at [format %.1f $worst] ps, driven by $master, left as it is"
      continue
    }
    set next [clock_upsize_master $master]
    if {$next ne ""} {
      replace_cell [$driver getName] $next
      incr upsized
    } else {
      set moved [split_clock_net $net $driver]
      puts "eco: clock net [$net getName] at [format %.1f $worst] ps: $moved sinks to a second $master"
      if {$moved} { incr split }
    }
  }
  puts "eco: clock slew over $eco_clock_slew_ps ps: $upsized drivers sized up, $split nets split"
  return [expr {$upsized + $split}]
}

# The cells of the routed layout are locked while the repairs run: repair's own legalizing would
# otherwise move thousands of them off their wires (4,480 in a trial of hold repair alone).
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# the clock first, since it moves the arrivals that setup and hold repair read
if {"clock" in $eco_repairs && [repair_clock_slew]} {
  estimate_parasitics -placement
  foreach corner {slow fast} { read_spef -corner $corner $dir/before.spef }
  timing_line "clock drivers repaired"
}

unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
if {"slew" in $eco_repairs} {
  repair_design -slew_margin [expr {int(ceil(100.0 * (1 - double($repair_slew_ps) / $max_slew_ps)))}]
  timing_line "data slew repaired"
}
if {"setup" in $eco_repairs} {
  repair_timing -setup -setup_margin $setup_margin_ps
  timing_line "setup repaired"
}
if {"hold" in $eco_repairs} { repair_hold $eco_hold_margin_ps eco }
set_case_analysis 0 [get_ports scan_en]
timing_line "hold repaired"

# unchanged cells stay locked while the new and resized ones are legalized around them
set unchanged {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED"} continue
  set name [$inst getName]
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    lappend unchanged $inst
  } else {
    $inst setPlacementStatus PLACED
  }
}
# The router picks each cell's access points row segment by row segment, over cells that abut:
# a new cell abutting old ones made it pick again for them, and 2,440 nets kept their wires but
# lost their pins in a trial (runs/top-eco.rst). So the new and resized cells keep a site free on
# each side, and no row segment of the layout as it was changes.
set moved_names {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} { lappend moved_names [$inst getName] }
}
if {[llength $moved_names]} {
  set_placement_padding -instances [lmap name $moved_names {sta::find_instance $name}] -left 1 -right 1
}
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }
check_legal

# nets whose pins changed, or whose cells were resized, added or moved, lose their wires and guides
set changed_cells {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} { dict set changed_cells $name 1 }
}

# The router's first pass over a routed layout takes up again, window by window, each net that
# keeps its wires, and stops (DRT-1231) where a pin that such a net's wire ends on has no access
# point inside the window. In the trials on the top's routed layout this stopped the router twice,
# both times on the scan-enable pin of a scan flop (runs/top-eco.rst); so the nets of the scan
# flops' SE pins, which carry a constant in both modes' timing, are routed again as well.
proc on_scan_enable {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# A new or moved cell lands under the wires of the layout as it was: their M1 and M2 pieces and
# their vias down to M1 and M2 cover the cell's pins, which the router can then reach only through
# violations. In trials where such wires were kept, the router's first pass stood at over a million
# violations (runs/top-eco.rst). So the nets with any such piece over a changed cell are routed
# again too. The wires are read with the database's wire decoder, and the cells' boxes, widened by
# eco_cell_margin, are kept in bins of eco_bin.
if {![info exists eco_cell_margin]} { set eco_cell_margin 100 }
if {![info exists eco_bin]} { set eco_bin 2000 }
set bins {}
dict for {name flag} $changed_cells {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $eco_cell_margin}]
  set y0 [expr {[$box yMin] - $eco_cell_margin}]
  set x1 [expr {[$box xMax] + $eco_cell_margin}]
  set y1 [expr {[$box yMax] + $eco_cell_margin}]
  for {set bx [expr {$x0 / $eco_bin}]} {$bx <= $x1 / $eco_bin} {incr bx} {
    for {set by [expr {$y0 / $eco_bin}]} {$by <= $y1 / $eco_bin} {incr by} {
      dict lappend bins $bx,$by [list $x0 $y0 $x1 $y1]
    }
  }
}
proc over_changed_cell {ax ay bx by} {
  global bins eco_bin
  set x0 [expr {min($ax, $bx)}]; set x1 [expr {max($ax, $bx)}]
  set y0 [expr {min($ay, $by)}]; set y1 [expr {max($ay, $by)}]
  for {set i [expr {$x0 / $eco_bin}]} {$i <= $x1 / $eco_bin} {incr i} {
    for {set j [expr {$y0 / $eco_bin}]} {$j <= $y1 / $eco_bin} {incr j} {
      if {![dict exists $bins $i,$j]} continue
      foreach box [dict get $bins $i,$j] {
        lassign $box cx0 cy0 cx1 cy1
        if {$x0 <= $cx1 && $x1 >= $cx0 && $y0 <= $cy1 && $y1 >= $cy0} { return 1 }
      }
    }
  }
  return 0
}
set low_layers {M1 M2}
set decoder [odb::dbWireDecoder]
proc wire_over_changed_cell {wire} {
  global decoder low_layers
  $decoder begin $wire
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} { return 0 }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set previous ""
      continue
    }
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set point [lrange [$decoder getPoint] 0 1]
      if {[[$via getBottomLayer] getName] in $low_layers && [over_changed_cell {*}$point {*}$point]} { return 1 }
      set previous $point
      continue
    }
    if {$op == $odb::dbWireDecoder_VIA} {
      set previous [lrange [$decoder getPoint] 0 1]
      if {[over_changed_cell {*}$previous {*}$previous]} { return 1 }
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[[$decoder getLayer] getName] in $low_layers} {
        set from [expr {$previous eq "" ? $point : $previous}]
        if {[over_changed_cell {*}$from {*}$point]} { return 1 }
      }
      set previous $point
      continue
    }
    # a patch lies at the last point
    if {$op == $odb::dbWireDecoder_RECT && $previous ne ""} {
      if {[[$decoder getLayer] getName] in $low_layers && [over_changed_cell {*}$previous {*}$previous]} { return 1 }
    }
  }
}

set rerouted 0
set scan_enable_nets 0
set covering_nets 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]}]
  if {!$dirty && [on_scan_enable $net]} {
    set dirty 1
    incr scan_enable_nets
  }
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set dirty 1; break }
    }
  }
  if {!$dirty && [$net getWire] ne "NULL" && [wire_over_changed_cell [$net getWire]]} {
    set dirty 1
    incr covering_nets
  }
  if {!$dirty} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $net clearGuides
  incr rerouted
}
puts "eco: [dict size $changed_cells] cells added, resized or moved; $rerouted nets to route again, $scan_enable_nets of them only for their scan-enable pins and $covering_nets for their wires over changed cells"
set file [open $dir/reports/eco.figures w]
puts $file "cells_changed [dict size $changed_cells]"
puts $file "nets_rerouted $rerouted"
close $file
write_db $dir/repaired.odb
}

# Guides for every net left without wires: gcell-wide pieces along a rectilinear spanning tree of
# its pins, each edge an L of one horizontal and one vertical piece on adjacent layers (M2 and M3
# for edges under eco_long_gcells, M4 and M5 above, and for clock nets the lowest pair within the
# clock layers), with a column of pieces at each pin from its own layer up to the pieces it meets.
# The track assigner turns each piece into one wire, so the pieces are no wider than a gcell.
if {![info exists eco_long_gcells]} { set eco_long_gcells 20 }
set tech [ord::get_db_tech]
set grid [[block] getGCellGrid]
set grid_x [$grid getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
if {[lindex $grid_x 0] != 0} { error "eco: the gcell grid does not start at the origin" }
set die [[block] getDieArea]
set levels {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  dict set levels [$layer getRoutingLevel] $layer
}
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
lassign [split $clock_layers -] clock_low clock_high
proc layer_pair {low high} {
  global levels
  for {set level $low} {$level < $high} {incr level} {
    set a [dict get $levels $level]
    set b [dict get $levels [expr {$level + 1}]]
    if {[$a getDirection] eq "HORIZONTAL" && [$b getDirection] eq "VERTICAL"} { return [list $level [expr {$level + 1}]] }
    if {[$a getDirection] eq "VERTICAL" && [$b getDirection] eq "HORIZONTAL"} { return [list [expr {$level + 1}] $level] }
  }
  error "eco: no pair of routing layers between levels $low and $high"
}
set m2_level [[$tech findLayer M2] getRoutingLevel]
set short_pair [layer_pair $m2_level $max_level]
set long_pair [layer_pair [expr {[tcl::mathfunc::max {*}$short_pair] + 1}] $max_level]
set clock_pair [layer_pair [[$tech findLayer $clock_low] getRoutingLevel] [[$tech findLayer $clock_high] getRoutingLevel]]

proc guide_piece {net level gx0 gy0 gx1 gy1} {
  global levels gcell die max_level
  set x0 [expr {$gx0 * $gcell}]
  set y0 [expr {$gy0 * $gcell}]
  set x1 [expr {min(($gx1 + 1) * $gcell, [$die xMax])}]
  set y1 [expr {min(($gy1 + 1) * $gcell, [$die yMax])}]
  set via [dict get $levels [expr {min($level + 1, $max_level)}]]
  odb::dbGuide_create $net [dict get $levels $level] $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

proc make_guides {net} {
  global gcell short_pair long_pair clock_pair eco_long_gcells max_level m2_level
  # pins as gcells, each with the lowest layer it is reached on
  set low {}
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set point [list [expr {(([$box xMin] + [$box xMax]) / 2) / $gcell}] [expr {(([$box yMin] + [$box yMax]) / 2) / $gcell}]]
    set level [expr {[[$iterm getInst] isBlock] ? $m2_level : 1}]
    if {![dict exists $low $point] || [dict get $low $point] > $level} { dict set low $point $level }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set point [list [expr {(([$box xMin] + [$box xMax]) / 2) / $gcell}] [expr {(([$box yMin] + [$box yMax]) / 2) / $gcell}]]
      dict set low $point $m2_level
    }
  }
  set points [dict keys $low]
  # a partition's pins and the ports lie on the upper layers: their columns reach the top
  set high {}
  foreach point $points {
    dict set high $point [expr {[dict get $low $point] == $m2_level ? $max_level : 1}]
  }
  # Prim's tree over the pins, by Manhattan distance
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set in [list [lindex $points 0]]
  set out [lrange $points 1 end]
  set best {}
  foreach point $out { dict set best $point [list [manhattan $point [lindex $points 0]] [lindex $points 0]] }
  while {[llength $out]} {
    set pick ""
    foreach point $out {
      if {$pick eq "" || [lindex [dict get $best $point] 0] < $pick_distance} {
        set pick $point
        set pick_distance [lindex [dict get $best $point] 0]
      }
    }
    set from [lindex [dict get $best $pick] 1]
    set out [lsearch -all -inline -not -exact $out $pick]
    dict unset best $pick
    foreach point $out {
      set distance [manhattan $point $pick]
      if {$distance < [lindex [dict get $best $point] 0]} { dict set best $point [list $distance $pick] }
    }
    # the L: horizontal at the first point's row, then vertical at the second's column
    lassign $from ax ay
    lassign $pick bx by
    lassign [expr {$clock ? $clock_pair : ($pick_distance < $eco_long_gcells ? $short_pair : $long_pair)}] h v
    if {$ax != $bx} { guide_piece $net $h [expr {min($ax, $bx)}] $ay [expr {max($ax, $bx)}] $ay }
    if {$ay != $by} { guide_piece $net $v $bx [expr {min($ay, $by)}] $bx [expr {max($ay, $by)}] }
    set at_from [expr {$ax != $bx ? $h : $v}]
    set at_pick [expr {$ay != $by ? $v : $h}]
    dict set high $from [expr {max([dict get $high $from], $at_from)}]
    dict set high $pick [expr {max([dict get $high $pick], $at_pick)}]
  }
  # a column at each pin, from its own layer to the highest piece it meets
  foreach point $points {
    lassign $point gx gy
    set top [dict get $high $point]
    if {[llength $points] == 1} { set top [expr {[dict get $low $point] + 1}] }
    for {set level [dict get $low $point]} {$level <= $top} {incr level} {
      guide_piece $net $level $gx $gy $gx $gy
    }
  }
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set guided 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  $net clearGuides
  make_guides $net
  incr guided
}
puts "eco: guides made for $guided nets"

# the detailed route of the changed nets

detailed_route -output_drc $dir/reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $eco_route_iterations
set violations [drt::detailed_route_num_drvs]
if {![design_is_routed]} { error "eco: nets left without a route" }
write_db $dir/eco.odb

extract after
timing_line "after the ECO, extracted"
set file [open $dir/reports/eco.figures a]
puts $file "router_violations $violations"
close $file
puts "figure: router_violations $violations"
report_stage eco none
report_clock_tree eco
