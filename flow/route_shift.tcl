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
set_wire_rc -clock -layers $clock_wire_layers

# Global-route parasitics held fixed for each round of the repair, as in
# the functional session
# The scan inputs get 15 ps more hold margin than the rest: in the sign-off
# of the flow at commit 23b7d55 the path from scan_in[2] missed hold by
# 8.2 ps at FF where the flow's own extraction read +2.2 ps, since the
# ports' budget is referred to the mean clock arrival, which moves from
# this stage to the routed design. The tighter minimum input delay holds in
# this repair session only; the mode's constraints are unchanged.
set_input_delay {*}[at_mean_arrival scan_clk] -min -15.0 [get_ports {scan_in[*]}]

source flow/clock_procs.tcl
set_shift_hold_margins $shift_hold_uncertainty {*}[dict values $shift_hold_margins]
set before [llength [$block getInsts]]
for {set round 0} {$round < 3} {incr round} {
  read_global_route_parasitics shift
  report_clock_timing_summary route_global_shift-round$round
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= 0} {
    break
  }
  set cells [llength [$block getInsts]]
  global_route -start_incremental
  repair_timing -hold -hold_margin 0 -max_buffer_percent 2
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_shift.rpt
  if {[llength [$block getInsts]] == $cells} {
    break
  }
}
puts "ROUTE shift hold repair on global-route parasitics added [expr {[llength [$block getInsts]] - $before}] cells in $round rounds"
check_placement -verbose
read_global_route_parasitics shift
report_clock_timing_summary route_global_shift-after
global_connect

write_guides $build_dir/route.guide
write_db $build_dir/route_global.odb
