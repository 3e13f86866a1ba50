# Applies the Vt swaps that flow/eco_vt.tcl listed to the routed database,
# in a session that does not extract, so that the router's wires and patch
# shapes are written as they are
source flow/open.tcl
open_stage route
set block [ord::get_db_block]
set list [open $build_dir/route_vt_swaps.txt]
set swapped 0
while {[gets $list line] >= 0} {
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "no cell $name of $old in route.odb"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  incr swapped
}
close $list
puts "ECO vt: $swapped cells swapped in route_vt.odb"
write_db $build_dir/route_vt.odb
