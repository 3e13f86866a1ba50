# Scan clock balance, sourced by the clock stage in shift mode: the selects
# of ctl_clk and host_clk take scan_clk nearer the west pin than the core
# taps do, so each gets delay buffers on its scan input until its registers
# arrive with the core's
source flow/clock_procs.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so SE is held high on the scan flops alone and the gates pass scan_clk
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
estimate_parasitics -placement

set core_registers {}
foreach inst [$block getInsts] {
  if {[string match u_core_clock_mux.u_mux* [$inst getName]]} {
    lappend core_registers {*}[registers_below [[$inst findITerm Y] getNet]]
  }
}
set core_mean [mean_arrival $core_registers]
puts [format "CTS shift: core_clk registers at %.1f ps" $core_mean]
foreach tree {ctl host} {
  set mux [find_instance u_${tree}_clock_mux.u_mux]
  set registers [registers_below [[$mux findITerm Y] getNet]]
  lassign [$mux getLocation] x y
  for {set count 0} {$count < $scan_delays_max} {incr count} {
    set gap [expr {$core_mean - [mean_arrival $registers]}]
    if {$gap < $scan_tolerance} {
      break
    }
    insert_buffer -buffer_cell $scan_delay_buffer -net [[[$mux findITerm B1] getNet] getName] \
      -location [list [microns $x] [microns $y]] -buffer_name scan_line_${tree}_delay_$count \
      -net_name scan_line_${tree}_delay_${count}_net
    estimate_parasitics -placement
  }
  puts [format "CTS shift: %s_clk registers at %.1f ps after %d delay buffers" $tree [mean_arrival $registers] $count]
}
detailed_placement
estimate_parasitics -placement

# Scan chains in the order of the trees' leaves
source flow/restitch.tcl
