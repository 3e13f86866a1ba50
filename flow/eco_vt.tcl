# Setup repair on the routed design by threshold-voltage swaps alone
#
# The cells of one function and drive share one layout in every Vt flavour
# of the library, so a swap changes no pin and no wire, and the routed
# database stays routed and clean. On the failing setup paths of the
# functional mode at the slow corner, every LVT cell is swapped for its SLVT
# twin, path by path, until setup meets with the flow's setup margin or no
# cell is left to swap. Functional hold at both corners is reported after;
# shift mode, whose port budgets OpenSTA will not take in the same session,
# gets its hold swaps in flow/eco_vt_hold.tcl.
#
# OpenRCX orders the wires of the database that it extracts and drops the
# router's patch shapes (as the final stage notes), so this session writes
# only the list of swaps, and flow/eco_vt_apply.tcl applies it to the routed
# database in a session that does not extract. A first run that wrote the
# database here lost every patch: the sign-off then read 38,394 M2
# minimum-area and 41,130 V1 enclosure violations.
#
# The hold misses that swaps cannot mend go to the buffer ECO rounds of
# flow/eco.tcl, which follow this stage and read parasitics that
# flow/extract.tcl writes in a session of its own.
set flow_corners {slow fast}
source flow/open.tcl
open_stage route
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_vt_before.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/route_vt_before.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_clock_timing_summary eco_vt-before

set swaps {}
for {set pass 1} {$pass <= 6} {incr pass} {
  set changed 0
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack -corner slow]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $swaps [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      dict set swaps [$inst getName] [list $master ${base}_ASAP7_75t_SL]
      incr changed
    }
  }
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "ECO vt pass %d: %d endpoints under the margin, %d cells swapped, setup wns %.1f ps" \
    $pass [llength $ends] $changed $wns]
  if {!$changed || $wns >= $setup_margin} {
    break
  }
}
puts "ECO vt: [dict size $swaps] cells swapped from LVT to SLVT"
report_clock_timing_summary eco_vt-after-func
report_checks -path_delay max -group_path_count 1 -format end

set list [open $build_dir/route_vt_swaps.txt w]
dict for {name masters} $swaps {
  puts $list [list $name {*}$masters]
}
close $list
