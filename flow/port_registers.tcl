# registers on port paths, traced from the data ports (reset and clock ports aside) to the first
# register or partition pin; the scan ports only with scan set, since sign-off's port skew counts
# the first and last register of each chain
proc is_register {inst} {
  foreach name {CLK clk} {
    if {[$inst findITerm $name] ne "NULL"} { return 1 }
  }
  return 0
}
proc port_registers {{scan 0}} {
  set registers {}
  set seen {}
  set todo {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in {clk mgmt_clk rst_n mgmt_rst_n scan_en}} continue
    if {!$scan && [string match scan_in* $name]} continue
    lappend todo [$bterm getNet]
  }
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SE" || (!$scan && $pin eq "SI")} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} { dict set registers [$inst getName] 1; continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend todo [$output getNet] }
      }
    }
  }
  set seen {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || (!$scan && [string match scan_out* [$bterm getName]])} continue
    lappend todo [$bterm getNet]
  }
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} { dict set registers [$inst getName] 1; continue }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend todo [$input getNet] }
      }
    }
  }
  return $registers
}
