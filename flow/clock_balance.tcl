# Balance and report of the local trees, sourced by the clock stage in the
# functional mode with propagated clocks: the nearer core selects brought to
# the latest tap by trunk spurs, any residue padded, then the arrivals by
# tree, the stages to the far tap and the lead of every macro clock pin, at
# SS and FF

source flow/clock_procs.tcl

# Nearer selects to the latest tap by spurs of the trunk's own kind, on the
# nearer selects' line
set near_selects [lrange $tap_muxes 1 6]
set trunk_spur_nets [balance_by_spurs $tap_muxes $near_selects A1 [expr {$spine_y - $trunk_line_offset}] \
  $trunk_buffer clk_core $trunk_tolerance $trunk_spur_least $trunk_spur_passes]
foreach net $trunk_spur_nets {
  assign_ndr -ndr clock_wide -net [$net getName]
}
detailed_placement
estimate_parasitics -placement

# Taps. Equal depth balances the eight local trees; a pad between a select
# and its tap buffer takes only the residue.
set tap_means {}
foreach mux $tap_muxes {
  lappend tap_means [mean_arrival [registers_below [[$mux findITerm Y] getNet]]]
}
set tap_target [tcl::mathfunc::max {*}$tap_means]
set pads 0
foreach mux $tap_muxes region [lsearch -all $tap_muxes *] {
  lassign [$mux getLocation] x y
  for {set count 0} {$count < $tap_pads_max} {incr count} {
    set gap [expr {$tap_target - [mean_arrival [registers_below [[$mux findITerm Y] getNet]]]}]
    if {$gap < $tap_tolerance} {
      break
    }
    insert_buffer -buffer_cell $tap_pad_buffer -net [[[$mux findITerm Y] getNet] getName] \
      -location [list [microns $x] [microns $y]] -buffer_name clk_core_pad_${region}_$count \
      -net_name clk_core_pad_${region}_${count}_net
    estimate_parasitics -placement
    incr pads
  }
  puts [format "CTS core tap %d: registers at %.1f ps, latest tap %.1f ps, %d pads" \
    $region [mean_arrival [registers_below [[$mux findITerm Y] getNet]]] $tap_target $count]
}
puts "CTS $pads pad buffers under the taps"
detailed_placement
estimate_parasitics -placement
sta::find_timing

# Macro clock pins held back. From the tap net a macro pin arrives 40 to 60
# ps ahead of its tree's registers at SS, which is more lead than the
# macros' hold needs and takes the skew over every sink past the limit.
# Each early driver becomes the fastest buffer that brings its pin to the
# latest register of its clock less macro_skew_target. The Liberty gain is
# a few ps above the measured one, so a second pass starts from the new
# arrivals.
set host_select_net [[$host_mux findITerm Y] getNet]
set clock_latest {}
foreach {clock selects} [list core $tap_muxes host [list $host_mux]] {
  set times {}
  foreach mux $selects {
    foreach pin [registers_below [[$mux findITerm Y] getNet]] {
      lappend times [scene_arrival $pin slow]
    }
  }
  dict set clock_latest $clock [tcl::mathfunc::max {*}$times]
}
set macro_drivers {}
foreach inst [$block getInsts] {
  if {[string match clkmacro_* [$inst getName]]} {
    lappend macro_drivers $inst
  }
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $macro_drivers {
    set pin [lindex [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set clock [expr {[[$inst findITerm A] getNet] eq $host_select_net ? "host" : "core"}]
    set early [expr {[dict get $clock_latest $clock] - $macro_skew_target - [scene_arrival $pin slow]}]
    if {$early <= 0} {
      continue
    }
    set load [expr {[load_pin_cap $pin] + $clock_wire_cap * 4.0}]
    set delay [cell_figure [[$inst getMaster] getName] slow_delay $load]
    set candidates [lsort -real -index 1 [lmap master $macro_slow_buffers {list $master [cell_figure $master slow_delay $load]}]]
    set choice ""
    foreach candidate $candidates {
      lassign $candidate master candidate_delay
      if {$candidate_delay <= $delay || [cell_figure $master typical_slew $load] > $leaf_slew_limit} {
        continue
      }
      set choice $master
      if {$candidate_delay - $delay >= $early} {
        break
      }
    }
    if {$choice ne ""} {
      $inst swapMaster [$db findMaster $choice]
    }
  }
  estimate_parasitics -placement
  sta::find_timing
}
detailed_placement
estimate_parasitics -placement
sta::find_timing
foreach clock {core host} {
  puts [format "CTS %s macro pins held back to %.1f ps at SS" $clock [expr {[dict get $clock_latest $clock] - $macro_skew_target}]]
}
set driver_masters {}
foreach inst $macro_drivers {
  dict incr driver_masters [[$inst getMaster] getName]
}
puts "CTS macro drivers: $driver_masters"

# Arrivals by tree, gated and ungated registers apart
proc arrival_summary {pins scene} {
  if {![llength $pins]} {
    return "       -       -       -     0"
  }
  set times [lmap pin $pins {scene_arrival $pin $scene}]
  return [format "%7.1f %7.1f %7.1f %5d" [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] [llength $times]]
}
set selects [concat $tap_muxes [list $ctl_mux $host_mux]]
set select_trees {core_0 core_1 core_2 core_3 core_4 core_5 core_6 core_7 ctl host}
foreach scene {slow fast} {
  puts "CTS arrivals at $scene (ps): tree, ungated earliest mean latest count, gated earliest mean latest count"
  foreach mux $selects tree $select_trees {
    set net [[$mux findITerm Y] getNet]
    set all [registers_below $net]
    set ungated [registers_below $net 0]
    set ungated_set {}
    foreach pin $ungated {
      dict set ungated_set $pin 1
    }
    set gated [lmap pin $all {expr {[dict exists $ungated_set $pin] ? [continue] : $pin}}]
    puts "CTS $scene $tree [arrival_summary $ungated $scene] [arrival_summary $gated $scene]"
  }
}

# Stages to the latest register of the far tap
set far_registers [registers_below [[[lindex $tap_muxes end] findITerm Y] getNet]]
set far_latest [lindex $far_registers 0]
foreach pin $far_registers {
  if {[arrival $pin] > [arrival $far_latest]} {
    set far_latest $pin
  }
}
foreach inst [cells_above $far_latest] {
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  puts [format "CTS far tap stage %-40s %-24s %7.1f %7.1f" [$inst getName] [[$inst getMaster] getName] \
    [scene_arrival $output slow] [scene_arrival $output fast]]
}
puts [format "CTS far tap stage %-40s %-24s %7.1f %7.1f" [[$far_latest getInst] getName] clock_pin \
  [scene_arrival $far_latest slow] [scene_arrival $far_latest fast]]

# Pin to each far select's input, the figure that decides trunks against a
# split spine
foreach mux [list [lindex $tap_muxes 0] [lindex $tap_muxes end]] {
  set input [$mux findITerm A1]
  puts [format "CTS far select %s input: %.1f ps at SS, %.1f ps at FF" [$mux getName] \
    [scene_arrival $input slow] [scene_arrival $input fast]]
}

# Macro leads over the mean register of their tree
set tree_means {}
foreach inst [$block getInsts] {
  if {![string match clkmacro_* [$inst getName]]} {
    continue
  }
  set tap_net [[$inst findITerm A] getNet]
  set registers [registers_below $tap_net]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set leads {}
    foreach scene {slow fast} {
      if {![dict exists $tree_means $tap_net $scene]} {
        dict set tree_means $tap_net $scene [mean [lmap pin $registers {scene_arrival $pin $scene}]]
      }
      lappend leads [expr {[dict get $tree_means $tap_net $scene] - [scene_arrival $iterm $scene]}]
    }
    puts [format "CTS macro lead %s/%s from %s through %s: %.1f ps at SS, %.1f ps at FF" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$tap_net getName] [[$inst getMaster] getName] {*}$leads]
  }
}
