# Scan chains in clock leaf order, sourced by the clock stage in shift mode
# once the trees are built and the clocks propagated
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_bucket 15.0

# Chains as placement stitched them, traced back from each output buffer to
# the input port or its port buffer
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set old_chains {}
set old_latches {}
set old_buffers {}
set head_nets {}
for {set number 0} {$number < $scan_chains} {incr number} {
  set head [[$block findBTerm "scan_in\[$number\]"] getNet]
  set loads [$head getITerms]
  if {[llength $loads] == 1} {
    set port_buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$port_buffer getMaster] getName]]} {
      set head [[$port_buffer findITerm Y] getNet]
    }
  }
  lappend head_nets $head
  set out_buffer [$block findInst scan_out_buffer_$number]
  if {$out_buffer eq "NULL"} {
    error "no scan_out_buffer_$number"
  }
  set net [[$out_buffer findITerm A] getNet]
  set chain {}
  while {$net ne $head} {
    if {[llength $chain] > $scan_flops} {
      error "chain $number does not reach scan_in\[$number\]"
    }
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      error "chain $number is broken after [llength $chain] flops"
    }
    set inst [[$net getFirstOutput] getInst]
    switch -glob [[$inst getMaster] getName] {
      SDFH* {
        set chain [linsert $chain 0 $inst]
        set input SI
      }
      DLL* {
        lappend old_latches $inst
        set input D
      }
      BUF* -
      HB* {
        lappend old_buffers [$inst getName]
        set input A
      }
      default {
        error "chain $number: [$inst getName] is not a scan flop, latch or buffer"
      }
    }
    set net [[$inst findITerm $input] getNet]
  }
  lappend old_chains $chain
}
set flops [concat {*}$old_chains]
set flop_count [llength $flops]
if {$flop_count != $scan_flops} {
  error "$flop_count flops on the chains, $scan_flops scan flops in the block"
}

# Clock pin arrival of every scan flop, latest rise at the slow corner. The
# path tag names its scene. Arrivals are searched for first, since the
# path iterator reads only what the last search left.
sta::find_timing
set arrival_scene [expr {"slow" in [sta::scenes] ? "slow" : [lindex [sta::scenes] 0]}]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  set latest ""
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $arrival_scene} {
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "no $arrival_scene clock arrival at [get_full_name $pin]"
  }
  set arrival([[sta::sta_to_db_pin $pin] getInst]) $latest
}

# Clock tree behind a clock net, as clock_tree finds it, but cached by net
# and without its limit on depth: the built trees are deeper than placement's
proc net_tree {net} {
  if {[info exists ::tree_of_net($net)]} {
    return $::tree_of_net($net)
  }
  foreach bterm [$net getBTerms] {
    return [set ::tree_of_net($net) [$bterm getName]]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net [$net getName] has no driver"
  }
  set source [$driver getInst]
  foreach mux $::clock_muxes {
    if {[string first "$mux." [$source getName]] == 0} {
      return [set ::tree_of_net($net) $mux]
    }
  }
  set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
  return [set ::tree_of_net($net) [net_tree [[$source findITerm $input] getNet]]]
}

# Leaf and tree of each flop. The leaf is the buffer or clock gate on its
# clock net.
foreach inst $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  set leaf_of($inst) [[$clock_net getFirstOutput] getInst]
  set tree_of($inst) [net_tree $clock_net]
  lassign [$inst getLocation] x y
  set flop_x($inst) [microns $x]
  set flop_y($inst) [microns $y]
  lappend leaf_flops($leaf_of($inst)) $inst
}
foreach leaf [array names leaf_flops] {
  set sum 0.0
  foreach inst $leaf_flops($leaf) {
    set sum [expr {$sum + $arrival($inst)}]
  }
  set leaf_arrival($leaf) [expr {$sum / [llength $leaf_flops($leaf)]}]
}

# Units of one flop, or a synchronizer's two stages in order. Placement
# put each second stage straight after its first.
set units {}
set split_synchronizers 0
for {set index 0} {$index < $flop_count} {incr index} {
  set inst [lindex $flops $index]
  set members [list $inst]
  if {[string match *sync_first* [$inst getName]]} {
    set second [lindex $flops [incr index]]
    if {$second eq "" || ![string match *sync_second* [$second getName]]} {
      error "[$inst getName] is not followed by its second stage"
    }
    if {$tree_of($second) ne $tree_of($inst)} {
      error "the two stages of [$inst getName] are on different clock trees"
    }
    lappend members $second
    set second_stage($second) 1
    if {$leaf_of($second) ne $leaf_of($inst)} {
      incr split_synchronizers
    }
  }
  set unit [llength $units]
  lappend units $unit
  set unit_members($unit) $members
  set unit_leaf($unit) $leaf_of($inst)
  set unit_tree($unit) $tree_of($inst)
  set unit_x($unit) $flop_x($inst)
  set unit_y($unit) $flop_y($inst)
  set last [lindex $members end]
  set unit_end_x($unit) $flop_x($last)
  set unit_end_y($unit) $flop_y($last)
  lappend tree_units($unit_tree($unit)) $unit
}

# Chain lengths differ by one at most, as placement made them
set lengths {}
for {set number 0} {$number < $scan_chains} {incr number} {
  lappend lengths [expr {$flop_count / $scan_chains + ($number < $flop_count % $scan_chains)}]
}

# Regions along the strip, by leaf centre. A tree with fewer flops than a
# chain goes whole into the region around its centre, so that it costs one
# lockup latch. The larger trees fill the regions from west to east.
proc mean_x {units} {
  set sum 0.0
  foreach unit $units {
    set sum [expr {$sum + $::unit_x($unit)}]
  }
  return [expr {$sum / [llength $units]}]
}
foreach unit $units {
  lappend leaf_units($unit_leaf($unit)) $unit
}
foreach leaf [array names leaf_units] {
  set leaf_x($leaf) [mean_x $leaf_units($leaf)]
}
set by_position {}
foreach unit $units {
  foreach member $unit_members($unit) {
    lappend by_position $leaf_x($unit_leaf($unit))
  }
}
set by_position [lsort -real $by_position]
set reserved [lrepeat $scan_chains 0]
set region_units [lrepeat $scan_chains {}]
set spread_units {}
foreach tree [lsort [array names tree_units]] {
  set count 0
  foreach unit $tree_units($tree) {
    incr count [llength $unit_members($unit)]
  }
  if {$count > [lindex $lengths end]} {
    lappend spread_units {*}$tree_units($tree)
    continue
  }
  set centre [mean_x $tree_units($tree)]
  set west 0
  foreach position $by_position {
    if {$position >= $centre} {
      break
    }
    incr west
  }
  set region 0
  set edge [lindex $lengths 0]
  while {$west >= $edge && $region < $scan_chains - 1} {
    incr region
    incr edge [lindex $lengths $region]
  }
  set choice ""
  set nearest [lsort -integer -index 0 [lmap candidate [lsearch -all $lengths *] {list [expr {abs($candidate - $region)}] $candidate}]]
  foreach candidate [lmap entry $nearest {lindex $entry 1}] {
    if {[lindex $reserved $candidate] + $count <= [lindex $lengths $candidate]} {
      set choice $candidate
      break
    }
  }
  if {$choice eq ""} {
    error "no region has room for the $count flops of $tree"
  }
  lset reserved $choice [expr {[lindex $reserved $choice] + $count}]
  lset region_units $choice [concat [lindex $region_units $choice] $tree_units($tree)]
}

# A synchronizer never straddles a region edge: the next single flop moves
# ahead of it instead
set sequence [lmap entry [lsort -real -index 1 [lsort -real -index 2 [lmap unit $spread_units {
  list $unit $leaf_x($unit_leaf($unit)) $unit_x($unit)
}]]] {lindex $entry 0}]
set index 0
for {set region 0} {$region < $scan_chains} {incr region} {
  set need [expr {[lindex $lengths $region] - [lindex $reserved $region]}]
  set taken {}
  while {$need > 0} {
    if {$index >= [llength $sequence]} {
      error "regions hold fewer flops than the chains"
    }
    set unit [lindex $sequence $index]
    if {[llength $unit_members($unit)] > $need} {
      set single -1
      for {set search [expr {$index + 1}]} {$search < [llength $sequence]} {incr search} {
        if {[llength $unit_members([lindex $sequence $search])] == 1} {
          set single $search
          break
        }
      }
      if {$single < 0} {
        error "no single flop left to fill region $region"
      }
      set sequence [linsert [lreplace $sequence $single $single] $index [lindex $sequence $single]]
      continue
    }
    lappend taken $unit
    incr need -[llength $unit_members($unit)]
    incr index
  }
  lset region_units $region [concat [lindex $region_units $region] $taken]
}
if {$index != [llength $sequence]} {
  error "[expr {[llength $sequence] - $index}] units left over after the regions"
}

# Leaves of one tree in a region, latest bucket first and each bucket by
# nearest leaf, every leaf walked to its nearest flop in turn
proc order_leaves {leaves x y} {
  set latest [tcl::mathfunc::max {*}[lmap leaf [dict keys $leaves] {set ::leaf_arrival($leaf)}]]
  set buckets {}
  dict for {leaf members} $leaves {
    dict lappend buckets [expr {int(($latest - $::leaf_arrival($leaf)) / $::leaf_bucket)}] $leaf
  }
  set order {}
  foreach bucket [lsort -integer [dict keys $buckets]] {
    set pending [dict get $buckets $bucket]
    while {[llength $pending]} {
      set best ""
      foreach leaf $pending {
        foreach unit [dict get $leaves $leaf] {
          set distance [expr {abs($::unit_x($unit) - $x) + abs($::unit_y($unit) - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
          }
        }
      }
      set pending [lsearch -all -inline -not -exact $pending $best]
      set remaining [dict get $leaves $best]
      while {[llength $remaining]} {
        set next ""
        foreach unit $remaining {
          set distance [expr {abs($::unit_x($unit) - $x) + abs($::unit_y($unit) - $y)}]
          if {$next eq "" || $distance < $next_distance} {
            set next $unit
            set next_distance $distance
          }
        }
        set remaining [lsearch -all -inline -not -exact $remaining $next]
        lappend order $next
        set x $::unit_end_x($next)
        set y $::unit_end_y($next)
      }
    }
  }
  return [list $order $x $y]
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

proc wire_length {chain} {
  set length 0.0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    set length [expr {$length + abs($::flop_x($to) - $::flop_x($from)) + abs($::flop_y($to) - $::flop_y($from))}]
  }
  return $length
}

# Each region takes its trees in the order of shortest wire, starting at its
# scan input
set chains {}
for {set region 0} {$region < $scan_chains} {incr region} {
  set pin_box [[$block findBTerm "scan_in\[$region\]"] getBBox]
  set start_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set start_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set groups {}
  foreach unit [lindex $region_units $region] {
    dict update groups $unit_tree($unit) leaves {
      dict lappend leaves $unit_leaf($unit) $unit
    }
  }
  set best ""
  foreach tree_order [permutations [dict keys $groups]] {
    # scan_out is timed against core_clk in the functional mode, where the
    # last flop still drives it, so no chain ends on the host tree
    if {[llength $tree_order] > 1 && [lindex $tree_order end] eq "u_host_clock_mux"} {
      continue
    }
    set x $start_x
    set y $start_y
    set chain {}
    foreach tree $tree_order {
      lassign [order_leaves [dict get $groups $tree] $x $y] order x y
      foreach unit $order {
        lappend chain {*}$unit_members($unit)
      }
    }
    set length [wire_length $chain]
    if {$best eq "" || $length < $best_length} {
      set best $chain
      set best_length $length
    }
  }
  lappend chains $best
}

# Old lockup latches, repeaters and scan inputs out
foreach inst $flops {
  [$inst findITerm SI] disconnect
}
for {set number 0} {$number < $scan_chains} {incr number} {
  [[$block findInst scan_out_buffer_$number] findITerm A] disconnect
}
set old_latch_nets {}
foreach latch $old_latches {
  set net [[$latch findITerm Q] getNet]
  odb::dbInst_destroy $latch
  if {$net ne "NULL"} {
    lappend old_latch_nets [$net getName]
  }
}
set removed 0
foreach name $old_buffers {
  set buffer [$block findInst $name]
  set net [[$buffer findITerm Y] getNet]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    continue
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
}

# A latch's output net that fed a hold buffer empties only with the buffer
# gone, and its name is taken again below
foreach name $old_latch_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Stitch, with a lockup latch at each change of tree, clocked and placed
# like the flop before it
set lockup_master [$db findMaster $lockup_latch]
set lockups 0
set totals {0 0 0.0 0 0 0.0}
set earlier_steps 0
set later_steps 0
set latest_step 0.0
foreach chain $chains old_chain $old_chains head $head_nets number [lsearch -all $chains *] {
  set net $head
  set previous ""
  foreach inst $chain {
    if {$previous ne "" && $tree_of($previous) ne $tree_of($inst)} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${number}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${number}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    set previous $inst
  }
  set buffer [$block findInst scan_out_buffer_$number]
  [$buffer findITerm A] connect $net
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED

  # Leaf runs, tree changes and wire, against the order by location
  set figures {}
  foreach order [list $chain $old_chain] {
    set runs 0
    set trees 0
    set previous ""
    foreach inst $order {
      if {$previous eq "" || $leaf_of($inst) ne $leaf_of($previous)} {
        incr runs
      }
      if {$previous ne "" && $tree_of($inst) ne $tree_of($previous)} {
        incr trees
      }
      set previous $inst
    }
    lappend figures $trees $runs [wire_length $order]
  }
  puts [format "SCAN chain %d: %d flops, %d tree changes, %d leaves, %.0f um (by location: %d tree changes, %d leaves, %.0f um)" \
    $number [llength $chain] {*}$figures]
  set totals [lmap total $totals figure $figures {expr {$total + $figure}}]

  # Steps between leaves of one tree, a synchronizer counted on its first stage
  set previous ""
  foreach inst $chain {
    if {[info exists second_stage($inst)]} {
      continue
    }
    if {$previous ne "" && $leaf_of($inst) ne $leaf_of($previous) && $tree_of($inst) eq $tree_of($previous)} {
      set step [expr {$leaf_arrival($leaf_of($inst)) - $leaf_arrival($leaf_of($previous))}]
      if {$step > 0} {
        incr later_steps
        set latest_step [expr {max($latest_step, $step)}]
      } else {
        incr earlier_steps
      }
    }
    set previous $inst
  }
}
global_connect
puts [format "SCAN %d chains of %d flops, %d tree changes, %d leaves, %.0f um (by location: %d tree changes, %d leaves, %.0f um)" \
  $scan_chains $flop_count {*}$totals]
puts [format "SCAN leaf steps: %d to earlier leaves, %d to later ones, the latest %.1f ps later; %d synchronizers on two leaves" \
  $earlier_steps $later_steps $latest_step $split_synchronizers]
puts "SCAN $lockups lockup latches, $removed old scan repeaters removed"

# Repeaters on the new long scan wires, and legal cells
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
