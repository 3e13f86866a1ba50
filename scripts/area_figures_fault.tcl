# Bad input for the area figures: a copy with every third standard cell swapped to its SLVT twin
source flow/config.tcl
set report_name area_figures_fault
source scripts/figures.tcl

set database [database_to_measure]
read_db $database
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set swapped 0
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr total
  if {$total % 3 || ![regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
if {!$swapped} {
  error "no cell of $database has an SLVT twin"
}
puts "FAULT $swapped of $total standard cells swapped to SLVT"

file mkdir $checks_dir/fault
write_db $checks_dir/fault/area_slvt.odb
