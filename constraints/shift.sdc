# Mullite-TSM scan shift mode: scan_clk only
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/clocks_shift.sdc
source $constraints_dir/ports_shift.sdc
source $constraints_dir/derates.sdc
