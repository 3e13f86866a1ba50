# Hold repair in shift mode on global-route parasitics, in a session of its
# own, since one session takes the input delays of one mode only
set flow_corners {slow fast}
source flow/open.tcl
source flow/clock_config.tcl
source flow/route_procs.tcl
open_stage route_global_func
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "route_global_func.odb holds no global routes"
}

set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M5 M6}

# As at the clock stage: scan_en free, the scan flops held in shift, so that
# the clock gates pass scan_clk
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]

# Global-route parasitics held fixed for the repair, as in the functional
# session
read_global_route_parasitics shift
report_clock_timing_summary route_global_shift-before
set before [llength [$block getInsts]]
set route_hold_margin 10
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 2
puts "ROUTE shift hold repair on global-route parasitics added [expr {[llength [$block getInsts]] - $before}] cells"
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_shift.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_clock_timing_summary route_global_shift-after
global_connect

write_guides $build_dir/route.guide
write_db $build_dir/route_global.odb
