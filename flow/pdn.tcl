# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps with the block's supply pins
source flow/open.tcl
open_stage floorplan

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 spaces its cuts closer than the V6 rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM supply pins are M4 bars across each macro, reached from the M5 straps above
define_pdn_grid -name sram -macro -cells $macro_masters -orient {R0 MY MX R180} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $build_dir/pdn.odb
