# Functional port budgets, in ps, counted from the mean clock arrival at the registers

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Event and release ports, north edge
set core_arrival [at_mean_arrival core_clk]
set core_inputs [get_ports {evt_valid[*] evt_data[*] rel_ready}]
set core_outputs [get_ports {evt_ready[*] rel_valid rel_data[*]}]
set_input_delay {*}$core_arrival -max 500.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max 500.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# Spill and refill streams, south edge
set host_arrival [at_mean_arrival host_clk]
set host_inputs [get_ports {spill_ready refill_valid refill_data[*]}]
set host_outputs [get_ports {spill_valid spill_data[*] refill_ready}]
set_input_delay {*}$host_arrival -max 450.0 $host_inputs
set_input_delay {*}$host_arrival -min 0.0 $host_inputs
set_output_delay {*}$host_arrival -max 450.0 $host_outputs
set_output_delay {*}$host_arrival -min 0.0 $host_outputs

# AXI4-Lite registers, west edge
set ctl_arrival [at_mean_arrival ctl_clk]
set ctl_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                           s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set ctl_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                            s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$ctl_arrival -max 1200.0 $ctl_inputs
set_input_delay {*}$ctl_arrival -min 0.0 $ctl_inputs
set_output_delay {*}$ctl_arrival -max 1200.0 $ctl_outputs
set_output_delay {*}$ctl_arrival -min 0.0 $ctl_outputs

# Resets, with a launch clock each; their bound is in the crossings file
set_input_delay {*}$core_arrival 0.0 [get_ports core_rst_n]
set_input_delay {*}$ctl_arrival 0.0 [get_ports ctl_rst_n]
set_input_delay {*}$host_arrival 0.0 [get_ports host_rst_n]

# Scan chain outputs, clocked like the core ports
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -max 500.0 $scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $scan_outputs
# Each chain ends on a flop of any clock tree, and the tester reads scan_out
# only in shift mode, where it is timed against scan_clk
set_false_path -to $scan_outputs
