# Functional clocks, in ps

# Core and control clocks come from one source and share their first rising edge
create_clock -name core_clk -period 1119.8 -waveform {0 559.9} [get_ports core_clk]
create_clock -name ctl_clk -period 2239.6 -waveform {0 1119.8} [get_ports ctl_clk]
create_clock -name host_clk -period 1000.0 -waveform {0 500.0} [get_ports host_clk]

set_clock_uncertainty -setup 33.6 [get_clocks core_clk]
set_clock_uncertainty -setup 67.2 [get_clocks ctl_clk]
set_clock_uncertainty -setup 30.0 [get_clocks host_clk]
set_clock_uncertainty -hold 10.0 [get_clocks {core_clk ctl_clk host_clk}]

# Scan is off in this mode: the clock muxes pass the functional clocks and the scan flops take D
set_case_analysis 0 [get_ports scan_mode]
# Scan enable low: flops capture functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# The scan inputs matter only in shift mode, so they are held low here, like
# scan_en, and their unused paths to the chain heads drop out
set_case_analysis 0 [get_ports {scan_in[*]}]
# With scan_en low the scan flops sample D, and OpenSTA ignores the SE
# condition on the SI checks, so those checks are switched off. Otherwise
# shift paths between unrelated trees would be timed in this mode.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
