# Bad input for the floorplan check: a copy of the placed design with one value macro flipped
source flow/open.tcl
open_stage place

set inst [find_instance "g_bank[5].u_bank.u_value_1.u_macro"]
set box [$inst getBBox]
set left [$box xMin]
set bottom [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setLocation $left $bottom
$inst setPlacementStatus FIRM

file mkdir $build_dir/fault
write_db $build_dir/fault/place_flipped.odb
