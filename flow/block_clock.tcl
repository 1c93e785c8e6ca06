# Procedures for the top's clock tree (flow/tree_trunk.tcl): the partitions' clock pins and the
# clock gates taken off the port's net before the tree is built, the arrivals they are hung by,
# and the repair of long leaf nets.
#
# The tree builder puts hardened blocks on a macro tree of their own, and takes the clock gates
# with them; a partition's own registers (pin arrival plus the view's clock tree path) are to be
# clocked with the mean of the top's registers.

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

# Clock gates of the top. With the gates on the clock net, the builder put them on its macro tree
# and clocked their banks about 190 ps before the free registers. So the trees below the gates
# are built on their own nets, with the gates off the port's net, and each gate is hung on the
# trunk at the arrival that brings its bank to the free registers' mean.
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
# buffer of their own halfway to them, one for each side of the driver they lie on.
proc repair_clock_leaves {roots master max_um {long_master ""}} {
  if {$long_master eq ""} { set long_master $master }
  set added 0
  set near_added 0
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
    set near_pins {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      if {[um [expr {abs($x - $dx) + abs($y - $dy)}]] <= $max_um} {
        lappend near_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      set side [expr {abs($x - $dx) > abs($y - $dy) ? ($x > $dx ? "east" : "west") : ($y > $dy ? "north" : "south")}]
      dict lappend groups $side $iterm
    }
    set deepest {}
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
      # Loads within reach of one wire over a partition (the top routes above the partitions) get
      # two buffers, one beside the driver and one beside the loads; farther loads a chain along
      # the channels, one buffer every max_um. One buffer at the loads' centre saw the whole wire
      # at its input (275 ps of slew behind a gate 100 um from its bank), and a chain around a
      # partition put 165 ps behind a bank's far half.
      set n [llength $members]
      set cx [expr {round($sx / $n)}]
      set cy [expr {round($sy / $n)}]
      set straight [expr {abs($cx - $dx) + abs($cy - $dy)}]
      set points {}
      if {$straight <= [dbu [expr {2.5 * $max_um}]] || ![info exists ::trunk_graph]} {
        set near [expr {min([dbu 15.0], $straight / 3)}]
        set path [list [list $dx $dy] [list $cx $cy]]
        set points [list [trunk_point $path [expr {$straight - $near}]] [trunk_point $path $near]]
        set masters [list $master $long_master]
      } else {
        set start [trunk_project $::trunk_graph $dx $dy]
        set path [concat [list [list $dx $dy]] \
          [trunk_path $::trunk_graph $start [trunk_distances $::trunk_graph $start] $cx $cy] [list [list $cx $cy]]]
        set length [trunk_length $path]
        set stages [expr {max(1, int(ceil(double($length) / [dbu $max_um])))}]
        set masters {}
        for {set i $stages} {$i >= 1} {incr i -1} {
          lappend points [trunk_point $path [expr {round(double($i) * $length / ($stages + 1))}]]
          lappend masters $long_master
        }
      }
      foreach at $points cell $masters {
        insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clkbuf_leaf_far \
          -net_name clknet_leaf_far -location [list [um [lindex $at 0]] [um [lindex $at 1]]]
        # the next buffer drives the one just inserted
        set net [get_nets -of_objects [lindex $pins 0]]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set pins [get_pins "[get_full_name [get_cells -of_objects $driver]]/A"]
      }
      if {[llength $masters] > [llength $deepest]} { set deepest $masters }
      incr added
    }
    # The near loads get as many buffers beside the driver as the deepest far chain, so that the
    # net's registers keep one arrival. Without them a far chain put its registers about 60 ps
    # after the rest of their bank, and port skew came to 86 ps at SS (make-signoff-1, 58.8 allowed).
    if {[llength $deepest] && [llength $near_pins]} {
      set pins $near_pins
      foreach cell $deepest {
        insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clkbuf_leaf_near \
          -net_name clknet_leaf_near -location [list [um $dx] [um $dy]]
        set net [get_nets -of_objects [lindex $pins 0]]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set pins [get_pins "[get_full_name [get_cells -of_objects $driver]]/A"]
      }
      incr near_added
    }
  }
  puts "clock leaves: $added buffers for loads more than $max_um um from their driver, $near_added nets' near loads delayed to match"
  return $added
}
