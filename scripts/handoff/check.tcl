# Every hand-off view present, not empty, and holding what it should
set handoff_dir [lindex $argv 0]
set design mullite_tsm
set corners {ss tt ff}
set modes {func shift}

# View, then a pattern that must occur in it ("" for binary files)
set views [list \
  gds/$design.gds "" \
  gds/$design.gds.sha256 {^[0-9a-f]{64}  } \
  netlist/$design.v "^module $design" \
  netlist/${design}_logic.v "^module $design" \
  constraints/clock_insertion.txt {^func +core_clk +SS } \
  abstract/$design.lef "^MACRO $design" \
  abstract/pins.txt {^VDD +strap +M7 } \
  hold/hold_report.txt {^func +SS } \
  work/area_figures.txt {^FIGURE hold_buffer_area_pct }]
foreach mode $modes {
  lappend views constraints/$mode.sdc {^create_clock }
  foreach corner $corners {
    lappend views hold/paths_${mode}_$corner.txt {^Startpoint: }
  }
}
foreach corner $corners {
  lappend views liberty/${design}_$corner.lib "^ *cell ?\\(\"?$design\"?\\)" \
    spef/${design}_$corner.spef {^\*D_NET } spef/${design}_$corner.spef.source {.}
}

proc contains {path pattern} {
  return [expr {[catch {exec grep -q -m 1 -E -- $pattern $path}] == 0}]
}

set failures {}
foreach {view pattern} $views {
  set path $handoff_dir/$view
  if {![file exists $path]} {
    lappend failures "$view: missing"
  } elseif {[file size $path] == 0} {
    lappend failures "$view: empty"
  } elseif {$pattern ne "" && ![contains $path $pattern]} {
    lappend failures "$view: no line matching '$pattern'"
  }
}

# Contents that a pattern alone does not show
proc count {path pattern} {
  if {[catch {exec grep -c -E -- $pattern $path} found]} {
    return 0
  }
  return $found
}
set lef $handoff_dir/abstract/$design.lef
if {[file exists $lef]} {
  foreach supply {VDD VSS} {
    if {![regexp "PIN $supply\\s.*?USE (POWER|GROUND) ;\\s+PORT\\s+LAYER M7 ;" [exec grep -A 6 "^  PIN $supply\$" $lef]]} {
      lappend failures "abstract/$design.lef: no M7 shapes on $supply"
    }
  }
  if {![contains $lef {^  OBS}]} {
    lappend failures "abstract/$design.lef: no routing blockages"
  }
}
set logic $handoff_dir/netlist/${design}_logic.v
if {[file exists $logic] && [count $logic {^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* }] > 0} {
  lappend failures "netlist/${design}_logic.v: physical-only cells left in"
}
set report $handoff_dir/hold/hold_report.txt
if {[file exists $report]} {
  set rows [count $report {^(func|shift) +(SS|TT|FF) +-?[0-9.]+ +-?[0-9.]+ +[0-9]+ +[0-9]+$}]
  if {$rows != [llength $modes] * [llength $corners]} {
    lappend failures "hold/hold_report.txt: $rows of [expr {[llength $modes] * [llength $corners]}] mode and corner rows"
  }
}
set gds $handoff_dir/gds/$design.gds
if {[file exists $gds] && [file exists $gds.sha256]} {
  set recorded [lindex [exec cat $gds.sha256] 0]
  if {$recorded ne [lindex [exec sha256sum $gds] 0]} {
    lappend failures "gds/$design.gds: SHA-256 differs from gds/$design.gds.sha256"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "HANDOFF FAIL $failure"
  }
  puts "HANDOFF FAIL [llength $failures] of the views missing, empty or incomplete in $handoff_dir"
  exit 1
}
puts "HANDOFF views complete: [expr {[llength $views] / 2}] files in $handoff_dir"
