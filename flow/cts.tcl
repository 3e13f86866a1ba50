# Clock trees, port budgets from the trees, and timing repair in one mode
set flow_corners {slow fast}
source flow/open.tcl
set mode $::env(FLOW_MODE)
if {$mode eq "func"} {
  open_stage place
} else {
  open_stage cts_func
}
set block [ord::get_db_block]
read_sdc constraints/$mode.sdc

# The platform's clock wire estimate (51 ohm/um) is for thin layers; the
# trees route on M4 to M7, where M5 is typical
set_wire_rc -clock -layer M5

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

  # Trees
  set clock_buffer_reach 40.0
  set clock_buffer_pull 0.8
  unset_dont_use $clock_buffers
  unset_dont_use $clock_root_buffer
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -balance_levels -repair_clock_nets

  # The builder leaves some buffers at their branch point, up to 100 um from
  # the leaves they drive, and that wire made the latest arrivals. Such a
  # buffer is moved most of the way to its loads, where its input wire then
  # carries a single pin.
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

  # Each macro clock pin gets a buffer of its own beside the pin, driven from
  # the net that feeds the nearest leaf of its own tree, so that it arrives
  # with that leaf's registers. Hung on the leaf itself, the wire round the
  # macro slowed every register of the leaf by up to 200 ps once routed.
  set macro_clock_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]
  set hung 0
  foreach {iterm root} $macro_clocks {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [clock_leaf_nets $root] {
      set driver [[$leaf getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of [$root getName] for [[$iterm getInst] getName]"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set name [[$iterm getInst] getName]
    set buffer [odb::dbInst_create $block $macro_clock_buffer clkbuf_macro_$hung]
    set net [odb::dbNet_create $block clknet_macro_$hung]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr hung
  }
  puts "CTS $hung macro clock pins on buffers of their own beside the register leaves"
  global_connect
  set_dont_use $clock_buffers
  set_dont_use $clock_root_buffer
  detailed_placement
}

if {$mode eq "shift"} {
  # scan_clk trunk: repeaters from the west pin to the clock muxes at the centre
  set trunk [[$block findBTerm scan_clk] getNet]
  set pin_box [[$block findBTerm scan_clk] getBBox]
  # Past the port buffer that placement gave the input
  while {[llength [$trunk getITerms]] == 1} {
    set port_buffer [[lindex [$trunk getITerms] 0] getInst]
    if {![string match BUF* [[$port_buffer getMaster] getName]]} {
      break
    }
    set trunk [[$port_buffer findITerm Y] getNet]
  }
  set start_x [$pin_box xMin]
  set start_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set end_x 0
  set end_y 0
  set loads 0
  foreach iterm [$trunk getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    incr end_x $x
    incr end_y $y
    incr loads
  }
  set end_x [expr {$end_x / $loads}]
  set end_y [expr {$end_y / $loads}]
  set steps [expr {max(1, int(ceil([microns [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]] / $scan_trunk_step)))}]
  set net_name [$trunk getName]
  unset_dont_use $scan_trunk_buffer
  for {set step 1} {$step <= $steps} {incr step} {
    set x [microns [expr {$start_x + ($end_x - $start_x) * $step / $steps}]]
    set y [microns [expr {$start_y + ($end_y - $start_y) * $step / $steps}]]
    set buffer [insert_buffer -buffer_cell $scan_trunk_buffer -net $net_name -location [list $x $y] \
      -buffer_name scan_trunk_$step -net_name scan_trunk_net_$step]
    set net_name [[[find_instance [get_full_name $buffer]] findITerm Y] getNet]
    set net_name [$net_name getName]
  }
  set_dont_use $scan_trunk_buffer
  puts "CTS scan_clk trunk of $steps repeaters"
  detailed_placement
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
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_timing_summary cts_$mode-after

write_db $build_dir/cts_$mode.odb
if {$mode eq "shift"} {
  file copy -force $build_dir/cts_$mode.odb $build_dir/cts.odb
}
