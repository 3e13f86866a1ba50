# New cells into free sites beside the pins that they serve
source flow/open.tcl
set_thread_count $::env(ECO_THREADS)
open_stage logic
set block [ord::get_db_block]
set eco_prefix eco13_

# Where every cell of the release stands
proc cell_place {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
set release {}
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match $eco_prefix* [$inst getName]]} {
    lappend new_cells $inst
  } else {
    dict set release [$inst getName] [cell_place $inst]
  }
}
if {![llength $new_cells]} {
  error "logic.odb holds no cell named $eco_prefix*"
}

# Filler cells leave the rows and are placed again in the final stage
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict unset release [$inst getName]
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "ECO place: $fillers filler cells removed, [llength $new_cells] cells to place"

# Target of each new cell: the mean of the drivers of its inputs and the
# loads of its outputs. Pins of other new cells count at their current
# targets, so the targets settle over a few rounds from the centre of the
# release pins that the delta touches.
proc pin_point {iterm} {
  global target
  set inst [$iterm getInst]
  if {[info exists target($inst)]} {
    return $target($inst)
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}
proc neighbours {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]} {
        lappend pins $other
      }
    }
  }
  return $pins
}
set anchors {}
foreach inst $new_cells {
  dict set pins $inst [neighbours $inst]
  foreach iterm [dict get $pins $inst] {
    set point [pin_point $iterm]
    if {[llength $point]} {
      lappend anchors $point
    }
  }
}
if {![llength $anchors]} {
  error "no new cell has a placed neighbour"
}
set x_sum 0
set y_sum 0
foreach point $anchors {
  set x_sum [expr {$x_sum + [lindex $point 0]}]
  set y_sum [expr {$y_sum + [lindex $point 1]}]
}
set centre [list [expr {$x_sum / [llength $anchors]}] [expr {$y_sum / [llength $anchors]}]]
foreach inst $new_cells {
  set target($inst) $centre
}
for {set round 0} {$round < 30} {incr round} {
  set shift 0
  foreach inst $new_cells {
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [dict get $pins $inst] {
      set point [pin_point $iterm]
      if {[llength $point]} {
        set x_sum [expr {$x_sum + [lindex $point 0]}]
        set y_sum [expr {$y_sum + [lindex $point 1]}]
        incr count
      }
    }
    if {!$count} {
      continue
    }
    set point [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    set shift [expr {max($shift, abs([lindex $point 0] - [lindex $target($inst) 0]) + abs([lindex $point 1] - [lindex $target($inst) 1]))}]
    set target($inst) $point
  }
  if {$shift < [dbu 0.5]} {
    break
  }
}
puts [format "ECO place: targets settled after %d rounds, last change %.2f um" [expr {$round + 1}] [microns $shift]]

# Cells at their targets, then legal sites with the release locked
foreach inst $new_cells {
  lassign $target($inst) x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match $eco_prefix* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO place: [llength $locked] placed cells of the release locked"

# Two sites of padding on each side of a new cell. Without padding the new
# cells filled every free site of the 5-um bins beside the list manager (96%
# of their area, 102 new cells in one bin), and the detailed route on the
# release's final.odb still had 1,644 markers in its 9th iteration. With two
# sites it had 30 after its 16th, with four 1,596.
file mkdir $build_dir/reports
set_placement_padding -instances [get_cells $eco_prefix*] -left 2 -right 2
detailed_placement -report_file_name $build_dir/reports/place_eco.json
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every cell of the release where it stood
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release $name]} {
    if {[cell_place $inst] ne [dict get $release $name]} {
      lappend moved "$name: [dict get $release $name] -> [cell_place $inst]"
    }
    dict unset release $name
  }
}
foreach entry [lrange $moved 0 19] {
  puts "ECO place: moved $entry"
}
if {[llength $moved] || [dict size $release]} {
  error "[llength $moved] cells of the release moved and [dict size $release] removed"
}
puts "ECO place: every cell of the release in place"

# Distance of each new cell from its target
set total 0.0
set worst 0.0
set file [open $build_dir/place_cells.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set distance [microns [expr {abs($x + [$master getWidth] / 2 - [lindex $target($inst) 0]) + abs($y + [$master getHeight] / 2 - [lindex $target($inst) 1])}]]
  set total [expr {$total + $distance}]
  set worst [expr {max($worst, $distance)}]
  puts $file [list [$inst getName] $x $y [$inst getOrient]]
}
close $file
puts [format "ECO place: %d cells placed, %.2f um from their targets on average, %.2f um at most" \
  [llength $new_cells] [expr {$total / [llength $new_cells]}] $worst]

write_db $build_dir/place.odb
