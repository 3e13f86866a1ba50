# Incremental route of the nets that the delta touches
source flow/open.tcl
set_thread_count $::env(ECO_THREADS)
set start $::env(ECO_START)
read_db $start
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
file mkdir $build_dir/reports

# The session works in the build folder from here on: the incremental
# global router can write a congestion report under a name of its own
# choosing into the working folder.
set build_dir [file normalize $build_dir]
set eco_port_table [file normalize eco/list_manager_delta.tsv]
set eco_delta_cells $build_dir/delta_cells.txt
set insert_script [file normalize eco/insert.tcl]
cd $build_dir

# The incremental global router follows only the changes made after it
# starts, so the logic and place stages' change is made again here on the
# start database: the same insertion, then the place stage's sites.
global_route -start_incremental

# The logic stage's change, checked against its list of touched nets
source $insert_script
set file [open $build_dir/logic_nets.txt]
set logic_touched [split [string trim [read $file]] \n]
close $file
if {$logic_touched ne $eco_touched} {
  error "the insertion touches other nets than the logic stage listed in logic_nets.txt"
}

# The place stage's sites, with the filler cells out as there
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
set placed 0
set file [open $build_dir/place_cells.txt]
while {[gets $file line] >= 0} {
  lassign $line name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match $eco_prefix* $name]} {
    error "place_cells.txt names $name, which the insertion did not make"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr placed
}
close $file
if {$placed != [dict size $eco_insts]} {
  error "place_cells.txt places $placed cells of [dict size $eco_insts]"
}
global_connect
check_placement -verbose
puts "ECO route: $fillers filler cells out, $placed new cells placed"

# Wires of the touched nets go, and the global router gives them new guides
set destroyed 0
foreach name $eco_touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO route: wires of $destroyed of [llength $eco_touched] touched nets removed"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_route.rpt

# Detailed route: nets with wires keep them, and the router routes the rest.
# It can stop with DRT-1231 on a pin of a net that the change did not touch
# (on the release's final.odb, g_bank[3]...row_data[43]_reg/SI in the third
# iteration). The wires of that pin's net then go too and the route runs
# again, up to three times. The router may take up to 64 iterations: with
# 16 the last run still had 30 markers, falling.
set cleared {}
for {set attempt 1} {1} {incr attempt} {
  set route_log $build_dir/reports/route_detailed_$attempt.log
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1 -droute_end_iter 64} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set file [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt == 3} {
    error "detailed route: $message"
  }
  foreach {line pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "detailed route stopped on $pin, which is not a connected pin of the database"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set cleared [$net getName] 1
    puts "ECO route: no access point on $pin, wires of [$net getName] removed, routing again"
  }
}
set violations [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $build_dir/reports/route_antenna.rpt]
set routed [design_is_routed -verbose]
puts "ECO route: $violations violations, $antenna_violations antenna violations, [expr {$routed ? "every net routed" : "unrouted nets"}]"

set file [open $build_dir/route_nets.txt w]
puts $file [join [lsort -unique [concat $eco_touched [dict keys $cleared]]] \n]
close $file
write_db $build_dir/route.odb
if {$violations || $antenna_violations || !$routed} {
  error "the routed ECO has $violations routing and $antenna_violations antenna violations[expr {$routed ? "" : " and unrouted nets"}]"
}
