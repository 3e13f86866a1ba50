# Clock trees after the clock stage, one panel a clock, nets coloured by level
source flow/config.tcl
source scripts/picture.tcl
set database [picture_setting PICTURE_DB $build_dir/cts.odb]
set picture [picture_setting PICTURE_OUT build/pictures/clocks_[file rootname [file tail $database]].png]
read_db $database
set block [ord::get_db_block]

proc centre {box} {
  return [list [picture_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [picture_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The tree goes on through buffers, inverters and delay cells, the AO22
# clock muxes and the clock inputs of clock gates, and stops at every
# other pin
proc clock_cell_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $name]} {
    return buffer
  }
  if {[string match AO22* $name]} {
    return mux
  }
  if {[string match ICG* $name]} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK" ? "gate" : "other"}]
  }
  if {[$master isSequential]} {
    return flop
  }
  return other
}

# Walk of one clock from its port, breadth first. A net's level is the
# number of clock cells between it and the port. Each load gives a record
# of its kind, its position, the net's level and the driver's position.
proc walk_clock {clock} {
  set bterm [[ord::get_db_block] findBTerm $clock]
  if {$bterm eq "NULL"} {
    error "no port $clock"
  }
  set records {}
  set visited [dict create]
  set pending [list [$bterm getNet] 0 [centre [$bterm getBBox]]]
  while {[llength $pending]} {
    set pending [lassign $pending net level from]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [clock_cell_kind $iterm]
      set position [centre [expr {$kind eq "macro" ? [$iterm getBBox] : [$inst getBBox]}]]
      lappend records [list $kind $level {*}$from {*}$position]
      if {$kind in {buffer gate mux}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet] [expr {$level + 1}] $position
          }
        }
      }
    }
  }
  return $records
}

set clocks {core_clk ctl_clk host_clk scan_clk}
foreach clock $clocks {
  set walk($clock) [walk_clock $clock]
  set deepest($clock) 0
  foreach record $walk($clock) {
    set deepest($clock) [expr {max($deepest($clock), [lindex $record 1])}]
  }
}

# Level colours along a ramp from dark blue at the port to dark red at the
# deepest level of each clock. A net to a flop or macro pin gets a pale
# tint of its level, so that the buffered tree above it stays readable.
set ramp {{48 18 59} {70 134 251} {26 228 182} {162 252 60} {250 188 42} {228 70 10} {122 4 3}}
proc level_colour {level deepest {pale 0.0}} {
  set place [expr {$deepest ? double($level) / $deepest * ([llength $::ramp] - 1) : 0.0}]
  set index [expr {min(int($place), [llength $::ramp] - 2)}]
  set fraction [expr {$place - $index}]
  set colour #
  foreach low [lindex $::ramp $index] high [lindex $::ramp $index+1] {
    set value [expr {$low + ($high - $low) * $fraction}]
    append colour [format %02x [expr {round($value + (255 - $value) * $pale)}]]
  }
  return $colour
}

# Drawing list: flops and their nets lightly at the bottom, the tree by
# level, then clock cells and macros. The panels stack down the page.
file mkdir [file dirname $picture]
set drawing [file rootname $picture].txt
set channel [open $drawing w]
puts $channel "# Drawing list written by scripts/clock_picture.tcl from $database"
puts $channel "layer die outline #000000"
puts $channel "layer flop fill #c8c8c8"
foreach clock $clocks {
  for {set level 0} {$level <= $deepest($clock)} {incr level} {
    puts $channel "layer sink_${clock}_$level fill [level_colour $level $deepest($clock) 0.7]"
  }
}
foreach clock $clocks {
  for {set level 0} {$level <= $deepest($clock)} {incr level} {
    puts $channel "layer level_${clock}_$level fill [level_colour $level $deepest($clock)]"
  }
}
puts $channel "layer macro outline #707070"
puts $channel "layer macro_name fill #707070"
puts $channel "layer buffer fill #000000"
puts $channel "layer gate outline #000000"
puts $channel "layer mux outline #ff00ff"
puts $channel "layer legend fill #000000"

# Upper levels in wider lines. Each caption ends in the clock's own scale.
set marker_size {flop 0.3 buffer 0.6 gate 2.0 mux 3.5}
set die_height [picture_um [[$block getDieArea] dy]]
set panel_height [expr {$die_height + 18}]
set offset 0
foreach clock $clocks {
  picture_macros $channel $offset
  set counts [dict create buffer 0 gate 0 mux 0 flop 0 macro 0 other 0]
  set levels $deepest($clock)
  foreach record $walk($clock) {
    lassign $record kind level x0 y0 x1 y1
    dict incr counts $kind
    set y0 [expr {$y0 - $offset}]
    set y1 [expr {$y1 - $offset}]
    if {$kind in {buffer gate mux}} {
      set width [expr {$levels ? 1.2 - 0.8 * $level / $levels : 1.2}]
      puts $channel [format "line level_%s_%d %.2f %s %s %s %s" $clock $level $width $x0 $y0 $x1 $y1]
    } else {
      puts $channel "line sink_${clock}_$level 0.25 $x0 $y0 $x1 $y1"
    }
    if {[dict exists $marker_size $kind]} {
      set size [dict get $marker_size $kind]
      puts $channel [format "box %s %.3f %.3f %.3f %.3f" $kind \
        [expr {$x1 - $size}] [expr {$y1 - $size}] [expr {$x1 + $size}] [expr {$y1 + $size}]]
    }
  }
  set summary [format "%s: %d buffers, %d clock gates, %d clock muxes, %d flops, %d macro pins, %d other pins" \
    $clock {*}[dict values $counts]]
  puts "PICTURE $summary, levels 0 to $levels"
  set caption [expr {-$offset - 9}]
  puts $channel "text legend 5 0 0 $caption $summary"
  set scale_left 430.0
  set step [expr {min(10.0, 200.0 / ($levels + 1))}]
  puts $channel "text legend 5 0 [expr {$scale_left - 25}] $caption levels"
  for {set level 0} {$level <= $levels} {incr level} {
    set x [expr {$scale_left + $level * $step}]
    puts $channel "box level_${clock}_$level $x $caption [expr {$x + $step}] [expr {$caption + 5}]"
    if {$level == 0 || $level == $levels || $level % 5 == 0} {
      puts $channel "text legend 3 0 $x [expr {$caption - 3.5}] $level"
    }
  }
  set offset [expr {$offset + $panel_height}]
}

# Legend under the last panel
set bottom [expr {$panel_height - $offset - 19}]
puts $channel "text legend 5 0 0 [expr {$bottom - 5}] $design [file tail $database], clock nets from driver to load by level, pale where they reach flops or macros"
set entries {buffer buffer gate {clock gate} mux {clock mux} flop flop}
picture_legend $channel $entries [expr {$bottom - 8}] 9
close $channel

picture_draw $drawing $picture
puts "PICTURE $picture"
