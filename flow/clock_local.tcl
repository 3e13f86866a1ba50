# Local trees below the eight core tap selects, the ctl_clk select and the
# host_clk select, sourced by the clock stage after the distribution. Every
# register passes the same cells below its select: a tap buffer, a branch
# buffer and a leaf driver. A clock gate is a leaf driver too, cloned so
# that each copy serves one cluster of its registers, and each macro clock
# pin has a driver of its own on the tap buffer's net.

source flow/clock_cells.tcl

# Clock-cell figure from the Liberty table at a load in fF, linear between
# the tabulated loads and beyond the last two
proc cell_figure {master key load} {
  set values [dict get $::clock_cells $master slew_$::clock_table_slew $key]
  set loads $::clock_cell_loads
  set last [expr {[llength $loads] - 1}]
  set index 0
  while {$index < $last - 1 && [lindex $loads [expr {$index + 1}]] < $load} {
    incr index
  }
  set load_0 [lindex $loads $index]
  set load_1 [lindex $loads [expr {$index + 1}]]
  set value_0 [lindex $values $index]
  set value_1 [lindex $values [expr {$index + 1}]]
  return [expr {$value_0 + ($value_1 - $value_0) * ($load - $load_0) / double($load_1 - $load_0)}]
}

proc input_cap {master} {
  return [dict get $::clock_cells $master input_cap slow]
}

# Clock pin capacitance of a register master, from its slow Liberty view
proc clock_pin_cap {master pin} {
  set key $master/$pin
  if {![info exists ::clock_pin_caps($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$lib_pin eq ""} {
      error "no Liberty pin $master/$pin"
    }
    set ::clock_pin_caps($key) [get_property $lib_pin capacitance]
  }
  return $::clock_pin_caps($key)
}

proc load_pin_cap {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $::clock_cells $master]} {
    return [input_cap $master]
  }
  return [clock_pin_cap $master [[$iterm getMTerm] getName]]
}

# Rectilinear Steiner length over half perimeter for n pins, by the
# usual table for random nets
proc steiner_factor {count} {
  set table {1 1.0 3 1.0 4 1.08 6 1.22 8 1.34 10 1.45 15 1.69 20 1.89 30 2.23 40 2.54 50 2.79}
  set previous_count 1
  set previous_factor 1.0
  foreach {table_count factor} $table {
    if {$count <= $table_count} {
      if {$table_count == $previous_count} {
        return $factor
      }
      return [expr {$previous_factor + ($factor - $previous_factor) * ($count - $previous_count) / double($table_count - $previous_count)}]
    }
    set previous_count $table_count
    set previous_factor $factor
  }
  return [expr {$previous_factor * sqrt($count / double($previous_count))}]
}

# Points are {object x y} in um
proc point_bounds {points} {
  set x_min 1e9
  set y_min 1e9
  set x_max -1e9
  set y_max -1e9
  foreach point $points {
    lassign $point - x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  return [list $x_min $y_min $x_max $y_max]
}

proc point_centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc half_perimeter {points} {
  lassign [point_bounds $points] x_min y_min x_max y_max
  return [expr {$x_max - $x_min + $y_max - $y_min}]
}

# One cut along the longer side at the median
proc cut_points {points} {
  lassign [point_bounds $points] x_min y_min x_max y_max
  set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Leaf clusters: cut until a part has at most pins_max pins and spans at
# most leaf_span, but never into parts of fewer than leaf_pins_min pins for
# span alone, so that a scattered gate's registers do not end up one a leaf
proc leaf_clusters {points pins_max} {
  set done {}
  set pending [list $points]
  while {[llength $pending]} {
    set part [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set count [llength $part]
    if {$count <= $pins_max && ($count < 2 * $::leaf_pins_min || [half_perimeter $part] <= $::leaf_span)} {
      lappend done $part
    } else {
      lappend pending {*}[cut_points $part]
    }
  }
  return $done
}

# Parts of equal count by repeated halving
proc equal_parts {points parts} {
  set result [list $points]
  while {[llength $result] < $parts} {
    set next {}
    foreach part $result {
      if {[llength $part] > 1} {
        lappend next {*}[cut_points $part]
      } else {
        lappend next $part
      }
    }
    if {[llength $next] == [llength $result]} {
      break
    }
    set result $next
  }
  return $result
}

# Load of a driver at the centre of its pins: the pins and an estimate of
# the wire
proc cluster_load {points pin_caps} {
  set wire [expr {[steiner_factor [expr {[llength $points] + 1}]] * [half_perimeter $points]}]
  return [expr {[tcl::mathop::+ 0.0 {*}$pin_caps] + $::clock_wire_cap * $wire}]
}

# Leaf driver from the candidates: the one whose delay at its load is
# nearest the reference leaf's at SS and FF, with clock-pin slew at TT
# within the limit
proc choose_leaf {candidates load} {
  set best ""
  set best_error 0
  foreach master $candidates {
    if {[cell_figure $master typical_slew $load] > $::leaf_slew_limit} {
      continue
    }
    set error [expr {abs([cell_figure $master slow_delay $load] - $::leaf_target_slow) + \
      abs([cell_figure $master fast_delay $load] - $::leaf_target_fast)}]
    if {$best eq "" || $error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  if {$best eq ""} {
    set best [lindex $candidates end]
  }
  return $best
}

# Smallest buffer that drives a load within a delay at SS and a slew at TT
proc choose_driver {candidates load delay_limit slew_limit} {
  foreach master $candidates {
    if {[cell_figure $master slow_delay $load] <= $delay_limit && [cell_figure $master typical_slew $load] <= $slew_limit} {
      return $master
    }
  }
  return [lindex $candidates end]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set leaf_target_slow [cell_figure $leaf_reference slow_delay $leaf_reference_load]
set leaf_target_fast [cell_figure $leaf_reference fast_delay $leaf_reference_load]
puts [format "CLOCK leaf reference %s at %.1f fF: %.1f ps at SS, %.1f ps at FF" \
  $leaf_reference $leaf_reference_load $leaf_target_slow $leaf_target_fast]

# Sinks of each tree. Core registers and gated registers go to the eighth
# they stand in, whichever eighth their gate stands in; every sink leaves
# its synthesized net.
set trees {}
for {set region 0} {$region < 8} {incr region} {
  dict set trees core_$region [list select [lindex $tap_muxes $region] free {} gated {}]
}
dict set trees ctl [list select $ctl_mux free {} gated {}]
dict set trees host [list select $host_mux free {} gated {}]

proc tree_of_point {root x} {
  if {$root eq "core"} {
    return core_[expr {min(7, max(0, int(($x - $::core_left) / $::eighth)))}]
  }
  return $root
}

set gates {}
foreach {root net} [list core $core_root ctl $ctl_root host $host_root] {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      error "macro [$inst getName] still on [$net getName]"
    }
    if {[string match ICG* [$master getName]]} {
      lappend gates $inst
      foreach gated [loads_of [[$inst findITerm GCLK] getNet]] {
        set point [iterm_point $gated]
        set tree [tree_of_point $root [lindex $point 1]]
        set gated_points [dict get $trees $tree gated]
        dict lappend gated_points $inst $point
        dict set trees $tree gated $gated_points
      }
    } else {
      set point [iterm_point $iterm]
      set tree [tree_of_point $root [lindex $point 1]]
      dict set trees $tree free [concat [dict get $trees $tree free] [list $point]]
    }
    $iterm disconnect
  }
}

# Leaves. A gate's first cluster keeps the synthesized gate, resized; each
# further cluster gets a clone with the same enable and test enable.
set clone_count 0
set gate_used {}
set leaf_count 0
set tree_leaves {}
dict for {tree fields} $trees {
  set leaves {}
  set groups [list free [dict get $fields free]]
  dict for {gate points} [dict get $fields gated] {
    lappend groups $gate $points
  }
  foreach {group points} $groups {
    if {![llength $points]} {
      continue
    }
    foreach cluster [leaf_clusters $points [expr {$group eq "free" ? $leaf_pins_max : $leaf_gate_pins_max}]] {
      set load [cluster_load $cluster [lmap point $cluster {load_pin_cap [lindex $point 0]}]]
      lassign [point_centre $cluster] x y
      if {$group eq "free"} {
        set master [choose_leaf $leaf_buffers $load]
        set inst [clock_cell clkleaf_${tree}_$leaf_count $master $x $y]
        set net [clock_net clkleaf_${tree}_${leaf_count}_net]
        [$inst findITerm Y] connect $net
      } else {
        set master [choose_leaf $leaf_gates $load]
        if {![dict exists $gate_used $group]} {
          dict set gate_used $group 1
          set inst $group
          $inst swapMaster [$db findMaster $master]
          $inst setLocation [dbu $x] [dbu $y]
          set net [[$inst findITerm GCLK] getNet]
        } else {
          set inst [clock_cell [$group getName]_clone_$clone_count $master $x $y]
          [$inst findITerm ENA] connect [[$group findITerm ENA] getNet]
          [$inst findITerm SE] connect [[$group findITerm SE] getNet]
          set net [clock_net [$group getName]_clone_${clone_count}_gclk]
          [$inst findITerm GCLK] connect $net
          incr clone_count
        }
      }
      move_loads [lmap point $cluster {lindex $point 0}] $net
      lappend leaves [list $inst $x $y]
      incr leaf_count
    }
  }
  dict set tree_leaves $tree $leaves
}
puts "CLOCK $leaf_count leaf drivers, $clone_count of them clock gate clones of [dict size $gate_used] gates"

# Branches: each tree's leaves in four to eight parts of equal count, a
# branch buffer at the centre of each. A tree of eight branches has two tap
# buffers beside its select, each driving the four branches of one half:
# one BUFx24 across the whole eighth took 67 ps with its net.
set branch_count 0
set tap_buffers {}
dict for {tree leaves} $tree_leaves {
  set select [dict get $trees $tree select]
  set parts [expr {min($branches_max, max($branches_min, int(ceil([llength $leaves] / double($leaves_per_branch)))))}]
  # Powers of two from halving
  set parts [expr {$parts > 4 ? 8 : 4}]
  set halves [expr {$parts == 8 ? 2 : 1}]
  set branch_inputs [lrepeat $halves {}]
  set branch_points [lrepeat $halves {}]
  set index 0
  foreach part [equal_parts $leaves $parts] {
    set half [expr {$index * $halves / $parts}]
    incr index
    if {![llength $part]} {
      continue
    }
    set pins [lmap point $part {clock_input [lindex $point 0]}]
    set load [cluster_load $part [lmap point $part {input_cap [[[lindex $point 0] getMaster] getName]}]]
    set master [choose_driver $branch_buffers $load $branch_delay_limit $branch_slew_limit]
    lassign [point_centre $part] x y
    set inst [clock_cell clkbranch_${tree}_$branch_count $master $x $y]
    set net [clock_net clkbranch_${tree}_${branch_count}_net]
    [$inst findITerm Y] connect $net
    move_loads $pins $net
    lset branch_inputs $half [concat [lindex $branch_inputs $half] [list [$inst findITerm A]]]
    lset branch_points $half [concat [lindex $branch_points $half] [list [list $inst $x $y]]]
    incr branch_count
  }

  # Tap buffers beside the select, driving the branches
  lassign [$select getLocation] select_x select_y
  set y [microns $select_y]
  set taps {}
  for {set half 0} {$half < $halves} {incr half} {
    set x [expr {[microns $select_x] + 1.0 + $half}]
    set inputs [lindex $branch_inputs $half]
    set load [cluster_load [concat [lindex $branch_points $half] [list [list $select $x $y]]] \
      [lmap pin $inputs {input_cap [[[$pin getInst] getMaster] getName]}]]
    set master [choose_driver $tap_buffers_allowed $load $tap_delay_limit $branch_slew_limit]
    set inst [clock_cell clktap_${tree}_$half $master $x $y]
    [$inst findITerm A] connect [[$select findITerm Y] getNet]
    set net [clock_net clktap_${tree}_${half}_net]
    [$inst findITerm Y] connect $net
    move_loads $inputs $net
    lappend taps [list $inst {*}[point_centre [lindex $branch_points $half]]]
    puts [format "CLOCK tree %s: %d branches on tap buffer %s at %.1f fF" $tree [llength $inputs] $master $load]
  }
  dict set tap_buffers $tree $taps
  puts [format "CLOCK tree %s: %d leaves under %d branches" $tree [llength $leaves] [llength [concat {*}$branch_inputs]]]
}
puts "CLOCK $branch_count branch buffers"

# Macro clock pins: a driver beside each pin, fed from the tap buffers of
# the eighth that holds the pin
set macro_count 0
foreach {iterm net} $macro_clocks {
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$net eq $core_root} {
    set tree [tree_of_point core $x]
  } elseif {$net eq $host_root} {
    set tree host
  } else {
    error "macro clock [[$iterm getInst] getName] was on [$net getName], which has no tree"
  }
  set load [expr {[load_pin_cap $iterm] + $clock_wire_cap * 4.0}]
  set master [choose_driver $macro_buffers $load $macro_delay_limit $leaf_slew_limit]
  set inst [clock_cell clkmacro_$macro_count $master $x $y]
  set driver_net [clock_net clkmacro_${macro_count}_net]
  [$inst findITerm Y] connect $driver_net
  $iterm connect $driver_net
  # The tap buffer whose branches lie nearest, or, on the host tree, whose
  # levels under the select are too short for a lead from the tap buffer,
  # the select itself
  if {$tree eq "host"} {
    set source [[[dict get $trees host select] findITerm Y] getNet]
  } else {
    set source ""
    foreach tap [dict get $tap_buffers $tree] {
      lassign $tap tap_inst tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$source eq "" || $distance < $nearest} {
        set source [[$tap_inst findITerm Y] getNet]
        set nearest $distance
      }
    }
  }
  [$inst findITerm A] connect $source
  incr macro_count
}
puts "CLOCK $macro_count macro clock pins on drivers of their own"
