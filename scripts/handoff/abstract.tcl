# Abstract LEF of the routed block and its pin map
source scripts/handoff/common.tcl
read_db $handoff_db
set block [ord::get_db_block]
set abstract_dir $handoff_dir/abstract
file mkdir $abstract_dir

# Each layer that the block uses is blocked whole. The block routes on
# every layer up to M7, so nothing can pass over it, and the exact shapes
# would make a file of tens of megabytes.
set lef $abstract_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef.raw
set file [open $lef.raw]
set text [read $file]
close $file
file delete $lef.raw
set file [open $lef w]
puts $file "# $handoff_header (scripts/handoff/abstract.tcl) from [database_line]"
puts -nonewline $file $text
close $file

# Pin map: edge, layer and span of each port, by bus
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] >= [$die yMax] && [$box yMin] <= [$die yMin]} {
        set edge strap
        set position $x
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set position $x
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set position $x
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
        set position $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set position $y
      } else {
        set edge inside
        set position $x
      }
      set bus [regsub {\[\d+\]$} $name {}]
      dict lappend pins [list $bus $edge $layer [$bterm getSigType]] $position
    }
  }
}
set lines [list "# $handoff_header (scripts/handoff/abstract.tcl) from [database_line]" \
  "# Pin shapes by bus, edge and layer; span along the edge in um from the die's south-west corner" \
  [format "%-16s %-6s %-6s %-7s %6s %10s %10s" bus edge layer type shapes from to]]
foreach key [lsort [dict keys $pins]] {
  lassign $key bus edge layer type
  set positions [dict get $pins $key]
  lappend lines [format "%-16s %-6s %-6s %-7s %6d %10.3f %10.3f" $bus $edge $layer $type [llength $positions] \
    [expr {double([tcl::mathfunc::min {*}$positions]) / $micron}] [expr {double([tcl::mathfunc::max {*}$positions]) / $micron}]]
}
write_lines $abstract_dir/pins.txt $lines
puts [join $lines \n]
