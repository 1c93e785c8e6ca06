source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
load_stage $stage

set failures 0
proc verdict {ok what} {
  global failures
  puts [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $what]
  if {!$ok} { incr failures }
}

proc layer_number {name} { return [[[ord::get_db_tech] findLayer $name] getRoutingLevel] }

proc area_of {block} {
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {$cells / ([um [$core dx]] * [um [$core dy]])}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set die [[block] getDieArea]
set core [[block] getCoreArea]

# utilization at the start, from the floorplan database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $out/floorplan/floorplan.odb
set start_utilization [area_of [[$start_db getChip] getBlock]]
puts [format "start utilization %.1f%%" [expr {100 * $start_utilization}]]

# pins: side, layer and order
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { return $box }
  }
  return ""
}

proc pin_side {box} {
  set die [[block] getDieArea]
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return inside
}

proc signal_bterms {} {
  set found {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend found $bterm
  }
  return $found
}

set top_pin_level 0
set unplaced {}
foreach bterm [signal_bterms] {
  set box [pin_box $bterm]
  if {$box eq ""} { lappend unplaced [$bterm getName]; continue }
  set top_pin_level [expr {max($top_pin_level, [[$box getTechLayer] getRoutingLevel])}]
}
verdict [expr {![llength $unplaced]}] "every signal pin placed ([llength $unplaced] not)"
verdict [expr {$top_pin_level <= [layer_number $max_layer]}] "signal pins at or below $max_layer"

# supply pins and grid shapes by layer
set supply_layers {}
set grid_top 0
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set grid_top [expr {max($grid_top, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}

# loads of a net, through the buffers and hold buffers that repair has put into it
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# scan chains, traced from each scan_in port through SI and QN to a scan_out port
proc trace_chain {chain} {
  set bterm [[block] findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return {} }
  set net [$bterm getNet]
  set flops {}
  for {set guard 0} {$guard < 100000} {incr guard} {
    set next ""
    foreach {load} [loads_through_buffers $net] {
      lassign $load kind load
      if {$kind eq "port"} {
        if {[$load getName] eq "scan_out\[$chain\]"} { return $flops }
        continue
      }
      if {[[$load getMTerm] getName] eq "SI" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
        if {$next ne ""} { return [list broken {*}$flops] }
        set next [$load getInst]
      }
    }
    if {$next eq "" || $next in $flops} { return [list broken {*}$flops] }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} { return [list broken {*}$flops] }
  }
  return [list broken {*}$flops]
}

proc check_scan {} {
  global scan_groups
  set enabled {}
  foreach load [loads_through_buffers [[[block] findBTerm scan_en] getNet]] {
    lassign $load kind load
    if {$kind eq "pin"} { dict set enabled $load 1 }
  }
  set scan_flops 0
  set loose_enables 0
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[string match SDFH* $master] || [string match ICG* $master]} {
      if {![dict exists $enabled [$inst findITerm SE]]} { incr loose_enables }
    }
  }
  verdict [expr {$loose_enables == 0}] "every scan flop and clock gate enabled by scan_en ($loose_enables not)"

  set synchronizers [synchronizer_flops]
  set scanned_syncs 0
  foreach name $synchronizers {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [[block] findInst $name] }
    if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} { incr scanned_syncs }
  }
  verdict [expr {$scanned_syncs == 0}] "no synchronizer flop is a scan flop ([llength $synchronizers] synchronizer flops)"

  set stitched 0
  dict for {clock chains} $scan_groups {
    set lengths {}
    foreach chain $chains {
      set flops [trace_chain $chain]
      set broken [expr {[lindex $flops 0] eq "broken"}]
      if {$broken} { set flops [lrange $flops 1 end] }
      set clocks {}
      foreach inst $flops { dict set clocks [traced_clock_port [$inst findITerm CLK]] 1 }
      verdict [expr {!$broken && [llength $flops] > 0}] "chain $chain runs from scan_in to scan_out ([llength $flops] flops)"
      verdict [expr {[dict keys $clocks] eq [list $clock]}] "chain $chain shifts on $clock alone ([dict keys $clocks])"
      lappend lengths [llength $flops]
      incr stitched [llength $flops]
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict [expr {$spread <= 1}] "chains on $clock balanced (lengths $lengths)"
  }
  verdict [expr {$stitched == $scan_flops}] "every scan flop in a chain ($stitched of $scan_flops)"
}

source flow/scan.tcl

# the clock port behind a clock pin, through buffers, inverters and gates: the top's trunk is
# deeper than the 32 stages that placement's clock_source follows, which left flops of a routed
# top with no clock here although their chains shift in simulation
proc traced_clock_port {iterm} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

if {$top eq "uster_part"} {
  set core_w [um [$core dx]]
  set core_h [um [$core dy]]
  verdict [expr {abs($start_utilization - $target_utilization) <= 0.015}] \
    [format "start utilization %.1f%% within 1.5 points of %.0f%%" [expr {100 * $start_utilization}] [expr {100 * $target_utilization}]]
  verdict [expr {abs($core_w / $core_h - $aspect_ratio) <= 0.02 * $aspect_ratio}] \
    [format "core %.2f x %.2f um, aspect %.3f against %.2f" $core_w $core_h [expr {$core_w / $core_h}] $aspect_ratio]

  # SRAMs: one row, flush with the north edge, pins west on a free channel
  set srams [macro_insts $sram_master]
  verdict [expr {[llength $srams] == $sram_count}] "$sram_count SRAMs found by master ([llength $srams])"
  set rows_y {}
  set orients {}
  foreach inst $srams {
    dict set rows_y [[$inst getBBox] yMin] 1
    dict set orients [$inst getOrient] 1
  }
  verdict [expr {[dict size $rows_y] == 1}] "SRAMs in one row"
  set gap [expr {[um [$core yMax]] - [um [[[lindex $srams 0] getBBox] yMax]]}]
  verdict [expr {$gap >= 0 && $gap < 0.3}] [format "SRAM row %.3f um below the north core edge" $gap]
  verdict [expr {[dict keys $orients] eq "R0"}] "SRAMs unflipped, pins on the west side ([dict keys $orients])"

  set intruders 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach sram $srams {
      set keep [$sram getBBox]
      set x0 [expr {[$keep xMin] - [dbu $sram_channel]}]
      set x1 [expr {[$keep xMax] + [dbu $sram_halo]}]
      set y0 [expr {[$keep yMin] - [dbu $sram_halo]}]
      set y1 [expr {[$keep yMax] + [dbu $sram_halo]}]
      if {[overlaps $box $x0 $y0 $x1 $y1]} { incr intruders }
    }
  }
  verdict [expr {$intruders == 0}] "no cell in an SRAM's channel or halo ($intruders)"

  # pins on the south edge, on the vertical layers, in the order of the settings
  set sides {}
  set layers {}
  set ranks {}
  foreach bterm [signal_bterms] {
    set box [pin_box $bterm]
    if {$box eq ""} continue
    dict incr sides [pin_side $box]
    dict set layers [[$box getTechLayer] getName] 1
    set rank 0
    foreach pattern $pin_order {
      if {[string match $pattern [$bterm getName]]} break
      incr rank
    }
    lappend ranks [list [$box xMin] $rank]
  }
  verdict [expr {[dict keys $sides] eq "bottom"}] "signal pins all on the south edge ($sides)"
  verdict [expr {[lsort [dict keys $layers]] eq [lsort $pin_layers]}] "pin layers [lsort [dict keys $layers]]"
  set order_breaks 0
  set last -1
  foreach item [lsort -integer -index 0 $ranks] {
    if {[lindex $item 1] < $last} { incr order_breaks }
    set last [lindex $item 1]
  }
  verdict [expr {$order_breaks == 0}] "pin groups in their west-to-east order ($order_breaks breaks)"

  verdict [expr {[dict keys $supply_layers] eq $strap_layer}] "supply pins on [dict keys $supply_layers]"
  verdict [expr {$grid_top <= [layer_number $max_layer]}] "grid no higher than $max_layer"
} else {
  # partitions on their sites of the L, unflipped, channels and margins as set
  set parts [macro_insts $partition]
  verdict [expr {[llength $parts] == $partition_count}] "$partition_count partitions found by master ([llength $parts])"
  set boxes {}
  set orients {}
  foreach inst $parts {
    regexp {\[(\d+)\]} [plain_name $inst] -> index
    dict set boxes $index [$inst getBBox]
    dict set orients [$inst getOrient] 1
  }
  verdict [expr {[dict keys $orients] eq "R0"}] "partitions unflipped ([dict keys $orients])"
  set p0 [dict get $boxes 0]
  set p1 [dict get $boxes 1]
  set p3 [dict get $boxes 3]
  set channel_x [um [expr {[$p1 xMin] - [$p0 xMax]}]]
  set channel_y [um [expr {[$p3 yMin] - [$p0 yMax]}]]
  # the specification allows channels of at most 12 um; the rows' grid may only make them narrower
  verdict [expr {$channel_x <= $channel + 0.005 && $channel_y <= $channel + 0.005 && $channel_x > $channel - 0.5 && $channel_y > $channel - 2.2}] \
    [format "channels %.2f and %.2f um, at most %.1f" $channel_x $channel_y $channel]
  set west [um [expr {[$p0 xMin] - [$die xMin]}]]
  set south [um [expr {[$p0 yMin] - [$die yMin]}]]
  set east [um [expr {[$die xMax] - [[dict get $boxes 2] xMax]}]]
  set north [um [expr {[$die yMax] - [[dict get $boxes 6] yMax]}]]
  verdict [expr {abs($west - $margin_west) < 1 && abs($south - $margin_south) < 2.2 && abs($east - $margin_east) < 1 && abs($north - $margin_north) < 2.2}] \
    [format "margins west %.1f south %.1f east %.1f north %.1f um" $west $south $east $north]
  set layout_ok 1
  foreach {index column row} {0 0 0 1 1 0 2 2 0 3 0 1 4 1 1 5 2 1 6 0 2 7 1 2} {
    set box [dict get $boxes $index]
    if {abs([$box xMin] - [$p0 xMin] - $column * ([$p1 xMin] - [$p0 xMin])) > 1} { set layout_ok 0 }
    if {abs([$box yMin] - [$p0 yMin] - $row * ([$p3 yMin] - [$p0 yMin])) > 1} { set layout_ok 0 }
  }
  verdict $layout_ok "P0 P1 P2 south, P3 P4 P5 middle, P6 P7 north"

  # the notch: east of the column channel's middle and north of the middle of the row below the
  # north row's south edge, empty of cells, rows, wires and grid
  set nx [expr {([[dict get $boxes 7] xMax] + [[dict get $boxes 5] xMin]) / 2}]
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set ny [expr {[$core yMin] + int((floor(double([[dict get $boxes 7] yMin] - [$core yMin]) / $row_height - 0.5) + 0.5) * $row_height)}]
  set in_notch 0
  foreach inst [[block] getInsts] {
    if {[overlaps [$inst getBBox] $nx $ny [$die xMax] [$die yMax]]} { incr in_notch }
  }
  foreach row [[block] getRows] {
    if {[overlaps [$row getBBox] $nx $ny [$die xMax] [$die yMax]]} { incr in_notch }
  }
  foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box $nx $ny [$die xMax] [$die yMax]]} { incr in_notch }
      }
    }
    # routed wires: every point of the net's paths (a path into the notch ends or turns there)
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::new_dbWireDecoder]
      $decoder begin $wire
      while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op != $::odb::dbWireDecoder_POINT && $op != $::odb::dbWireDecoder_POINT_EXT} continue
        lassign [$decoder getPoint] x y
        if {$x > $nx && $y > $ny} {
          incr in_notch
          break
        }
      }
      odb::delete_dbWireDecoder $decoder
    }
  }
  foreach bterm [signal_bterms] {
    set box [pin_box $bterm]
    if {$box ne "" && [overlaps $box $nx $ny [$die xMax] [$die yMax]]} { incr in_notch }
  }
  verdict [expr {$in_notch == 0}] "nothing in the notch ($in_notch shapes, cells or rows)"

  # pins on their edges
  set misplaced 0
  foreach {edge patterns} $pin_edges {
    foreach bterm [signal_bterms] {
      set matched 0
      foreach pattern $patterns { if {[string match $pattern [$bterm getName]]} { set matched 1 } }
      if {!$matched} continue
      set box [pin_box $bterm]
      if {$box eq "" || [pin_side $box] ne $edge} { incr misplaced }
    }
  }
  verdict [expr {$misplaced == 0}] "pins on their edges ($misplaced not)"
  verdict [expr {[dict keys $supply_layers] eq "M9"}] "supply pins on [dict keys $supply_layers]"
  verdict [expr {$grid_top <= [layer_number M9]}] "grid no higher than M9"
}

check_scan

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
