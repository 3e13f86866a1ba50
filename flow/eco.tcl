# Hold repair on the routed design in one mode, with extracted parasitics
#
# Runs after the Vt-swap ECO (flow/eco_vt.tcl), which closes setup and
# shift hold on scan-only cells without touching a wire, for what those
# swaps cannot reach: a functional path whose only cells also carry setup
# paths, or a scan step from one flop's output straight to the next one's
# scan input. The routed database of the second clock design (build of
# commit eb9ddd1) kept 12 functional endpoints under 0 ps at FF (worst
# -7.3 ps, on steps between leaves whose branch net's far end arrives about
# 50 ps after its near end) and 4 in shift (worst -12.4 ps, between taps).
#
# One round for each mode: the functional round reads route_vt.odb and
# writes route_eco_func.odb, the shift round reads that and writes
# route_eco_shift.odb. The sign-off's port budgets refuse a second mode's
# input delays in one session, so each mode gets a session of its own.
# Only new hold buffers move: every other cell is locked while they are
# legalized, and only the nets on their pins lose their wires. A third
# session (FLOW_MODE=route) routes the nets that both rounds left without
# wires and writes route_eco.odb: the detailed router, run in the shift
# round's own session after its repair, stopped on a segmentation fault
# while reading the design, twice, and read the same database without
# fault once it was written and opened again.
set flow_corners {slow fast}
source flow/open.tcl
set mode $::env(FLOW_MODE)
set rounds {func {route_vt route_eco_func} shift {route_eco_func route_eco_shift} route {route_eco_shift route_eco}
  fix1 {route_eco route_fix1} fix2 {route_fix1 route_fix}}
if {$mode eq "fix"} {
  set mode fix$::env(FLOW_FIX_ROUND)
}
lassign [dict get $rounds $mode] input output
open_stage $input
set block [ord::get_db_block]
# Fourteen threads, as in the detailed route stage: the route session of
# release 1.3's trial build ran on eight for 5,411 s and peaked at 22,414
# MiB
set_thread_count 14

# Repair rounds on the routed result (FLOW_MODE=fix, FLOW_FIX_ROUND 1 and
# 2, each a session of its own, since the router crashed once in a session
# that had edited the design ahead of it). Each round takes the previous
# route's violation report, removes the wires of every net that it names
# (supply nets keep theirs), gives those nets new guides and routes them
# again; a round whose input has no violation writes the database as it
# is. The router's later passes rework the wires that they find in place,
# and a short that outlasts them can clear once its nets are routed anew
# (run record Release 1.3 build).
if {[string match fix* $mode]} {
  set round [string index $mode end]
  set drc_report $build_dir/reports/[expr {$round == 1 ? "eco_drc.rpt" : "fix1_drc.rpt"}]
  if {![file exists $drc_report]} {
    error "no violation report $drc_report of the route ahead of fix round $round"
  }
  set file [open $drc_report]
  set text [read $file]
  close $file
  set violations [regexp -all {violation type:} $text]
  set violation_nets {}
  foreach {- net_name} [regexp -all -inline {net:(\S+)} $text] {
    dict set violation_nets $net_name 1
  }
  if {$violations > 0 && [dict size $violation_nets] == 0} {
    error "$drc_report lists $violations violations and names no net"
  }
  if {$violations == 0 && [string first "net:" $text] >= 0} {
    error "$drc_report names nets in no violation this script reads"
  }
  puts "ECO $mode: $violations violations in $drc_report, on [dict size $violation_nets] nets"
  if {$violations == 0} {
    write_db $build_dir/$output.odb
    file copy -force $drc_report $build_dir/reports/${mode}_drc.rpt
    puts "ECO $mode: no violation, the routed wires stand"
    exit 0
  }
  global_route -start_incremental
  set cleared 0
  foreach net_name [dict keys $violation_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "net $net_name of $drc_report is not in $input.odb"
    }
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO $mode: wires of $cleared nets removed"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build_dir/reports/${mode}_drc.rpt -verbose 1 -droute_end_iter 16
  puts "ECO $mode: [drt::detailed_route_num_drvs] violations after detailed route"
  set routed [design_is_routed -verbose]
  puts "ECO $mode: [expr {$routed ? "every net routed" : "unrouted nets"}]"
  global_connect
  write_db $build_dir/$output.odb
  if {!$routed} {
    error "the design has unrouted nets"
  }
  exit 0
}

# Detailed route of the nets that the two rounds left without wires, with
# the router's own checks; a design with every net routed keeps its wires.
# The shift mode's timing of the result follows, on fresh parasitics.
if {$mode eq "route"} {
  file mkdir $build_dir/reports
  # Pins that this session's router found without an access point
  # (DRT-1231) on nets that the rounds did not touch, one "cell pin" a line
  # in flow/eco_access_pins.txt, "*" for every pin of the cell. Their nets lose their wires and get new
  # guides, so that the router connects the pins afresh.
  set file [open flow/eco_access_pins.txt]
  set access_pins {}
  while {[gets $file line] >= 0} {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend access_pins [split [string trim $line]]
    }
  }
  close $file
  global_route -start_incremental
  foreach entry $access_pins {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no cell $inst_name of flow/eco_access_pins.txt in $input.odb"
    }
    set iterms [expr {$pin_name eq "*" ? [$inst getITerms] : [list [$inst findITerm $pin_name]]}]
    set cleared 0
    foreach iterm $iterms {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "ECO $mode: wires of $cleared nets removed, on $inst_name/$pin_name"
  }
  global_route -end_incremental -allow_congestion
  if {![design_is_routed]} {
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1 -droute_end_iter 16
    puts "ECO $mode: [drt::detailed_route_num_drvs] violations after detailed route"
  } else {
    puts "ECO $mode: no net without wires, the routed wires stand"
  }
  set routed [design_is_routed -verbose]
  puts "ECO $mode: [expr {$routed ? "every net routed" : "unrouted nets"}]"
  global_connect
  write_db $build_dir/$output.odb
  if {!$routed} {
    error "the design has unrouted nets"
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$output.spef
  foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/$output.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/shift.sdc
  set_propagated_clock [all_clocks]
  report_clock_timing_summary eco_$mode-after-shift
  report_check_types -max_slew -max_capacitance
  # The route session ends here; the rest of the script is the repair
  # rounds (a top-level return is refused in a script that OpenROAD runs)
  exit 0
}

# Parasitics of the routed wires, at both corners. The input's parasitics
# come from flow/extract.tcl, run in a session of its own ahead of this one:
# OpenRCX orders the wires of the database that it extracts and drops the
# router's patch shapes, so a session that extracts must not write the
# database; the route session extracts only after it has written its own.
set input_spef $build_dir/${input}_extracted.spef
if {![file exists $input_spef]} {
  error "no SPEF of $input.odb: run flow/extract.tcl with FLOW_EXTRACT=$input first"
}
foreach corner $flow_corners {
  read_spef -corner $corner $input_spef
}

# The sign-off's constraints of this mode, as they stand
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
report_clock_timing_summary eco_$mode-before
report_check_types -max_slew -max_capacitance

# Where every cell stands, its master and the net on each of its pins, so
# that the wires of every net whose pins change can go
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $pins]
}
set states {}
foreach inst [$block getInsts] {
  dict set states [$inst getName] [cell_state $inst]
}

# Hold buffers, then legal places for them. The cells that were there are
# locked while the legalizer runs, so that only new and resized cells move
# and the wires of the rest stand.
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Functional round: every clock net that flow/eco_slew.tcl found with a
# register clock pin over its slew target at TT is split. A buffer at the
# centre of the late pins takes them and every other load of the net within
# clock_split_radius of that centre, so that neither part keeps the long
# wire. The buffer delays its registers' clock by about its own delay; the
# hold repair below runs on the new arrivals, and setup is reported after.
set clock_split_buffer BUFx6f_ASAP7_75t_SL
set clock_split_radius 10.0
if {$mode eq "func"} {
  set slew_list $build_dir/${input}_clock_slew.txt
  if {![file exists $slew_list]} {
    error "no clock-pin slew list $slew_list: run flow/eco_slew.tcl with FLOW_EXTRACT=$input first"
  }
  set late {}
  set file [open $slew_list]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 3 || ![regexp {^(.*)/([^/]+)$} [lindex $line 0] -> inst_name pin_name]} {
      close $file
      error "line not understood in $slew_list: $line"
    }
    dict lappend late [lindex $line 2] [list $inst_name $pin_name]
  }
  close $file
  set split 0
  set moved_loads 0
  dict for {net_name pins} $late {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name in $input.odb"
    }
    set x 0.0
    set y 0.0
    foreach entry $pins {
      set inst [$block findInst [lindex $entry 0]]
      if {$inst eq "NULL"} {
        error "no cell [lindex $entry 0] in $input.odb"
      }
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix / 1000.0}]
      set y [expr {$y + $iy / 1000.0}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [$inst getLocation] ix iy
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set is_late [expr {[lsearch -exact $pins [list [$inst getName] [[$iterm getMTerm] getName]]] >= 0}]
      if {$is_late || abs($ix / 1000.0 - $x) + abs($iy / 1000.0 - $y) <= $clock_split_radius} {
        lappend loads [sta::find_pin $name]
      }
    }
    insert_buffer -buffer_cell $clock_split_buffer -net $net_name -load_pins $loads \
      -location [list $x $y] -buffer_name clkslew_$split -net_name clkslew_${split}_net
    puts [format "ECO func: clock net %s split at (%.1f, %.1f) um, %d of its loads on clkslew_%d" \
      $net_name $x $y [llength $loads] $split]
    incr split
    incr moved_loads [llength $loads]
  }
  puts "ECO func: $split clock nets split for slew, $moved_loads loads moved"
  report_clock_timing_summary eco_$mode-after-split
}

# Shift: the scan inputs' minimum input delay is tightened by 15 ps in
# this session only, as in the shift round at global route (flow/route_shift.tcl)
if {$mode eq "shift"} {
  set_input_delay {*}[at_mean_arrival scan_clk] -min -15.0 [get_ports {scan_in[*]}]
}
# The margin over the mode's own uncertainty: the sign-off reads the same
# extraction rules, so a few picoseconds cover the difference in its
# parasitics; the buffer count is capped at 1% of the cells. The route
# session that follows both rounds moves hold by a few picoseconds, since
# it routes their buffers' nets (run record Release 1.3 build: from 5 ps to
# -0.3 ps on a scan step), so the shift round, whose buffers delay no
# functional path, repairs to 10 ps
set eco_hold_margin [expr {$mode eq "shift" ? 10 : 5}]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -slack_max $eco_hold_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO $mode: [llength $locked] placed cells locked, [expr {[llength [$block getInsts]] - [dict size $masters]}] new"
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    dict incr added "[regsub {\d+$} [$inst getName] N] [[$inst getMaster] getName]"
  }
}
puts "ECO $mode: new cells by name and master: $added"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
report_checks -path_delay min -group_path_count 3 -format end

# Wires of every net on a new or moved cell are removed, and the global
# router gives those nets new guides
# (a resized cell's pins stand elsewhere, and a swapped pin or a removed
# buffer changes the nets of cells that stay), and the global router gives
# those nets new guides
set rewired {}
set moved 0
set moved_masters {}
set moved_status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if {[dict exists $states $name]} {
    set before [dict get $states $name]
    dict unset states $name
    if {$before eq $state} {
      continue
    }
    dict incr moved_masters [[$inst getMaster] getName]
    dict incr moved_status [$inst getPlacementStatus]
    foreach net_name [lindex $before 2] {
      dict set rewired $net_name 1
    }
  }
  incr moved
  foreach net_name [lindex $state 2] {
    dict set rewired $net_name 1
  }
}
# Cells that the repair removed
dict for {name state} $states {
  incr moved
  foreach net_name [lindex $state 2] {
    dict set rewired $net_name 1
  }
}
# Nets that the detailed route left in a violation lose their wires in the
# functional round too, so that the route session routes them afresh on new
# guides; left in place, its router starts again from the same stuck wires
if {$mode eq "func"} {
  set drc_report $build_dir/reports/route_drc.rpt
  if {![file exists $drc_report]} {
    error "no report of the detailed route's violations, $drc_report"
  }
  set file [open $drc_report]
  set violation_nets {}
  foreach {- net_name} [regexp -all -inline {net:(\S+)} [read $file]] {
    dict set violation_nets $net_name 1
  }
  close $file
  foreach net_name [dict keys $violation_nets] {
    if {[$block findNet $net_name] eq "NULL"} {
      error "net $net_name of $drc_report is not in $input.odb"
    }
    dict set rewired $net_name 1
  }
  puts "ECO $mode: [dict size $violation_nets] nets in the detailed route's violations routed again"
}
set rewired_nets 0
foreach net_name [dict keys $rewired] {
  if {$net_name eq ""} {
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  incr rewired_nets
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The hold buffers crowd the FIFO channel, where the macros' inputs need
# them, and the global router leaves some overflow there; the detailed
# router clears it, and its violations are counted below
global_route -end_incremental -allow_congestion
puts "ECO $mode: $moved cells new, changed or removed, $rewired_nets nets routed again"
puts "ECO $mode: placed cells moved, resized or on new nets, by status: $moved_status"
puts "ECO $mode: placed cells moved, resized or on new nets, by master: [lrange [lsort -stride 2 -index 1 -integer -decreasing $moved_masters] 0 19]"

# Both rounds leave the nets of their new and moved cells to the route
# session, since the router takes about half an hour over the whole block
# however few nets changed
global_connect
write_db $build_dir/$output.odb
puts "ECO $mode: nets of new and moved cells left to the route session"
