# Final netlist, with and without the physical-only cells
source scripts/handoff/common.tcl
read_db $handoff_db
set block [ord::get_db_block]
set netlist_dir $handoff_dir/netlist
file mkdir $netlist_dir

# Taps, fill, decap, endcaps and diodes have no logic
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type] ||
        [string match DECAP* [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
set physical 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_cells} {
    incr physical
  }
}
puts "HANDOFF netlist: [llength [$block getInsts]] instances, $physical of them physical-only"

write_verilog $netlist_dir/$design.v
write_verilog -remove_cells $physical_cells $netlist_dir/${design}_logic.v
