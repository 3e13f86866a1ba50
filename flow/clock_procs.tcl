# Clock arrivals and tree walks for the clock stage. Arrivals are the late
# rising edge at the slow corner.

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin $name"
  }
  return $pin
}

proc arrival {iterm} {
  set time [get_property [sta_pin $iterm] arrival_max_rise]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
    error "no arrival at [[$iterm getInst] getName]"
  }
  return $time
}

proc mean {values} {
  if {![llength $values]} {
    error "mean of nothing"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]
}

# Register clock pins below a net, through buffers; with gates 0 the walk
# stops at clock gates, so only free registers count
proc registers_below {net {gates 1}} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]]} {
        if {$gates} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  return [mean [lmap pin $pins {arrival $pin}]]
}

# Latest rising arrival at a pin in one scene, in ps. The path tag names its
# scene; call sta::find_timing after any change before reading.
proc scene_arrival {iterm scene} {
  set latest ""
  foreach vertex [[sta_pin $iterm] vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $scene} {
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "no $scene arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $latest
}

# Cells from a clock pin up to the port, through buffers, gates and selects
proc cells_above {iterm {select_input A1}} {
  set cells {}
  set net [$iterm getNet]
  for {set step 0} {$step < 32} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set input CLK
    } elseif {[string match AO22* $name]} {
      set input $select_input
    } else {
      set input A
    }
    set cells [linsert $cells 0 $inst]
    set net [[$inst findITerm $input] getNet]
  }
  return $cells
}

# New clock cells and nets
proc clock_cell {name master x y {status PLACED}} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus $status
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Buffer from a net to a new net, placed at x, y
proc clock_buffer {name master input x y} {
  set inst [clock_cell $name $master $x $y]
  set net [clock_net ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# Delay buffers after the select of the earlier clock until the mean of its
# registers at SS is within balance_tolerance of the later clock's
proc balance_clock_latency {early_select late_selects} {
  set late_registers {}
  foreach select $late_selects {
    lappend late_registers {*}[registers_below [[$select findITerm Y] getNet]]
  }
  set output [$early_select findITerm Y]
  set early_registers [registers_below [$output getNet]]
  lassign [$early_select getLocation] x y
  for {set count 0} {$count < $::balance_buffers_max} {incr count} {
    sta::find_timing
    set late_mean [mean [lmap pin $late_registers {scene_arrival $pin slow}]]
    set gap [expr {$late_mean - [mean [lmap pin $early_registers {scene_arrival $pin slow}]]}]
    puts [format "CTS %s registers %.1f ps before the mean of the later clock" [$early_select getName] $gap]
    if {$gap < $::balance_tolerance} {
      break
    }
    insert_buffer -buffer_cell $::balance_buffer -net [[$output getNet] getName] \
      -location [list [microns $x] [microns $y]] -buffer_name ctl_clk_balance_$count -net_name ctl_clk_balance_${count}_net
    estimate_parasitics -placement
  }
  detailed_placement
  estimate_parasitics -placement
}

# Hold repair margin in shift by kind of chain step. Each capturing clock
# pin gets the mode's hold uncertainty plus the margin of its step, since a
# shift step has one launching flop: almost none inside one leaf, where both
# ends share every clock wire, and the measured disagreement between the
# clock stage and the routed design between leaves or trees.
proc set_shift_hold_margins {uncertainty same_leaf other_leaf other_tree} {
  set block [ord::get_db_block]
  set counts {same_leaf 0 other_leaf 0 other_tree 0}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set input SI
    } elseif {[string match DLL* $master]} {
      set input D
    } else {
      continue
    }
    # Launching cell behind the scan input, through buffers
    set net [[$inst findITerm $input] getNet]
    set launch ""
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      if {[regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
        set net [[$source findITerm A] getNet]
        continue
      }
      set launch $source
      break
    }
    if {$launch eq "" || ![regexp {^(SDFH|DLL)} [[$launch getMaster] getName]]} {
      continue
    }
    set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
    set launch_leaf [[[$launch findITerm CLK] getNet] getFirstOutput]
    if {[string match DLL* $master] || [string match DLL* [[$launch getMaster] getName]]} {
      set kind other_tree
    } elseif {$leaf ne "NULL" && $leaf eq $launch_leaf} {
      set kind same_leaf
    } else {
      set kind other_leaf
    }
    dict incr counts $kind
    set_clock_uncertainty -hold [expr {$uncertainty + [set $kind]}] [sta::find_pin "[$inst getName]/CLK"]
  }
  puts "CLOCK shift hold margins by step: $counts"
  return $counts
}

proc select_mean {select} {
  return [mean_arrival [registers_below [[$select findITerm Y] getNet]]]
}

# The turn buffer at half the length from the drop, the buffers after it
# spread along the way back
proc place_spur {buffers x direction length} {
  set turn [expr {$x + $direction * $length / 2.0}]
  set after [expr {[llength $buffers] > 1 ? [llength $buffers] - 2 : 0}]
  set index 0
  foreach inst $buffers {
    lassign [$inst getLocation] - y
    if {[llength $buffers] > 1 && $index == 0} {
      set position $x
    } elseif {([llength $buffers] == 1 && $index == 0) || ([llength $buffers] > 1 && $index == 1)} {
      set position $turn
    } else {
      set step [expr {$index - 1}]
      set position [expr {$turn - $direction * ($length / 2.0) * $step / double($after + 1)}]
    }
    $inst setLocation [dbu $position] $y
    incr index
  }
  # A move alone leaves the nets' parasitics as they were, so each pin is
  # connected again to have them estimated afresh
  foreach inst $buffers {
    foreach pin {A Y} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# Selects balanced on a line by spurs of the line's own buffers and wide
# wire, out and back. Each candidate that arrives early by more than two
# buffers takes the line through a buffer at its drop, which keeps the
# drop's wire off the line, and a second buffer at the turn, so that the
# wire goes out and back on M6. Its own delay to its registers is taken
# before the spur goes in, and the spur's length is then found by halving
# the interval until the select's input arrives where that delay needs it.
# A candidate early by less gets the drop buffer alone, and one within the
# tolerance stays on the line. A delay cell would fall to about 0.57 of its
# SS delay at FF, a repeated line to about 0.71, so only the line's own kind
# tracks the latest select. Returns the spur buffers' output nets.
proc balance_by_spurs {selects candidates input line_y buffer prefix tolerance spur_least passes} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_left [microns [$core xMin]]
  set core_right [microns [$core xMax]]
  set centre_x [expr {($core_left + $core_right) / 2.0}]
  set means [lmap select $selects {select_mean $select}]
  set target [tcl::mathfunc::max {*}$means]
  puts [format "CTS %s: latest select %s at %.1f ps" $prefix [[lindex $selects [lsearch -exact $means $target]] getName] $target]

  set spurs {}
  foreach select $selects mean $means {
    if {$select ni $candidates || $target - $mean < $tolerance} {
      continue
    }
    set pin [$select findITerm $input]
    set wanted [expr {[arrival $pin] + $target - $mean}]
    set count [expr {$target - $mean < $spur_least ? 1 : 2}]
    lassign [$select getLocation] x
    set x [microns $x]
    set direction [expr {$x < $centre_x ? 1 : -1}]
    set longest [expr {$direction > 0 ? 2.0 * ($core_right - 2.0 - $x) : 2.0 * ($x - $core_left - 2.0)}]
    set name [string map {. _} [$select getName]]
    set buffers {}
    set net [$pin getNet]
    $pin disconnect
    for {set index 0} {$index < $count} {incr index} {
      set inst [clock_cell ${prefix}_spur_${name}_$index $buffer $x $line_y]
      [$inst findITerm A] connect $net
      set net [clock_net ${prefix}_spur_${name}_${index}_net]
      [$inst findITerm Y] connect $net
      lappend buffers $inst
    }
    $pin connect $net
    if {$count > 1} {
      dict set spurs $select [dict create buffers $buffers x $x direction $direction wanted $wanted \
        low 2.0 high $longest longest $longest best 2.0 best_error 1e9]
    }
  }

  # Two rounds: the spurs take their drops off the line, so the selects
  # left on it arrive earlier after the first, and each aim moves to the
  # latest of those
  for {set round 0} {$round < 2} {incr round} {
    if {$round > 0} {
      dict for {select spur} $spurs {
        dict with spur {
          place_spur $buffers $x $direction $best
        }
      }
      estimate_parasitics -placement
      set target [tcl::mathfunc::max {*}[lmap select $selects {expr {[dict exists $spurs $select] ? [continue] : [select_mean $select]}}]]
      dict for {select spur} $spurs {
        dict with spur {
          set wanted [expr {$wanted + $target - [select_mean $select]}]
          set low 2.0
          set high $longest
          set best_error 1e9
        }
        dict set spurs $select $spur
      }
      puts [format "CTS %s: latest select at %.1f ps after the first round" $prefix $target]
    }
    for {set pass 0} {$pass < $passes} {incr pass} {
      dict for {select spur} $spurs {
        dict with spur {
          place_spur $buffers $x $direction [expr {($low + $high) / 2.0}]
        }
      }
      estimate_parasitics -placement
      dict for {select spur} $spurs {
        dict with spur {
          set length [expr {($low + $high) / 2.0}]
          set error [expr {[arrival [$select findITerm $input]] - $wanted}]
          if {abs($error) < $best_error} {
            set best $length
            set best_error [expr {abs($error)}]
          }
          if {$error < 0} {
            set low $length
          } else {
            set high $length
          }
        }
        dict set spurs $select $spur
      }
    }
  }

  set spur_nets {}
  dict for {select spur} $spurs {
    dict with spur {
      place_spur $buffers $x $direction $best
      puts [format "CTS %s: %s spur of %d buffers and %.1f um, %.1f ps from its aim" \
        $prefix [$select getName] [llength $buffers] $best $best_error]
      foreach inst $buffers {
        lappend spur_nets [[$inst findITerm Y] getNet]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_spur_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ni $spur_nets} {
        lappend spur_nets $output
      }
    }
  }
  return $spur_nets
}
