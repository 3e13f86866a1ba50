# Netlist and chain lengths of a placed or routed database, for the shift simulation
source flow/config.tcl

set database $::env(SCAN_SIM_DB)
set out_dir $::env(SCAN_SIM_OUT)
read_db $database
set block [ord::get_db_block]

# Trace each chain back from its output port, through scan flops, lockup latches and buffers
set chain_file [open $out_dir/chains.txt w]
puts $chain_file "# chain flops latches inversions, traced in $database"
set chained_flops 0
for {set number 0} {$number < $scan_chains} {incr number} {
  set port [$block findBTerm "scan_out\[$number\]"]
  if {$port eq "NULL"} {
    error "no port scan_out\[$number\]"
  }
  set input_port [$block findBTerm "scan_in\[$number\]"]
  if {$input_port eq "NULL"} {
    error "no port scan_in\[$number\]"
  }
  set chain_input [$input_port getNet]
  set net [$port getNet]
  set flops 0
  set chain_flops($number) {}
  set latches 0
  set inversions 0
  set steps 0
  while {$net ne $chain_input} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "chain $number: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      SDFH* {
        incr flops
        lappend chain_flops($number) $inst
        incr inversions
        set input SI
      }
      DLL* -
      DHL* {
        incr latches
        set input D
      }
      BUF* -
      HB* {
        set input A
      }
      INV* {
        incr inversions
        set input A
      }
      default {
        error "chain $number: [$inst getName] ($master) is not a scan cell, latch or buffer"
      }
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      error "chain $number: [$inst getName] has no $input net"
    }
    if {[incr steps] > 100000} {
      error "chain $number does not reach scan_in\[$number\]"
    }
  }
  puts $chain_file "$number $flops $latches $inversions"
  incr chained_flops $flops
}
close $chain_file

# Every scan flop of the block must sit on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained_flops != $scan_flops} {
  error "$chained_flops flops on the chains, $scan_flops scan flops in the block"
}
puts "SCAN_SIM $scan_chains chains hold all $scan_flops scan flops"

# Bad input: a flop in the middle of chain 3 takes its scan input from ahead of its neighbour,
# so the neighbour drops out of the chain
if {$::env(SCAN_SIM_FAULT) eq "1"} {
  set flops $chain_flops(3)
  set middle [expr {[llength $flops] / 2}]
  set victim [lindex $flops $middle]
  set skipped [lindex $flops [expr {$middle + 1}]]
  set bypass [[$skipped findITerm SI] getNet]
  [$victim findITerm SI] disconnect
  [$victim findITerm SI] connect $bypass
  puts "SCAN_SIM bad input: [$victim getName] takes SI from net [$bypass getName], so [$skipped getName] leaves chain 3"
}

# Physical-only cells have no function and no model
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out_dir/netlist.v
