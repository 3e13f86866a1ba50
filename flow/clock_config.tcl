# Clock distribution and tree settings, read by the clock stage and every
# stage after it

# Clock trees, in SLVT from the clock muxes down: at SS each LVT level of
# the tree costs about 40 ps, which the 350-ps insertion target cannot carry.
# The spine's levels drive 156, 78 and 39 um of wire to their two children.
set spine_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set spine_height 8.64
set spine_scan_offset 4.32
set scan_line_step 80.0
set trunk_step 80.0
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_path_swaps {AO22x2_ASAP7_75t_R AO22x2_ASAP7_75t_SL ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL}
set clock_cluster_size 20
set clock_cluster_diameter 30
set tap_pad_buffer BUFx12f_ASAP7_75t_SL
set tap_pads_max 6
set tap_tolerance 12.0
set macro_buffer BUFx12f_ASAP7_75t_SL
# Macro clock pins lead their registers by about 90 ps at SS and 45 ps at
# FF, which covers the macros' 50-ps hold. The clock figures hold each macro
# pin to this offset.
set macro_advance {slow 90.0 fast 45.0}
set balance_buffer BUFx8_ASAP7_75t_L
set balance_buffers_max 8
set balance_tolerance 15.0
set scan_delay_buffer BUFx4f_ASAP7_75t_SL
set scan_delays_max 12
set scan_tolerance 12.0

