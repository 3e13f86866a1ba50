# Bad input for the clock figures: a copy of the tree with its most loaded
# core_clk leaf buffer (the latest of those) made very weak
source flow/config.tcl
set report_name clock_figures_fault
source scripts/figures.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
suppress_message STA 1212
set weak_master HB1xp67_ASAP7_75t_$vt_tag

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
set database [database_to_measure]
read_db $database
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
# The parasitics that the measurement of the tree as it is reads: the final
# database's extracted SPEF, else placement estimates. The faulty copy is
# measured on the same SPEF (mk/checks.mk), so that only the weak buffer
# differs between the two.
if {$database eq "$build_dir/final.odb" && [file exists $build_dir/final.spef]} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}
# Build the timing graph before pins are queried
sta::find_timing
set block [ord::get_db_block]

# Leaf buffers of the core tree: buffers that drive register clock pins,
# found by walking down from every core_clk select (the west one and the
# seven tap selects) through buffers and clock gates
set nets {}
foreach mux [$block getInsts] {
  if {![string match "[lindex $clock_muxes 0].u_mux*" [$mux getName]]} {
    continue
  }
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
}
if {![llength $nets]} {
  error "no core_clk select [lindex $clock_muxes 0].u_mux*"
}
set leaves {}
set leaf_registers {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      incr registers
    } elseif {[string match BUF* $master] || [string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set driver [$net getFirstOutput]
  if {$registers && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [$driver getInst]
    dict set leaf_registers [$driver getInst] $registers
  }
}
if {![llength $leaves]} {
  error "no buffer drives core_clk registers in $database: no clock tree to weaken"
}

# The leaf that drives the most register clock pins, and the latest of
# those: a weak buffer there delays the most registers by the most. The
# latest leaf alone can drive a single pin, and a weak buffer there moves
# the latest arrival by a few ps only.
set chosen ""
set chosen_arrival 0.0
set chosen_registers 0
foreach leaf $leaves {
  set arrival [get_property [get_pins [$leaf getName]/Y] arrival_max_rise]
  set registers [dict get $leaf_registers $leaf]
  if {$chosen eq "" || $registers > $chosen_registers ||
      ($registers == $chosen_registers && $arrival > $chosen_arrival)} {
    set chosen $leaf
    set chosen_arrival $arrival
    set chosen_registers $registers
  }
}

set old_master [[$chosen getMaster] getName]
$chosen swapMaster [[ord::get_db] findMaster $weak_master]
puts [format "FAULT %s: %s made %s, %d register clock pins, output arrival %.1f ps, of %d leaf buffers" \
  [$chosen getName] $old_master $weak_master $chosen_registers $chosen_arrival [llength $leaves]]

file mkdir $checks_dir/fault
write_db $checks_dir/fault/clock_weak_buffer.odb
