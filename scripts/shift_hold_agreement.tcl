# Hold skew of each scan chain step in shift mode, and its move from a reference table
source flow/config.tcl
source flow/clock_config.tcl
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set stage [file rootname [file tail $database]]
set report_name shift_hold_agreement_${stage}_$corner
source scripts/figures.tcl
source flow/clock_procs.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 1}]
suppress_message STA 1212
suppress_message ORD 2011

set kinds {same_leaf other_leaf other_tree}
set slack_floor 5

# Inputs
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set reference [expr {[info exists ::env(CHECK_REFERENCE)] ? $::env(CHECK_REFERENCE) : ""}]
foreach file [list $database $spef $reference] {
  if {$file ne "" && ![file exists $file]} {
    unmeasured "no file $file"
  }
}
if {$corner ni {slow fast}} {
  unmeasured "corner $corner is neither slow nor fast"
}
if {$failures} {
  finish
}

# One corner per session: with both loaded, the clock arrivals mix corners
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layers $clock_wire_layers
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# A routed database is timed on its extraction only, never on the placement estimate
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} elseif {$routed} {
  unmeasured "$database is routed but no SPEF was given"
  finish
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on [join $clock_wire_layers " and "]"
}
note "database $database, shift mode, corner $corner, $parasitics"
note "skew: late capture clock arrival minus early launch clock arrival, less the reconvergence credit, from each scan input's worst hold path"

# Chain steps, traced and classed as the shift hold repair does
set fall_edge [sta::time_sta_ui [lindex [[get_clocks scan_clk] waveform] 1]]
set steps {}
set endpoints {}
set untraced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set input SI
  } elseif {[string match DLL* $master]} {
    set input D
  } else {
    continue
  }
  set net [[$inst findITerm $input] getNet]
  set launch ""
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    set launch $source
    break
  }
  if {$launch eq "" || ![regexp {^(SDFH|DLL)} [[$launch getMaster] getName]]} {
    incr untraced
    continue
  }
  set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
  set launch_leaf [[[$launch findITerm CLK] getNet] getFirstOutput]
  if {[string match DLL* $master] || [string match DLL* [[$launch getMaster] getName]]} {
    set kind other_tree
  } elseif {$leaf ne "NULL" && $leaf eq $launch_leaf} {
    set kind same_leaf
  } else {
    set kind other_leaf
  }

  # A lockup latch launches on its opening, the falling edge
  set launch_clock [sta::find_pin "[$launch getName]/CLK"]
  if {[string match DLL* [[$launch getMaster] getName]]} {
    set launch_arrival [expr {[get_property $launch_clock arrival_min_fall] - $fall_edge}]
  } else {
    set launch_arrival [get_property $launch_clock arrival_min_rise]
  }
  set endpoint [sta::find_pin "[$inst getName]/$input"]
  dict set steps [get_full_name $endpoint] [list $kind [get_full_name [get_cells -of_objects $launch_clock]] $launch_arrival]
  lappend endpoints $endpoint
}
note "[dict size $steps] chain steps, $untraced scan inputs with no scan flop or latch behind them (chain heads)"

# Worst hold path at every step. Any arrival query after this call frees
# the path ends that it returns, so the launch arrivals are read above.
set uncertainty $shift_hold_uncertainty
set path_ends [find_timing_paths -path_delay min -to $endpoints \
  -group_path_count [dict size $steps] -endpoint_path_count 1]
set measured {}
set mismatched 0
foreach path_end $path_ends {
  set pin [get_full_name [$path_end pin]]
  if {![dict exists $steps $pin]} {
    continue
  }
  lassign [dict get $steps $pin] kind launch launch_arrival
  if {[get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] ne $launch} {
    unmeasured "$pin: worst hold path starts at [get_full_name [get_property $path_end startpoint]], not at $launch"
    continue
  }
  set capture_arrival [sta::time_sta_ui [$path_end target_clk_delay]]
  set required [sta::time_sta_ui [$path_end data_required_time]]
  set edge_time [sta::time_sta_ui [[$path_end target_clk_edge] time]]
  set hold [sta::time_sta_ui [$path_end margin]]
  set credit [expr {$edge_time + $capture_arrival + $uncertainty + $hold - $required}]
  # The path's own source latency, from OpenSTA's skew figure, must agree
  # with the launch pin's arrival, or the wrong edge or pin was read
  set path_launch [expr {[sta::time_sta_ui [$path_end clk_skew]] + $capture_arrival + $credit + $uncertainty}]
  if {abs($path_launch - $launch_arrival) > 0.01} {
    incr mismatched
    continue
  }
  set skew [expr {$capture_arrival - $launch_arrival - $credit}]
  dict set measured $pin [list $kind $launch $skew [sta::time_sta_ui [$path_end slack]]]
}
if {$mismatched} {
  unmeasured "$mismatched steps: launch pin arrival and hold path source latency disagree"
}
set missing [expr {[dict size $steps] - [dict size $measured]}]
if {$missing} {
  unmeasured "$missing of [dict size $steps] chain steps have no hold path that was measured"
}

set table [open $checks_dir/$report_name.steps w]
dict for {pin values} $measured {
  puts $table [list $pin {*}$values]
}
close $table
note "steps written to $checks_dir/$report_name.steps"

# Skew and hold slack by kind
puts [format "%-11s %6s %9s %9s %9s %9s %10s" kind steps skew_min skew_mean skew_max slack_min "slack<$slack_floor"]
foreach kind $kinds {
  set skews {}
  set slacks {}
  dict for {pin values} $measured {
    lassign $values step_kind launch skew slack
    if {$step_kind eq $kind} {
      lappend skews $skew
      lappend slacks $slack
    }
  }
  if {![llength $skews]} {
    unmeasured "no $kind steps measured"
    continue
  }
  set tight 0
  foreach slack $slacks {
    if {$slack < $slack_floor} {
      incr tight
    }
  }
  figure shift_${kind}_steps_$corner [llength $skews] -
  figure shift_${kind}_skew_min_${corner}_ps [format %.2f [tcl::mathfunc::min {*}$skews]] -
  figure shift_${kind}_skew_mean_${corner}_ps [format %.2f [mean $skews]] -
  figure shift_${kind}_skew_max_${corner}_ps [format %.2f [tcl::mathfunc::max {*}$skews]] -
  figure shift_${kind}_hold_slack_min_${corner}_ps [format %.2f [tcl::mathfunc::min {*}$slacks]] -
  figure shift_${kind}_hold_under_${slack_floor}_${corner} $tight -
  puts [format "TABLE %-11s %6d %9.2f %9.2f %9.2f %9.2f %10d" $kind [llength $skews] \
    [tcl::mathfunc::min {*}$skews] [mean $skews] [tcl::mathfunc::max {*}$skews] [tcl::mathfunc::min {*}$slacks] $tight]
}

# Move of each step's skew from the reference, by the reference's kind
if {$reference ne ""} {
  note "move: skew here minus skew in $reference, by kind of step there"
  set file [open $reference]
  set rows [split [string trim [read $file]] \n]
  close $file
  set moves {}
  set absent 0
  set relaunched 0
  set reclassed 0
  foreach row $rows {
    lassign $row pin kind launch skew
    if {![dict exists $measured $pin]} {
      incr absent
      continue
    }
    lassign [dict get $measured $pin] here_kind here_launch here_skew
    if {$here_launch ne $launch} {
      incr relaunched
      continue
    }
    if {$here_kind ne $kind} {
      incr reclassed
    }
    dict lappend moves $kind [expr {$here_skew - $skew}]
  }
  note "[llength $rows] reference steps: $absent not measured here, $relaunched launched from another cell, $reclassed of another kind here"
  puts [format "%-11s %6s %9s %9s %9s %9s %9s %7s %12s" kind steps move_min move_mean move_p99 move_p999 move_max margin over_margin]
  foreach kind $kinds {
    if {![dict exists $moves $kind]} {
      unmeasured "no $kind steps in both tables"
      continue
    }
    set values [lsort -real [dict get $moves $kind]]
    set count [llength $values]
    set p99 [lindex $values [expr {int(ceil(0.99 * $count)) - 1}]]
    set p999 [lindex $values [expr {int(ceil(0.999 * $count)) - 1}]]
    set margin [dict get $shift_hold_margins $kind]
    set over 0
    foreach value $values {
      if {$value > $margin} {
        incr over
      }
    }
    figure shift_${kind}_compared_$corner $count -
    figure shift_${kind}_move_min_${corner}_ps [format %.2f [lindex $values 0]] -
    figure shift_${kind}_move_mean_${corner}_ps [format %.2f [mean $values]] -
    figure shift_${kind}_move_p99_${corner}_ps [format %.2f $p99] -
    figure shift_${kind}_move_p999_${corner}_ps [format %.2f $p999] -
    figure shift_${kind}_move_max_${corner}_ps [format %.2f [lindex $values end]] -
    figure shift_${kind}_over_margin_$corner $over -
    puts [format "TABLE %-11s %6d %9.2f %9.2f %9.2f %9.2f %9.2f %7.1f %12d" $kind $count \
      [lindex $values 0] [mean $values] $p99 $p999 [lindex $values end] $margin $over]
  }
}

finish
