# Detailed route and antenna rounds
source flow/open.tcl
open_stage route_global

# Fourteen threads of the machine's fifteen cores. With glibc's heaps the
# router's peak reached 47.6 GB at twelve on this 48-GB machine; with
# jemalloc it peaked at 22.7 GB at eight on the release 1.3 trial and 23.4
# GB at twelve on the build of record of 5c0e76a. The count stays fixed so
# that the result repeats.
set_thread_count 14
if {![grt::have_routes]} {
  error "route_global.odb holds no global routes"
}

# Detailed route on the global route's guides, on the layers that
# open_stage sets
file mkdir $build_dir/reports
set route_arguments [list -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter 16]
detailed_route {*}$route_arguments
puts "ROUTE violations after detailed route: [drt::detailed_route_num_drvs]"

# Antenna rounds. repair_antennas inserts jumpers and takes the libraries'
# antenna cell for diodes, and each round is routed again.
set antenna_violations [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "ROUTE antenna violations after detailed route: $antenna_violations"
for {set round 1} {$antenna_violations > 0 && $round <= 3} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route {*}$route_arguments
  set antenna_violations [check_antennas -report_file $build_dir/reports/antenna.rpt]
  puts "ROUTE antenna violations after round $round: $antenna_violations, routing violations [drt::detailed_route_num_drvs]"
}

# Result
set violations [drt::detailed_route_num_drvs]
set routed [design_is_routed -verbose]
puts "ROUTE detailed route: $violations violations, $antenna_violations antenna violations, [expr {$routed ? "every net routed" : "unrouted nets"}]"
write_db $build_dir/route.odb
if {!$routed} {
  error "the design has unrouted nets"
}
# Routing and antenna violations are left to the sign-off's routing, antenna
# and DRC checks, which list each one, so the GDS is still written
