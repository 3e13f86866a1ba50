# Bad input for the clock wire check: a copy with an 80-um run of M3 added
# to the longest branch net
source flow/config.tcl
set report_name clock_wires_fault
source scripts/figures.tcl

set database [database_to_measure]
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set longest ""
foreach net [$block getNets] {
  if {[string match clkbranch_*_net [$net getName]] && [$net getWire] ne "NULL" &&
      ($longest eq "" || [[$net getWire] getLength] > [[$longest getWire] getLength])} {
    set longest $net
  }
}
if {$longest eq ""} {
  error "no routed branch net in $database"
}

# The run starts at the branch buffer and heads for the far edge
set driver [[$longest getFirstOutput] getInst]
lassign [$driver getLocation] x y
set length [expr {80 * $micron}]
if {$y > [[$block getDieArea] dy] / 2} {
  set length [expr {-$length}]
}
set encoder [odb::dbWireEncoder]
$encoder append [$longest getWire]
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + $length}]
$encoder end
puts "FAULT 80 um of M3 added to [$longest getName]"

file mkdir $checks_dir/fault
write_db $checks_dir/fault/clock_wires_m3.odb
