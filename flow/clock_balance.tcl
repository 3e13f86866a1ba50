# Balance of the local trees after the tree builder, sourced by the clock
# stage in the functional mode with propagated clocks: clock gates moved up
# their tree, the taps padded to one delay, and the macro clock pins hung
# with their designed advance

source flow/clock_procs.tcl

# Clock gates: each gated branch is moved up its local tree until its
# registers arrive with the free registers of the same root
set moved_gates 0
set levels_moved 0
foreach root $local_roots {
  set free [registers_below $root 0]
  if {![llength $free]} {
    continue
  }
  set target [mean_arrival $free]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set above [pins_above $clock_pin $root]
    if {[[lindex $above end] getNet] ne $root} {
      continue
    }
    set gated [registers_below [[$inst findITerm GCLK] getNet]]
    if {![llength $gated]} {
      continue
    }
    set levels [hang_towards $clock_pin $root [mean_arrival $gated] $target]
    if {$levels} {
      incr moved_gates
      incr levels_moved $levels
    }
  }
}
puts "CTS $moved_gates clock gates moved up their trees by $levels_moved levels in all"
estimate_parasitics -placement

# Taps: each core tap is padded below its mux until its registers arrive
# with the latest tap's, so that both modes see the same local delays
set tap_means {}
foreach net $tap_nets {
  lappend tap_means [mean_arrival [registers_below $net]]
}
set tap_target [tcl::mathfunc::max {*}$tap_means]
set pads 0
foreach net $tap_nets region [lsearch -all $tap_nets *] {
  set mux [[$net getFirstOutput] getInst]
  lassign [$mux getLocation] x y
  set net_name [$net getName]
  for {set count 0} {$count < $tap_pads_max} {incr count} {
    set gap [expr {$tap_target - [mean_arrival [registers_below [[$mux findITerm Y] getNet]]]}]
    if {$gap < $tap_tolerance} {
      break
    }
    set pad [insert_buffer -buffer_cell $tap_pad_buffer -net [[[$mux findITerm Y] getNet] getName] \
      -location [list [microns $x] [microns $y]] -buffer_name clk_core_pad_${region}_$count \
      -net_name clk_core_pad_${region}_${count}_net]
    estimate_parasitics -placement
    incr pads
  }
  puts [format "CTS core tap %d: registers at %.1f ps, latest tap %.1f ps, %d pads" \
    $region [mean_arrival [registers_below [[$mux findITerm Y] getNet]]] $tap_target $count]
}
puts "CTS $pads pad buffers under the taps"

# Macro clock pins: a buffer beside each pin, hung on the tree of the
# registers around it at the level that gives the designed advance
set macro_clock_buffer [[ord::get_db] findMaster $macro_buffer]
set hung 0
foreach {iterm root} $macro_clocks {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$root eq $core_root} {
    set region [expr {min(7, max(0, int(([microns $pin_x] - $core_left) / $eighth)))}]
    set root [lindex $tap_nets $region]
  }
  # Nearest leaf net of the tree
  set best ""
  set best_distance 0
  foreach leaf [clock_leaf_nets $root] {
    if {![llength [registers_below $leaf 0]]} {
      continue
    }
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf for [[$iterm getInst] getName]"
  }
  set registers [registers_below $best 0]
  set late [mean_arrival $registers]
  set buffer [odb::dbInst_create $block $macro_clock_buffer clkbuf_macro_$hung]
  set net [odb::dbNet_create $block clknet_macro_$hung]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  hang_towards [$buffer findITerm A] $root [arrival $iterm] [expr {$late - [dict get $macro_advance slow]}]
  incr hung
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach {iterm root} $macro_clocks {
  set macro [$iterm getInst]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  set leaf [[[$driver findITerm A] getNet] getName]
  puts [format "CTS macro %s clock at %.1f ps (slow), from %s" [$macro getName] [arrival $iterm] $leaf]
}
puts "CTS $hung macro clock pins on buffers of their own, [dict get $macro_advance slow] ps ahead of their registers at the slow corner"
