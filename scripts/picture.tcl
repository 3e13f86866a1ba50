# Drawing list shared by the unit and clock pictures, drawn by draw_picture.py

proc picture_setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc picture_um {dbu} {
  return [format %.3f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Box of a database object in microns, moved down by offset
proc picture_box {box {offset 0}} {
  return [list [picture_um [$box xMin]] [expr {[picture_um [$box yMin]] - $offset}] \
    [picture_um [$box xMax]] [expr {[picture_um [$box yMax]] - $offset}]]
}

# Die edge, macro outlines and macro names. A macro is named by its RTL
# path without the wrapper levels, along its long side.
proc picture_macros {channel {offset 0}} {
  set block [ord::get_db_block]
  puts $channel "box die [picture_box [$block getDieArea] $offset]"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [picture_box [$inst getBBox] $offset] x0 y0 x1 y1
    puts $channel "box macro $x0 $y0 $x1 $y1"
    set label [string map {\\ {}} [$inst getName]]
    regsub -all {\.u_(bank|fifo|ram|sram|macro)\M} $label {} label
    regsub -all {\.u_} $label . label
    set size [expr {min(3.2, 0.9 * ($y1 - $y0) / (0.75 * [string length $label]))}]
    puts $channel "text macro_name $size 90 [expr {($x0 + $x1 + $size) / 2}] [expr {$y0 + 1.5}] $label"
  }
}

# Legend below the die: a swatch and a label for each entry, in columns
proc picture_legend {channel entries top columns} {
  set block [ord::get_db_block]
  set die_width [picture_um [[$block getDieArea] dx]]
  set column_width [expr {$die_width / $columns}]
  set row_height 7.0
  set index 0
  foreach {layer label} $entries {
    set x [expr {($index % $columns) * $column_width}]
    set y [expr {$top - ($index / $columns + 1) * $row_height}]
    puts $channel "box $layer $x $y [expr {$x + 4.5}] [expr {$y + 4.5}]"
    puts $channel "text legend 4.5 0 [expr {$x + 6.5}] $y $label"
    incr index
  }
}

proc picture_draw {drawing picture} {
  file mkdir [file dirname $picture]
  file delete $picture
  exec klayout -zz -r scripts/draw_picture.py \
    -rd drawing=$drawing -rd picture=$picture -rd width=1600 >@ stdout 2>@ stderr
  if {![file exists $picture]} {
    error "no picture written to $picture"
  }
}
