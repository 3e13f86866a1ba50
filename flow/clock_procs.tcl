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

# Input pins up the tree from a clock pin, through buffers, to the root:
# the pin itself first, then the input of each buffer above it
proc pins_above {iterm root} {
  set pins [list $iterm]
  set net [$iterm getNet]
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
    lappend pins $iterm
    set net [$iterm getNet]
  }
  return $pins
}

# Moves a clock pin up its tree to the level whose arrival brings the
# registers it feeds nearest to the target; returns the levels moved
proc hang_towards {iterm root late target} {
  set here [arrival $iterm]
  set best 0
  set best_error [expr {abs($late - $target)}]
  set pins [pins_above $iterm $root]
  for {set level 1} {$level < [llength $pins]} {incr level} {
    set predicted [expr {$late - ($here - [arrival [lindex $pins $level]])}]
    if {abs($predicted - $target) < $best_error} {
      set best $level
      set best_error [expr {abs($predicted - $target)}]
    }
  }
  if {$best > 0} {
    set net [[lindex $pins $best] getNet]
    $iterm disconnect
    $iterm connect $net
  }
  return $best
}
