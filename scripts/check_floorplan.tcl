# Floorplan and scan targets of the placed design and the flow's settings
source flow/open.tcl
set placed_db [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$build_dir/place.odb"}]
set failures 0

proc pass {message} {
  puts "CHECK ok   $message"
}

proc fail {message} {
  puts "CHECK FAIL $message"
  incr ::failures
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Cell and macro area over the core, taps left out
proc utilization {block {with_taps 0}} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {$with_taps || [$master getType] ni {CORE_WELLTAP ENDCAP}} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * ($cells + $macros) / (double([$core dx]) * [$core dy])}]
}

# Outline at floorplan, from that stage's own database. The 52% starting
# utilization set the outline at RTL freeze; later netlists keep the
# outline, so their utilization is reported, not held to 52%.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set units [$floorplan_block getDbUnitsPerMicron]
set core [$floorplan_block getCoreArea]
set die [$floorplan_block getDieArea]
lassign $frozen_core_size frozen_width frozen_height
set outline [list [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] \
  [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
set frozen [list $frozen_width $frozen_height [expr {$frozen_width + 2 * $core_margin}] [expr {$frozen_height + 2 * $core_margin}]]
set message [format "outline at floorplan: core %.3f x %.3f um, die %.3f x %.3f um, frozen core %.3f x %.3f um, die %.3f x %.3f um" \
  {*}$outline {*}$frozen]
set outline_error 0.0
foreach measured $outline expected $frozen {
  set outline_error [expr {max($outline_error, abs($measured - $expected))}]
}
if {$outline_error < 0.001} {
  pass $message
} else {
  fail $message
}
pass [format "utilization at floorplan %.2f%% (%.0f%% at RTL freeze)" [utilization $floorplan_block] [expr {100.0 * $utilization}]]
odb::dbDatabase_destroy $floorplan_db

read_db $placed_db
set block [ord::get_db_block]
pass [format "utilization after placement %.2f%% (cells, taps and buffers with the macros)" [utilization $block 1]]

# Macros by name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [plain [$inst getName]] $inst
  }
}
proc box {name} {
  set inst [dict get $::macros $name]
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
}

# Facing pair: west macro mirrored, east macro upright, pin edges across the channel
proc check_pair {west east channel} {
  lassign [box $west] west_left west_bottom west_right west_top west_orient
  lassign [box $east] east_left east_bottom east_right east_top east_orient
  set gap [expr {$east_left - $west_right}]
  if {$west_orient ne "MY" || $east_orient ne "R0"} {
    fail "$west ($west_orient) and $east ($east_orient) do not face each other"
  } elseif {abs($west_bottom - $east_bottom) > 0.01 || abs($gap - $channel) > 0.1} {
    fail [format "%s and %s: channel %.2f um at heights %.2f and %.2f, %.2f um wanted" \
      $west $east $gap $west_bottom $east_bottom $channel]
  } else {
    return 1
  }
  return 0
}

# Second macro directly above the first, in the same column
proc check_stack {lower upper} {
  lassign [box $lower] lower_left lower_bottom lower_right lower_top
  lassign [box $upper] upper_left upper_bottom
  if {abs($lower_left - $upper_left) > 0.01 || $upper_bottom < $lower_top} {
    fail "$upper is not stacked above $lower"
    return 0
  }
  return 1
}

set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set centre [expr {[microns [$die xMin]] + $die_width / 2.0}]

# Bank slices: list facing value, copy 1 above copy 0, on the south edge, 0 to 3 west
set good 0
for {set bank 0} {$bank < 8} {incr bank} {
  set prefix "g_bank\[$bank\].u_bank"
  foreach copy {0 1} {
    incr good [check_pair $prefix.u_list_$copy.u_macro $prefix.u_value_$copy.u_macro $bank_channel]
  }
  incr good [check_stack $prefix.u_list_0.u_macro $prefix.u_list_1.u_macro]
  incr good [check_stack $prefix.u_value_0.u_macro $prefix.u_value_1.u_macro]
  lassign [box $prefix.u_list_0.u_macro] left bottom
  lassign [box $prefix.u_value_0.u_macro] - - right
  if {abs($bottom - $core_bottom) > 0.01} {
    fail "bank $bank is not on the south edge"
  } elseif {($bank < 4) != ($right < $centre)} {
    fail "bank $bank is on the wrong side of the centre"
  } else {
    incr good
  }
}

# Op store pairs either side of the FIFO block, FIFOs stacked at the centre on the port band
incr good [check_pair "u_op_store.g_bank\[0\].u_sram.u_macro" "u_op_store.g_bank\[1\].u_sram.u_macro" $store_channel]
incr good [check_pair "u_op_store.g_bank\[2\].u_sram.u_macro" "u_op_store.g_bank\[3\].u_sram.u_macro" $store_channel]
foreach index {0 1} {
  incr good [check_pair "g_spill_fifo\[$index\].u_fifo.u_ram.u_macro" "g_refill_fifo\[$index\].u_fifo.u_ram.u_macro" $fifo_channel]
}
incr good [check_stack "g_spill_fifo\[0\].u_fifo.u_ram.u_macro" "g_spill_fifo\[1\].u_fifo.u_ram.u_macro"]
incr good [check_stack "g_refill_fifo\[0\].u_fifo.u_ram.u_macro" "g_refill_fifo\[1\].u_fifo.u_ram.u_macro"]
lassign [box "u_op_store.g_bank\[1\].u_sram.u_macro"] - - store_west_end
lassign [box "u_op_store.g_bank\[2\].u_sram.u_macro"] store_east_start
lassign [box "g_spill_fifo\[0\].u_fifo.u_ram.u_macro"] fifo_left fifo_bottom
lassign [box "g_refill_fifo\[0\].u_fifo.u_ram.u_macro"] - - fifo_right
if {!($store_west_end < $fifo_left && $fifo_right < $store_east_start && $fifo_left < $centre && $centre < $fifo_right)} {
  fail "the FIFO block does not sit at the centre between the op store pairs"
} elseif {$fifo_bottom - $core_bottom < $fifo_port_band - 0.01 || $fifo_bottom - $core_bottom > $fifo_port_band + 1.0} {
  fail "the FIFO block does not stand on the port band above the south edge"
} else {
  incr good
}
# The op store pairs stand on the same band, which makes the host region
foreach bank {0 1 2 3} {
  lassign [box "u_op_store.g_bank\[$bank\].u_sram.u_macro"] - store_bottom
  if {$store_bottom - $core_bottom < $fifo_port_band - 0.01 || $store_bottom - $core_bottom > $fifo_port_band + 1.0} {
    fail "op store bank $bank does not stand on the port band above the south edge"
  } else {
    incr good
  }
}
set wanted [expr {8 * 5 + 2 + 2 + 2 + 1 + 4}]
if {$good == $wanted && [dict size $macros] == 40} {
  pass "40 macros in facing pairs, stacked and on their sides"
}

# Halos: no standard cell within the keep-out around a macro
set halo [dbu $macro_halo]
set keep_outs {}
dict for {name inst} $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] $name]
}
set top_of_macros [tcl::mathfunc::max {*}[lmap keep_out $keep_outs {lindex $keep_out 3}]]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $top_of_macros} {
    continue
  }
  foreach keep_out $keep_outs {
    lassign $keep_out left bottom right top name
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      if {$intruders < 5} {
        fail "[plain [$inst getName]] lies in the halo of $name"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells in macro halos"
} else {
  pass "no cell within $macro_halo um of a macro"
}

# Pins on the edges of their interfaces, clocks at the centre of theirs
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set edge [edge_of $bterm]
  if {$edge ne $wanted} {
    fail "pin $name on the $edge edge, [expr {$wanted eq "" ? "no edge assigned" : "$wanted wanted"}]"
    incr misplaced
  }
}
if {!$misplaced} {
  pass "$signal_pins signal pins on the edges of their interfaces"
}
set tolerance [expr {0.01 * $die_width}]
foreach {name edge} $centred_clocks {
  set box [[$block findBTerm $name] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {abs($x - $centre) > $tolerance} {
    fail [format "%s at x %.2f um, centre %.2f um" $name $x $centre]
  } else {
    pass [format "%s at the centre of the %s edge (%.2f um off)" $name $edge [expr {$x - $centre}]]
  }
}

# Next element of a scan chain on a net: a scan input, a lockup latch or a
# scan output, looking through buffers
proc chain_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_next [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set chained 0
for {set number 0} {$number < $scan_chains} {incr number} {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set length 0
  set previous ""
  set pending_latch ""
  set end ""
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      fail "chain $number breaks after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "latch"} {
      set pending_latch $object
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {$previous ne "" && [clock_tree $previous] ne [clock_tree $object] && $pending_latch eq ""} {
      fail "chain $number changes clock tree at [plain [$object getName]] without a lockup latch"
    }
    set pending_latch ""
    set previous $object
    incr length
    set net [[$object findITerm QN] getNet]
    if {$length > $scan_flops} {
      fail "chain $number loops"
      break
    }
  }
  if {$end ne "scan_out\[$number\]"} {
    fail "chain $number ends at '$end', not scan_out\[$number\]"
  }
  if {$previous ne "" && [string match *sync_first* [$previous getName]]} {
    fail "chain $number ends on the synchronizer stage [plain [$previous getName]]"
  }
  lappend lengths $length
  incr chained $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1 || $chained != $scan_flops} {
  fail "chains of $shortest to $longest flops hold $chained of $scan_flops scan flops"
} else {
  pass "$scan_chains chains of $shortest to $longest flops hold all $scan_flops scan flops"
}

# Routing layers
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set limits [read [open signoff/mullite_tsm.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> locked_top
if {$lowest ne "M2" || $highest ne $locked_top || $min_routing_layer ne "M2" || $max_routing_layer ne $locked_top} {
  fail "routing layers $lowest to $highest (settings $min_routing_layer to $max_routing_layer), M2 to $locked_top wanted"
} else {
  pass "routing layers $lowest to $highest, the locked top layer $locked_top"
}

if {$failures} {
  error "$failures floorplan and scan checks failed"
}
