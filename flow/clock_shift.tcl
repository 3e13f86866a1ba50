# Scan clock balance, sourced by the clock stage in shift mode. The scan
# line reaches the nearer selects first, so each of them takes the line
# through a spur of the line's own buffers and wide wire, out and back,
# whose length brings its registers to the latest tree's arrival. A delay
# cell would fall to about 0.57 of its SS delay at FF, a repeated line to
# about 0.71, so only the line's own kind tracks the far tap.
source flow/clock_procs.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so SE is held high on the scan flops alone and the gates pass scan_clk
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
estimate_parasitics -placement

# Line segments in order from the pin
set line_nets {}
for {set index 0} {[set net [$block findNet scan_line_${index}_net]] ne "NULL"} {incr index} {
  lappend line_nets $net
}
set line_buffers [llength $line_nets]
if {!$line_buffers} {
  error "no scan line"
}
lassign [[$block findInst scan_line_0] getLocation] - line_y
set line_y [microns $line_y]
if {[llength $line_nets] > 1} {
  lassign [[$block findInst scan_line_1] getLocation] - line_y
  set line_y [microns $line_y]
}
set core [$block getCoreArea]
set core_right [microns [$core xMax]]

# Selects and their registers
set selects {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(core|ctl|host)_clock_mux\.u_mux} [$inst getName]]} {
    lappend selects $inst
  }
}
proc select_mean {select} {
  return [mean_arrival [registers_below [[$select findITerm Y] getNet]]]
}
set means [lmap select $selects {select_mean $select}]
set target [tcl::mathfunc::max {*}$means]
set far_select [lindex $selects [lsearch -exact $means $target]]
puts [format "CTS shift: latest tree %s at %.1f ps" [$far_select getName] $target]

# Spurs. Each select that arrives early by more than two buffers takes the
# line through a buffer at its drop, which keeps the drop's wire off the
# line, and a second buffer at the turn, so that the wire goes out and back
# on M6. Its own delay to its registers is taken before the spur goes in,
# and the spur's length is then found by halving the interval until the
# select's input arrives where that delay needs it. A select early by less
# gets the drop buffer alone, and one within the tolerance stays on the
# line.
set core_left [microns [$core xMin]]
set centre_x [expr {($core_left + $core_right) / 2.0}]
set spurs {}
foreach select $selects mean $means {
  if {$select eq $far_select || $target - $mean < $scan_tolerance} {
    continue
  }
  set input [$select findITerm B1]
  set segment [lsearch -exact $line_nets [$input getNet]]
  if {$segment < 0} {
    error "[$select getName] is not on the scan line"
  }
  set wanted [expr {[arrival $input] + $target - $mean}]
  set count [expr {$target - $mean < $scan_spur_least ? 1 : 2}]
  lassign [$select getLocation] x
  set x [microns $x]
  set direction [expr {$x < $centre_x ? 1 : -1}]
  set longest [expr {$direction > 0 ? 2.0 * ($core_right - 2.0 - $x) : 2.0 * ($x - $core_left - 2.0)}]
  set name [string map {. _} [$select getName]]
  set buffers {}
  $input disconnect
  set net [lindex $line_nets $segment]
  for {set index 0} {$index < $count} {incr index} {
    set inst [clock_cell scan_spur_${name}_$index $scan_line_buffer $x $line_y]
    [$inst findITerm A] connect $net
    set net [clock_net scan_spur_${name}_${index}_net]
    [$inst findITerm Y] connect $net
    lappend buffers $inst
  }
  $input connect $net
  if {$count > 1} {
    dict set spurs $select [dict create buffers $buffers x $x direction $direction wanted $wanted \
      low 2.0 high $longest longest $longest best 2.0 best_error 1e9]
  }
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
# Two rounds: the spurs take their drops off the line, so the selects left
# on it arrive earlier after the first, and each aim moves to the latest of
# those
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
    puts [format "CTS shift: latest tree at %.1f ps after the first round" $target]
  }
  for {set pass 0} {$pass < $scan_spur_passes} {incr pass} {
    dict for {select spur} $spurs {
      dict with spur {
        place_spur $buffers $x $direction [expr {($low + $high) / 2.0}]
      }
    }
    estimate_parasitics -placement
    dict for {select spur} $spurs {
      dict with spur {
        set length [expr {($low + $high) / 2.0}]
        set error [expr {[arrival [$select findITerm B1]] - $wanted}]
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
    puts [format "CTS shift: %s spur of %d buffers and %.1f um, %.1f ps from its aim" \
      [$select getName] [llength $buffers] $best $best_error]
    foreach inst $buffers {
      lappend spur_nets [[$inst findITerm Y] getNet]
    }
  }
}
foreach net $spur_nets {
  assign_ndr -ndr clock_wide -net [$net getName]
}
detailed_placement
estimate_parasitics -placement
foreach select $selects {
  puts [format "CTS shift: %s registers at %.1f ps" [$select getName] [select_mean $select]]
}

# Scan chains in the order of the trees' leaves
source flow/restitch.tcl
