# Clock nets by class, for the distribution route and the clock wire check

# Class of a clock net by the cell that drives it
proc net_class {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return root
  }
  set inst [$driver getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match AO22* $master] || [string match clk_core_pad_* $name]} {
    return select
  }
  foreach {pattern class} {
    clk_core_spur_* spur scan_spur_* scan_spur scan_line_* scan_line
    clk_core_far_* trunk clk_core_near_* trunk clk_ctl_* trunk clk_host_root trunk ctl_clk_balance_* trunk
    clktap_* tap clkbranch_* branch clkleaf_* leaf clkmacro_* leaf clkslew_* leaf
  } {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  if {[string match ICG* $master]} {
    return leaf
  }
  return other
}

# Clock nets from the clock ports through buffers, selects and gates, down
# to the register and macro clock pins, each with its class
proc clock_net_classes {block} {
  set pending {}
  foreach port {core_clk ctl_clk host_clk scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port"
    }
    lappend pending [$bterm getNet]
  }
  set clock_nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_nets $net]} {
      continue
    }
    dict set clock_nets $net [net_class $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([regexp {^(BUF|HB)} $master] && $pin eq "A") || ([string match AO22* $master] && $pin in {A1 B1}) ||
          ([string match ICG* $master] && $pin eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $clock_nets
}
