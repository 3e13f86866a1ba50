# Mullite-TSM flow settings, read by every stage

set design mullite_tsm
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads 8

# Libraries: LVT maps the logic, RVT serves the kit cells that the RTL names
set vt_tag L
set vt_names {L LVT R RVT SL SLVT}
set liberty_dir $platform_dir/lib/NLDM
set map_libs {}
set slow_libs {}
set fast_libs {}
foreach {tag vt} $vt_names {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set slow [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    lappend slow_libs [lindex $slow 0]
    lappend fast_libs [lindex [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
    if {$tag eq $vt_tag} {
      lappend map_libs [lindex $slow 0]
    }
  }
}
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $liberty_dir/$master.lib
  lappend macro_lefs $platform_dir/lef/$master.lef
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach {tag vt} $vt_names {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Cells the mapper and the resizer leave alone: RVT only where the RTL names
# it, and SLVT only on the clock path, where the tree stage puts it
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* *_ASAP7_75t_R *_ASAP7_75t_SL}
set tie_high_cell TIEHIx1_ASAP7_75t_$vt_tag
set tie_low_cell TIELOx1_ASAP7_75t_$vt_tag
set buffer_cell BUFx2_ASAP7_75t_$vt_tag
set tap_cell TAPCELL_ASAP7_75t_$vt_tag
set lockup_latch DLLx1_ASAP7_75t_$vt_tag
set synthesis_target_ps 1000

# Floorplan
set site asap7sc7p5t
# Core at RTL freeze: 52% utilization at an aspect ratio of 5:1 over the
# 17,058 um2 of cells and 23,595 um2 of macros of that synthesis, on the row
# and site grid
set frozen_core_size {624.078 125.280}
set utilization 0.52
set core_margin 2.16
set macro_halo 1.0
set macro_stack_gap 1.08
set bank_channel 13.0
set store_channel 18.0
set fifo_channel 10.0
# Rows under the FIFO block for the spill and refill port registers and the
# host side of the FIFOs, so that the host_clk tree reaches them without
# crossing a macro
set fifo_port_band 16.2
set register_block_width 10.0
# Clock spine and scan line heights over the top of the macro band; the
# scan_clk pin enters the west edge at the scan line's height
set spine_height 8.64
set spine_scan_offset 4.32
set tap_distance 25

# Pin edges by interface
set pin_edges {
  core_clk north ctl_clk north core_rst_n north
  evt_* north rel_* north
  host_clk south host_rst_n south
  spill_* south refill_* south
  ctl_rst_n west s_axil_* west scan_* west
}
set centred_clocks {core_clk north ctl_clk north host_clk south}

# Scan
set scan_chains 8
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set clock_muxes {u_core_clock_mux u_ctl_clock_mux u_host_clock_mux}

# Placement and routing
set min_routing_layer M2
set max_routing_layer M7
# Clock nets route on M6 and M7 alone, horizontally on M6 and vertically on
# M7 (12 ohm/um against 19 on M5), and the placement estimate of a clock
# wire takes the mean of the two layers
set min_clock_layer M6
set clock_wire_layers {M6 M7}
set place_density 0.62
set max_fanout 24

# Timing repair margins, in ps
set setup_margin 10
set hold_margin 15
