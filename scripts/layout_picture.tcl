# Picture of the placed layout, drawn by the OpenROAD GUI without a display
source flow/config.tcl
set database [expr {[info exists ::env(FLOW_PICTURE_DB)] ? $::env(FLOW_PICTURE_DB) : "$build_dir/place.odb"}]
set picture [expr {[info exists ::env(FLOW_PICTURE)] ? $::env(FLOW_PICTURE) : "$build_dir/layout_place.png"}]
read_db $database

# Macro pins and obstructions on M4, and the M7 straps of the power grid.
# The M1 and M2 rails and the M5 and M6 straps are too dense at this scale,
# so they are left out.
# A routed database shows its signal layers instead (FLOW_PICTURE_LAYERS).
set layers [expr {[info exists ::env(FLOW_PICTURE_LAYERS)] ? $::env(FLOW_PICTURE_LAYERS) : {M4 M7}}]
gui::set_display_controls "Layers/*" visible false
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# Standard cells as placement density on a 2 um grid. The viewer skips
# instances smaller than a few pixels, so single cells would not show.
gui::set_heatmap Placement GridX 2.0
gui::set_heatmap Placement GridY 2.0
gui::set_heatmap Placement Alpha 140
gui::set_heatmap Placement ShowLegend 0
gui::set_heatmap Placement rebuild
if {![info exists ::env(FLOW_PICTURE_LAYERS)]} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# Whole die, 1200 pixels wide. The area must be given: without it the
# offscreen viewer has no size and writes no image.
set block [ord::get_db_block]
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
