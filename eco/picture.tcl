# Routed layout of the ECO with its new and changed cells marked
source flow/config.tcl
set database [expr {[info exists ::env(ECO_PICTURE_DB)] ? $::env(ECO_PICTURE_DB) : "$build_dir/final.odb"}]
set picture [expr {[info exists ::env(ECO_PICTURE)] ? $::env(ECO_PICTURE) : "$build_dir/layout_route_1.3_eco.png"}]
set eco_prefix eco13_
read_db $database
set block [ord::get_db_block]

gui::set_display_controls "Layers/*" visible false
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# New cells and their nets in the first highlight group (green), the
# release's cells that the repair changed in the second (yellow). A cell is a
# pixel or two at this scale, so the new nets' wires carry most of the mark.
set changed {}
set changes $build_dir/repair_changes.txt
if {[file exists $changes]} {
  set file [open $changes]
  while {[gets $file line] >= 0} {
    dict set changed [lindex $line 0] 1
  }
  close $file
}
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $eco_prefix* $name]} {
    gui::highlight_inst $name 0
    incr new_cells
  } elseif {[dict exists $changed $name]} {
    gui::highlight_inst $name 1
    incr changed_cells
  }
}
set new_nets 0
foreach net [$block getNets] {
  if {[string match $eco_prefix* [$net getName]]} {
    gui::highlight_net [$net getName] 0
    incr new_nets
  }
}
puts "PICTURE $new_cells new cells, $new_nets new nets and $changed_cells changed cells marked"

set die [$block getDieArea]
set area {}
foreach dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}
file delete $picture
save_image -area $area -width 1200 [file normalize $picture]
if {![file exists $picture]} {
  error "no image written to $picture"
}
puts "PICTURE $picture"
