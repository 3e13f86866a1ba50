# Clock distribution ahead of the tree builder, sourced by the clock stage
# in the functional mode: the core_clk spine with its eight tap muxes, the
# scan line that feeds their scan inputs, the ctl_clk trunk to the register
# block, and the host_clk root in the host region
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set centre_x [expr {$core_left + $core_width / 2.0}]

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

# Repeaters from a net along a straight line, one every step um; returns
# the last net
proc clock_line {prefix master input from_x from_y to_x to_y step} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps [expr {max(1, int(ceil($length / $step)))}]
  set net $input
  for {set index 1} {$index <= $steps} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / double($steps)}]
    set y [expr {$from_y + ($to_y - $from_y) * $index / double($steps)}]
    set net [clock_buffer ${prefix}_$index $master $net $x $y]
  }
  return $net
}

# Past the port buffer that placement gave an input
proc past_port_buffer {net} {
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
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

# Muxes and their nets as synthesis left them
set core_mux [find_instance u_core_clock_mux.u_mux]
set ctl_mux [find_instance u_ctl_clock_mux.u_mux]
set host_mux [find_instance u_host_clock_mux.u_mux]
set select_n [[$core_mux findITerm A2] getNet]
set select [[$core_mux findITerm B2] getNet]
set scan_source [past_port_buffer [[$block findBTerm scan_clk] getNet]]
set core_source [[$core_mux findITerm A1] getNet]
set ctl_source [[$ctl_mux findITerm A1] getNet]
set host_source [[$host_mux findITerm A1] getNet]
foreach mux [list $core_mux $ctl_mux $host_mux] {
  [$mux findITerm B1] disconnect
}

# Core sinks by eighth of the strip
set eighth [expr {$core_width / 8.0}]
set core_root [[$core_mux findITerm Y] getNet]
set region_sinks [lrepeat 8 {}]
foreach iterm [loads_of $core_root] {
  lassign [[$iterm getInst] getLocation] x y
  set region [expr {min(7, max(0, int(([microns $x] - $core_left) / $eighth)))}]
  lset region_sinks $region [concat [lindex $region_sinks $region] [list $iterm]]
}

# The spine runs on M6 along the north band, just above the bank macros,
# where every level's buffers find rows
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [microns [[$inst getBBox] yMax]])}]
  }
}
set spine_y [expr {$macro_top + $spine_height}]
set scan_line_y [expr {$spine_y - $spine_scan_offset}]
puts [format "CLOCK spine at y %.2f um, scan line at y %.2f um" $spine_y $scan_line_y]

# Core spine: centre, quarter and eighth points, then the taps at the
# centres of the eighths, each level with equal wire to both children
set spine_0 [clock_buffer clk_core_spine_0 [lindex $spine_buffers 0] $core_source $centre_x $spine_y]
set spine_1 {}
foreach side {0 1} {
  set x [expr {$core_left + (2 * $side + 1) * $core_width / 4.0}]
  lappend spine_1 [clock_buffer clk_core_spine_1_$side [lindex $spine_buffers 1] $spine_0 $x $spine_y]
}
set spine_2 {}
foreach point {0 1 2 3} {
  set x [expr {$core_left + (2 * $point + 1) * $eighth}]
  lappend spine_2 [clock_buffer clk_core_spine_2_$point [lindex $spine_buffers 2] [lindex $spine_1 [expr {$point / 2}]] $x $spine_y]
}

# Scan line: from the west pin along M6 to the centre, then the same
# balanced splits as the spine, so that every tap gets the same wire
set pin_box [[$block findBTerm scan_clk] getBBox]
set scan_pin_x [microns [$pin_box xMax]]
set scan_pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set scan_west [clock_buffer scan_line_west [lindex $spine_buffers 0] $scan_source [expr {$core_left + 1.0}] $scan_line_y]
set scan_trunk [clock_line scan_line_trunk [lindex $spine_buffers 0] $scan_west \
  [expr {$core_left + 1.0}] $scan_line_y $centre_x $scan_line_y $scan_line_step]
set scan_1 {}
foreach side {0 1} {
  set x [expr {$core_left + (2 * $side + 1) * $core_width / 4.0}]
  lappend scan_1 [clock_buffer scan_line_1_$side [lindex $spine_buffers 1] $scan_trunk $x $scan_line_y]
}
set scan_2 {}
foreach point {0 1 2 3} {
  set x [expr {$core_left + (2 * $point + 1) * $eighth}]
  lappend scan_2 [clock_buffer scan_line_2_$point [lindex $spine_buffers 2] [lindex $scan_1 [expr {$point / 2}]] $x $scan_line_y]
}

# Tap muxes. The synthesized mux serves the westmost eighth; the other seven
# are copies with the same select nets.
set mux_master [$core_mux getMaster]
set tap_nets {}
for {set region 0} {$region < 8} {incr region} {
  # Each mux stands at the centre of its eighth's sinks, so that the local
  # tree starts beside it; the drop from the spine is driven by the spine's
  # last level and differs by tap, which the pads under the taps absorb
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
    foreach iterm [lindex $region_sinks $region] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$mux findITerm A1] disconnect
  [$mux findITerm A1] connect [lindex $spine_2 [expr {$region / 2}]]
  [$mux findITerm B1] connect [lindex $scan_2 [expr {$region / 2}]]
  lappend tap_nets $net
  puts [format "CLOCK core tap %d at x %.2f um: %d sinks" $region $x [llength [lindex $region_sinks $region]]]
}

# ctl_clk trunk: from the north pin along M6 to the register block, where
# its mux takes the scan line's west end
set ctl_root [[$ctl_mux findITerm Y] getNet]
lassign [sink_centroid [loads_of $ctl_root]] ctl_x ctl_y
set ctl_trunk [clock_line clk_ctl_trunk [lindex $spine_buffers 0] $ctl_source \
  $centre_x [expr {$spine_y + $spine_scan_offset}] $ctl_x [expr {$spine_y + $spine_scan_offset}] $trunk_step]
[$ctl_mux findITerm A1] disconnect
[$ctl_mux findITerm A1] connect $ctl_trunk
set ctl_scan [clock_buffer scan_line_ctl [lindex $spine_buffers 2] $scan_west [expr {$core_left + 2.0}] $scan_line_y]
[$ctl_mux findITerm B1] connect $ctl_scan
$ctl_mux setLocation [dbu $ctl_x] [dbu [expr {$spine_y + $spine_scan_offset}]]
puts [format "CLOCK ctl_clk trunk to x %.2f um: %d sinks" $ctl_x [llength [loads_of $ctl_root]]]

# host_clk root at the centre of the host flops, its scan input from the
# centre of the scan line
set host_root [[$host_mux findITerm Y] getNet]
lassign [sink_centroid [loads_of $host_root]] host_x host_y
$host_mux setLocation [dbu $host_x] [dbu $host_y]
set host_scan [clock_buffer scan_line_host [lindex $spine_buffers 2] $scan_trunk $host_x $host_y]
[$host_mux findITerm B1] connect $host_scan
puts [format "CLOCK host_clk root at %.2f, %.2f um: %d sinks" $host_x $host_y [llength [loads_of $host_root]]]

# Spine, scan line and trunks on spaced wires
set distribution_nets {}
foreach net [$block getNets] {
  if {[regexp {^(clk_core_spine|scan_line|clk_ctl_trunk)} [$net getName]]} {
    lappend distribution_nets $net
  }
}
lappend distribution_nets $core_source $ctl_source $scan_source
foreach net [concat [list $host_source] $tap_nets [list $ctl_root $host_root]] {
  $net setSigType CLOCK
}
set distribution_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_core_spine|scan_line|clk_ctl_trunk|u_core_clock_mux\.u_mux|u_ctl_clock_mux\.u_mux|u_host_clock_mux\.u_mux)} [$inst getName]]} {
    lappend distribution_cells $inst
  }
}
puts "CLOCK distribution: [llength $distribution_cells] cells, [llength $distribution_nets] nets on spaced wires"
