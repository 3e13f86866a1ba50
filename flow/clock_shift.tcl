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
foreach select $selects {
  puts [format "CTS shift: %s registers at %.1f ps" [$select getName] [select_mean $select]]
}

# Scan chains in the order of the trees' leaves
source flow/restitch.tcl
