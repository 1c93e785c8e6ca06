# Clock pins of hardened blocks, hung on the register tree by their own insertion delay.
#
# The tree builder puts hardened blocks on a macro tree of their own, and takes the clock gates
# with them. So the blocks' clock pins are taken off the clock net before the tree is built, and
# afterwards each is driven by a buffer of its own beside the pin, fed from the point of the
# built tree whose arrival, with the buffer, lets the block's own registers (pin arrival plus the
# view's clock tree path) be clocked with the mean of the top's registers.

# the mean of a view's max_clock_tree_path values, in ps (the views are written in ps)
proc view_clock_tree_path {lib} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set values {}
  foreach {whole body} [regexp -all -inline {timing_type : max_clock_tree_path;(.*?)\}\s*\}} $text] {
    foreach {match value} [regexp -all -inline {values\("([-0-9.]+)"\)} $body] { lappend values $value }
  }
  if {![llength $values]} { error "block clock: no max_clock_tree_path in $lib" }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc detach_block_clocks {pin_name} {
  set detached {}
  foreach inst [macro_insts] {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend detached [list $inst [$iterm getNet]]
    $iterm disconnect
  }
  puts "block clock: [llength $detached] block clock pins taken off the tree"
  return $detached
}

# nets of the built tree reached from the clock port through buffers only, with the arrival at
# their driver's output, its location, and the registers they clock
proc ungated_tree_nets {port} {
  set nets [list [[[block] findBTerm $port] getNet]]
  set found {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        lassign [$iterm getAvgXY] ok x y
        lappend found [list $net [get_property $pin arrival_max_rise] $x $y]
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

proc register_arrival_mean {port} {
  set sum 0.0
  set count 0
  foreach item [clock_tree_pins] {
    lassign $item kind name
    if {$kind ne "register"} continue
    set pin [get_pins $name]
    if {[get_property [lindex [get_property $pin clocks] 0] name] ne $port} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Each block pin gets a buffer below it, on the tree net with the best predicted arrival. The
# prediction (driver output arrival, the buffer, and about 0.15 ps an um of wire) is checked by
# timing after every pin is hung, and a pin that is off by more than 10 ps is moved once more
# with its own error taken in. Taps are sought within 80 um of the pin.
proc attach_block_clocks {detached pin_name port master lib} {
  set block_clock_reach 80.0
  set inside [view_clock_tree_path $lib]
  set target [expr {[register_arrival_mean $port] - $inside}]
  puts [format "block clock: registers' mean arrival %.1f ps, view's clock tree path %.1f ps, pin target %.1f ps" \
    [expr {$target + $inside}] $inside $target]
  set candidates [ungated_tree_nets $port]
  set correction [dict create]
  for {set round 0} {$round < 2} {incr round} {
    set index 0
    foreach item $detached {
      lassign $item inst old_net
      set name [$inst getName]
      set iterm [$inst findITerm $pin_name]
      lassign [$iterm getAvgXY] ok px py
      set offset [expr {[dict exists $correction $name] ? [dict get $correction $name] : 0.0}]
      set best ""
      set best_cost 1e9
      foreach candidate $candidates {
        lassign $candidate net arrival x y
        set distance [expr {[um [expr {abs($x - $px) + abs($y - $py)}]]}]
        # a long wire from the tap slows the pin's edge past the clock limit
        if {$distance > $block_clock_reach} continue
        set predicted [expr {$arrival + 25.0 + 0.15 * $distance + $offset}]
        set cost [expr {abs($predicted - $target) + 0.05 * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $candidate
        }
      }
      if {$best eq ""} {
        # nothing within reach: the nearest net of the tree
        foreach candidate $candidates {
          lassign $candidate net arrival x y
          set distance [expr {abs($x - $px) + abs($y - $py)}]
          if {$distance < $best_cost} {
            set best_cost $distance
            set best $candidate
          }
        }
      }
      lassign $best net arrival
      set buffer_name "clkbuf_block_$index"
      set buffer [[block] findInst $buffer_name]
      if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $buffer_name]
        set out_net [odb::dbNet_create [block] "clknet_block_$index"]
        $out_net setSigType CLOCK
        [$buffer findITerm Y] connect $out_net
        $iterm connect $out_net
        set box [$inst getBBox]
        $buffer setLocation $px [expr {[$box yMin] - [dbu 3.0]}]
        $buffer setPlacementStatus PLACED
      } else {
        [$buffer findITerm A] disconnect
      }
      [$buffer findITerm A] connect $net
      incr index
    }
    detailed_placement
    estimate_parasitics -placement
    set worst 0.0
    foreach item $detached {
      lassign $item inst
      set pin [get_pins "[$inst getName]/$pin_name"]
      set error [expr {[get_property $pin arrival_max_rise] - $target}]
      set previous [expr {[dict exists $correction [$inst getName]] ? [dict get $correction [$inst getName]] : 0.0}]
      dict set correction [$inst getName] [expr {$previous + $error}]
      set worst [expr {max($worst, abs($error))}]
      puts [format "block clock: round %d, %s pin at %.1f ps, %+.1f ps from target" $round [$inst getName] \
        [get_property $pin arrival_max_rise] $error]
    }
    if {$worst <= 10.0} break
  }
}
