# Scan shift clock, in ps

create_clock -name scan_clk -period 10000.0 -waveform {0 5000.0} [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 10.0 [get_clocks scan_clk]

# Scan mode high: all three clock muxes select scan_clk
set_case_analysis 1 [get_ports scan_mode]
# Scan enable high on the scan flops alone, so that every one takes SI. It is
# not held at the port, because OpenSTA passes no clock edge through an ICG
# whose SE is held at 1 and every register behind a clock gate would go untimed.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
# With SE held high every scan flop takes SI, so nothing that reaches
# its D pin is captured in this mode. Their D checks are switched off, as the
# SI checks are in the functional mode; otherwise the functional paths
# between the three trees, which all carry scan_clk here, would be timed.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]
