source flow/common.tcl
source flow/reports.tcl
source flow/clock.tcl
source flow/pad_tracks.tcl

# Stepping B ECO on the base's routed database (the one its final stage reads): hold uncertainty
# of 10 ps and a data transition limit of 100 ps (constraints/LEVEL_b.MODE.sdc). Each phase
# (STEPB_PHASE) is a session of its own, since extraction drops the router's patches from the
# session's database: the base is extracted in one session, and repaired and routed in others
# that never extract.

set dir [stage_dir stepping_b]
set base [expr {[info exists ::env(STEPB_BASE)] && $::env(STEPB_BASE) ne "" ? $::env(STEPB_BASE) : $out}]
set base_odb $base/$final_input/$final_input.odb
set sdc constraints/${top}_b.func.sdc
set phase $::env(STEPB_PHASE)
# the partition's route is mended before the swaps (phases slew, restore, mend, markers, remend)
set routed_db [expr {[info exists partition] ? "routed" : "remended"}]

# The top reads the partition's Stepping B views and GDS in place of the base's.
if {[info exists partition]} {
  set partition_dir [file join [file dirname $partition_dir] stepping_b]
  set macro_lefs [list $partition_dir/$partition.lef]
  set macro_libs {}
  foreach corner {slow typical fast} { lappend macro_libs $corner [list $partition_dir/${partition}_$corner.lib] }
  set macro_gds [list $partition_dir/stepping_b.gds]
}

# settings, with the level's own where it gives them
# The router ends after pass 24. In stepb-part-9, stepb-part-10 and stepb-part-11 it stood at its
# least count from pass 22 to 24 (21, 8 and 19 violations), and the optimization pass 25 opened
# 107, 150 and 226, of which the last passes left 56, 83 and 34. The base's own route cleared its
# last 3 only in pass 18.
foreach {name value} {stepb_slew_margin_pct 5 stepb_setup_margin_ps 5 stepb_hold_margin_ps 2 stepb_change_pct 3.0
                      stepb_resize_rounds 3 stepb_route_iterations 24 stepb_long_net_um 40 stepb_long_slew_margin_pct 10
                      stepb_held_slew_ps 80 stepb_mend_halo_um 1.0 stepb_remend_halo_um 2.0 stepb_remend_iterations 22} {
  if {![info exists $name]} { set $name $value }
}

proc timing_line {label} {
  global dir
  set line [format "stepping_b: %s: setup %.1f ps, hold %.1f ps (fast) %.1f ps (slow), %d hold endpoints under 0 ps, %d slew violations, %d capacitance violations" \
    $label [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow] \
    [hold_endpoints_under 0] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  set file [open $dir/reports/stepping_b.rpt a]
  puts $file $line
  close $file
}

proc read_extracted {spef} {
  global sdc
  foreach corner {slow fast} { read_spef -corner $corner $spef }
  # the port delays' reference register picked again, on the extracted parasitics
  read_constraints $sdc
}

proc routing_settings {} {
  global max_layer clock_layers
  set_routing_layers -signal M2-$max_layer -clock $clock_layers
}

if {$phase eq "extract"} {
  file delete $dir/reports/stepping_b.rpt
  load_kit
  read_db $base_odb
  set ::clock_tree_built 1
  puts "stepping_b: [rename_nets_apart] nets renamed apart from instances of the same name"
  set_layer_parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $dir/base.spef
  read_extracted $dir/base.spef
  timing_line "base, extracted"
  exit
}

# standard cells, taps and fill aside
proc logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

# hold buffers by the name that the resizer's hold repair gives them, in the base and here
proc hold_buffer_area {} {
  set count 0
  set area 0.0
  foreach inst [[block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set master [$inst getMaster]
    incr count
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [list $count $area]
}

proc logic_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    if {![logic_cell $inst]} continue
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Nets with a wire on the given layers within halo of one of the cells, each with the length of
# its wires; nets of a non-default rule are left out.
proc nets_near {cells halo layers} {
  set bin 5000
  set boxes {}
  foreach name $cells {
    set box [[[block] findInst $name] getBBox]
    set rect [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lassign $rect x0 y0 x1 y1
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} { dict lappend boxes $x,$y $rect }
    }
  }
  set near {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
    $paths begin [$net getWire]
    set covers 0
    set length 0
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {![$shape isVia]} { incr length [expr {max([$shape getDX], [$shape getDY])}] }
        if {$covers || ([llength $layers] && [[odb::dbWirePathShape_layer_get $item] getName] ni $layers)} continue
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        for {set x [expr {$x0 / $bin}]} {!$covers && $x <= $x1 / $bin} {incr x} {
          for {set y [expr {$y0 / $bin}]} {!$covers && $y <= $y1 / $bin} {incr y} {
            if {![dict exists $boxes $x,$y]} continue
            foreach rect [dict get $boxes $x,$y] {
              lassign $rect a0 b0 a1 b1
              if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { set covers 1; break }
            }
          }
        }
      }
    }
    if {$covers} { dict set near [$net getName] $length }
  }
  return $near
}

if {$phase eq "repair"} {
  load_kit
  read_db $base_odb

  # The base's database keeps the base partition's abstract, whose obstructions differ from the
  # Stepping B partition's, and sign-off's macros check compares the two. The partitions are put
  # on the Stepping B abstract, read as a library of its own name since the base's is taken.
  if {[info exists partition]} {
    # The copy stays out of the stage folder, since klayout reads every LEF beside the DEF when the
    # finish phase streams the GDS and stopped on the partition's name defined twice.
    set library ${partition}_stepping_b
    file mkdir $dir/abstract
    file copy -force [lindex $macro_lefs 0] $dir/abstract/$library.lef
    read_lef $dir/abstract/$library.lef
    set abstract [[[ord::get_db] findLib $library] findMaster $partition]
    set base_library [[[lindex [macro_insts $partition] 0] getMaster] getLib]
    set swapped 0
    foreach inst [macro_insts $partition] {
      if {![$inst swapMaster $abstract]} { error "stepping_b: [$inst getName] does not take the Stepping B abstract" }
      incr swapped
    }
    puts "stepping_b: $swapped partitions on the Stepping B abstract"
  }

  set ::clock_tree_built 1
  puts "stepping_b: [rename_nets_apart] nets renamed apart from instances of the same name"
  read_constraints $sdc
  apply_dont_use
  set_layer_parasitics
  routing_settings
  foreach {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }

  # Nets made by the repairs get placement estimates; the others keep the base's extraction.
  estimate_parasitics -placement
  read_extracted $dir/base.spef
  timing_line "base, extracted"

  # the layout before: each net's pins, each cell's master, place and orientation
  proc net_signature {net} {
    set terms [lmap iterm [$net getITerms] {$iterm getName}]
    lappend terms {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $terms]
  }
  set nets_before {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_signature $net]
  }
  set cells_before {}
  set base_cells 0
  foreach inst [[block] getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[logic_cell $inst]} { incr base_cells }
  }
  lassign [hold_buffer_area] base_hold_count base_hold_area

  # The layout's cells are locked while the repairs run, or repair's own legalizing moves them.
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }

  # The incremental route is opened ahead of the repairs: opened after them, on placement
  # parasitics, legalizing a new buffer crashed the router in the route stage (addDirtyNet).
  global_route -start_incremental

  # Shift paths are repaired with the functional ones, as in the route stage.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]

  # A resized cell of the layout that no longer fits where it stands, beside the layout's other
  # cells as they are now, is put back and kept as it is, and repair buffers its net instead: the
  # base's cells keep their places, as the frozen placement wants. Legalizing the resized cells
  # with the placer instead moved some of them, and putting those back then overlapped the
  # neighbours that had grown into their room.
  set row_box [[lindex [[block] getRows] 0] getBBox]
  set row_height [$row_box dy]
  set row_origin [[[block] getCoreArea] yMin]
  proc put_back_unfitting {} {
    global cells_before row_height row_origin
    set core [[block] getCoreArea]
    set rows {}
    foreach inst [[block] getInsts] {
      set name [$inst getName]
      if {![dict exists $cells_before $name]} continue
      set box [$inst getBBox]
      set resized [expr {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]}]
      set first [expr {int(floor(double([$box yMin] - $row_origin) / $row_height))}]
      set last [expr {int(ceil(double([$box yMax] - $row_origin) / $row_height)) - 1}]
      for {set row $first} {$row <= $last} {incr row} {
        dict lappend rows $row [list [$box xMin] [$box xMax] $inst $resized]
      }
    }
    set unfit {}
    dict for {row cells} $rows {
      set reach [$core xMin]
      set holder {}
      foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1 inst resized
        if {$resized && $x1 > [$core xMax]} { dict set unfit $inst 1 }
        if {$x0 < $reach} {
          if {$resized} { dict set unfit $inst 1 }
          if {[llength $holder] && [lindex $holder 1]} { dict set unfit [lindex $holder 0] 1 }
        }
        if {$x1 > $reach} {
          set reach $x1
          set holder [list $inst $resized]
        }
      }
    }
    foreach inst [dict keys $unfit] {
      set name [$inst getName]
      replace_cell $name [lindex [dict get $cells_before $name] 0]
      set_dont_touch [sta::find_instance $name]
    }
    return [dict size $unfit]
  }

  set put_back 0

  # driver sizes and flavours, slowest first
  set flavour_order {R L SL}
  set size_order {
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  }
  proc load_slew {loads} {
    set worst 0.0
    foreach pin $loads { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    return $worst
  }

  # At the top most pins over the limit are the loads of two-pin repeater nets, 70 to 100 um
  # across the partitions, and a buffer on each would break the change budget. Their drivers are
  # first taken a flavour faster, then a size up, up to the first master that brings every load
  # under the limit with the margin; repair_design buffers what that leaves.
  if {[info exists partition]} {
    set slew_target [expr {100.0 * (1.0 - $stepb_slew_margin_pct / 100.0)}]
    set upsized {}
    for {set round 0} {$round < 2} {incr round} {
      report_check_types -max_slew -violators > $dir/reports/repair_slew.rpt
      set stream [open $dir/reports/repair_slew.rpt]
      set drivers {}
      foreach line [split [read $stream] "\n"] {
        if {![string match *VIOLATED* $line] || [string first / [lindex $line 0]] < 0} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
        if {$pin eq ""} { set pin [sta::find_pin [lindex $line 0]] }
        if {$pin eq "NULL"} continue
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set inst [[lindex [sta::sta_to_db_pin $driver] 0] getInst]
        if {![dict exists $drivers $inst]} { dict set drivers $inst [get_pins -of_objects $net -filter "direction == input"] }
      }
      close $stream
      set kept 0
      dict for {inst loads} $drivers {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)(x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> kind size flavour]} continue
        set sizes [dict get $size_order $kind]
        set fixed 0
        foreach candidate [lrange $sizes [lsearch $sizes $kind$size] end] {
          set first [expr {$candidate eq "$kind$size" ? [lsearch $flavour_order $flavour] + 1 : [lsearch $flavour_order $flavour]}]
          foreach faster [lrange $flavour_order $first end] {
            replace_cell $name ${candidate}_ASAP7_75t_$faster
            if {[load_slew $loads] <= $slew_target} { set fixed 1; break }
          }
          if {$fixed} break
        }
        if {!$fixed} { replace_cell $name $master; continue }
        dict set upsized $name 1
        incr kept
      }
      timing_line "repeaters upsized, round $round, $kept kept"
      if {!$kept} break
    }
    set undone [put_back_unfitting]
    incr put_back $undone
    puts "stepping_b: [dict size $upsized] drivers upsized, $undone of them put back where they did not fit"

    # The resizer stops (RSZ-3006) rather than buffer a net in front of a dont_touch cell, and a
    # repeater put back is one. The nets into such cells are made dont_touch for the repairs, so
    # they keep the slew they have, and are counted.
    set kept_inputs {}
    proc protect_kept_inputs {} {
      global kept_inputs
      foreach inst [[block] getInsts] {
        if {![$inst isDoNotTouch]} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {![$iterm isInputSignal] || $net eq "NULL" || [$net isDoNotTouch]} continue
          $net setDoNotTouch 1
          dict set kept_inputs [$net getName] 1
        }
      }
    }
    protect_kept_inputs

    # replace_cell outside the resizer leaves nets marked for estimation, which repair_design
    # refuses (EST-0104), so the parasitics are taken again
    estimate_parasitics -placement
    read_extracted $dir/base.spef
  }

  for {set round 0} {$round < $stepb_resize_rounds} {incr round} {
    repair_design -slew_margin $stepb_slew_margin_pct
    timing_line "data slew repaired, round $round"
    set undone [put_back_unfitting]
    incr put_back $undone
    puts "stepping_b: round $round: $undone resized cells put back where they did not fit"
    if {[info exists partition]} { protect_kept_inputs }
    if {!$undone} break
  }
  # The drivers of free nets of 40 um or more are sized for a 10% slew margin. The router may move
  # a free net, and in stepb-part-8 only those long ones, among the free nets within 10 ps of the
  # limit, gained more than 3 ps there (net11092 from 93.9 to 107.0 ps over 79 um of wire).
  # It was judged on the partition's routes only, and the top goes without it.
  set long {}
  if {![info exists partition]} {
    set changed {}
    foreach inst [[block] getInsts] {
      set name [$inst getName]
      if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $name
      }
    }
    set halo [dbu [expr {[info exists ::env(STEPB_HALO)] && $::env(STEPB_HALO) ne "" ? $::env(STEPB_HALO) : 1.0}]]
    dict for {name length} [nets_near $changed $halo {M1 M2 M3 M4 V1 V2 V3}] {
      if {$length >= [dbu $stepb_long_net_um]} { dict set long $name 1 }
    }

    # A buffer or inverter that drives such a net over the margin is taken a size up, to the first
    # master that brings its loads under the margin, and kept where it fits. The nets that sizing
    # leaves are not buffered. The margin's buffers (141 in stepb-part-11, 233 in stepb-part-10)
    # crowded the band above the south pins, where both routes ended with most of their
    # violations, and one of their nets, routed afresh, ended at 109.5 ps. A flavour step alone is
    # left to the swap phase, which makes it after the route.
    set long_target [expr {100.0 * (1.0 - $stepb_long_slew_margin_pct / 100.0)}]
    set sized 0
    foreach name [dict keys $long] {
      set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
      if {$net eq ""} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[load_slew $loads] <= $long_target} continue
      set inst [[lindex [sta::sta_to_db_pin $driver] 0] getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV)(x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> kind size flavour]} continue
      set sizes [dict get $size_order $kind]
      set fixed 0
      foreach candidate [lrange $sizes [expr {[lsearch $sizes $kind$size] + 1}] end] {
        foreach faster [lrange $flavour_order [lsearch $flavour_order $flavour] end] {
          replace_cell [$inst getName] ${candidate}_ASAP7_75t_$faster
          if {[load_slew $loads] <= $long_target} { set fixed 1; break }
        }
        if {$fixed} break
      }
      if {$fixed} { incr sized } else { replace_cell [$inst getName] $master }
    }
    set undone [put_back_unfitting]
    incr put_back $undone
    timing_line "$sized drivers of long free nets sized up, $undone of them put back where they did not fit"
  }

  # The new nets are timed on placement estimates, so setup is repaired with a margin for their
  # routed wires.
  if {[worst_slack -max -corner slow] < $stepb_setup_margin_ps} {
    repair_timing -setup -setup_margin $stepb_setup_margin_ps -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
    timing_line "setup repaired"
  }
  repair_hold $stepb_hold_margin_ps stepping_b
  timing_line "hold repaired"
  set undone [put_back_unfitting]
  incr put_back $undone

  # M1 of a master as placed for the cell: pin shapes by the pin's name, obstructions as OBS
  proc placed_m1 {inst master} {
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend boxes [$mterm getName] $box }
      }
    }
    foreach box [$master getObstructions] { lappend boxes OBS $box }
    set shapes {}
    foreach {name box} $boxes {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M1"} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
      if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
      lappend shapes [list $name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    return $shapes
  }
  proc clipped {shapes window} {
    lassign $window a0 b0 a1 b1
    set inside {}
    foreach shape $shapes {
      lassign $shape name x0 y0 x1 y1
      set x0 [expr {max($x0, $a0)}]
      set y0 [expr {max($y0, $b0)}]
      set x1 [expr {min($x1, $a1)}]
      set y1 [expr {min($y1, $b1)}]
      if {$x0 < $x1 && $y0 < $y1} { lappend inside [list $name $x0 $y0 $x1 $y1] }
    }
    return [lsort $inside]
  }

  # A net keeps its wire on a resized cell where every V1 via of the wire over the cell still lands
  # on the pin, the cell's other M1 (pins and obstructions, the rails aside) is the same in both
  # masters within the M1 pitch of the via, and no other wire of the net lies on M1 there. A size
  # up mostly lengthens the output bars and keeps the input pin.
  set m1_grow [[[ord::get_db_tech] findLayer M1] getPitch]
  set wire_paths [odb::new_dbWirePathItr]
  set wire_path [odb::new_dbWirePath]
  set wire_item [odb::new_dbWirePathShape]
  proc wire_kept_on {net inst before pin} {
    global m1_grow wire_paths wire_path wire_item
    if {[$inst getOrient] ni {R0 MX MY R180} || [$net getWire] eq "NULL"} { return 0 }
    set old {}
    set new {}
    set pin_shapes {}
    foreach shape [placed_m1 $inst [[ord::get_db] findMaster $before]] {
      if {[lindex $shape 0] ni [list $pin VDD VSS]} { lappend old $shape }
    }
    foreach shape [placed_m1 $inst [$inst getMaster]] {
      if {[lindex $shape 0] eq $pin} { lappend pin_shapes $shape } elseif {[lindex $shape 0] ni {VDD VSS}} { lappend new $shape }
    }
    set box [$inst getBBox]
    set vias 0
    $wire_paths begin [$net getWire]
    while {[$wire_paths getNextPath $wire_path]} {
      while {[$wire_paths getNextShape $wire_item]} {
        set shape [odb::dbWirePathShape_shape_get $wire_item]
        if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax] || [$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} continue
        if {![$shape isVia]} {
          if {[[odb::dbWirePathShape_layer_get $wire_item] getName] eq "M1"} { return 0 }
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {[[$via getBottomLayer] getName] ne "M1"} continue
        set point [odb::dbWirePathShape_point_get $wire_item]
        foreach cut [$via getBoxes] {
          if {[$cut getTechLayer] eq "NULL" || [[$cut getTechLayer] getName] ne "M1"} continue
          set landing [list [expr {[$point getX] + [$cut xMin]}] [expr {[$point getY] + [$cut yMin]}] \
            [expr {[$point getX] + [$cut xMax]}] [expr {[$point getY] + [$cut yMax]}]]
          if {![llength [clipped $pin_shapes $landing]]} { return 0 }
          lassign $landing x0 y0 x1 y1
          set window [list [expr {$x0 - $m1_grow}] [expr {$y0 - $m1_grow}] [expr {$x1 + $m1_grow}] [expr {$y1 + $m1_grow}]]
          if {[clipped $old $window] ne [clipped $new $window]} { return 0 }
        }
        incr vias
      }
    }
    return [expr {$vias > 0}]
  }

  # The new cells are legalized around the locked layout, with a site free on each side: the
  # router picks access points for cells that abut together.
  set new {}
  foreach inst [[block] getInsts] {
    if {![dict exists $cells_before [$inst getName]]} { lappend new [sta::find_instance [$inst getName]] }
  }
  if {[llength $new]} { set_placement_padding -instances $new -left 1 -right 1 }
  detailed_placement
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  # The incremental global route destroys the wires of every net on a cell whose master was swapped
  # at all, the drivers that sizing tried and put back among them: in stepb-part-13 1,178 nets
  # came out of the repair phase without wires where the stage took down 1,039, and all 25 data
  # pins over 100 ps after its swaps lay on such nets. Every wire that the stage keeps is parked
  # in its net's global wire meanwhile and put back after.
  set kept_wires {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] before x y orient
    if {$before eq [[$inst getMaster] getName]} continue
    set same_place [expr {[$inst getLocation] eq [list $x $y] && [$inst getOrient] eq $orient}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set kept [expr {$same_place && [wire_kept_on $net $inst $before [[$iterm getMTerm] getName]]}]
      if {![dict exists $kept_wires [$net getName]] || !$kept} { dict set kept_wires [$net getName] $kept }
    }
  }
  set parked_nets {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} continue
    if {[dict exists $kept_wires $name] && ![dict get $kept_wires $name]} continue
    set on_new 0
    foreach iterm [$net getITerms] {
      if {![dict exists $cells_before [[$iterm getInst] getName]]} { set on_new 1; break }
    }
    if {$on_new} continue
    if {[$net getGlobalWire] ne "NULL"} { error "stepping_b: $name already has a global wire" }
    set parked [odb::dbWire_create $net 1]
    $parked append [$net getWire]
    lappend parked_nets $net
  }
  global_route -end_incremental -congestion_report_file $dir/reports/congestion.rpt
  set restored 0
  foreach net $parked_nets {
    if {[$net getWire] eq "NULL"} {
      set wire [odb::dbWire_create $net]
      $wire append [$net getGlobalWire]
      incr restored
    }
    odb::dbWire_destroy [$net getGlobalWire]
  }
  puts "stepping_b: [llength $parked_nets] wires parked through the incremental global route, $restored of them put back"
  check_legal

  set_case_analysis 0 [get_ports scan_en]
  unset_path_exceptions -from [get_ports scan_en]
  timing_line "repaired and legalized, $undone resizes put back last, estimates for the new nets"

  # the change, against the base
  set added 0
  set resized 0
  set moved 0
  set changed_cells {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
      dict set changed_cells $name 1
      continue
    }
    lassign [dict get $cells_before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} { incr resized; dict set changed_cells $name 1 }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} { incr moved; dict set changed_cells $name 1 }
  }
  set removed 0
  dict for {name before} $cells_before {
    if {[[block] findInst $name] eq "NULL"} { incr removed }
  }
  lassign [hold_buffer_area] hold_count hold_area
  set area [logic_area]
  set budget [expr {int(floor($stepb_change_pct / 100.0 * $base_cells))}]
  set figures [dict create base_cells $base_cells cells_added $added cells_resized $resized cells_moved $moved \
    cells_removed $removed cells_changed [expr {$added + $resized + $moved + $removed}] change_budget $budget \
    resizes_put_back $put_back base_hold_buffers $base_hold_count hold_buffers $hold_count \
    hold_buffer_area_um2 [format %.2f $hold_area] logic_area_um2 [format %.2f $area] \
    hold_buffer_pct [format %.2f [expr {100.0 * $hold_area / $area}]]]

  # At the top a cell that only changed flavour keeps its layout (flow/vt_eco.tcl), so its nets
  # keep their wires and its neighbours stay held in the route.
  if {[info exists partition]} {
    set flavour_swaps 0
    dict for {name flag} $changed_cells {
      if {![dict exists $cells_before $name]} continue
      lassign [dict get $cells_before $name] master x y orient
      set inst [[block] findInst $name]
      set now [[$inst getMaster] getName]
      if {$master eq $now || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} continue
      if {[regsub {_(R|L|SL)$} $master {}] ne [regsub {_(R|L|SL)$} $now {}]} continue
      dict unset changed_cells $name
      incr flavour_swaps
    }
    dict set figures flavour_swaps $flavour_swaps
    foreach name [dict keys $kept_inputs] { [[block] findNet $name] setDoNotTouch 0 }
    dict set figures nets_into_kept_cells [dict size $kept_inputs]
  }

  # A long free net whose loads are over 80 ps after the repairs is held in the route, so that it
  # keeps the base's wire, unless it reaches a changed cell. Routed again through the band above
  # the south pins, such nets came out 3 to 20 um longer and gained up to 18 ps (net11501 and
  # net9776 in stepb-part-11, 86.6 to 104.8 ps and 94.2 to 108.9 ps).
  set slew_held {}
  set over {80 0 85 0 90 0}
  foreach name [dict keys $long] {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$net eq ""} continue
    set slew [load_slew [get_pins -quiet -of_objects $net -filter "direction == input"]]
    foreach limit {80 85 90} { if {$slew > $limit} { dict incr over $limit } }
    if {$slew > $stepb_held_slew_ps} { lappend slew_held $name }
  }
  puts "stepping_b: long free nets with loads over 80, 85 and 90 ps: [dict values $over]"

  # Only nets whose pins changed, or that reach a new cell or a resized one they cannot keep their
  # wire on, lose their wires. A kept wire that covers a new cell's access point is left to the
  # router, which moves it locally. Destroying every net with M1 or M2 over a new cell as well
  # (2,934 more in stepb-part-2) had them routed whole again, and 45 of the 52 pins that then
  # broke the slew limit were on them.
  set rerouted 0
  set kept_on_resized 0
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]}]
    set resized_pins 0
    if {!$dirty} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $changed_cells [$inst getName]]} continue
        if {![dict exists $cells_before [$inst getName]]} { set dirty 1; break }
        if {![dict exists $kept_wires $name] || ![dict get $kept_wires $name]} { set dirty 1; break }
        incr resized_pins
      }
    }
    if {!$dirty} {
      if {$resized_pins} { incr kept_on_resized }
      continue
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  }
  dict set figures nets_rerouted $rerouted
  dict set figures nets_kept_on_resized_cells $kept_on_resized
  dict set figures wires_put_back_after_global_route $restored

  set file [open $dir/reports/slew_held_nets w]
  set count 0
  foreach name $slew_held {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set near 0
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set near 1; break }
    }
    if {$near} continue
    puts $file $name
    incr count
  }
  close $file
  dict set figures long_nets_held_for_slew $count
  puts "stepping_b: $rerouted nets lose their wires, $kept_on_resized keep them on resized cells"
  dict set figures long_free_nets [dict size $long]

  set file [open $dir/reports/stepping_b.figures w]
  dict for {key value} $figures { puts $file "$key $value" }
  close $file
  set file [open $dir/reports/changed_cells w]
  foreach name [dict keys $changed_cells] { puts $file $name }
  close $file
  dict for {key value} $figures { puts "figure: $key $value" }

  # the base's abstract, no longer placed, is dropped, so that the partition's name finds one master
  if {[info exists partition]} { odb::dbLib_destroy $base_library }
  write_db $dir/repaired.odb

  set changes [expr {$added + $resized + $moved + $removed}]
  if {$changes > $budget} {
    error "stepping_b: $changes cells added, resized, moved or removed, over the $budget allowed ($stepb_change_pct% of $base_cells)"
  }
  exit
}

proc wire_raw {wire} {
  set raw {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} { lappend raw [$wire getOpcode $index] [$wire getData $index] }
  return [join $raw]
}

# Every net with a wire, those in free aside, is held: the router neither rips up nor writes back a
# net whose wire starts with a FIXED path, so a single-point FIXED path is put ahead of its wire,
# which is parked in the net's global wire until the route is done.
proc hold_wires {free} {
  set held {}
  set encoder [odb::dbWireEncoder]
  set decoder [odb::dbWireDecoder]
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $free [$net getName]]} continue
    if {[$net getGlobalWire] ne "NULL"} { error "stepping_b: [$net getName] already has a global wire" }
    set wire [$net getWire]
    set raw [wire_raw $wire]
    $decoder begin $wire
    $decoder next
    set layer [$decoder getLayer]
    while {[set op [$decoder next]] ni {4 5}} {
      if {$op == 12} { error "stepping_b: [$net getName] has a wire without a point" }
    }
    lassign [$decoder getPoint] x y
    set parked [odb::dbWire_create $net 1]
    $parked append $wire
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    $encoder newPath $layer FIXED
    $encoder addPoint $x $y
    $encoder end
    set head [wire_raw $wire]
    $wire append $parked
    dict set held [$net getName] [list $head $raw]
  }
  return $held
}

# held wires put back; returns the nets whose wires the router changed
proc release_held {held} {
  set changed {}
  dict for {name wires} $held {
    lassign $wires head raw
    set net [[block] findNet $name]
    set wire [$net getWire]
    set parked [$net getGlobalWire]
    if {$wire eq "NULL" || $parked eq "NULL" || [wire_raw $wire] ne "$head $raw"} { lappend changed $name }
    if {$parked eq "NULL"} continue
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set wire [odb::dbWire_create $net]
    $wire append $parked
    odb::dbWire_destroy $parked
    if {[wire_raw $wire] ne $raw && $name ni $changed} { lappend changed $name }
  }
  return $changed
}

# The router reads a wire of a non-default rule at the layer's own width, so it spaces its
# neighbours as from a narrow wire (M5 spacing to SRAM 4's clocks in stepb-part-8). Each wide
# segment is covered by a blockage, for the route only, that reaches the extra spacing the width
# needs. The held nets are FIXED, so their own wires under it are not checked.
proc wide_wire_blockages {} {
  set blockages {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set layer [odb::dbWirePathShape_layer_get $item]
        set shape [odb::dbWirePathShape_shape_get $item]
        if {[$shape isVia]} continue
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set extra [expr {[$layer getSpacing $width 0] - [$layer getSpacing [$layer getWidth] 0]}]
        if {$width <= [$layer getWidth] || $extra <= 0} continue
        lappend blockages [odb::dbObstruction_create [block] $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
          [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}]]
      }
    }
  }
  return $blockages
}

# The rail stacks' pads on M3 and M4 are covered for the route (flow/pad_tracks.tcl), and at the
# top the channel stacks' pads on M6 and M7 too, as the top's route and hold ECO stages cover them.
# A held wire on a covered track keeps it.
proc held_pad_track_blockages {held} {
  global partition route_pad_stacks route_pad_layers
  set stacks {M2}
  set layers {M3 M4}
  if {[info exists partition]} { lassign [list $route_pad_stacks $route_pad_layers] stacks layers }
  set bin 5000
  set keep {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  foreach net [[block] getNets] {
    if {![dict exists $held [$net getName]]} continue
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set layer [[odb::dbWirePathShape_layer_get $item] getName]
        if {$layer ni $layers} continue
        set shape [odb::dbWirePathShape_shape_get $item]
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        for {set x [expr {[$shape xMin] / $bin}]} {$x <= [$shape xMax] / $bin} {incr x} {
          for {set y [expr {[$shape yMin] / $bin}]} {$y <= [$shape yMax] / $bin} {incr y} { dict lappend keep $layer,$x,$y $rect }
        }
      }
    }
  }
  return [supply_pad_track_blockages $stacks $layers $keep $bin]
}

# The detailed router takes the repaired database as it stands: the nets that lost their wires are
# routed from their new guides, and those that kept them are held or left free (below). Its
# first pass stops (DRT-1231) where a net that kept its wires ends on a pin with no access point
# in the window; on the partition that was the D pin of a flop beside new buffers, a net no
# repair had touched. The stop is caught, that pin's net joins the list whose wires are
# destroyed, and the phase exits with status 3 so that make runs it again on the repaired database.
if {$phase eq "route"} {
  load_kit
  read_db $dir/repaired.odb
  routing_settings
  set access_file $dir/reports/access_nets
  set access_nets {}
  if {[file exists $access_file]} {
    set stream [open $access_file]
    set access_nets [split [string trim [read $stream]] "\n"]
    close $stream
  }
  foreach name $access_nets {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { error "stepping_b: no net $name, listed in $access_file" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "stepping_b: [llength $access_nets] more nets routed again for their pins' access"

  # Every net that kept its wires is held (hold_wires). Without the hold the router tore up SRAM
  # clock nets where a violation touched them and left SRAM 4's write clock open (stepb-part-2,
  # stepb-part-4). Held as special nets instead, they crashed its write-back. STEPB_HOLD frees
  # some nets for the router to move, the SRAM clock nets never: those with M1 or M2 over a
  # changed cell (clear), or with M1 to M4 within STEPB_HALO um of one (near). With every net
  # held, the new nets in the band above the south pins kept 300 violations. The top has no SRAM
  # clock to keep, and holds nothing (none), as its hold ECO stage does (flow/hold_eco.tcl).
  set hold_mode [expr {[info exists ::env(STEPB_HOLD)] && $::env(STEPB_HOLD) ne "" ? $::env(STEPB_HOLD) : "all"}]
  if {$hold_mode ni {all clear near none}} { error "stepping_b: STEPB_HOLD is '$hold_mode' (all, clear, near or none)" }
  if {$hold_mode eq "none" && ![info exists partition]} { error "stepping_b: STEPB_HOLD=none is for the top only" }
  set halo 0
  set free_layers {M1 M2 V1 V2}
  if {$hold_mode eq "near"} {
    set halo [expr {round([expr {[info exists ::env(STEPB_HALO)] && $::env(STEPB_HALO) ne "" ? $::env(STEPB_HALO) : 1.0}] \
                         * [[block] getDbUnitsPerMicron])}]
    set free_layers {M1 M2 M3 M4 V1 V2 V3}
  }

  # free nets, less those held for their slew where no M1 or M2 of theirs lies over a changed cell
  set free {}
  set slew_held 0
  if {$hold_mode eq "none"} {
    foreach net [[block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} { dict set free [$net getName] 1 }
    }
  } elseif {$hold_mode ne "all"} {
    set stream [open $dir/reports/changed_cells]
    set changed [split [string trim [read $stream]] "\n"]
    close $stream
    set free [nets_near $changed $halo $free_layers]
    set over_cells [nets_near $changed 0 {M1 M2 V1 V2}]
    set stream [open $dir/reports/slew_held_nets]
    foreach name [split [string trim [read $stream]] "\n"] {
      if {[dict exists $free $name] && ![dict exists $over_cells $name]} { dict unset free $name; incr slew_held }
    }
    close $stream
  }

  set held [hold_wires $free]
  puts "stepping_b: [dict size $held] nets held, $slew_held of them for their slew, [dict size $free] free over changed cells"

  set blockages [wide_wire_blockages]
  puts "stepping_b: [llength $blockages] blockages along wide wires"

  lassign [held_pad_track_blockages $held] track_blockages kept_for_held kept_for_pins
  puts "stepping_b: [llength $track_blockages] blockages on the tracks over and beside the supply via stacks,\
    $kept_for_held left for held wires and $kept_for_pins for pins"

  set router_log $dir/reports/route_pass.log
  utl::teeFileBegin $router_log
  set failed [catch {
    detailed_route -output_drc $dir/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
      -droute_end_iter $stepb_route_iterations
  } message]
  utl::teeFileEnd
  if {$failed} {
    set stream [open $router_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {![string match *DRT-1231* $message] || ![llength $pins]} { error $message }
    set stream [open $access_file a]
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [[block] findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "stepping_b: the router names $pin, which is not in the database" }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts $stream [$net getName]
      puts "stepping_b: $pin has no access point; its net [$net getName] is routed again in the next try"
    }
    close $stream
    exit 3
  }
  set violations [drt::detailed_route_num_drvs]
  foreach blockage [concat $blockages $track_blockages] { odb::dbObstruction_destroy $blockage }

  set changed [release_held $held]
  foreach name [lrange $changed 0 19] { puts "stepping_b: the router changed the held wires of $name" }
  write_db $dir/routed.odb
  set file [open $dir/reports/stepping_b.figures a]
  puts $file "router_violations $violations"
  puts $file "nets_rerouted_for_access [llength $access_nets]"
  puts $file "nets_held [dict size $held]"
  puts $file "nets_free [dict size $free]"
  puts $file "nets_held_for_slew $slew_held"
  puts $file "held_nets_changed [llength $changed]"
  puts $file "route_blockages [llength $blockages]"
  puts $file "track_blockages [llength $track_blockages]"
  close $file
  puts "figure: router_violations $violations"
  if {[llength $changed]} {
    file rename -force $dir/routed.odb $dir/routed_rejected.odb
    error "stepping_b: the router changed [llength $changed] held nets"
  }
  exit
}

# The partition's route is mended before the swaps. A net that the router moved over the slew limit
# gets the base's wire back where its pins and cells are the base's: in stepb-part-15 the router
# moved net8104 (32 loads) from 86.0 to 90.2 um of wire, and its far loads went from 96.2 to
# 106.5 ps, which no size of its SLVT driver brings under 100 ps. The nets around each marker of
# the router's checker are then routed again with the rest held. The slew phase lists the nets on
# the routed extraction, since extraction drops the router's patches from the session.
if {$phase eq "slew"} {
  load_kit
  read_db $dir/routed.odb
  set ::clock_tree_built 1
  set_layer_parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $dir/routed.spef
  read_extracted $dir/routed.spef
  timing_line "routed, extracted"
  report_check_types -max_slew -violators > $dir/reports/routed_slew.rpt
  set stream [open $dir/reports/routed_slew.rpt]
  set nets {}
  foreach line [split [read $stream] "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$pin eq ""} continue
    dict set nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] 1
  }
  close $stream
  set file [open $dir/reports/slew_nets w]
  foreach name [dict keys $nets] { puts $file $name }
  close $file
  puts "stepping_b: [dict size $nets] nets over the slew limit after the route"
  exit
}

# Markers of the router's checker on the whole layout, as type, layer, box and sources. A bare
# check_drc also reports false markers along the edges of its tiles, so it runs on two tilings
# and only the markers that both find are kept. The global route's grid is put back after.
proc read_markers {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set markers {}
  foreach {match type sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend markers [list $type $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] $sources]
  }
  return $markers
}

proc drc_markers {file} {
  set grid [[block] getGCellGrid]
  set saved {}
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} { lappend saved X [$grid getGridPatternX $index] }
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} { lappend saved Y [$grid getGridPatternY $index] }
  set die [[block] getDieArea]
  set runs {}
  foreach tile {13.1 17.0} {
    set step [expr {int([dbu $tile] / 7)}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
    drt::check_drc -output_file $file.$tile.rpt
    lappend runs [read_markers $file.$tile.rpt]
  }
  $grid resetGrid
  foreach {axis pattern} $saved { $grid addGridPattern$axis {*}$pattern }

  set kept {}
  foreach marker [lindex $runs 0] {
    lassign $marker type layer x0 y0 x1 y1
    foreach other [lindex $runs 1] {
      lassign $other type_b layer_b a0 b0 a1 b1
      if {$type eq $type_b && $layer eq $layer_b && $x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
        lappend kept $marker
        break
      }
    }
  }
  set file [open $file.rpt w]
  foreach marker $kept { puts $file $marker }
  close $file
  return $kept
}

# signal nets with a wire within halo of a marker, clock nets and those of a non-default rule aside
proc nets_around {markers halo} {
  set bin 5000
  set boxes {}
  foreach marker $markers {
    lassign $marker type layer x0 y0 x1 y1
    set rect [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    for {set x [expr {[lindex $rect 0] / $bin}]} {$x <= [lindex $rect 2] / $bin} {incr x} {
      for {set y [expr {[lindex $rect 1] / $bin}]} {$y <= [lindex $rect 3] / $bin} {incr y} { dict lappend boxes $x,$y $rect }
    }
  }
  set around {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
    set near 0
    $paths begin [$net getWire]
    while {!$near && [$paths getNextPath $path]} {
      while {!$near && [$paths getNextShape $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        for {set x [expr {$x0 / $bin}]} {!$near && $x <= $x1 / $bin} {incr x} {
          for {set y [expr {$y0 / $bin}]} {!$near && $y <= $y1 / $bin} {incr y} {
            if {![dict exists $boxes $x,$y]} continue
            foreach rect [dict get $boxes $x,$y] {
              lassign $rect a0 b0 a1 b1
              if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { set near 1; break }
            }
          }
        }
      }
    }
    if {$near} { dict set around [$net getName] 1 }
  }
  return $around
}

if {$phase eq "restore"} {
  load_kit
  read_db $dir/routed.odb

  # the base's wires back
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $base_odb
  set base_block [[$base_db getChip] getBlock]
  set restored {}
  set stream [open $dir/reports/slew_nets]
  set slew_nets [split [string trim [read $stream]] "\n"]
  close $stream
  foreach name $slew_nets {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { error "stepping_b: no net $name, listed in $dir/reports/slew_nets" }
    set base_net {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set before [$base_block findInst [$inst getName]]
      if {$before eq "NULL" || [[$before getMaster] getName] ne [[$inst getMaster] getName] ||
          [$before getLocation] ne [$inst getLocation] || [$before getOrient] ne [$inst getOrient]} {
        set base_net NULL
        break
      }
      set other [[$before findITerm [[$iterm getMTerm] getName]] getNet]
      if {$other eq "NULL" || ($base_net ne "" && [$other getId] != [$base_net getId])} {
        set base_net NULL
        break
      }
      set base_net $other
    }
    if {$base_net in {"" NULL} || [$base_net getWire] eq "NULL" || [llength [$base_net getITerms]] != [llength [$net getITerms]] ||
        [llength [$base_net getBTerms]] != [llength [$net getBTerms]]} {
      puts "stepping_b: $name keeps its route, its pins or cells are not the base's"
      continue
    }
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    $wire append [$base_net getWire]
    if {[wire_raw $wire] ne [wire_raw [$base_net getWire]]} { error "stepping_b: the base's wire of $name did not copy" }
    dict set restored $name 1
  }
  odb::dbDatabase_destroy $base_db
  puts "stepping_b: [dict size $restored] of [llength $slew_nets] nets over the slew limit on the base's wires"
  set file [open $dir/reports/restored_nets w]
  foreach name [dict keys $restored] { puts $file $name }
  close $file

  set markers [drc_markers $dir/reports/markers_routed]
  puts "stepping_b: [llength $markers] markers of the router's checker"
  write_db $dir/restored.odb
  set file [open $dir/reports/stepping_b.figures a]
  puts $file "nets_on_base_wires [dict size $restored]"
  puts $file "markers_before_mend [llength $markers]"
  close $file
  exit
}

# The router's state from a check_drc in the same session outlives it, and a route after it wrote
# every held wire back changed, so the markers are read in sessions of their own: the restore phase
# for the first round, the markers phase for the second and the swap phase after both.
#
# A held net can drop out of the router's own view late in the route. In stepb-part-16 the first
# round reported a short of the free net18262 with the held net10607 after pass 20, then went from
# 8 violations to 3 in pass 23 and ended with 2, while check_drc found the short where it was and 7
# markers more, all between free nets and two held ones (_19263_, net10607). In the router's source
# pass 23 is the first NEARDRC pass, whose rip-up around a marker takes held nets too, and a held
# net is never routed again, so the free nets are routed across its wire and the short is never
# reported. The second round frees every net within a wider halo of the markers that check_drc
# finds, held ones included, and ends after pass 22.
#
# The second round keeps the wires of the nets that it frees. With its fixed nets the router turns
# its first passes into incremental ones, which leave a routed net alone, so the free nets are
# only ripped up where a marker lies and the rest of each stays as it was. Destroyed and routed
# afresh, the 383 nets of stepb-part-17 gave 3,101 violations after the first pass and 14 after
# pass 22, moved a few um from the markers, and net10489 went from 75.1 to 85.4 um and over the
# slew limit. A long net held for its slew in the route stays held unless a marker names it.
set mend_rounds {
  mend   {restored mended markers_routed stepb_mend_halo_um stepb_route_iterations destroyed}
  remend {mended remended markers_mended stepb_remend_halo_um stepb_remend_iterations kept}
}
if {[dict exists $mend_rounds $phase]} {
  lassign [dict get $mend_rounds $phase] input output marker_file halo_name iterations_name free_wires
  set halo_um [set $halo_name]
  set iterations [set $iterations_name]
  load_kit
  read_db $dir/$input.odb
  routing_settings
  set stream [open $dir/reports/$marker_file.rpt]
  set markers [split [string trim [read $stream]] "\n"]
  close $stream
  set stream [open $dir/reports/restored_nets]
  set restored [split [string trim [read $stream]] "\n"]
  close $stream
  set access_file $dir/reports/${phase}_access_nets
  set access_nets {}
  if {[file exists $access_file]} {
    set stream [open $access_file]
    set access_nets [split [string trim [read $stream]] "\n"]
    close $stream
  }

  if {![llength $markers]} {
    puts "stepping_b: no marker, nothing routed again"
    write_db $dir/$output.odb
    set file [open $dir/reports/stepping_b.figures a]
    puts $file "${phase}_nets_rerouted 0"
    puts $file "${phase}_router_violations 0"
    close $file
    exit
  }

  set free [nets_around $markers [dbu $halo_um]]
  foreach name $restored { dict unset free $name }
  set slew_held 0
  if {$free_wires eq "kept"} {
    set named {}
    foreach marker $markers {
      foreach source [lindex $marker 6] {
        if {[regexp {^net:(.+)$} $source -> name]} { dict set named $name 1 }
      }
    }
    set stream [open $dir/reports/slew_held_nets]
    foreach name [split [string trim [read $stream]] "\n"] {
      if {[dict exists $free $name] && ![dict exists $named $name]} { dict unset free $name; incr slew_held }
    }
    close $stream
  }
  foreach name $access_nets { dict set free $name 1 }
  set destroyed 0
  foreach name [dict keys $free] {
    if {$free_wires eq "kept" && $name ni $access_nets} continue
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr destroyed }
  }
  set held [hold_wires $free]
  set blockages [wide_wire_blockages]
  set track_blockages [lindex [held_pad_track_blockages $held] 0]
  puts "stepping_b: [llength $markers] markers, [dict size $free] nets within $halo_um um of them free, $destroyed of them\
    routed afresh, [dict size $held] held, $slew_held of them for their slew"

  set router_log $dir/reports/${phase}_pass.log
  utl::teeFileBegin $router_log
  set failed [catch {
    detailed_route -output_drc $dir/reports/${phase}_drc.rpt -drc_report_iter_step 5 -verbose 1 \
      -droute_end_iter $iterations
  } message]
  utl::teeFileEnd
  if {$failed} {
    set stream [open $router_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {![string match *DRT-1231* $message] || ![llength $pins]} { error $message }
    set stream [open $access_file a]
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [[block] findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "stepping_b: the router names $pin, which is not in the database" }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts $stream [$net getName]
      puts "stepping_b: $pin has no access point; its net [$net getName] is routed again in the next try"
    }
    close $stream
    exit 3
  }
  set violations [drt::detailed_route_num_drvs]
  foreach blockage [concat $blockages $track_blockages] { odb::dbObstruction_destroy $blockage }
  set changed [release_held $held]
  if {[llength $changed]} { error "stepping_b: the router changed the held wires of [llength $changed] nets ([lrange $changed 0 9])" }
  write_db $dir/$output.odb

  set file [open $dir/reports/stepping_b.figures a]
  puts $file "${phase}_nets_rerouted [dict size $free]"
  puts $file "${phase}_nets_routed_afresh $destroyed"
  puts $file "${phase}_nets_held_for_slew $slew_held"
  puts $file "${phase}_router_violations $violations"
  close $file
  puts "figure: ${phase}_router_violations $violations"
  exit
}

if {$phase eq "markers"} {
  load_kit
  read_db $dir/mended.odb
  set markers [drc_markers $dir/reports/markers_mended]
  foreach marker $markers { puts "stepping_b: marker after the first round: $marker" }
  set file [open $dir/reports/stepping_b.figures a]
  puts $file "markers_before_remend [llength $markers]"
  close $file
  exit
}

# Setup and slew left by the routed wires are closed by threshold-voltage swaps alone: the kit's
# flavours share one layout (flow/vt_eco.tcl), so a swap changes neither a pin nor a wire. The
# swaps are chosen here on the extracted layout and made by the finish phase, because extraction
# drops the router's patches from the session's database.
if {$phase eq "swap"} {
  load_kit
  read_db $dir/$routed_db.odb

  # the markers that the mend left, read ahead of extraction
  if {![info exists partition]} {
    set markers [drc_markers $dir/reports/markers_$routed_db]
    foreach marker $markers { puts "stepping_b: marker after the mend: $marker" }
    set file [open $dir/reports/stepping_b.figures a]
    puts $file "markers_after_mend [llength $markers]"
    close $file
  }

  # The cells put back in the repair phase are dont_touch, which stops a swap (ODB-0368), and a
  # swap keeps their layout.
  foreach inst [[block] getInsts] {
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
  }

  set ::clock_tree_built 1
  set_layer_parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $dir/$routed_db.spef
  read_extracted $dir/$routed_db.spef
  timing_line "$routed_db, extracted"

  # one flavour faster (RVT to LVT, LVT to SLVT), kept only where hold stays met at both corners
  set faster {R L L SL}
  set swaps {}
  proc try_swap {inst} {
    global swaps faster
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base flavour]} { return 0 }
    set target ${base}_ASAP7_75t_[dict get $faster $flavour]
    if {[[ord::get_db] findMaster $target] eq "NULL"} { return 0 }
    replace_cell $name $target
    if {[[$inst getMaster] getName] ne $target} { return 0 }
    if {[worst_slack -min -corner fast] < 0 || [worst_slack -min -corner slow] < 0} {
      replace_cell $name $master
      return 0
    }
    dict set swaps $name $target
    return 1
  }

  # cells on the paths that miss setup, registers and clock cells aside
  proc setup_cells {} {
    set cells {}
    foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                   -slack_max 0.0] {
      foreach point [get_property $end points] {
        set iterm [lindex [sta::sta_to_db_pin [get_property $point pin]] 0]
        if {$iterm eq "" || $iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
      }
    }
    return $cells
  }
  for {set round 0} {$round < 2 && [worst_slack -max -corner slow] < 0} {incr round} {
    set kept 0
    foreach inst [setup_cells] { incr kept [try_swap $inst] }
    timing_line "setup swaps, round $round, $kept kept"
    if {!$kept} break
  }

  # drivers of the pins over the slew limit, registers among them
  proc slew_drivers {} {
    global dir
    report_check_types -max_slew -violators > $dir/reports/swap_slew.rpt
    set stream [open $dir/reports/swap_slew.rpt]
    set drivers {}
    foreach line [split [read $stream] "\n"] {
      if {![string match *VIOLATED* $line]} continue
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
      # a partition's pin at the top is found only by its full name
      if {$pin eq ""} { set pin [sta::find_pin [lindex $line 0]] }
      if {$pin eq "NULL"} continue
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set iterm [lindex [sta::sta_to_db_pin $driver] 0]
        if {[lsearch -exact $drivers [$iterm getInst]] < 0} { lappend drivers [$iterm getInst] }
      }
    }
    close $stream
    return $drivers
  }
  for {set round 0} {$round < 2 && [sta::max_slew_violation_count]} {incr round} {
    set kept 0
    foreach inst [slew_drivers] { incr kept [try_swap $inst] }
    timing_line "slew swaps, round $round, $kept kept"
    if {!$kept} break
  }

  # At the top a data cell that the stage changed, on a path under the hold margin at FF, goes one
  # flavour slower where its endpoint gains and setup stays met. The repair's drivers go faster by
  # flavour, and on stepb-top-4 an input port path through one of them (place40156, RVT to SLVT)
  # read 0.0 ps here and -0.36 ps at sign-off. Cells of the base as it was are left, so that the
  # swaps add nothing to the change.
  if {[info exists partition]} {
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $base_odb
    set base_block [[$base_db getChip] getBlock]
    set slower {SL L L R}
    set kept 0
    set hold_paths {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 \
                    -slack_max $stepb_hold_margin_ps] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set cells {}
      foreach point [get_property $path points] {
        set iterm [lindex [sta::sta_to_db_pin [get_property $point pin]] 0]
        if {$iterm eq "" || $iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
      }
      lappend hold_paths $endpoint $cells
    }
    foreach {endpoint cells} $hold_paths {
      foreach inst $cells {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set base_inst [$base_block findInst $name]
        if {$base_inst ne "NULL" && [[$base_inst getMaster] getName] eq $master} continue
        if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> stem flavour]} continue
        set target ${stem}_ASAP7_75t_[dict get $slower $flavour]
        if {[[ord::get_db] findMaster $target] eq "NULL"} continue
        set before [get_property [sta::find_pin $endpoint] slack_min]
        set violations [sta::max_slew_violation_count]
        replace_cell $name $target
        if {[get_property [sta::find_pin $endpoint] slack_min] <= $before || [worst_slack -max -corner slow] < 0 ||
            [sta::max_slew_violation_count] > $violations} {
          replace_cell $name $master
          continue
        }
        dict set swaps $name $target
        incr kept
      }
    }
    odb::dbDatabase_destroy $base_db
    timing_line "hold swaps, $kept kept"
  }

  set stream [open $dir/reports/vt_swaps w]
  dict for {name master} $swaps { puts $stream [list $name $master] }
  close $stream
  set file [open $dir/reports/stepping_b.figures a]
  puts $file "vt_swaps [dict size $swaps]"
  close $file
  puts "figure: vt_swaps [dict size $swaps]"
  exit
}

if {$phase eq "finish"} {
  load_kit
  read_db $dir/$routed_db.odb

  # The cells whose resizing was put back in the repair phase are dont_touch, which stops a swap
  # and which global_connect skips; their supply pins, dropped by the swaps, are joined below.
  foreach inst [[block] getInsts] {
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
  }

  # the swaps chosen on the extracted layout (swap phase)
  set stream [open $dir/reports/vt_swaps]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {$line eq ""} continue
    lassign $line name master
    [[block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  close $stream

  set ::clock_tree_built 1
  read_constraints $sdc
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  check_supplies
  check_macros

  # The database and the DEF are written ahead of extraction, which drops the router's patches.
  write_db $dir/stepping_b.odb
  write_def $dir/stepping_b.def
  write_verilog -remove_cells $fill_cells $dir/stepping_b.v

  # GDS as the final stage streams it
  set lyt $dir/klayout.lyt
  set lefs [concat [list $tech_lef] [kit_cell_lefs] $macro_lefs]
  exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $kit/KLayout/asap7.lyt \
    --output $lyt --reference-dir $dir --lef-files {*}$lefs >@ stdout 2>@ stderr
  set gds_files {}
  foreach {vt tag} $flavours { lappend gds_files $kit/gds/asap7sc7p5t_28_${tag}_220121a.gds }
  lappend gds_files {*}$macro_gds
  set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
  exec klayout -zz -rd design_name=$top -rd in_def=$dir/stepping_b.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$dir/stepping_b.gds -rd tech_file=$lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

  set_layer_parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $dir/stepping_b.spef
  read_extracted $dir/stepping_b.spef
  timing_line "after the ECO, extracted"

  # The stage report writes the figures file afresh, so the repair, route and swap phases'
  # figures are read first and written back after it.
  set earlier {}
  set stream [open $dir/reports/stepping_b.figures]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[llength $line] == 2} { dict set earlier {*}$line }
  }
  close $stream
  lassign [hold_buffer_area] hold_count hold_area
  dict set earlier final_hold_buffers $hold_count
  dict set earlier final_hold_buffer_pct [format %.2f [expr {100.0 * $hold_area / [logic_area]}]]
  set figures [report_stage stepping_b none]
  set file [open $dir/reports/stepping_b.figures a]
  dict for {key value} $earlier {
    if {![dict exists $figures $key]} { puts $file "$key $value" }
  }
  close $file
  report_clock_tree stepping_b
  exit
}

# the timing views, one corner a session, from the SDC without a clock driver
if {$phase eq "views"} {
  set corner $::env(CORNER)
  load_kit $corner
  read_db $dir/stepping_b.odb
  read_spef $dir/stepping_b.spef
  set ::clock_tree_built 1
  set timing_view 1
  read_constraints $sdc
  write_timing_model -library_name ${top}_$corner -cell_name $top $dir/${top}_${corner}_model.lib
  if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $dir/$top.lef }
  source flow/view_bounds.tcl
  write_bounded_views $dir $top $corner clk
  exit
}

error "stepping_b: no phase '$phase' (extract, repair, route, slew, restore, mend, markers, remend, swap, finish or views)"
