# Placed design with its standard cells coloured by unit
source flow/config.tcl
source scripts/picture.tcl
set database [picture_setting PICTURE_DB $build_dir/place.odb]
set picture [picture_setting PICTURE_OUT build/pictures/units_[file rootname [file tail $database]].png]
read_db $database
set block [ord::get_db_block]

# Units: the first level of the RTL path, in legend order
set units {
  g_bank[0] #1f77b4 g_bank[1] #ff7f0e g_bank[2] #2ca02c g_bank[3] #d62728
  g_bank[4] #9467bd g_bank[5] #8c564b g_bank[6] #e377c2 g_bank[7] #17becf
  u_ingest #e6c300 u_op_store #a6a600 u_list_manager #000080 u_release #ff00ff
  u_victim #800000 u_spill_refill #00c080 u_regs #40ff40 host_fifos #ff8c69
  glue #909090
}
set labels {host_fifos {host FIFOs} glue {glue / clock / repair}}

proc unit_of_path {name} {
  set top [lindex [split [string map {\\ {}} $name] .] 0]
  if {[regexp {^g_(spill|refill)_fifo\[} $top]} {
    return host_fifos
  }
  if {[dict exists $::units $top]} {
    return $top
  }
  return glue
}

# Cells that keep their RTL path. Synthesis names the logic between
# registers _N_ without a path, so those cells are left open here. Buffers,
# tie cells and registers added by the flow or at the top level are glue.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
array set unit {}
set open_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical_types} {
    continue
  }
  set name [$inst getName]
  if {[string first . $name] >= 0} {
    set unit($inst) [unit_of_path $name]
  } elseif {[regexp {^_[0-9]+_$} $name]} {
    lappend open_cells $inst
  } else {
    set unit($inst) glue
  }
}
puts "PICTURE [array size unit] cells by name, [llength $open_cells] by their nets"

proc most_common {names} {
  set best glue
  set best_count 0
  foreach name [lsort $names] {
    dict incr counts $name
    if {[dict get $counts $name] > $best_count} {
      set best $name
      set best_count [dict get $counts $name]
    }
  }
  return $best
}

# An open cell takes the unit of the named net that it drives, else the
# most common unit of its named input nets
set fanout_limit 32
array set neighbours {}
set pending {}
foreach inst $open_cells {
  set driven {}
  set read {}
  set near {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set net_name [$net getName]
    if {[string first . $net_name] >= 0} {
      set net_unit [unit_of_path $net_name]
      if {$net_unit ne "glue"} {
        if {[$iterm isOutputSignal]} {
          lappend driven $net_unit
        } else {
          lappend read $net_unit
        }
      }
    }
    if {[$net getITermCount] <= $fanout_limit} {
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend near [$other getInst]
        }
      }
    }
  }
  if {[llength $driven]} {
    set unit($inst) [lindex $driven 0]
  } elseif {[llength $read]} {
    set unit($inst) [most_common $read]
  } else {
    set neighbours($inst) $near
    lappend pending $inst
  }
}
puts "PICTURE [expr {[llength $open_cells] - [llength $pending]}] open cells by a named net, [llength $pending] left to spread"

# The rest spread out from there by one cell a pass, each taking the most
# common unit among its neighbours on nets of small fanout, so that a cone
# of logic goes with the registers and named wires around it
for {set pass 1} {[llength $pending] && $pass <= 100} {incr pass} {
  set found {}
  set still {}
  foreach inst $pending {
    set near {}
    foreach other $neighbours($inst) {
      if {[info exists unit($other)] && $unit($other) ne "glue"} {
        lappend near $unit($other)
      }
    }
    if {[llength $near]} {
      lappend found $inst [most_common $near]
    } else {
      lappend still $inst
    }
  }
  if {![llength $found]} {
    break
  }
  foreach {inst name} $found {
    set unit($inst) $name
  }
  set pending $still
}
foreach inst $pending {
  set unit($inst) glue
}
puts "PICTURE [llength $pending] cells reached no unit after [expr {$pass - 1}] passes"

# Drawing list: glue at the bottom, since it is spread thinly over every
# unit, then the units, macros and legend
file mkdir [file dirname $picture]
set drawing [file rootname $picture].txt
set channel [open $drawing w]
puts $channel "# Drawing list written by scripts/unit_picture.tcl from $database"
puts $channel "layer die outline #000000"
puts $channel "layer glue fill [dict get $units glue]"
foreach {name colour} $units {
  if {$name ne "glue"} {
    puts $channel "layer $name fill $colour"
  }
}
puts $channel "layer macro outline #000000"
puts $channel "layer macro_name fill #000000"
puts $channel "layer legend fill #000000"

array set count {}
foreach inst [array names unit] {
  puts $channel "box $unit($inst) [picture_box [$inst getBBox]]"
  incr count($unit($inst))
}
picture_macros $channel

set entries {}
foreach {name colour} $units {
  set label [expr {[dict exists $labels $name] ? [dict get $labels $name] : $name}]
  set cells [expr {[info exists count($name)] ? $count($name) : 0}]
  lappend entries $name "$label $cells"
  puts "PICTURE unit $name $cells cells"
}
puts $channel "text legend 5 0 0 -9 $design [file tail $database], standard cells by unit (cells without an RTL path by their nets)"
picture_legend $channel $entries -12 6
close $channel

picture_draw $drawing $picture
puts "PICTURE $picture"
