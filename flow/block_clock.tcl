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

# Each pin hung on the tree gets a chain of buffers of its own, from the tree net with the best
# predicted arrival: a buffer beside the net's driver, and one more every 60 um of the way to the
# pin, so that no stage drives a long wire and the tree net keeps its slew. The prediction (the
# driver's output arrival and about 26 ps a stage) is checked by timing after every pin is hung.
# A pin that is off by more than 12 ps is hung again, with 60% of its error taken into its
# prediction. Each
# item is {instance pin target_command error_command}: the first returns the pin's target arrival,
# the second, given the instance, how late its registers are clocked against theirs; both are
# asked again each round, since the chains' load moves the tree.
proc hang_clock_pins {items port master prefix {max_stages 2}} {
  set stage_um 60.0
  set stage_ps 26.0
  set candidates [ungated_tree_nets $port]
  set correction [dict create]
  set chains [dict create]
  for {set round 0} {$round < 5} {incr round} {
    set index 0
    set moved 0
    foreach item $items {
      lassign $item inst pin_name target_command
      set name [$inst getName]
      set iterm [$inst findITerm $pin_name]
      if {[dict exists $chains $name] && [dict get $chains $name settled]} { incr index; continue }
      set target [{*}$target_command]
      lassign [$iterm getAvgXY] ok px py
      set offset [expr {[dict exists $correction $name] ? [dict get $correction $name] : 0.0}]
      set best ""
      set best_cost 1e9
      foreach candidate $candidates {
        lassign $candidate net arrival x y
        # never on another hung pin's own chain
        if {[string match ${prefix}_* [$net getName]] || [string match clkbuf_*_net_* [$net getName]]} continue
        set distance [um [expr {abs($x - $px) + abs($y - $py)}]]
        set stages [expr {max(1, int(ceil($distance / $stage_um)))}]
        # A long chain is mostly cell delay, and the tree mostly wire: a chain of seven that met
        # its target at SS came 136 ps early at FF. So chains stay short.
        if {$stages > $max_stages} continue
        set predicted [expr {$arrival + $stages * $stage_ps + $offset}]
        set cost [expr {abs($predicted - $target) + 0.02 * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $candidate $stages]
        }
      }
      if {$best eq ""} {
        # nothing within reach: the nearest net of the tree
        set nearest 1e18
        foreach candidate $candidates {
          lassign $candidate net arrival x y
          if {[string match ${prefix}_* [$net getName]] || [string match clkbuf_*_net_* [$net getName]]} continue
          set distance [um [expr {abs($x - $px) + abs($y - $py)}]]
          if {$distance < $nearest} {
            set nearest $distance
            set best [list $candidate [expr {max(1, int(ceil($distance / $stage_um)))}]]
          }
        }
      }
      lassign $best candidate stages
      lassign $candidate net arrival tx ty
      # the old chain goes
      if {[dict exists $chains $name]} {
        foreach buffer [dict get $chains $name buffers] {
          foreach term [$buffer getITerms] {
            set old [$term getNet]
            if {$old ne "NULL" && [string match ${prefix}_* [$old getName]]} { $term disconnect }
          }
          odb::dbInst_destroy $buffer
        }
        foreach old_net [dict get $chains $name nets] {
          if {[[block] findNet $old_net] ne "NULL"} { odb::dbNet_destroy [[block] findNet $old_net] }
        }
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        incr moved
      }
      set buffers {}
      set nets {}
      set from $net
      for {set i 0} {$i < $stages} {incr i} {
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] "${prefix}_${index}_r${round}_$i"]
        set fraction [expr {double($i) / $stages}]
        $buffer setLocation [expr {round($tx + $fraction * ($px - $tx))}] [expr {round($ty + $fraction * ($py - $ty))}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $from
        set to [odb::dbNet_create [block] "${prefix}_${index}_r${round}_net_$i"]
        $to setSigType CLOCK
        [$buffer findITerm Y] connect $to
        lappend buffers $buffer
        lappend nets [$to getName]
        set from $to
      }
      $iterm connect $from
      dict set chains $name [dict create buffers $buffers nets $nets settled 0]
      incr index
    }
    detailed_placement
    estimate_parasitics -placement
    set worst 0.0
    foreach item $items {
      lassign $item inst pin_name target_command command
      set name [$inst getName]
      set error [{*}$command $inst]
      dict set chains $name settled [expr {abs($error) <= 12.0}]
      if {abs($error) <= 12.0} continue
      # only part of the error is taken in, since every chain's load moves the others
      set previous [expr {[dict exists $correction $name] ? [dict get $correction $name] : 0.0}]
      dict set correction $name [expr {$previous + 0.6 * $error}]
      set worst [expr {max($worst, abs($error))}]
      puts [format "clock hang: round %d, %s %+.1f ps from target" $round $name $error]
    }
    puts [format "clock hang: round %d, %d pins by %s, worst unsettled %.1f ps from target" $round [llength $items] $prefix $worst]
    if {$worst <= 12.0} break
  }
}

proc block_pin_error {pin_name target inst} {
  return [expr {[get_property [get_pins "[$inst getName]/$pin_name"] arrival_max_rise] - $target}]
}

proc attach_block_clocks {detached pin_name port master lib {register_mean ""}} {
  set inside [view_clock_tree_path $lib]
  if {$register_mean eq ""} { set register_mean [register_arrival_mean $port] }
  set target [expr {$register_mean - $inside}]
  puts [format "block clock: registers' mean arrival %.1f ps, view's clock tree path %.1f ps, pin target %.1f ps" \
    $register_mean $inside $target]
  set items [lmap item $detached {
    list [lindex $item 0] $pin_name [list expr $target] [list block_pin_error $pin_name $target]
  }]
  hang_clock_pins $items $port $master clkbuf_block 8
}

# Clock gates of the top. With the gates on the clock net, the builder put them on its macro tree
# and clocked their banks about 190 ps before the free registers. So the trees below the gates
# are built first, on their own nets; then the gates' clock pins are taken off, the free
# registers get their tree, and each gate is hung on it like a block pin, at the arrival that
# brings its bank to the free registers' mean.
proc gate_insts {} {
  set gates {}
  foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  return $gates
}

proc gated_nets {gates} {
  set nets {}
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend nets [$net getName] }
  }
  return $nets
}

# the mean late arrival at the registers driven from a net through buffers and inverters
proc bank_arrival_mean {net} {
  set nets [list $net]
  set sum 0.0
  set count 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        continue
      }
      # gates and blocks are no registers here
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} { return "" }
  return [expr {$sum / $count}]
}

proc detach_gate_clocks {gates} {
  foreach gate $gates { [$gate findITerm CLK] disconnect }
  puts "gate clock: [llength $gates] clock gates taken off the tree"
}

# the mean late arrival at the registers reached from a clock port through buffers only
proc free_register_mean {port} {
  return [bank_arrival_mean [[[block] findBTerm $port] getNet]]
}

proc gate_bank_error {port inst} {
  set mean [bank_arrival_mean [[$inst findITerm GCLK] getNet]]
  if {$mean eq ""} { error "gate clock: no clocked register behind [$inst getName]" }
  return [expr {$mean - [free_register_mean $port]}]
}

proc gate_target {port inside} {
  return [expr {[free_register_mean $port] - $inside}]
}

# Gates are hung with a first guess of their own path (the gate and its bank's tree, about 85
# ps at SS), which the rounds then correct from the banks' measured arrivals.
proc attach_gate_clocks {gates port master {max_stages 2} {inside 85.0}} {
  set items [lmap gate $gates { list $gate CLK [list gate_target $port $inside] [list gate_bank_error $port] }]
  hang_clock_pins $items $port $master clkbuf_gate $max_stages
}

# Each gate is moved to the middle of its bank before the tree is built: placement leaves some
# beside their enable logic, up to 100 um from the registers, and the bank's tree then ran a
# leaf wire of 150 um (223 ps of slew).
proc move_gates_to_banks {gates} {
  foreach gate $gates {
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    $gate setLocation [lindex $xs $middle] [lindex $ys $middle]
  }
  puts "gate clock: [llength $gates] clock gates moved to their banks"
}

# the top's clock gates on one clock
proc clock_gates_on {clock} {
  set gates {}
  foreach gate [gate_insts] {
    set clocks [get_property [get_pins "[$gate getName]/CLK"] clocks]
    if {[llength $clocks] == 1 && [get_property $clocks name] eq $clock} { lappend gates $gate }
  }
  return $gates
}

# Leaf nets whose loads lie far from their driver. The builder's tree of a bank that placement
# split between the south margin and a channel 100 um north of it had its leaf buffers all in the
# margin, and the far registers saw 272 ps of slew. Loads more than max_um from their driver get a
# buffer of their own at their middle, one for each side of the driver they lie on.
proc repair_clock_leaves {roots master max_um} {
  set added 0
  set nets $roots
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      lappend loads $iterm
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } elseif {[string match ICG* $cell]} {
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok dx dy
    set groups [dict create]
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      if {[um [expr {abs($x - $dx) + abs($y - $dy)}]] <= $max_um} continue
      set side [expr {abs($x - $dx) > abs($y - $dy) ? ($x > $dx ? "east" : "west") : ($y > $dy ? "north" : "south")}]
      dict lappend groups $side $iterm
    }
    dict for {side members} $groups {
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach iterm $members {
        lassign [$iterm getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set n [llength $members]
      insert_buffer -buffer_cell $master -load_pins $pins -buffer_name clkbuf_leaf_far \
        -net_name clknet_leaf_far -location [list [um [expr {$sx / $n}]] [um [expr {$sy / $n}]]]
      incr added
    }
  }
  puts "clock leaves: $added buffers for loads more than $max_um um from their driver"
  return $added
}
