# Clock insertion delay and skew of one mode at one corner
source flow/config.tcl
source flow/clock_config.tcl
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set report_name clock_figures_${mode}_${corner}
source scripts/figures.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
suppress_message STA 1212
suppress_message ORD 2011

# Limits of the specification, in ps
set skew_limit 80.0
set insertion_limits {core_clk 350.0 ctl_clk 420.0 host_clk 350.0 scan_clk 350.0}
set clocks_of_mode {func {core_clk ctl_clk host_clk} shift {scan_clk}}
set related_clocks {core_clk ctl_clk}

# A leaf of a built tree drives a cluster of a few tens of clock pins, so a
# net that drives more sinks than this is taken as a missing tree
set leaf_limit 100

set database [database_to_measure]
if {$database eq "" || ![file exists $database]} {
  unmeasured "no database to measure"
  finish
}

# Libraries of the corner, as the flow reads them
if {$corner eq "slow"} {
  set corner_libs $slow_libs
} elseif {$corner eq "fast"} {
  set corner_libs $fast_libs
} else {
  error "corner $corner is neither slow nor fast"
}
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}

read_db $database
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Clock wires on their own layers, as the tree and routing stages estimate
# them, in place of the platform's figure for thin layers
set_wire_rc -clock -layers $clock_wire_layers
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Parasitics: extracted if given or beside the final database, else from
# global routing, else from placement
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef eq "" && $database eq "$build_dir/final.odb" && [file exists $build_dir/final.spef]} {
  set spef $build_dir/final.spef
}
if {$spef ne "" && [info exists ::env(CHECK_SPEF_PARTIAL)]} {
  # A SPEF of the routed clock distribution alone, merged with placement
  # estimates for every other net
  source scripts/partial_spef.tcl
  set count [read_partial_spef $spef $checks_dir/$report_name]
  set parasitics "extracted for the $count nets of $spef, placement estimate for the rest"
} elseif {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routing estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
note "database $database, mode $mode, corner $corner, $parasitics, propagated clocks"
note "arrival: OpenSTA pin property arrival_max_rise (late rising edge, with the mode's derates) at each sink, from the clock port"
note "sinks: clock pins of edge-triggered registers and of macros; lockup latches and the clock gates' own CLK pins are not sinks"
note "insertion and skew are judged over every sink; the registers_only figures leave out the macro clock pins and are not judged"
note "macro clock pins lead by a designed offset: each one's lead over the mean register of its clock is listed and held to [join [dict get $macro_lead_window $corner] { to }] ps at this corner"

# Macro clock pins: every macro pin that carries a clock
set macro_cells {}
foreach master $macro_masters {
  lappend macro_cells {*}[get_cells -quiet -filter "ref_name == $master" *]
}
set macro_clock_pins [get_pins -quiet -of_objects $macro_cells -filter "is_clock"]
set macro_pin_names {}
foreach pin $macro_clock_pins {
  dict set macro_pin_names [get_full_name $pin] 1
}

# Arrival at each pin, by pin name
proc arrivals_of {clock pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      unmeasured "$clock: no arrival at [get_full_name $pin]"
      continue
    }
    dict set times [get_full_name $pin] $time
  }
  return $times
}

# Name and time of the earliest and of the latest pin
proc earliest {times} {
  return [lrange [lsort -real -stride 2 -index 1 $times] 0 1]
}

proc latest {times} {
  return [lrange [lsort -real -decreasing -stride 2 -index 1 $times] 0 1]
}

proc spread {times} {
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc mean {times} {
  return [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
}

set arrivals {}
set register_arrivals {}
foreach clock [dict get $clocks_of_mode $mode] {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![dict exists $macro_pin_names [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
  set macro_sinks {}
  foreach pin $macro_clock_pins {
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend macro_sinks $pin
    }
  }
  set sinks [concat $registers $macro_sinks]
  set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
  if {[llength $falling]} {
    unmeasured "$clock: [llength $falling] registers take the falling edge, which is not measured here"
  }
  if {![llength $registers]} {
    unmeasured "$clock reaches no register"
    continue
  }

  # Sinks per net, to find a missing tree
  set per_net {}
  foreach pin $sinks {
    dict incr per_net [get_full_name [get_nets -of_objects $pin]]
  }
  set widest 0
  set widest_net ""
  dict for {net count} $per_net {
    if {$count > $widest} {
      set widest $count
      set widest_net $net
    }
  }
  if {$widest > $leaf_limit} {
    unmeasured "$clock has no tree: net $widest_net drives $widest of its [llength $sinks] sinks"
    continue
  }

  set register_times [arrivals_of $clock $registers]
  set macro_times [arrivals_of $clock $macro_sinks]
  if {[dict size $register_times] != [llength $registers] || [dict size $macro_times] != [llength $macro_sinks]} {
    continue
  }
  set times [dict merge $register_times $macro_times]
  dict set arrivals $clock [dict values $times]
  dict set register_arrivals $clock [dict values $register_times]

  # Lead of each macro clock pin over the mean register
  if {[dict size $macro_times]} {
    set register_mean [mean [dict values $register_times]]
    set leads {}
    dict for {pin time} $macro_times {
      set lead [expr {$register_mean - $time}]
      lappend leads $lead
      note [format "%s macro clock pin %s at %.1f ps, lead %.1f ps" $clock $pin $time $lead]
    }
    lassign [dict get $macro_lead_window $corner] lead_min lead_max
    figure_at_least ${clock}_macro_lead_min_${corner}_ps [tcl::mathfunc::min {*}$leads] $lead_min
    figure ${clock}_macro_lead_max_${corner}_ps [tcl::mathfunc::max {*}$leads] $lead_max
  }

  note [format "%s: %d register clock pins and %d macro clock pins, at most %d sinks on one net" \
    $clock [dict size $register_times] [dict size $macro_times] $widest]
  note [format "%s: earliest sink %s at %.1f ps, earliest register %s at %.1f ps, latest sink %s at %.1f ps" \
    $clock {*}[earliest $times] {*}[earliest $register_times] {*}[latest $times]]
}

# Insertion and skew within each domain
dict for {clock times} $arrivals {
  set limit [dict get $insertion_limits $clock]
  figure ${clock}_insertion_min_${corner}_ps [tcl::mathfunc::min {*}$times] $limit
  figure ${clock}_insertion_mean_${corner}_ps [mean $times] $limit
  figure ${clock}_insertion_max_${corner}_ps [tcl::mathfunc::max {*}$times] $limit
  figure ${clock}_skew_${corner}_ps [spread $times] $skew_limit
  set registers [dict get $register_arrivals $clock]
  figure ${clock}_insertion_min_registers_only_${corner}_ps [format %.2f [tcl::mathfunc::min {*}$registers]] -
  figure ${clock}_insertion_mean_registers_only_${corner}_ps [format %.2f [mean $registers]] -
  figure ${clock}_insertion_max_registers_only_${corner}_ps [format %.2f [tcl::mathfunc::max {*}$registers]] -
  figure ${clock}_skew_registers_only_${corner}_ps [format %.2f [spread $registers]] -
}

# Core and control clocks share their source and edges, so their skew is
# the spread over both domains together
if {$mode eq "func"} {
  set together {}
  set together_registers {}
  foreach clock $related_clocks {
    if {![dict exists $arrivals $clock]} {
      unmeasured "skew between [join $related_clocks " and "]: $clock not measured"
      set together {}
      break
    }
    lappend together {*}[dict get $arrivals $clock]
    lappend together_registers {*}[dict get $register_arrivals $clock]
  }
  if {[llength $together]} {
    figure [join $related_clocks _]_skew_${corner}_ps [spread $together] $skew_limit
    figure [join $related_clocks _]_skew_registers_only_${corner}_ps [format %.2f [spread $together_registers]] -
  }
}

finish
