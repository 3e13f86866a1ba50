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

# The platform's clock wire estimate (51 ohm/um) is for thin layers
set_wire_rc -clock -layers $clock_wire_layers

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

  # Distribution and local trees, legalized, with the distribution then held
  source flow/clock_trunks.tcl
  source flow/clock_local.tcl
  detailed_placement
  foreach inst $distribution_cells {
    $inst setPlacementStatus FIRM
  }

  # Wire rules. M6 takes only the widths of its width table (0.032, 0.160,
  # 0.288 um and up), and a wire wider than the minimum needs 0.072 um of
  # spacing: the 156-um spine runs and the scan line are 0.160 um wide, and
  # the rest of the distribution keeps a free track on each side.
  create_ndr -name clock_wide -width {M6 0.160} -spacing {M5 0.048 M6 0.072 M7 0.064}
  create_ndr -name clock_spaced -spacing {M5 0.048 M6 0.064 M7 0.064}
  foreach net $wide_nets {
    assign_ndr -ndr clock_wide -net [$net getName]
  }
  foreach net $spaced_nets {
    assign_ndr -ndr clock_spaced -net [$net getName]
  }
  write_db $build_dir/cts_trees.odb

  # Taps balanced and macro leads reported on propagated clocks
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  source flow/clock_balance.tcl

  # ctl_clk reaches only the register block, so its tree is shorter than
  # core_clk's. Delay it after its select until the two agree, since they
  # are timed against each other both ways. This runs before the scan
  # inputs are freed below, which would let data arrivals through the
  # selects into the clock pins.
  balance_clock_latency $ctl_mux $tap_muxes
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
}
estimate_parasitics -placement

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
# A single call can stop with endpoints left (RSZ-0064) that a second one
# repairs, so the repair runs until hold is met or a round adds nothing.
if {$mode eq "shift"} {
  set_shift_hold_margins $shift_hold_uncertainty {*}[dict values $shift_hold_margins]
  set margin 0
} else {
  set margin $hold_margin
}
for {set round 0} {$round < 3} {incr round} {
  set cells [llength [$block getInsts]]
  repair_timing -hold -hold_margin $margin -max_buffer_percent 20
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= 0 || [llength [$block getInsts]] == $cells} {
    break
  }
}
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
