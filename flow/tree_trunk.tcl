# The top's clock tree, on a trunk of its own. Sourced by flow/cts.tcl in place of the plain tree.
#
# The top's registers lie in the margins and channels around the eight partitions, up to 700 um
# of channel from the clock port. The tree builder's own tree reached them over 450 to 725 ps at
# SS, nearly in proportion to their distance, and a leaf net's registers were within 13 ps of
# each other: the spread lay between leaf nets (runs/top-clock-trials.rst). So the registers are
# split into clusters, each gets a tap, and each tap is fed from a root buffer at the clock port
# by a chain of its own that runs along the channels with a buffer every trunk_stage_um. The
# builder then builds only the trees below the taps and the gates. The taps' chains are padded
# at their root end until every cluster's registers have the same mean arrival, and the gates and
# the partition pins are hung on the built trunk at the arrivals they need (flow/block_clock.tcl).
source flow/block_clock.tcl

# --- channel graph -------------------------------------------------------------------------
# Channel and margin centre lines, from the partitions' outlines and the core; the notch (the
# placement blockage beside the partitions) takes out the lines inside it.
proc trunk_lines {} {
  set core [[block] getCoreArea]
  set xs {}
  set ys {}
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set lines_x [list [expr {([$core xMin] + [lindex $xs 0]) / 2}]]
  for {set i 1} {$i < [llength $xs] - 1} {incr i 2} {
    lappend lines_x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
  }
  lappend lines_x [expr {([lindex $xs end] + [$core xMax]) / 2}]
  set lines_y [list [expr {([$core yMin] + [lindex $ys 0]) / 2}]]
  for {set i 1} {$i < [llength $ys] - 1} {incr i 2} {
    lappend lines_y [expr {([lindex $ys $i] + [lindex $ys [expr {$i + 1}]]) / 2}]
  }
  lappend lines_y [expr {([lindex $ys end] + [$core yMax]) / 2}]
  return [list $lines_x $lines_y]
}

proc trunk_notch {} {
  set best {}
  set best_area 0
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {$area > $best_area} {
      set best_area $area
      set best [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $best
}

proc trunk_inside {x y notch} {
  if {![llength $notch]} { return 0 }
  lassign $notch x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# nodes are the crossings of the lines; edges run along the lines between neighbouring crossings
proc trunk_graph {} {
  lassign [trunk_lines] lines_x lines_y
  set notch [trunk_notch]
  set nodes [dict create]
  set edges [dict create]
  foreach x $lines_x {
    foreach y $lines_y {
      if {![trunk_inside $x $y $notch]} { dict set nodes "$x,$y" [list $x $y] }
    }
  }
  set nx [llength $lines_x]
  set ny [llength $lines_y]
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set x [lindex $lines_x $i]
      set y [lindex $lines_y $j]
      if {![dict exists $nodes "$x,$y"]} continue
      if {$i + 1 < $nx} {
        set x2 [lindex $lines_x [expr {$i + 1}]]
        if {[dict exists $nodes "$x2,$y"] && ![trunk_inside [expr {($x + $x2) / 2}] $y $notch]} {
          dict lappend edges "$x,$y" "$x2,$y"
          dict lappend edges "$x2,$y" "$x,$y"
        }
      }
      if {$j + 1 < $ny} {
        set y2 [lindex $lines_y [expr {$j + 1}]]
        if {[dict exists $nodes "$x,$y2"] && ![trunk_inside $x [expr {($y + $y2) / 2}] $notch]} {
          dict lappend edges "$x,$y" "$x,$y2"
          dict lappend edges "$x,$y2" "$x,$y"
        }
      }
    }
  }
  return [list $nodes $edges]
}

# the point of the graph's edges nearest to (x, y), with the edge's two ends
proc trunk_project {graph x y} {
  lassign $graph nodes edges
  set best {}
  set best_d 1e18
  dict for {key ends} $edges {
    lassign [dict get $nodes $key] ax ay
    foreach other $ends {
      lassign [dict get $nodes $other] bx by
      set px [expr {max(min($ax, $bx), min(max($ax, $bx), $x))}]
      set py [expr {max(min($ay, $by), min(max($ay, $by), $y))}]
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$d < $best_d} {
        set best_d $d
        set best [list $px $py $key $other]
      }
    }
  }
  return $best
}

# Dijkstra from a point on the graph; returns distances and predecessors of the nodes
proc trunk_distances {graph start} {
  lassign $graph nodes edges
  lassign $start sx sy a b
  set dist [dict create]
  set prev [dict create]
  foreach end [list $a $b] {
    lassign [dict get $nodes $end] ex ey
    dict set dist $end [expr {abs($ex - $sx) + abs($ey - $sy)}]
    dict set prev $end START
  }
  set done [dict create]
  while 1 {
    set best ""
    set best_d 1e18
    dict for {key d} $dist {
      if {![dict exists $done $key] && $d < $best_d} { set best $key; set best_d $d }
    }
    if {$best eq ""} break
    dict set done $best 1
    lassign [dict get $nodes $best] bx by
    foreach other [dict get $edges $best] {
      lassign [dict get $nodes $other] ox oy
      set d [expr {$best_d + abs($ox - $bx) + abs($oy - $by)}]
      if {![dict exists $dist $other] || $d < [dict get $dist $other]} {
        dict set dist $other $d
        dict set prev $other $best
      }
    }
  }
  return [list $dist $prev]
}

# the polyline along the channels from the start to (x, y): a list of points
proc trunk_path {graph start tree x y} {
  lassign $graph nodes edges
  lassign $tree dist prev
  lassign $start sx sy sa sb
  lassign [trunk_project $graph $x $y] px py a b
  # on the start's own edge: straight along it
  if {[lsort [list $a $b]] eq [lsort [list $sa $sb]]} {
    return [list [list $sx $sy] [list $px $py]]
  }
  lassign [dict get $nodes $a] ax ay
  lassign [dict get $nodes $b] bx by
  set via_a [expr {[dict get $dist $a] + abs($px - $ax) + abs($py - $ay)}]
  set via_b [expr {[dict get $dist $b] + abs($px - $bx) + abs($py - $by)}]
  set node [expr {$via_a <= $via_b ? $a : $b}]
  set points [list [list $px $py]]
  while {$node ne "START"} {
    lappend points [dict get $nodes $node]
    set node [dict get $prev $node]
  }
  lappend points [list $sx $sy]
  return [lreverse $points]
}

proc trunk_length {points} {
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] ax ay
    lassign [lindex $points $i] bx by
    set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
  }
  return $length
}

# the point at a distance along the polyline
proc trunk_point {points along} {
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] ax ay
    lassign [lindex $points $i] bx by
    set step [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$along <= $step || $i == [llength $points] - 1} {
      set f [expr {$step > 0 ? min(1.0, double($along) / $step) : 0.0}]
      return [list [expr {round($ax + $f * ($bx - $ax))}] [expr {round($ay + $f * ($by - $ay))}]]
    }
    set along [expr {$along - $step}]
  }
  return [lindex $points end]
}

# --- clusters ------------------------------------------------------------------------------
# Sinks go to the channel edge they lie on, and each edge's sinks are split along it into runs of
# about equal count, so that no cluster spans two channels (k-means on the sinks' places gave
# clusters across a partition, whose trees then ran 100 um leaf wires). Each cluster's centre is
# its median sink's point on the edge.
proc trunk_clusters {graph iterms count} {
  set by_edge [dict create]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lassign [trunk_project $graph $x $y] px py a b
    set key [lsort [list $a $b]]
    dict lappend by_edge $key [list $px $py $iterm]
  }
  set per [expr {double([llength $iterms]) / $count}]
  set clusters {}
  foreach key [lsort [dict keys $by_edge]] {
    set points [dict get $by_edge $key]
    # along the edge: by x, then y
    set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
    set points [lsort -integer -index 0 $points]
    set n [llength $points]
    set parts [expr {max(1, int(round($n / $per)))}]
    for {set k 0} {$k < $parts} {incr k} {
      set first [expr {$k * $n / $parts}]
      set last [expr {($k + 1) * $n / $parts - 1}]
      if {$last < $first} continue
      set members [lmap point [lrange $points $first $last] {lindex $point 2}]
      lassign [lindex $points [expr {($first + $last) / 2}]] cx cy
      lappend clusters [list [list $cx $cy] $members]
    }
  }
  return $clusters
}

# --- chains --------------------------------------------------------------------------------
proc trunk_new_buffer {master name x y} {
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc trunk_new_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

# the mean late arrival at the registers below a net, through buffers, inverters and gates
proc trunk_register_mean {net} {
  set nets [list $net]
  set sum 0.0
  set count 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        continue
      }
      if {[string match ICG* $cell]} {
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} { return "" }
  return [expr {$sum / $count}]
}


# --- drops ---------------------------------------------------------------------------------
# Gates and partition pins hang on the trunk by drops: a chain along the channels from a trunk
# net early enough, a buffer every trunk_stage_um, then pads beside the pin. The pads are set
# from measured arrivals in rounds, like the taps'; a drop that is late with no pad left moves to
# an earlier trunk net.
proc trunk_sources {} {
  set found {}
  foreach net [[block] getNets] {
    set name [$net getName]
    if {![string match trunk_*_net_* $name]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [$iterm getAvgXY] ok x y
      lappend found [list $net [get_property $pin arrival_max_rise] $x $y [llength [$net getITerms]]]
    }
  }
  return $found
}

proc trunk_drop_build {name} {
  global trunk_drops trunk_buffer trunk_pad_buffer trunk_stage_um trunk_pad_um trunk_graph trunk_round
  set drop [dict get $trunk_drops $name]
  set master [dict get $drop master]
  set stage_um [dict get $drop stage_um]
  foreach buffer [dict get $drop buffers] {
    set output [[$buffer findITerm Y] getNet]
    foreach term [$buffer getITerms] { if {[$term getNet] ne "NULL"} { $term disconnect } }
    if {$output ne "NULL" && [string match clkbuf_drop_* [$output getName]]} { odb::dbNet_destroy $output }
    odb::dbInst_destroy $buffer
  }
  set iterm [dict get $drop iterm]
  foreach member [dict get $drop members] { if {[$member getNet] ne "NULL"} { $member disconnect } }
  lassign [dict get $drop source] net arrival sx sy
  lassign [$iterm getAvgXY] ok px py
  set start [trunk_project $trunk_graph $sx $sy]
  set path [trunk_path $trunk_graph $start [trunk_distances $trunk_graph $start] $px $py]
  set path [concat [list [list $sx $sy]] $path [list [list $px $py]]]
  set length [trunk_length $path]
  set stages [expr {max(1, int(ceil(double($length) / [dbu $stage_um])))}]
  set pads [dict get $drop pads]
  incr trunk_round
  set tag "clkbuf_drop_[dict get $drop index]_$trunk_round"
  set buffers {}
  set from $net
  # the first buffer stands beside the trunk net's driver, so that the trunk net stays short
  set end [expr {$length - [dbu [expr {($pads + 1) * $trunk_pad_um}]]}]
  for {set i 0} {$i <= $stages + $pads} {incr i} {
    if {$i <= $stages} {
      set along [expr {min($end, round(double($i) * $length / $stages))}]
    } else {
      set along [expr {$length - [dbu [expr {($stages + $pads - $i + 1) * $trunk_pad_um}]]}]
    }
    lassign [trunk_point $path [expr {max(0, $along)}]] x y
    set cell [expr {$i <= $stages ? $master : ($i < $stages + $pads ? $trunk_pad_buffer : $trunk_buffer)}]
    set buffer [trunk_new_buffer $cell "${tag}_$i" $x $y]
    [$buffer findITerm A] connect $from
    set from [trunk_new_net "${tag}_net_$i"]
    [$buffer findITerm Y] connect $from
    lappend buffers $buffer
  }
  foreach member [dict get $drop members] { $member connect $from }
  dict set trunk_drops $name buffers $buffers
  dict set trunk_drops $name stages $stages
}

# picks the trunk net for a drop: the nearest whose predicted arrival leaves pads to spare
proc trunk_drop_source {name target} {
  global trunk_drops trunk_stage_ps trunk_pad_ps trunk_stage_um
  set drop [dict get $trunk_drops $name]
  lassign [[dict get $drop iterm] getAvgXY] ok px py
  set best ""
  set best_d 1e18
  set earliest ""
  foreach source [trunk_sources] {
    lassign $source net arrival x y fanout
    set distance [um [expr {abs($x - $px) + abs($y - $py)}]]
    set stages [expr {max(1, int(ceil($distance / [dict get $drop stage_um])))}]
    # of nets alike, the least loaded
    set distance [expr {$distance + 2.0 * $fanout}]
    set predicted [expr {$arrival + $stages * $trunk_stage_ps + [dict get $drop offset]}]
    if {$earliest eq "" || $predicted < [lindex $earliest 0]} { set earliest [list $predicted $source] }
    if {$predicted > $target - $trunk_pad_ps / 2} continue
    if {$distance < $best_d} {
      set best_d $distance
      set best [list $predicted $source]
    }
  }
  if {$best eq ""} { set best $earliest }
  lassign $best predicted source
  dict set trunk_drops $name source $source
  dict set trunk_drops $name pads [expr {max(0, int(round(($target - $predicted) / $trunk_pad_ps)))}]
}

# Each item is {name iterm target_command error_command}: the target is the arrival the pin
# should have; the error, how late the pin's registers come against where they should. Pins
# within share_um of a group's first pin share its drop, which is tuned by their mean error, so
# that gates placed side by side don't pile up a chain of pads each.
proc trunk_hang {items rounds {master ""} {stage_um ""} {share_um 0.0}} {
  global trunk_drops trunk_drop_leader trunk_pad_ps trunk_tolerance_ps trunk_buffer trunk_stage_um
  if {$master eq ""} { set master $trunk_buffer }
  if {$stage_um eq ""} { set stage_um $trunk_stage_um }
  if {![info exists trunk_drops]} { set trunk_drops [dict create] }
  set groups {}
  foreach item $items {
    lassign [[lindex $item 1] getAvgXY] ok x y
    set joined 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] gx gy members
      if {[um [expr {abs($x - $gx) + abs($y - $gy)}]] <= $share_um} {
        lset groups $g 2 [concat $members [list $item]]
        set joined 1
        break
      }
    }
    if {!$joined} { lappend groups [list $x $y [list $item]] }
  }
  set index [dict size $trunk_drops]
  foreach group $groups {
    set members [lindex $group 2]
    lassign [lindex $members 0] name iterm target_command error_command
    if {[llength $members] > 1} { set error_command [list trunk_mean_error [lmap item $members {lindex $item 3}]] }
    foreach item $members {
      dict set trunk_drop_leader [lindex $item 0] $name
      set member [lindex $item 1]
      if {[$member getNet] ne "NULL"} { $member disconnect }
    }
    dict set trunk_drops $name [dict create iterm $iterm members [lmap item $members {lindex $item 1}] \
      buffers {} offset 0.0 index $index error $error_command target $target_command master $master \
      stage_um $stage_um]
    incr index
    trunk_drop_source $name [{*}$target_command]
    trunk_drop_build $name
  }
  puts "trunk: [llength $items] pins on [llength $groups] drops"
  detailed_placement
  estimate_parasitics -placement
  trunk_tune [lmap item $items {lindex $item 0}] $rounds
}

proc trunk_mean_error {commands} {
  set sum 0.0
  foreach command $commands { set sum [expr {$sum + [{*}$command]}] }
  return [expr {$sum / [llength $commands]}]
}

# rounds of pad changes on drops already built
proc trunk_tune {names rounds} {
  global trunk_drops trunk_drop_leader trunk_pad_ps trunk_tolerance_ps
  set names [lsort -unique [lmap name $names {dict get $trunk_drop_leader $name}]]
  for {set round 0} {$round < $rounds} {incr round} {
    set worst 0.0
    set changed 0
    foreach name $names {
      set drop [dict get $trunk_drops $name]
      set error [{*}[dict get $drop error]]
      set worst [expr {max($worst, abs($error))}]
      if {abs($error) <= $trunk_tolerance_ps + $trunk_pad_ps / 2} continue
      set pads [expr {[dict get $drop pads] - int(round($error / $trunk_pad_ps))}]
      if {$pads < 0} {
        # late with every pad gone: an earlier trunk net, with the miss taken into the prediction
        dict set trunk_drops $name offset [expr {[dict get $drop offset] + $error}]
        trunk_drop_source $name [{*}[dict get $drop target]]
      } else {
        dict set trunk_drops $name pads $pads
      }
      trunk_drop_build $name
      incr changed
    }
    puts [format "trunk: drops round %d, %d pins, worst %.1f ps from target, %d rebuilt" $round \
      [llength $names] $worst $changed]
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
  }
}

proc trunk_gate_error {gate} {
  global block_clock_port
  set mean [bank_arrival_mean [[$gate findITerm GCLK] getNet]]
  if {$mean eq ""} { error "trunk: no clocked register behind [$gate getName]" }
  return [expr {$mean - [free_register_mean $block_clock_port]}]
}

proc trunk_block_error {inst inside} {
  global block_clock_pin block_clock_port
  set arrival [get_property [get_pins "[$inst getName]/$block_clock_pin"] arrival_max_rise]
  return [expr {$arrival + $inside - [free_register_mean $block_clock_port]}]
}

proc trunk_gate_target {gate inside} {
  global block_clock_port
  return [expr {[free_register_mean $block_clock_port] - $inside}]
}

# --- the tree ------------------------------------------------------------------------------
# Settings: taps, the chains' buffer and stage, and the first guesses of a stage's and a pad
# buffer's delay at SS (the rounds correct them from measured arrivals). TRUNK_TAPS and
# TRUNK_STAGE_UM in the environment change the first two for trials; the flow sets neither.
set trunk_taps 24
set trunk_stage_um 70.0
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_stage_ps 22.0
set trunk_pad_ps 13.0
set trunk_pad_um 3.0
# A pad drives only the next pad, so it is small. The 1,519 pads of make-signoff-1 were all
# BUFx12f, and their piles at the drops along the south margin set the top's worst VDD drop
# (2.29% at a drop's pads at (269.7, 3.5) um, 2% allowed). The last pad drives the tap or the pin.
set trunk_pad_buffer BUFx4f_ASAP7_75t_SL
set trunk_tolerance_ps 4.0
set trunk_gate_master ICGx4_ASAP7_75t_R
# Gates within this of each other share one drop. On make-signoff-3, 4 gates at (503, 122) um and
# 9 in the south margin at x 262 to 282 um had a chain of 9 and of 18 cells each, and the first
# pile lay under 2 of the router's 5 violations.
set trunk_gate_share_um 12.0
set trunk_block_buffer BUFx16f_ASAP7_75t_SL
# The partition pins' drops stage as the chains do. At 90 um, two stage wires of 84 um on M5 came
# to 88.3 and 84.5 ps at TT on make-signoff-1's extraction, over the tree's 80 ps.
set trunk_block_stage_um 70.0
set trunk_sub_roots 4
set trunk_minimum 0.0
if {[info exists ::env(TRUNK_TAPS)]} { set trunk_taps $::env(TRUNK_TAPS) }
if {[info exists ::env(TRUNK_STAGE_UM)]} { set trunk_stage_um $::env(TRUNK_STAGE_UM) }

# Tap k's chain: a buffer every trunk_stage_um along its path, built once; then pad buffers at
# the tap, rebuilt whenever the pad changes, the last of them driving the tap net. The pads sit at
# the tap end so that the chain's own nets stay early, for the gates and partition pins hung on
# them. Pad nets are named clkbuf_*_net_* so that nothing is hung on them (flow/block_clock.tcl).
proc trunk_build_stages {k} {
  global trunk_last trunk_paths trunk_sub_nets trunk_buffer trunk_stage_um
  set path [dict get $trunk_paths $k]
  set length [trunk_length $path]
  set stages [expr {max(1, int(ceil(double($length) / [dbu $trunk_stage_um])))}]
  set from [lindex $trunk_sub_nets [expr {$k % [llength $trunk_sub_nets]}]]
  # the first buffer stands beside the root, so that the root net stays short
  for {set i 0} {$i <= $stages} {incr i} {
    lassign [trunk_point $path [expr {round(double($i) * $length / $stages)}]] x y
    set buffer [trunk_new_buffer $trunk_buffer "trunk_${k}_$i" $x $y]
    [$buffer findITerm A] connect $from
    if {$i < $stages} {
      set from [trunk_new_net "trunk_${k}_net_$i"]
      [$buffer findITerm Y] connect $from
    }
  }
  dict set trunk_last $k $buffer
}

proc trunk_build_pads {k} {
  global trunk_last trunk_pads trunk_pad_bufs trunk_paths trunk_taps_nets trunk_buffer trunk_pad_buffer trunk_pad_um
  global trunk_round
  set last [[dict get $trunk_last $k] findITerm Y]
  if {[$last getNet] ne "NULL"} { $last disconnect }
  if {[dict exists $trunk_pad_bufs $k]} {
    foreach buffer [dict get $trunk_pad_bufs $k] {
      set input [[$buffer findITerm A] getNet]
      foreach term [$buffer getITerms] { if {[$term getNet] ne "NULL"} { $term disconnect } }
      if {$input ne "NULL" && [string match clkbuf_trunk_* [$input getName]]} { odb::dbNet_destroy $input }
      odb::dbInst_destroy $buffer
    }
  }
  incr trunk_round
  set path [dict get $trunk_paths $k]
  set length [trunk_length $path]
  set pads [dict get $trunk_pads $k]
  set buffers {}
  set driver $last
  for {set i 0} {$i < $pads} {incr i} {
    set net [trunk_new_net "clkbuf_trunk_${k}_${trunk_round}_net_$i"]
    $driver connect $net
    lassign [trunk_point $path [expr {max(0, $length - [dbu [expr {($pads - $i) * $trunk_pad_um}]])}]] x y
    set cell [expr {$i < $pads - 1 ? $trunk_pad_buffer : $trunk_buffer}]
    set buffer [trunk_new_buffer $cell "clkbuf_trunk_${k}_${trunk_round}_pad_$i" $x $y]
    [$buffer findITerm A] connect $net
    set driver [$buffer findITerm Y]
    lappend buffers $buffer
  }
  $driver connect [dict get $trunk_taps_nets $k]
  dict set trunk_pad_bufs $k $buffers
}

# Pads each tap's chain until its registers' mean arrival meets the common target: the latest
# that any tap reaches with no pad at all, so that pads are taken off as well as put on.
proc trunk_equalize {rounds} {
  global trunk_pads trunk_taps_nets trunk_pad_ps trunk_tolerance_ps trunk_target trunk_minimum
  for {set round 0} {$round < $rounds} {incr round} {
    set means [dict create]
    set floors {}
    dict for {k net} $trunk_taps_nets {
      set mean [trunk_register_mean $net]
      if {$mean eq ""} continue
      dict set means $k $mean
      lappend floors [expr {$mean - [dict get $trunk_pads $k] * $trunk_pad_ps}]
    }
    set target [tcl::mathfunc::max $trunk_minimum {*}$floors]
    set trunk_target $target
    set low [tcl::mathfunc::min {*}[dict values $means]]
    set high [tcl::mathfunc::max {*}[dict values $means]]
    set changed 0
    dict for {k mean} $means {
      if {abs($target - $mean) <= $trunk_tolerance_ps} continue
      set pads [expr {max(0, [dict get $trunk_pads $k] + int(round(($target - $mean) / $trunk_pad_ps)))}]
      if {$pads == [dict get $trunk_pads $k]} continue
      dict set trunk_pads $k $pads
      trunk_build_pads $k
      incr changed
    }
    puts [format "trunk: round %d, tap means %.1f to %.1f ps, target %.1f ps, %d chains padded" \
      $round $low $high $target $changed]
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
  }
}

set blocks [detach_block_clocks $block_clock_pin]
set gates [clock_gates_on $clock_gate_port]
move_gates_to_banks $gates
# A gate drives its bank's tree alone, and some banks lie in two channels: an ICGx1 50 um from
# its tree's first buffer gave that buffer 275 ps of slew. The gates are sized up.
foreach gate $gates { $gate swapMaster [[ord::get_db] findMaster $trunk_gate_master] }
detailed_placement
set gate_nets [gated_nets [gate_insts]]
detach_gate_clocks $gates

set port_bterm [[block] findBTerm $block_clock_port]
set port_net [$port_bterm getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
set graph [trunk_graph]
set trunk_graph $graph
set clusters [trunk_clusters $graph $sinks $trunk_taps]
puts "trunk: [llength $sinks] sinks of $block_clock_port in [llength $clusters] clusters"

lassign [$port_bterm getFirstPinLocation] found port_x port_y
set start [trunk_project $graph $port_x $port_y]
set tree [trunk_distances $graph $start]
lassign $start root_x root_y
set root [trunk_new_buffer $cts_root_buffer trunk_root $root_x $root_y]
[$root findITerm A] connect $port_net
set trunk_root_net [trunk_new_net trunk_root_net]
[$root findITerm Y] connect $trunk_root_net
# One root buffer for every chain and drop gave its net 89 ps of slew: it drives sub-roots
# beside it, and they the chains.
set trunk_sub_nets {}
for {set i 0} {$i < $trunk_sub_roots} {incr i} {
  set sub [trunk_new_buffer $cts_root_buffer trunk_sub_$i $root_x $root_y]
  [$sub findITerm A] connect $trunk_root_net
  set net [trunk_new_net trunk_sub_net_$i]
  [$sub findITerm Y] connect $net
  lappend trunk_sub_nets $net
}

set trunk_last [dict create]
set trunk_pad_bufs [dict create]
set trunk_round 0
set trunk_pads [dict create]
set trunk_paths [dict create]
set trunk_taps_nets [dict create]
set k 0
set lengths [dict create]
foreach cluster $clusters {
  lassign $cluster centre members
  lassign $centre cx cy
  set net [trunk_new_net "trunk_tap_$k"]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  dict set trunk_taps_nets $k $net
  set path [trunk_path $graph $start $tree $cx $cy]
  dict set trunk_paths $k $path
  dict set lengths $k [trunk_length $path]
  incr k
}
# first guess of the pads from the chains' lengths
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
dict for {k length} $lengths {
  set stages [expr {max(1, int(ceil(double($length) / [dbu $trunk_stage_um])))}]
  set most [expr {max(1, int(ceil(double($longest) / [dbu $trunk_stage_um])))}]
  dict set trunk_pads $k [expr {int(round(($most - $stages) * $trunk_stage_ps / $trunk_pad_ps))}]
  trunk_build_stages $k
  trunk_build_pads $k
  puts [format "trunk: tap %d, %d sinks, %.0f um of channel, %d pads" $k \
    [llength [[dict get $trunk_taps_nets $k] getITerms]] [um $length] [dict get $trunk_pads $k]]
}
detailed_placement

# the builder builds the trees below the taps and the gates, and the other clocks' trees
set clock_nets [concat [lmap net [dict values $trunk_taps_nets] {$net getName}] $gate_nets]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {$name ne $block_clock_port} { lappend clock_nets [[[[block] findBTerm $name] getNet] getName] }
  }
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets \
  {*}$cts_options -clk_nets $clock_nets
# Each tap's root buffer goes to the centre of the buffers it drives. The builder leaves it at the
# end of the tap's chain, and from there one root drove its 16 buffers over a wire up to 40 um
# long, whose far end came to 112 ps of clock slew on routed parasitics (runs/top-route.rst).
set moved 0
foreach net [dict values $trunk_taps_nets] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] != 1} continue
  set root [lindex $loads 0]
  set root_out [$root findITerm Y]
  if {$root_out eq "NULL" || [$root_out getNet] eq "NULL"} continue
  set sinks [lmap iterm [[$root_out getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $sinks] < 2} continue
  set sx 0
  set sy 0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    incr sx $x
    incr sy $y
  }
  $root setLocation [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]
  incr moved
}
puts "trunk: $moved tap roots moved to the centre of their buffers"

# the driver, registers, driven buffers and dummy loads of a clock net
proc clock_net_loads {net} {
  set driver ""
  set registers {}
  set buffers {}
  set dummies {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} { set driver $inst; continue }
    if {[[$inst getMaster] isSequential]} { lappend registers $iterm; continue }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { lappend dummies $inst; continue }
    lappend buffers $iterm
  }
  return [list $driver $registers $buffers $dummies]
}

proc pin_centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

proc pin_radius {iterms centre} {
  lassign $centre cx cy
  set radius 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set radius [expr {max($radius, abs($x - $cx) + abs($y - $cy))}]
  }
  return $radius
}

set tree_nets [dict values $trunk_taps_nets]
foreach gate $gates { lappend tree_nets [[$gate findITerm GCLK] getNet] }

# A clock net whose loads reach farther than clock_net_radius from their centre is split in two
# along its longer side, the second half driven by a twin of its driver on the same input net,
# so that no level is added. Leaf nets spread along a margin (88 um at tap 9) and the root net of
# a tap 100 um long (tap 23) came to 60 ps at TT and 82 ps at SS on their far pins (trial leaf1).
# With them split, no register pin came over 39 ps at TT (trial leaf2).
set split 0
set nets $tree_nets
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  lassign [clock_net_loads $net] driver registers buffers dummies
  foreach iterm $buffers {
    set child [[[$iterm getInst] findITerm Y] getNet]
    if {![dict exists $seen [$child getId]]} { lappend nets $child }
    dict set seen [$child getId] 1
  }
  set loads [concat $registers $buffers]
  if {$driver eq "" || [llength $loads] < 4 || ![string match BUF* [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  if {$input eq "NULL" || [pin_radius $loads [pin_centre $loads]] <= [dbu $clock_net_radius]} continue
  # a gate's output is left as it is: a twin there slewed 102 ps at the gate's far loads (trial leaf2)
  set parent [lindex [clock_net_loads $input] 0]
  if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
  }} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  set near [lrange $sorted 0 [expr {$half - 1}]]
  set far [lrange $sorted $half end]
  set twin_net [trunk_new_net clknet_split_$split]
  set twin [trunk_new_buffer [[$driver getMaster] getName] clkbuf_split_$split {*}[pin_centre $far]]
  [$twin findITerm A] connect $input
  [$twin findITerm Y] connect $twin_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $twin_net
  }
  foreach inst [concat [list $driver] $dummies] { $inst setLocation {*}[pin_centre $near] }
  lappend nets $net $twin_net
  incr split
}
puts "trunk: $split wide clock nets split"

# Each leaf buffer goes to the centre of its registers when it stands farther than
# clock_leaf_offset from it. A bank that lies in a margin and the channel beside it got its leaf
# buffers at the builder's H-tree points in the channel, up to 55 um from their registers, and
# those leaf wires slewed 86.5 ps at SS (trial grid3). The longer wires upstream then get
# repeaters below.
set moved 0
set nets $tree_nets
while {[llength $nets]} {
  set nets [lassign $nets net]
  lassign [clock_net_loads $net] driver registers buffers dummies
  foreach iterm $buffers { lappend nets [[[$iterm getInst] findITerm Y] getNet] }
  if {$driver eq "" || [llength $buffers] || [llength $registers] < 2} continue
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [pin_centre $registers] cx cy
  lassign [$driver getLocation] dx dy
  if {abs($cx - $dx) + abs($cy - $dy) <= [dbu $clock_leaf_offset]} continue
  # the builder's dummy loads go along, so that the balance stands
  foreach inst [concat [list $driver] $dummies] { $inst setLocation $cx $cy }
  incr moved
}
puts "trunk: $moved leaf buffers moved to the centre of their registers"
detailed_placement

if {[info exists clock_leaf_reach]} {
  set roots [dict values $trunk_taps_nets]
  foreach gate $gates { lappend roots [[$gate findITerm GCLK] getNet] }
  repair_clock_leaves $roots $clock_leaf_buffer $clock_leaf_reach $trunk_buffer
  detailed_placement
}

set ::clock_tree_built 1
read_constraints constraints/$top.func.sdc
estimate_parasitics -placement
trunk_equalize 4

# Partition pins first: a pin far from the port cannot come early enough even from the root
# (partition 0's is 590 um of channel away), and the whole tree then comes later by the latest
# pin's miss, so that every partition's registers meet the top's.
set block_items {}
if {[llength $blocks]} {
  set inside [view_clock_tree_path $block_clock_view]
  foreach item $blocks {
    set inst [lindex $item 0]
    lappend block_items [list [$inst getName] [$inst findITerm $block_clock_pin] \
      [list trunk_gate_target $inst $inside] [list trunk_block_error $inst $inside]]
  }
  trunk_hang $block_items 4 $trunk_block_buffer $trunk_block_stage_um
  set late 0.0
  foreach item $block_items { set late [expr {max($late, [{*}[lindex $item 3]])}] }
  if {$late > $trunk_tolerance_ps + $trunk_pad_ps / 2} {
    puts [format "trunk: partition pins up to %.1f ps late; the taps' target moves from %.1f ps" $late $trunk_target]
    set trunk_minimum [expr {$trunk_target + $late}]
    trunk_equalize 4
  }
}
# gates: about 85 ps of their own at SS (the gate and its bank's tree) as the first guess
set gate_names {}
if {[llength $gates]} {
  set items {}
  foreach gate $gates {
    lappend items [list [$gate getName] [$gate findITerm CLK] [list trunk_gate_target $gate 85.0] [list trunk_gate_error $gate]]
  }
  trunk_hang $items 6 "" "" $trunk_gate_share_um
  set gate_names [lmap gate $gates {$gate getName}]
}
# the drops load the trunk, so the taps, the gates and the pins are tuned once more
trunk_equalize 2
trunk_tune $gate_names 3
trunk_tune [lmap item $block_items {lindex $item 0}] 3
read_constraints constraints/$top.func.sdc
estimate_parasitics -placement

# the top's own scan chains again, in the order of the tree's leaves (flow/scan_reorder.tcl)
source flow/scan.tcl
source flow/scan_reorder.tcl
reorder_chains $scan_groups
estimate_parasitics -placement
