# Global route, repair on global-route parasitics, and antenna repair
set flow_corners {slow fast}
source flow/open.tcl
source flow/clock_config.tcl
source flow/route_procs.tcl
open_stage clock_route
set block [ord::get_db_block]

# Constraints with the built trees, as at the end of the clock tree stage
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Scan inputs free, as in placement, so that their paths are repaired
unset_case_analysis [get_ports {scan_mode scan_en scan_in[*]}]

# Clock wires as in the clock tree stage, for nets not yet routed
set_wire_rc -clock -layers $clock_wire_layers

# Capacity by layer. Over the macros M2 to M4 lie under their obstructions,
# so a net that crosses the macro band runs on M6 horizontally and on M5 or
# M7 vertically. In a first pass with the platform's flat 0.25, 7,800 of the
# 8,500 units of overflow were horizontal and over the macros, so M6 keeps
# all its tracks and M7, nearly unused, most of them. M2 and M3 keep more
# in reserve for pin access in the rows. M6 keeps a tenth of its tracks
# for the detailed router: with none kept, the global route of the RTL of
# 5c0e76a put 82 nets on M6 in a 5.4-um slice over the op store's bank 2
# SRAM, below its control pins, where M6 has about 78 tracks between
# straps, and the detailed route ended with 39 violations there (run
# record Release 1.3 build). With 0.1 the same global route has no
# overflow either, at 3.4% more wire (1,967,519 um against 1,903,638).
set route_layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.15 M6 0.1 M7 0.1}
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route; it stops with an error if overflow remains
file mkdir $build_dir/reports
global_route -congestion_iterations 50 -critical_nets_percentage 10 \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Electrical repair on routed parasitics
read_global_route_parasitics func
report_clock_timing_summary route_global-before
write_db $build_dir/route_global_unrepaired.odb
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $build_dir/reports/route_global_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $build_dir/reports/route_global_hold_paths.txt
# A slew margin of 40 ps. The sign-off's extraction read up to 54 ps more
# slew at the slow corner than these estimates on nets that the repair had
# passed (run record Clock net repair, spacing-only clock rule and the
# routed ECO); with a margin of 10 ps two long nets still missed the limit
# at sign-off (0.3449 ns against 0.32, run record Route repairs, shift hold
# and jemalloc), and a trial with 40 ps buffered both of them (1,010 nets,
# +0.8% cell area) at no loss of setup or hold at global route.
# The incremental route starts ahead of the repair, so that it routes the
# nets that the repair makes: with the repair on placement estimates (the
# global-route SPEF read back), 791 of them were left without guides and
# the next session found no global route (EST-0005).
set route_slew_margin 40
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_design.rpt

# Setup repair at the slow corner, legalized and routed here: the hold
# repair below may have nothing to do, and its legalization used to place
# these cells too
read_global_route_parasitics func
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 6
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_setup.rpt

# Hold at both corners, on global-route parasitics, for what the clock
# stage left. The repair reads the global-route parasitics back from a SPEF,
# so that its buffers are not routed again one by one: with the router's
# own incremental update, a pass over 548 endpoints had not ended after 15
# minutes. The new buffers' short nets are estimated from placement, and
# the router takes them when the incremental route ends. Those estimates
# can hide a miss: on the fourth clock design one round read +25.8 ps at
# its worst endpoint and -26.4 ps once the incremental route had ended, so
# the repair runs again on fresh parasitics while misses remain.
set route_hold_margin 10
set before [llength [$block getInsts]]
for {set round 0} {$round < 3} {incr round} {
  read_global_route_parasitics func
  report_clock_timing_summary route_global_func-hold-round$round
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= 0} {
    break
  }
  set cells [llength [$block getInsts]]
  global_route -start_incremental
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 2
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_timing.rpt
  if {[llength [$block getInsts]] == $cells} {
    break
  }
}
puts "ROUTE func hold repair on global-route parasitics added [expr {[llength [$block getInsts]] - $before}] cells in $round rounds"
check_placement -verbose

# Electrical repair again after setup and hold repair, whose sizing can
# leave a gate too weak for its net: the sign-off of the flow at commit
# 23b7d55 read 30 slew misses at the slow corner, the worst an INVx1 that
# drives seven AND2 gates about 73 um away (0.374 ns against 0.32)
read_global_route_parasitics func
puts "ROUTE electrical violations before the last repair:"
report_check_types -max_slew -max_capacitance -violators
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_design_final.rpt
check_placement -verbose
read_global_route_parasitics func
puts "ROUTE electrical violations after the last repair:"
report_check_types -max_slew -max_capacitance -violators

# Antennas. The ASAP7 technology LEF states no antenna rules, so the check
# is expected to find nothing; a violation is repaired with the kit's
# antenna cell, and the stage fails if the kit has none.
set antenna_violations [check_antennas -report_file $build_dir/reports/antenna_global.rpt]
puts "ROUTE antenna violations after global route: $antenna_violations"
if {$antenna_violations > 0} {
  set diodes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [$master getName]
      }
    }
  }
  if {![llength $diodes]} {
    error "$antenna_violations antenna violations and no antenna cell in the libraries"
  }
  repair_antennas [lindex $diodes 0] -iterations 5 -ratio_margin 30
  check_placement -verbose
  set antenna_violations [check_antennas -report_file $build_dir/reports/antenna_global.rpt]
  puts "ROUTE antenna violations after repair: $antenna_violations"
}

read_global_route_parasitics func
report_clock_timing_summary route_global-after
global_connect

write_db $build_dir/route_global_func.odb
