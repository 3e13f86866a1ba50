# Outline, macros, pins and taps
source flow/open.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core outline, fixed at RTL freeze; later netlists keep it, and their
# utilization is printed below
lassign $frozen_core_size core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macro sizes
proc macro_size {name} {
  set master [[find_instance $name] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [macro_size "g_bank[0].u_bank.u_value_0.u_macro"] value_width value_height
lassign [macro_size "g_bank[0].u_bank.u_list_0.u_macro"] list_width list_height
lassign [macro_size "u_op_store.g_bank[0].u_sram.u_macro"] store_width store_height
lassign [macro_size "g_spill_fifo[0].u_fifo.u_ram.u_macro"] fifo_width fifo_height

# Width budget along the strip, in um, for 40 macros:
#   eight bank slices of list 8.36 + channel 13 + value 16.72 = 8 x 38.08 = 304.6
#   two op store pairs of 16.72 + channel 18 + 16.72 = 2 x 51.44 = 102.9
#   FIFO block of 8.36 + channel 10 + 8.36 = 26.7
#   a block of logic at each end (the register block in the west) = 2 x 10
# That is 454.3 um. At 52% the core comes out wider (about 617 um at the
# first full synthesis), and the spare width is split into twelve equal
# gaps, so that every bank gets a column of rows beside its macros. The
# copies of a bank stack to 85.1 um and the op store is 84 um tall, which
# leaves a band of about 38 um along the north edge for the event lanes.
set slice_width [expr {$list_width + $bank_channel + $value_width}]
set store_pair_width [expr {2 * $store_width + $store_channel}]
set fifo_block_width [expr {2 * $fifo_width + $fifo_channel}]
set used_width [expr {2 * $register_block_width + 8 * $slice_width + 2 * $store_pair_width + $fifo_block_width}]
set gap [expr {($core_width - $used_width) / 12.0}]
puts [format "FLOORPLAN slices %.2f um, op store pairs %.2f um, FIFO block %.2f um, gaps %.2f um" \
  $slice_width $store_pair_width $fifo_block_width $gap]
if {$gap < 2 * $macro_halo} {
  error "macros and channels need [format %.1f $used_width] um of a [format %.1f $core_width] um core"
}
if {2 * $value_height + $macro_stack_gap > $core_height || $store_height > $core_height ||
    $fifo_port_band + 2 * $fifo_height + $macro_stack_gap > $core_height ||
    $fifo_port_band + $store_height > $core_height} {
  error "macro stacks are taller than the core"
}

# Facing pair: the west macro is mirrored so that both pin edges face the channel
proc place_pair {west_name east_name x y channel} {
  set west [find_instance $west_name]
  set east [find_instance $east_name]
  set west_width [microns [[$west getMaster] getWidth]]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $west_width + $channel}] $y] -orientation R0
}

# Banks 0 to 3 west of the centre, copy 1 above copy 0
set x [expr {$core_left + $register_block_width + $gap}]
set upper [expr {$core_bottom + $value_height + $macro_stack_gap}]
foreach bank {0 1 2 3} {
  foreach copy {0 1} y [list $core_bottom $upper] {
    place_pair "g_bank[$bank].u_bank.u_list_$copy.u_macro" "g_bank[$bank].u_bank.u_value_$copy.u_macro" $x $y $bank_channel
  }
  set x [expr {$x + $slice_width + $gap}]
}

# Centre: op store pairs either side of the host FIFOs. All three stand on
# one band of rows along the south edge, the host region, which holds the
# spill and refill port registers and the host side of the FIFOs under the
# spill and refill pins. The band under the FIFO block alone holds about
# 430 um2 of rows, against about 1,900 um2 for the 850 host flops.
set fifo_bottom [expr {$core_bottom + $fifo_port_band}]
place_pair "u_op_store.g_bank[0].u_sram.u_macro" "u_op_store.g_bank[1].u_sram.u_macro" $x $fifo_bottom $store_channel
set x [expr {$x + $store_pair_width + $gap}]
set fifo_upper [expr {$fifo_bottom + $fifo_height + $macro_stack_gap}]
foreach index {0 1} y [list $fifo_bottom $fifo_upper] {
  place_pair "g_spill_fifo[$index].u_fifo.u_ram.u_macro" "g_refill_fifo[$index].u_fifo.u_ram.u_macro" $x $y $fifo_channel
}
set x [expr {$x + $fifo_block_width + $gap}]
place_pair "u_op_store.g_bank[2].u_sram.u_macro" "u_op_store.g_bank[3].u_sram.u_macro" $x $fifo_bottom $store_channel
set x [expr {$x + $store_pair_width + $gap}]

# Banks 4 to 7 east of the centre
foreach bank {4 5 6 7} {
  foreach copy {0 1} y [list $core_bottom $upper] {
    place_pair "g_bank[$bank].u_bank.u_list_$copy.u_macro" "g_bank[$bank].u_bank.u_value_$copy.u_macro" $x $y $bank_channel
  }
  set x [expr {$x + $slice_width + $gap}]
}

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isFixed]} {
      error "macro [$inst getName] was not placed"
    }
    incr placed
  }
}
puts "FLOORPLAN $placed macros placed"

# Pins by edge and interface
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set centre [expr {$die_width / 2.0}]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$centre - 0.96}] $die_height] -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name ctl_clk -layer M5 -location [list [expr {$centre + 0.96}] $die_height] -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name host_clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.24} -force_to_die_boundary

# Each event lane enters on its own side of the centre, release in between
set north_lane_0 [list "evt_valid\[0\]" "evt_ready\[0\]"]
set north_lane_1 [list "evt_valid\[1\]" "evt_ready\[1\]"]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend north_lane_0 "evt_data\[$bit\]"
  lappend north_lane_1 "evt_data\[[expr {$bit + 64}]\]"
}
set edge_band 70.0
set release_band 16.0
set_io_pin_constraint -pin_names $north_lane_0 \
  -region top:[expr {$centre - $edge_band}]-[expr {$centre - $release_band}]
set_io_pin_constraint -pin_names [port_names {rel_* core_rst_n}] \
  -region top:[expr {$centre - $release_band}]-[expr {$centre + $release_band}]
set_io_pin_constraint -pin_names $north_lane_1 \
  -region top:[expr {$centre + $release_band}]-[expr {$centre + $edge_band}]
set_io_pin_constraint -pin_names [port_names {spill_* refill_* host_rst_n}] \
  -region bottom:[expr {$centre - $edge_band}]-[expr {$centre + $edge_band}]
set_io_pin_constraint -pin_names [port_names {s_axil_* ctl_rst_n scan_in* scan_out* scan_en scan_mode}] -region left:*

# scan_clk enters the west edge level with the scan line, which the clock
# stage runs along M6 above the macro band, so that its root buffer drives
# no wire up to the line
set macro_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [microns [[$inst getBBox] yMax]])}]
  }
}
place_pin -pin_name scan_clk -layer M4 -location [list 0 [expr {$macro_top + $spine_height - $spine_scan_offset}]] \
  -pin_size {0.24 0.024} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5

# Taps, with rows cut back around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Macro summary, west to east
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [string map {\\ ""} [$inst getName]] \
      [[$inst getMaster] getName] [$inst getOrient]]
  }
}
file mkdir $build_dir/reports
set summary [open $build_dir/reports/floorplan_macros.txt w]
puts $summary [format "%-45s %-20s %-6s %9s %9s" instance master orient x_um y_um]
foreach row [lsort -real -index 0 [lsort -real -index 1 $rows]] {
  lassign $row x y name master orient
  puts $summary [format "%-45s %-20s %-6s %9.3f %9.3f" $name $master $orient $x $y]
}
close $summary

write_db $build_dir/floorplan.odb
