# Routed clock wire by layer for each class of clock net
source flow/config.tcl
set report_name clock_wires
source scripts/figures.tcl
source flow/clock_nets.tcl

# Wire below M5 that a distribution net may have for each pin, for the via
# stacks and jogs of pin access: cell pins are on M1 and M2
set pin_access_limit 2.0
set distribution_layers {M5 M6 M7}

set database [database_to_measure]
if {$database eq "" || ![file exists $database]} {
  unmeasured "no database to measure"
  finish
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
note "database $database"

set clock_nets [clock_net_classes $block]
if {![dict size $clock_nets]} {
  unmeasured "no clock nets found from the clock ports"
  finish
}

# Wire length by layer of a net, in um, vias left out
proc wire_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        dict incr lengths [[$path_shape cget -layer] getName] [$shape getLength]
      }
    }
  }
  return [dict map {layer length} $lengths {expr {$length / double($::micron)}}]
}

proc pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Lengths by class and layer, and the worst distribution net below M5
set layers {M1 M2 M3 M4 M5 M6 M7}
set totals {}
set class_nets {}
set unrouted {}
set worst_net ""
set worst_per_pin 0.0
set others {}
dict for {net class} $clock_nets {
  dict incr class_nets $class
  set lengths [wire_lengths $net]
  if {![dict size $lengths]} {
    lappend unrouted [$net getName]
    continue
  }
  dict for {layer length} $lengths {
    dict set totals $class $layer [expr {[dict exists $totals $class $layer] ? [dict get $totals $class $layer] + $length : $length}]
  }
  if {$class eq "other"} {
    lappend others [$net getName]
  }
  if {$class in {leaf other}} {
    continue
  }
  set low 0.0
  dict for {layer length} $lengths {
    if {$layer ni $distribution_layers} {
      set low [expr {$low + $length}]
    }
  }
  set per_pin [expr {$low / [pin_count $net]}]
  if {$per_pin > $worst_per_pin} {
    set worst_per_pin $per_pin
    set worst_net [$net getName]
  }
}

puts [format "%-10s %6s %s %9s %7s" class nets [join [lmap layer $layers {format %8s $layer}] " "] total M5-M7]
foreach class {root trunk spur select tap branch scan_line scan_spur leaf other} {
  if {![dict exists $class_nets $class]} {
    continue
  }
  set row {}
  set total 0.0
  set high 0.0
  foreach layer $layers {
    set length [expr {[dict exists $totals $class $layer] ? [dict get $totals $class $layer] : 0.0}]
    lappend row [format %8.1f $length]
    set total [expr {$total + $length}]
    if {$layer in $distribution_layers} {
      set high [expr {$high + $length}]
    }
  }
  set share [expr {$total > 0.0 ? 100.0 * $high / $total : 0.0}]
  set line [format "%-10s %6d %s %9.1f %6.1f%%" $class [dict get $class_nets $class] [join $row " "] $total $share]
  puts $line
  lappend report_lines "TABLE $line"
  if {$class ni {leaf other}} {
    figure clock_wire_${class}_m5_m7_pct [format %.2f $share] -
  }
}

if {[llength $unrouted]} {
  unmeasured "[llength $unrouted] clock nets have no wire, among them [lrange $unrouted 0 4]"
}
if {[llength $others]} {
  note "[llength $others] clock nets of no known class, counted apart: [lrange $others 0 4]"
}
note [format "worst distribution net below M5: %s, %.2f um a pin" $worst_net $worst_per_pin]
figure clock_distribution_below_m5_um_per_pin $worst_per_pin $pin_access_limit

finish
