# Shift-mode hold on the routed design by Vt swaps alone
#
# Runs after flow/eco_vt.tcl, in a session of its own, since OpenSTA takes
# the port budgets of one mode only in a session. The setup swaps that
# eco_vt.tcl listed are applied here in memory, the routed design is
# extracted, and the shift mode is timed at both corners. On each shift
# path that holds by less than the target at the fast corner, every cell
# that serves the scan path alone (its loads are scan-data pins or other
# such cells: the scan-in port buffers and the hold buffers ahead of a scan
# flop) is swapped for its twin of the next slower threshold voltage, SLVT
# to LVT and LVT to RVT. The flavours share one layout, so no wire changes;
# since these cells carry no functional path, functional timing is not
# touched. The combined list is written back to build/flow/route_vt_swaps.txt
# for flow/eco_vt_apply.tcl, and this session writes no database (OpenRCX
# drops the router's patch shapes of the database that it extracts).
#
# The target: the sign-off of the flow at commit 23b7d55 read a shift hold
# miss of 8.2 ps at FF on the path from scan_in[2], where this flow's
# extraction read +2.2 ps, so the target is 12 ps at the fast corner.
set flow_corners {slow fast}
source flow/open.tcl
open_stage route
set block [ord::get_db_block]
set hold_target 12.0

# The setup swaps of the functional session
set swaps {}
set list [open $build_dir/route_vt_swaps.txt]
while {[gets $list line] >= 0} {
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "no cell $name of $old in route.odb"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  dict set swaps $name [list $old $new]
}
close $list
puts "ECO vt hold: [dict size $swaps] setup swaps applied in this session"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_vt_hold.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/route_vt_hold.spef
}
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
report_clock_timing_summary eco_vt_hold-before

# A cell serves the scan path alone when it is combinational with one
# output, and each load of that output is a scan-data pin or such a cell
proc scan_only {inst {depth 0}} {
  global scan_only_memo
  set name [$inst getName]
  if {[info exists scan_only_memo($name)]} {
    return $scan_only_memo($name)
  }
  set result 0
  set master [$inst getMaster]
  if {![$master isSequential] && [$master getType] eq "CORE" && $depth < 8} {
    set outputs [lmap it [$inst getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}]
    if {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      set result 1
      foreach load [[[lindex $outputs 0] getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set other [$load getInst]
        if {[[$other getMaster] isSequential]} {
          if {[[$load getMTerm] getName] ne "SI"} {
            set result 0
            break
          }
        } elseif {![scan_only $other [expr {$depth + 1}]]} {
          set result 0
          break
        }
      }
      if {$result && [llength [[[lindex $outputs 0] getNet] getBTerms]]} {
        set result 0
      }
    }
  }
  set scan_only_memo($name) $result
  return $result
}

set slower {SL L L R}
set added 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set changed 0
  set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $hold_target -sort_by_slack -corner fast]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""
          || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![scan_only $inst]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
        continue
      }
      set to [dict get $slower $vt]
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      set name [$inst getName]
      if {[dict exists $swaps $name]} {
        set old [lindex [dict get $swaps $name] 0]
      } else {
        set old $master
      }
      if {$old eq [$twin getName]} {
        dict unset swaps $name
      } else {
        dict set swaps $name [list $old [$twin getName]]
      }
      incr changed
      incr added
    }
  }
  set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "ECO vt hold pass %d: %d shift endpoints under %.1f ps at the fast corner, %d cells swapped, shift hold wns %.1f ps" \
    $pass [llength $ends] $hold_target $changed $whs]
  if {!$changed || $whs >= $hold_target} {
    break
  }
}
puts "ECO vt hold: $added swaps to a slower Vt on scan-only cells"
report_clock_timing_summary eco_vt_hold-after-shift
report_checks -path_delay min -group_path_count 3 -format end -corner fast

set list [open $build_dir/route_vt_swaps.txt w]
dict for {name masters} $swaps {
  puts $list [list $name {*}$masters]
}
close $list
