# Clock distribution ahead of the local trees, sourced by the clock stage in
# the functional mode: the core_clk trunks with the eight tap selects, the
# scan line that feeds their scan inputs, the ctl_clk trunk to the register
# block, and the host_clk root in the host region
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_top [expr {$core_bottom + $core_height}]
set centre_x [expr {$core_left + $core_width / 2.0}]
set eighth [expr {$core_width / 8.0}]
source flow/clock_procs.tcl

# Buffers that placement put on a clock input come out, so that the root
# buffer stands at the pin: the loads of each go back on the port's net
proc remove_port_buffers {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set removed 0
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "CLOCK $removed placement buffers taken off $port"
  return $net
}

proc sink_centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Pin centre in um, held a row inside the core edge that the pin is on
proc pin_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {min(max($x, $::core_left + 0.5), $::core_left + $::core_width - 2.0)}]
  set y [expr {min(max($y, $::core_bottom + 0.3), $::core_top - 1.4)}]
  return [list $x $y]
}

# Muxes and their nets as synthesis left them
set core_mux [find_instance u_core_clock_mux.u_mux]
set ctl_mux [find_instance u_ctl_clock_mux.u_mux]
set host_mux [find_instance u_host_clock_mux.u_mux]
set select_n [[$core_mux findITerm A2] getNet]
set select [[$core_mux findITerm B2] getNet]
set scan_source [remove_port_buffers scan_clk]
set core_source [[$core_mux findITerm A1] getNet]
set ctl_source [[$ctl_mux findITerm A1] getNet]
set host_source [[$host_mux findITerm A1] getNet]
foreach mux [list $core_mux $ctl_mux $host_mux] {
  [$mux findITerm B1] disconnect
}

# The trunks run on M6 along the north band, just above the bank macros,
# where their repeaters find rows
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [microns [[$inst getBBox] yMax]])}]
  }
}
set spine_y [expr {$macro_top + $spine_height}]
set scan_line_y [expr {$spine_y - $spine_scan_offset}]
set trunk_y [expr {$spine_y + $spine_scan_offset}]
puts [format "CLOCK core_clk trunks at y %.2f um, scan line at y %.2f um, ctl_clk trunk at y %.2f um" $spine_y $scan_line_y $trunk_y]

# Root buffers at the north pins, in the top rows just below the pin row's
# gcells, so that each pin net is one straight drop
lassign [pin_point core_clk] root_x root_y

# Core trunks. On each side the far select has a line of its own from a
# root buffer at the pin; the nearer selects share a second line from a
# second root buffer and take it through spurs that the balance step tunes.
# A select on a shared line costs that line about a third more delay per um.
set far_lines {}
set near_lines {}
foreach side {west east} direction {-1 1} {
  set far_x [expr {$direction < 0 ? $core_left + $core_width / 16.0 : $core_left + 15.0 * $core_width / 16.0}]
  set near_x [expr {$direction < 0 ? $core_left + 3.0 * $core_width / 16.0 : $core_left + 13.0 * $core_width / 16.0}]
  foreach kind {far near} end_x [list $far_x $near_x] line_y [list $spine_y [expr {$spine_y - $trunk_line_offset}]] {
    set length [expr {abs($end_x - $root_x)}]
    set count [expr {max(1, int(ceil($length / $trunk_step)))}]
    set net [clock_buffer clk_core_${kind}_${side}_0 $trunk_root_buffer $core_source $root_x \
      [expr {$root_y - ($kind eq "far" ? 0.0 : 0.54)}]]
    set nets [list $net]
    set starts [list $root_x]
    for {set index 1} {$index < $count} {incr index} {
      set x [expr {$root_x + ($end_x - $root_x) * $index / double($count)}]
      set net [clock_buffer clk_core_${kind}_${side}_$index $trunk_buffer $net $x $line_y]
      lappend nets $net
      lappend starts $x
    }
    lappend ${kind}_lines [list $nets $starts]
    puts [format "CLOCK core_clk %s line %s: %d buffers over %.1f um, %.1f um apart" $kind $side $count $length \
      [expr {$length / $count}]]
  }
}

# Segment of a line that passes x, the line given as its nets and the x at
# which each starts, in order from the pin
proc line_at {line x} {
  lassign $line nets starts
  set origin [lindex $starts 0]
  set found [lindex $nets 0]
  foreach net $nets start $starts {
    if {abs($start - $origin) <= abs($x - $origin)} {
      set found $net
    }
  }
  return $found
}

# Tap selects at the centres of the eighths' sinks, so that the tap
# buffer beside each reaches its branches over at most half the strip's
# height; the drop from the trunk is the light end of its line.
# The synthesized mux serves the westmost eighth; the other seven are copies
# with the same select nets.
set mux_master [$core_mux getMaster]
set core_root [[$core_mux findITerm Y] getNet]
set region_sinks [lrepeat 8 {}]
foreach iterm [loads_of $core_root] {
  lassign [[$iterm getInst] getLocation] x y
  set region [expr {min(7, max(0, int(([microns $x] - $core_left) / $eighth)))}]
  lset region_sinks $region [concat [lindex $region_sinks $region] [list $iterm]]
}
set tap_muxes {}
set tap_nets {}
set tap_points {}
for {set region 0} {$region < 8} {incr region} {
  set x [expr {$core_left + (2 * $region + 1) * $core_width / 16.0}]
  lassign [sink_centroid [lindex $region_sinks $region]] - y
  if {$region == 0} {
    set mux $core_mux
    $mux setLocation [dbu $x] [dbu $y]
    set net $core_root
  } else {
    set mux [clock_cell u_core_clock_mux.u_mux_tap_$region [$mux_master getName] $x $y]
    [$mux findITerm A2] connect $select_n
    [$mux findITerm B2] connect $select
    set net [clock_net clk_core_tap_$region]
    [$mux findITerm Y] connect $net
  }
  [$mux findITerm A1] disconnect
  set side [expr {$region < 4 ? 0 : 1}]
  if {$region == 0 || $region == 7} {
    [$mux findITerm A1] connect [lindex [lindex $far_lines $side 0] end]
  } else {
    [$mux findITerm A1] connect [line_at [lindex $near_lines $side] $x]
  }
  lappend tap_muxes $mux
  lappend tap_nets $net
  lappend tap_points [list $x $y]
}

# Scan line: the root buffer at the west pin, then repeaters at equal steps
# straight east along M6 to the far tap's select. A select takes the line
# where it passes; the shift stage delays the nearer ones with spurs of the
# same buffers and wire.
lassign [pin_point scan_clk] scan_pin_x scan_pin_y
set scan_far_x [lindex $tap_points end 0]
set scan_line_length [expr {$scan_far_x - $core_left}]
set scan_line_count [expr {max(1, int(ceil($scan_line_length / $scan_line_step)))}]
set scan_line_nets {}
set scan_line_starts {}
set net [clock_buffer scan_line_0 $scan_line_buffer $scan_source $scan_pin_x $scan_pin_y]
lappend scan_line_nets $net
lappend scan_line_starts $core_left
for {set index 1} {$index < $scan_line_count} {incr index} {
  set x [expr {$core_left + $scan_line_length * $index / double($scan_line_count)}]
  set net [clock_buffer scan_line_$index $scan_line_buffer $net $x $scan_line_y]
  lappend scan_line_nets $net
  lappend scan_line_starts $x
}

# Line segment that passes a point
proc scan_line_at {x} {
  set found [lindex $::scan_line_nets 0]
  foreach net $::scan_line_nets start $::scan_line_starts {
    if {$x >= $start} {
      set found $net
    }
  }
  return $found
}
foreach mux $tap_muxes point $tap_points {
  [$mux findITerm B1] connect [scan_line_at [lindex $point 0]]
}
puts [format "CLOCK scan line: %d buffers over %.1f um, %.1f um apart" $scan_line_count $scan_line_length \
  [expr {$scan_line_length / $scan_line_count}]]

# ctl_clk trunk: from the root buffer at the north pin along M6 to the
# register block, where its select takes the scan line's first segment
set ctl_root [[$ctl_mux findITerm Y] getNet]
lassign [sink_centroid [loads_of $ctl_root]] ctl_x ctl_y
lassign [pin_point ctl_clk] ctl_pin_x ctl_pin_y
set ctl_trunk [clock_buffer clk_ctl_root $clock_root_buffer $ctl_source $ctl_pin_x $ctl_pin_y]
set trunk_length [expr {abs($ctl_pin_x - $ctl_x)}]
set trunk_count [expr {max(1, int(ceil($trunk_length / $trunk_step)))}]
for {set index 1} {$index <= $trunk_count} {incr index} {
  set x [expr {$ctl_pin_x + ($ctl_x - $ctl_pin_x) * $index / double($trunk_count)}]
  set ctl_trunk [clock_buffer clk_ctl_trunk_$index $trunk_buffer $ctl_trunk $x $trunk_y]
}
[$ctl_mux findITerm A1] disconnect
[$ctl_mux findITerm A1] connect $ctl_trunk
[$ctl_mux findITerm B1] connect [scan_line_at $ctl_x]
$ctl_mux setLocation [dbu $ctl_x] [dbu [expr {$trunk_y - 1.08}]]
puts [format "CLOCK ctl_clk trunk to x %.2f um in %d steps: %d sinks" $ctl_x $trunk_count [llength [loads_of $ctl_root]]]

# host_clk: root buffer at the south pin, select at the centre of the host
# flops, its scan input dropped from the line above
set host_root [[$host_mux findITerm Y] getNet]
lassign [sink_centroid [loads_of $host_root]] host_x host_y
lassign [pin_point host_clk] host_pin_x host_pin_y
set host_trunk [clock_buffer clk_host_root $clock_root_buffer $host_source $host_pin_x $host_pin_y]
[$host_mux findITerm A1] disconnect
[$host_mux findITerm A1] connect $host_trunk
$host_mux setLocation [dbu $host_x] [dbu $host_y]
[$host_mux findITerm B1] connect [scan_line_at $host_x]
puts [format "CLOCK host_clk select at %.2f, %.2f um: %d sinks" $host_x $host_y [llength [loads_of $host_root]]]

# Wide wire on the trunks and the scan line, spaced minimum-width wire on
# the rest of the distribution
set wide_nets $scan_line_nets
foreach line [concat $far_lines $near_lines] {
  lappend wide_nets {*}[lindex $line 0]
}
set spaced_nets {}
foreach net [$block getNets] {
  if {[regexp {^(clk_ctl_root|clk_ctl_trunk|clk_host_root)} [$net getName]]} {
    lappend spaced_nets $net
  }
}
lappend spaced_nets $core_source $ctl_source $host_source $scan_source
foreach net [concat $tap_nets [list $ctl_root $host_root]] {
  $net setSigType CLOCK
}
set distribution_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_core_(far|near)_|scan_line|clk_ctl_root|clk_ctl_trunk|clk_host_root|u_core_clock_mux\.u_mux|u_ctl_clock_mux\.u_mux|u_host_clock_mux\.u_mux)} [$inst getName]]} {
    lappend distribution_cells $inst
  }
}
puts "CLOCK distribution: [llength $distribution_cells] cells, [llength $wide_nets] wide and [llength $spaced_nets] spaced nets"
