# Where the spread of core_clk comes from: register clock arrivals of the
# functional mode at one corner, grouped by core tap and by whether a clock
# gate lies on the path, with the number of tree cells from the tap to the
# register. A diagnostic for the run records; it measures no target.
#
# SPREAD_DB names the database (default build/flow/route_global.odb),
# SPREAD_SPEF an extracted SPEF (else global-route or placement estimate;
# with SPREAD_SPEF_PARTIAL set, the SPEF holds some nets and placement
# estimates the rest), SPREAD_CORNER slow or fast.
source flow/config.tcl
source flow/clock_config.tcl
set database [expr {[info exists ::env(SPREAD_DB)] ? $::env(SPREAD_DB) : "build/flow/route_global.odb"}]
set corner [expr {[info exists ::env(SPREAD_CORNER)] ? $::env(SPREAD_CORNER) : "slow"}]
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_db $database
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layers $clock_wire_layers
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPREAD_SPEF)] && [info exists ::env(SPREAD_SPEF_PARTIAL)]} {
  source scripts/partial_spef.tcl
  set count [read_partial_spef $::env(SPREAD_SPEF) build/spread]
  set parasitics "extracted for the $count nets of the SPEF, placement estimate for the rest"
} elseif {[info exists ::env(SPREAD_SPEF)]} {
  read_spef $::env(SPREAD_SPEF)
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routing estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "SPREAD database $database, corner $corner, $parasitics"
# Arrivals need the timing graph
report_worst_slack -max
set block [ord::get_db_block]

# Walk from a register clock pin up to its tap mux, counting cells and gates
proc trace_up {iterm} {
  set cells 0
  set gates 0
  set net [$iterm getNet]
  for {set step 0} {$step < 40} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $cells $gates]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match u_core_clock_mux.u_mux* $name]} {
      return [list $name $cells $gates]
    }
    if {[string match u_*_clock_mux.u_mux* $name]} {
      return [list "" $cells $gates]
    }
    incr cells
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return [list "" $cells $gates]
}

set groups {}
set all {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] ||
      [string match DLL* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lassign [trace_up $clock_pin] tap cells gates
  if {$tap eq ""} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin [$inst getName]/CLK"
  }
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF"} {
    continue
  }
  set key [list $tap [expr {$gates ? "gated" : "free"}]]
  dict lappend groups $key [list $time $cells]
  lappend all [list $time $cells $gates [$inst getName]]
}
puts [format "SPREAD %-28s %-6s %6s %8s %8s %8s %12s" tap branch flops min mean max "cells min-max"]
foreach key [lsort [dict keys $groups]] {
  set times {}
  set depths {}
  foreach entry [dict get $groups $key] {
    lappend times [lindex $entry 0]
    lappend depths [lindex $entry 1]
  }
  puts [format "SPREAD %-28s %-6s %6d %8.1f %8.1f %8.1f %5d-%d" [lindex $key 0] [lindex $key 1] [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}
# Inputs and outputs of the core selects
foreach inst [$block getInsts] {
  if {[string match u_core_clock_mux.u_mux* [$inst getName]]} {
    set input [get_property [sta::find_pin "[$inst getName]/A1"] arrival_max_rise]
    set output [get_property [sta::find_pin "[$inst getName]/Y"] arrival_max_rise]
    puts [format "SPREAD select %-28s input %7.1f output %7.1f" [$inst getName] $input $output]
  }
}
set all [lsort -real -index 0 $all]
puts "SPREAD earliest ten: time, cells from the tap, gates, register"
foreach entry [lrange $all 0 9] {
  puts [format "SPREAD   %8.1f %3d %2d %s" {*}$entry]
}
puts "SPREAD latest ten"
foreach entry [lrange $all end-9 end] {
  puts [format "SPREAD   %8.1f %3d %2d %s" {*}$entry]
}
# Units of the registers in the latest 50 ps of the spread, by the first
# part of their name
set latest [lindex $all end 0]
set late_units {}
foreach entry $all {
  if {[lindex $entry 0] >= $latest - 50.0} {
    dict incr late_units [lindex [split [lindex $entry 3] .] 0]
  }
}
puts [format "SPREAD registers within 50 ps of the latest (%.1f ps), by unit: %s" $latest $late_units]
# Share of registers in 10-ps bins
set bins {}
foreach entry $all {
  dict incr bins [expr {int([lindex $entry 0] / 10.0) * 10}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "SPREAD bin %4d ps %6d" $bin [dict get $bins $bin]]
}
