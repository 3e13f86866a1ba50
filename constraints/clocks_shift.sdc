# Scan shift clock, in ps

create_clock -name scan_clk -period 10000.0 -waveform {0 5000.0} [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 10.0 [get_clocks scan_clk]

# Scan mode high: all three clock muxes select scan_clk
set_case_analysis 1 [get_ports scan_mode]
# Scan enable high: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# With scan_en held high every scan flop takes SI, so nothing that reaches
# its D pin is captured in this mode. Their D checks are switched off, as the
# SI checks are in the functional mode; otherwise the functional paths
# between the three trees, which all carry scan_clk here, would be timed.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]
