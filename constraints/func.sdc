# Mullite-TSM functional mode: core_clk, ctl_clk and host_clk running
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/clocks_func.sdc
source $constraints_dir/ports_func.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/derates.sdc
