# Scan flop swap: every flop becomes its SDFH twin with SE on scan_en
source flow/open.tcl
open_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Clock gates must already take scan_en on SE
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "clock gate [$inst getName] has SE off scan_en"
    }
  }
}

# ASAP7 has no SDFH with a Q output or a reset, so only DFFHQN flops can be
# swapped. The twin has two more pins, which dbInst swapMaster refuses, so
# each flop is rebuilt under its own name.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend flops $inst
  }
}
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    error "$name is a $master_name, which has no scan twin"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "SCAN $swapped flops swapped for scan twins"

write_db $build_dir/scan.odb
