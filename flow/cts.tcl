# Clock trees, port budgets from the trees, and timing repair in one mode
set flow_corners {slow fast}
source flow/open.tcl
source flow/clock_config.tcl
set mode $::env(FLOW_MODE)
if {$mode eq "func"} {
  open_stage place
} else {
  open_stage cts_func
}
set block [ord::get_db_block]
read_sdc constraints/$mode.sdc

# The platform's clock wire estimate (51 ohm/um) is for thin layers; clock
# nets route on M5 to M7, horizontally on M6 and vertically on M5
set_wire_rc -clock -layers {M5 M6}

if {$mode eq "func"} {
  # Macro clock pins off their nets, so that the tree builder does not give
  # the SRAMs a tree of their own that arrives apart from their registers
  set macro_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend macro_clocks $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }

  # Clock muxes and clock gates in SLVT, like the tree below them
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_path_swaps $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $clock_path_swaps $master]]
      incr swapped
    }
  }
  puts "CTS $swapped clock muxes and gates moved to SLVT"

  # Distribution ahead of the tree builder, legalized and then held
  source flow/clock_spine.tcl
  detailed_placement
  foreach inst $distribution_cells {
    $inst setPlacementStatus FIRM
  }
  # Double spacing at the layers' own width: the deck allows only the widths
  # of each layer's width table (M5 0.024, 0.120 um; M6 and M7 0.032,
  # 0.160 um) and no bend in a wide M5 wire, so a double-width rule broke
  # M5.W.3, M6.W.3, M7.W.3 and M5.AUX.3 and the router's rectangle rule
  create_ndr -name clock_wide -spacing {M5 0.048 M6 0.064 M7 0.064}
  foreach net $distribution_nets {
    assign_ndr -ndr clock_wide -net [$net getName]
  }

  # Local trees under the taps, the ctl_clk and host_clk roots, and every
  # clock gate's own net. SLVT buffers up to BUFx16f: BUFx24 costs 24 ps
  # even unloaded and serves only the spine's long wires.
  set gated_nets {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gated_nets [[$inst findITerm GCLK] getNet]
    }
  }
  set local_roots [concat $tap_nets [list $ctl_root $host_root]]
  set tree_nets [lmap net [concat $local_roots $gated_nets] {$net getName}]
  unset_dont_use $clock_buffers
  unset_dont_use $clock_root_buffer
  clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
  puts "CTS local trees on [llength $local_roots] roots and [llength $gated_nets] gated nets"

  # The builder leaves some buffers at their branch point, up to 100 um from
  # the leaves they drive, and that wire made the latest arrivals. Such a
  # buffer is moved most of the way to its loads, where its input wire then
  # carries a single pin.
  set clock_buffer_reach 40.0
  set clock_buffer_pull 0.8
  set moved 0
  foreach pass {1 2} {
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
      }
      if {$loads == 0} {
        continue
      }
      lassign [$inst getLocation] x y
      set offset_x [expr {$sum_x / $loads - $x}]
      set offset_y [expr {$sum_y / $loads - $y}]
      if {abs($offset_x) + abs($offset_y) > [dbu $clock_buffer_reach]} {
        $inst setLocation [expr {round($x + $offset_x * $clock_buffer_pull)}] [expr {round($y + $offset_y * $clock_buffer_pull)}]
        incr moved
      }
    }
  }
  puts "CTS $moved clock buffers moved towards their loads"
  source flow/clock_repair.tcl
  detailed_placement
  write_db $build_dir/cts_trees.odb

  # Gates, taps and macro clock pins balanced on propagated clocks
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  source flow/clock_balance.tcl
  set_dont_use $clock_buffers
  set_dont_use $clock_root_buffer
}

if {$mode eq "shift"} {
  source flow/clock_shift.tcl
}

# Port budgets follow the trees from here on
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# As in placement, the scan inputs stay free so that their paths are repaired
if {$mode eq "func"} {
  unset_case_analysis [get_ports {scan_mode scan_en scan_in[*]}]
} else {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
}
estimate_parasitics -placement

# ctl_clk reaches only the register block, so its tree is shorter than
# core_clk's. Delay its root until the two agree, since they are timed
# against each other both ways.
if {$mode eq "func"} {
  balance_clock_latency ctl_clk u_ctl_clock_mux core_clk
}
report_clock_timing_summary cts_$mode-before

# Repair: setup at the slow corner, hold at both
# SLVT is open to setup repair alone, which swaps it in only where a path
# misses; the hold buffers stay LVT
if {$mode eq "func"} {
  set setup_repair_cells {*_ASAP7_75t_SL}
  unset_dont_use $setup_repair_cells
  set_dont_use [lsearch -all -inline -not -exact $dont_use_cells $setup_repair_cells]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 6
  set_dont_use $setup_repair_cells
}

# Hold at both corners. The cells that the repair adds are counted from the
# database, by master, against its own message.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
puts "CTS $mode hold repair added [tcl::mathop::+ 0 {*}[dict values $added]] cells: $added"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_timing_summary cts_$mode-after

write_db $build_dir/cts_$mode.odb
if {$mode eq "shift"} {
  file copy -force $build_dir/cts_$mode.odb $build_dir/cts.odb
}
