# Hold repair on the routed design, with extracted parasitics
set flow_corners {slow fast}
source flow/open.tcl
open_stage route
set block [ord::get_db_block]
set_thread_count 12

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_mode scan_en scan_in[*]}]

# Parasitics of the routed wires, at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/route.spef
}
report_clock_timing_summary eco-before

# Where every cell stands now, so that the wires of moved cells can go
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}

# Hold buffers, then legal places for them. Cells that were there keep
# their places unless the legalizer must move them.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement

# Wires of every net on a new or moved cell are removed, and the global
# router gives those nets new guides
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rewired [$net getName] $net
    }
  }
}
dict for {name net} $rewired {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "ECO [dict size $rewired] nets routed again"

# Detailed route of those nets, with the router's own checks
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1 -droute_end_iter 16
puts "ECO violations after detailed route: [drt::detailed_route_num_drvs]"
global_connect

# Timing of the result, on fresh parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_eco.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/route_eco.spef
}
report_clock_timing_summary eco-after
write_db $build_dir/route_eco.odb
