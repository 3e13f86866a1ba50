# Scan chains by placement, sourced by the placement stage after global placement
set block [ord::get_db_block]
set db [ord::get_db]

# Second stage of a synchronizer, by connection: synthesis merges equal
# synchronizers, so the two stages need not share an instance path
proc second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D" && [string match *sync_second* [$inst getName]]} {
          return $inst
        }
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  error "[$first getName] has no second stage"
}

# Units of one flop, or the two stages of a synchronizer kept in order
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set units {}
set paired {}
foreach inst $flops {
  if {[string match *sync_first* [$inst getName]]} {
    set second [second_stage $inst]
    lappend units [list $inst $second]
    dict set paired $second 1
  }
}
foreach inst $flops {
  if {![string match *sync_first* [$inst getName]] && ![dict exists $paired $inst]} {
    lappend units [list $inst]
  }
}
set units_by_tree {}
foreach unit $units {
  set inst [lindex $unit 0]
  lassign [$inst getLocation] x y
  dict lappend units_by_tree [clock_tree $inst] [list [microns $x] [microns $y] $unit]
}

# Order each tree in columns, up one column and down the next. Trees follow
# one another from west to east, so each tree change costs one lockup latch.
set column_width 10.0
set tree_order {}
dict for {tree units} $units_by_tree {
  set sum 0.0
  foreach unit $units {
    set sum [expr {$sum + [lindex $unit 0]}]
  }
  lappend tree_order [list [expr {$sum / [llength $units]}] $tree]
}
set sequence {}
foreach entry [lsort -real -index 0 $tree_order] {
  set keyed {}
  foreach unit [dict get $units_by_tree [lindex $entry 1]] {
    lassign $unit x y members
    set column [expr {int($x / $column_width)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $members]
  }
  foreach unit [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend sequence [lindex $unit 2]
  }
}

# Cut into chains whose lengths differ by one at most. A synchronizer pair
# never straddles a cut: the next single flop moves ahead of it instead.
set flop_count [llength $flops]
set chains {}
set chain {}
set need [expr {$flop_count / $scan_chains + (0 < $flop_count % $scan_chains)}]
set index 0
while {$index < [llength $sequence]} {
  set unit [lindex $sequence $index]
  if {[llength $unit] > $need} {
    set single [lsearch -start $index [lmap entry $sequence {llength $entry}] 1]
    if {$single < 0} {
      error "no single flop left to fill a chain"
    }
    set sequence [linsert [lreplace $sequence $single $single] $index [lindex $sequence $single]]
    continue
  }
  lappend chain {*}$unit
  incr need -[llength $unit]
  incr index
  if {$need == 0} {
    lappend chains $chain
    set chain {}
    set number [llength $chains]
    set need [expr {$flop_count / $scan_chains + ($number < $flop_count % $scan_chains)}]
  }
}
if {[llength $chains] != $scan_chains} {
  error "[llength $chains] chains built, $scan_chains wanted"
}

# Stitch, with a lockup latch wherever the clock tree changes
set lockup_master [$db findMaster $lockup_latch]
set buffer_master [$db findMaster $buffer_cell]
set lockups 0
foreach chain $chains number [lsearch -all $chains *] {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set previous ""
  foreach inst $chain {
    set tree [clock_tree $inst]
    if {$previous ne "" && [clock_tree $previous] ne $tree} {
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

  # The chain output takes over from the tie cell that held scan_out low
  set port [$block findBTerm "scan_out\[$number\]"]
  set port_net [$port getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL"} {
    set source [$driver getInst]
    if {![string match TIE* [[$source getMaster] getName]] && ![string match BUF* [[$source getMaster] getName]]} {
      error "scan_out\[$number\] is driven by [$source getName], not by a tie"
    }
    if {[llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 1} {
      set tie_net [expr {[string match BUF* [[$source getMaster] getName]] ? [[$source findITerm A] getNet] : "NULL"}]
      odb::dbInst_destroy $source
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
        odb::dbNet_destroy $tie_net
      }
    } else {
      $port disconnect
      set port_net [odb::dbNet_create $block "scan_out_$number"]
      $port connect $port_net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED
  puts "SCAN chain $number: [llength $chain] flops"
}
global_connect
puts "SCAN $scan_chains chains of $flop_count flops, $lockups lockup latches"
