# Filler cells, final database, DEF, netlist and extracted parasitics
set flow_corners {slow fast}
source flow/open.tcl
open_stage [expr {[info exists ::env(FLOW_FINAL_FROM)] ? $::env(FLOW_FINAL_FROM) : "route_fix"}]
set block [ord::get_db_block]

# Filler cells. The placer fills a gap only with fillers of the threshold
# voltage beside it (DPL-0050 otherwise), so each flavour in the libraries
# gets its own. The half-site fillers close single-site gaps, whatever the
# dont_use list says.
set filler_cells {}
foreach {tag vt} $vt_names {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $filler_cells
check_placement -verbose
global_connect

# Physical-only cells stay out of the netlist
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical_cells [$master getName]
    }
  }
}
set fillers 0
set taps 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getType] {
    CORE_SPACER {incr fillers}
    CORE_WELLTAP {incr taps}
  }
}
puts "FINAL $fillers filler cells, $taps tap cells"

# The router's patches are written before extraction, which drops them
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

# Extracted parasitics and the timing they give, functional mode
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_clock_timing_summary final-func
