# Register clock-pin slew at the typical corner on the routed design
#
# The specification limits the slew at every register's clock pin to 60 ps
# at TT, which the flow's two corners (SS and FF) do not show directly, so
# this session reads the typical Liberty alone, the routed database that
# FLOW_EXTRACT names and the parasitics that flow/extract.tcl wrote for it,
# and lists every register clock pin over the target with its slew and net.
# The functional round of the hold ECO (flow/eco.tcl) splits those nets.
#
# On the routed second clock design (build of commit eb9ddd1) three pins
# missed the limit at TT in the sign-off (67.3 ps worst), at the far ends of
# two clock gate clones' nets and of one leaf net that span 25 to 34 um,
# where the same pins read 62.5 ps at FF and 79.1 ps at SS: the wire, not
# the driver, sets their slew. The target leaves 5 ps for the difference
# between this extraction and the sign-off's.
source flow/config.tcl
set stage $::env(FLOW_EXTRACT)
set clock_slew_target 55.0

set typical_libs {}
foreach {tag vt} $vt_names {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $liberty_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]]
    if {![llength $files]} {
      error "no typical Liberty of $group $vt in $liberty_dir"
    }
    lappend typical_libs [lindex $files 0]
  }
}
foreach lib [concat $typical_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
set spef $build_dir/${stage}_extracted.spef
if {![file exists $spef]} {
  error "no SPEF of $stage.odb: run flow/extract.tcl with FLOW_EXTRACT=$stage first"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Registers are the sequential standard cells other than the clock gates
# (the macros are left out); their clock pins are the pins of signal type
# CLOCK
set block [ord::get_db_block]
set pins 0
set over {}
set worst 0.0
set worst_pin ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no timing pin $name"
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "no slew at $name"
    }
    incr pins
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $clock_slew_target} {
      lappend over [list $name $slew [[$iterm getNet] getName]]
    }
  }
}
if {!$pins} {
  error "no register clock pin in $stage.odb"
}
set list [open $build_dir/${stage}_clock_slew.txt w]
foreach entry $over {
  puts $list $entry
}
close $list
puts [format "ECO clock slew at TT: %d of %d register clock pins over %.1f ps, worst %.1f ps at %s" \
  [llength $over] $pins $clock_slew_target $worst $worst_pin]
