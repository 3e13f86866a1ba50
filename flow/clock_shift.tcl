# Scan clock balance, sourced by the clock stage in shift mode. The scan
# line reaches the nearer selects first, so each of them takes the line
# through a spur whose length brings its registers to the latest tree's
# arrival.
source flow/clock_procs.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan line height, taken at its first repeater, since the root buffer
# stands at the west pin
set line_y [microns [lindex [[$block findInst scan_line_0] getLocation] 1]]
if {[$block findInst scan_line_1] ne "NULL"} {
  set line_y [microns [lindex [[$block findInst scan_line_1] getLocation] 1]]
}

# Selects balanced to the latest tree by spurs of the line's own kind
set selects {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(core|ctl|host)_clock_mux\.u_mux} [$inst getName]]} {
    lappend selects $inst
  }
}
set spur_nets [balance_by_spurs $selects $selects B1 $line_y $scan_line_buffer scan $scan_tolerance \
  $scan_spur_least $scan_spur_passes]
foreach net $spur_nets {
  assign_ndr -ndr clock_wide -net [$net getName]
}
detailed_placement
estimate_parasitics -placement

# The search above aims each spur at its select's input arrival, which
# holds only while the select's own delay stays put. The host select stands
# about 90 um below the line, so its delay follows the slew of the spur's
# last wire and its registers can end well before the other trees'. A
# select still early by more than the tolerance has its spur length
# searched again on its registers' mean.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set select_target [tcl::mathfunc::max {*}[lmap select $selects {select_mean $select}]]
foreach select $selects {
  set name [string map {. _} [$select getName]]
  set buffers [lmap index {0 1} {$block findInst scan_spur_${name}_$index}]
  if {"NULL" in $buffers || $select_target - [select_mean $select] < $scan_tolerance} {
    continue
  }
  set x [microns [lindex [$select getLocation] 0]]
  set direction [expr {$x < ($core_left + $core_right) / 2.0 ? 1 : -1}]
  set low 2.0
  set high [expr {$direction > 0 ? 2.0 * ($core_right - 2.0 - $x) : 2.0 * ($x - $core_left - 2.0)}]
  set best $low
  set best_error 1e9
  for {set pass 0} {$pass < $scan_spur_passes} {incr pass} {
    set length [expr {($low + $high) / 2.0}]
    place_spur $buffers $x $direction $length
    estimate_parasitics -placement
    set error [expr {[select_mean $select] - $select_target}]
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
  place_spur $buffers $x $direction $best
  puts [format "CTS scan: %s spur searched again on its registers: %.1f um, %.1f ps from the latest select" \
    [$select getName] $best $best_error]
}
detailed_placement
estimate_parasitics -placement
foreach select $selects {
  puts [format "CTS shift: %s registers at %.1f ps" [$select getName] [select_mean $select]]
}

# Macro clock pins held back against scan_clk. The trees are balanced in
# shift by their register means to within the tolerance, so a pin held
# back against its own clock in the functional mode can still lead
# scan_clk's latest register by more than macro_skew_target. Each such
# driver steps to the next buffer of macro_slow_buffers until it does not;
# the functional mode only gains skew. Drivers on a select's own net stay
# as they are, because a lighter select speeds up its whole tree and the
# host macro pins would lose the lead that their hold needs.
set scan_latest 0.0
foreach select $selects {
  foreach pin [registers_below [[$select findITerm Y] getNet]] {
    set scan_latest [expr {max($scan_latest, [scene_arrival $pin slow])}]
  }
}
set macro_target [expr {$scan_latest - $macro_skew_target}]
set macro_drivers {}
foreach inst [$block getInsts] {
  if {[string match clkmacro_* [$inst getName]]} {
    lappend macro_drivers $inst
  }
}

# Drivers from fastest to slowest by their Liberty delay at SS into 26 fF,
# a macro clock pin and its wire
source flow/clock_cells.tcl
set load_index [lsearch -exact $clock_cell_loads 26]
set macro_steps [lmap entry [lsort -real -index 1 [lmap master $macro_slow_buffers {
  list $master [lindex [dict get $clock_cells $master slew_40 slow_delay] $load_index]
}]] {lindex $entry 0}]
puts "CTS shift: macro driver steps $macro_steps"
for {set step 1} {$step < [llength $macro_steps]} {incr step} {
  set moved 0
  foreach inst $macro_drivers {
    set pin [lindex [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set index [lsearch -exact $macro_steps [[$inst getMaster] getName]]
    if {$index < 0 || [[[[$inst findITerm A] getNet] getFirstOutput] getInst] in $selects || $index == [llength $macro_steps] - 1 || [scene_arrival $pin slow] >= $macro_target} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $macro_steps [expr {$index + 1}]]]
    incr moved
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
  sta::find_timing
}
detailed_placement
estimate_parasitics -placement
sta::find_timing
set driver_masters {}
set macro_earliest 1e9
foreach inst $macro_drivers {
  dict incr driver_masters [[$inst getMaster] getName]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set macro_earliest [expr {min($macro_earliest, [scene_arrival $iterm slow])}]
    }
  }
}
puts [format "CTS shift: macro pins held back to %.1f ps, earliest at %.1f ps, latest register %.1f ps" \
  $macro_target $macro_earliest $scan_latest]
puts "CTS shift: macro drivers $driver_masters"

# Scan chains in the order of the trees' leaves
source flow/restitch.tcl
