# Clock distribution and tree settings, read by the clock stage and every
# stage after it

# Clock trees, in SLVT from the selects down: at SS each LVT level of the
# tree costs about 40 ps, which the 350-ps insertion target cannot carry.
# The trunks are lines of repeaters on 0.160-um M6, spaced as the scan line
# that measured 0.30 ps/um at SS (BUFx12f every 120 to 146 um). The nearer
# selects' line runs a few rows below the far selects' line.
set trunk_root_buffer BUFx16f_ASAP7_75t_SL
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_step 140.0
set trunk_line_offset 2.16
set trunk_tolerance 8.0
set trunk_spur_least 45.0
set trunk_spur_passes 8
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set scan_line_buffer BUFx12f_ASAP7_75t_SL
set scan_line_step 150.0

# Local trees. Leaf drivers are chosen from the Liberty table at their own
# load, to the delay of the reference leaf at SS and FF.
set clock_table_slew 40
set clock_wire_cap 0.174
set leaf_reference BUFx6f_ASAP7_75t_SL
set leaf_reference_load 20.0
set leaf_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set leaf_gates {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set leaf_slew_limit 55.0
set leaf_pins_max 20
# A clock gate is slower than a buffer at the same load (ICGx5 40.8 ps at
# SS into 20 fF against 32.9 for the reference), so gated clusters are
# kept to about half the load
set leaf_gate_pins_max 10
set leaf_pins_min 6
set leaf_span 20.0
set branches_min 4
set branches_max 8
set leaves_per_branch 12
set branch_buffers {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set branch_delay_limit 25.0
set branch_slew_limit 45.0
set tap_buffers_allowed {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tap_delay_limit 30.0
set macro_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set macro_delay_limit 18.0

# Residue between the eight taps
set tap_pad_buffer BUFx4f_ASAP7_75t_SL
set tap_pads_max 4
set tap_tolerance 30.0

# Macro clock pins lead the mean register of their clock by a designed
# offset, which the clock stage and the clock figures list for each pin.
# At FF the lead must cover the macros' 50-ps hold and the 10-ps uncertainty
# beyond the launching flop's clock-to-Q; at SS it is taken from setup into
# the macros.
set macro_lead_window {slow {20.0 100.0} fast {10.0 60.0}}
# A macro pin earlier than the latest register of its clock less this many
# ps at SS gets a slower driver, chosen from these by Liberty at its load
set macro_skew_target 72.0
set macro_slow_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set balance_buffer BUFx8_ASAP7_75t_L
set balance_buffers_max 8
set balance_tolerance 10.0
set scan_tolerance 12.0
set scan_spur_least 45.0
set scan_spur_passes 8

# Shift hold repair margin by kind of chain step, in ps, over the mode's
# 10-ps hold uncertainty
set shift_hold_uncertainty 10.0
set shift_hold_margins {same_leaf 2.0 other_leaf 10.0 other_tree 15.0}
