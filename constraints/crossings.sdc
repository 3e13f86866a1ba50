# Asynchronous crossings into two-flop synchronizers, in ps

set sync_inputs [get_pins -hierarchical *sync_first*/D]

# A Gray pointer changes one bit a step, so its skew across bits must stay
# under one source period. Bound the route to the first synchronizer stage
# instead of timing it against the unrelated capture clock.
set gray_pointers [get_cells -hierarchical {*write_pointer_gray* *read_pointer_gray*}]
set_max_delay 1000.0 -ignore_clock_latency -from $gray_pointers -to $sync_inputs
# The capture clock is unrelated, so the synchronizer takes the hold risk
set_false_path -hold -from $gray_pointers -to $sync_inputs

# Each host FIFO side also takes the other side's synchronized reset
set domain_resets [get_cells {u_core_reset_sync.sync_second* u_host_reset_sync.sync_second*}]
set_max_delay 1000.0 -ignore_clock_latency -from $domain_resets -to $sync_inputs
# The other side's reset is unrelated to the capture clock, as for the pointers
set_false_path -hold -from $domain_resets -to $sync_inputs

# The resets are asserted without a clock and released through their synchronizers
set reset_ports [get_ports {core_rst_n ctl_rst_n host_rst_n}]
set_max_delay 1000.0 -ignore_clock_latency -from $reset_ports -to $sync_inputs
# A reset input changes without regard to the capture clock, so it has no hold to keep
set_false_path -hold -from $reset_ports -to $sync_inputs
