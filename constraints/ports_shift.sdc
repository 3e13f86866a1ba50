# Shift mode port budgets, in ps: the tester drives and reads every port on scan_clk

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

set scan_arrival [at_mean_arrival scan_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_arrival -max 5000.0 $tester_inputs
set_input_delay {*}$scan_arrival -min 0.0 $tester_inputs
set_output_delay {*}$scan_arrival -max 5000.0 [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0 [all_outputs]
