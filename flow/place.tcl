# Global placement, scan stitching, electrical repair and detailed placement
source flow/open.tcl
open_stage scan
read_sdc constraints/func.sdc

# Synthesis buffers go, and repair_design buffers again from placed wires
remove_buffers

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Scan chains by location
source flow/stitch.tcl

# Electrical repair. Case analysis would hide the test inputs from the
# resizer, and scan_en reaches every flop: a fanout limit makes the resizer
# build it a tree instead of a chain of slew buffers.
unset_case_analysis [get_ports {scan_mode scan_en scan_in[*]}]
set_max_fanout $max_fanout [current_design]
repair_tie_fanout [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout [get_lib_pins */$tie_high_cell/H]

# scan_clk is no clock in this mode, so the repairs would buffer it like a
# signal. The clock stage puts its root buffer at the pin instead.
set_dont_touch [get_nets scan_clk]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
unset_dont_touch [get_nets scan_clk]

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/place.odb
