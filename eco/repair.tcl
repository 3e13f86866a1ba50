# Setup and hold of the changed logic in one mode, by Vt swaps and sizing
source flow/config.tcl
# Typical Liberty, as flow/eco_slew.tcl picks it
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
set flow_corners {slow typical fast}
source flow/open.tcl
set_thread_count $::env(ECO_THREADS)
set mode $::env(ECO_MODE)
set stage [expr {[info exists ::env(ECO_TIMING)] ? $::env(ECO_TIMING) : "route"}]
open_stage $stage
set block [ord::get_db_block]
set eco_prefix eco13_

# Parasitics from flow/extract.tcl, which runs in a session of its own:
# OpenRCX drops the router's patch shapes from a database that it extracts,
# so this session writes only its list of changes and eco/apply.tcl applies
# them. With ECO_TIMING=repair the session reports the repaired database.
set spef $build_dir/${stage}_extracted.spef
if {![file exists $spef]} {
  error "no SPEF of $stage.odb: run flow/extract.tcl with FLOW_EXTRACT=$stage first"
}
foreach corner $flow_corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The margins of the release's routed ECO (flow/eco.tcl, flow/config.tcl)
set hold_margin 5.0
set changes_file $build_dir/repair_changes.txt

# Worst slack of the whole design and of the changed logic, and the
# endpoints under 0, by corner
proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  return [format %+.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}
proc report_corners {label} {
  foreach corner $::flow_corners {
    set line [format "ECO timing %s %s %s" $::mode $label $corner]
    foreach check {max min} {
      set slack [worst_slack -path_delay $check -corner $corner]
      set changed [worst_slack -path_delay $check -corner $corner -through $::touched_nets]
      set violators [llength [find_timing_paths -path_delay $check -corner $corner -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max 0]]
      append line [format ", %s %s ps, changed logic %s ps, %d endpoints under 0" \
        [expr {$check eq "max" ? "setup" : "hold"}] $slack $changed $violators]
    }
    puts $line
  }
}

# Endpoints under 0 in either check at any corner, by name
proc failing_endpoints {} {
  set names {}
  foreach check {max min} {
    foreach end [find_timing_paths -path_delay $check -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
      set pin [[$end path] pin]
      dict set names "[expr {$check eq "max" ? "setup" : "hold"}] [get_full_name $pin]" \
        [list [sta::time_sta_ui [$end slack]] $check $pin]
    }
  }
  return $names
}

# The changed logic: the paths through a net that the delta touched, which
# takes in every net of a new cell
set file [open $build_dir/route_nets.txt]
set touched_names [split [string trim [read $file]] \n]
close $file
set touched_nets {}
foreach name $touched_names {
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    error "no net $name of route_nets.txt in the timing graph"
  }
  lappend touched_nets $net
}

# A report alone ends here (a top-level return is refused in a script that
# OpenROAD runs)
if {$stage ne "route"} {
  report_corners $stage
  exit 0
}

report_corners before
set failing_before [failing_endpoints]

# Changes of the functional session, which the shift session applies first
# and does not take back
set changes {}
if {$mode ne "func"} {
  set file [open $changes_file]
  while {[gets $file line] >= 0} {
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      error "no cell $name of $old in route.odb"
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    dict set changes $name [list $old $new]
  }
  close $file
  puts "ECO repair $mode: [dict size $changes] changes of the functional session applied"
}
set earlier $changes

# Cells of a path's data part, the launching register included. A path of a
# propagated clock begins in the clock network, whose cells are left alone,
# so the cells ahead of the launching register or macro are skipped. The
# path lists its pins from the endpoint back.
proc path_cells {path} {
  set cells {}
  foreach pin [lreverse [$path pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set cells {}
      continue
    }
    if {[$master isSequential]} {
      set cells [list $inst]
      continue
    }
    if {[$master getType] eq "CORE" && $inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

proc usable {master_name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $master_name] && ![regexp {_ASAP7_75t_(R|SL)$} $master_name]} {
      return 0
    }
  }
  return 1
}

# Twin of another Vt: the flavours share one layout
proc vt_twin {inst direction} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
    return ""
  }
  set next [dict get {faster {R L L SL SL {}} slower {SL L L R R {}}} $direction $vt]
  if {$next eq "" || [[ord::get_db] findMaster ${base}_ASAP7_75t_$next] eq "NULL"} {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

# Next drive of the same function and Vt that fits where the cell stands
proc size_up {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base drive fast vt]} {
    return ""
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^[string map {[ \\[ ] \\]} $base]x(\\d+)(f?)_ASAP7_75t_${vt}\$" [$other getName] -> other_drive]} {
        continue
      }
      if {$other_drive <= $drive || ![usable [$other getName]]} {
        continue
      }
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      if {$best eq "" || $other_drive < $best_drive} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  if {$best eq "" || ![fits $inst $best]} {
    return ""
  }
  return [$best getName]
}

# Cells by row, built on first use, for the fit of a larger cell
proc fits {inst master} {
  global row_cells
  if {![info exists row_cells]} {
    foreach other [$::block getInsts] {
      set box [$other getBBox]
      lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $other]
    }
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [expr {$x0 + [$master getWidth]}]
  if {$x1 > [[$::block getCoreArea] xMax] || [$master getHeight] != [$box getDY]} {
    return 0
  }
  foreach entry $row_cells([$box yMin]) {
    lassign $entry left right other
    if {$other ne $inst && $left < $x1 && $right > $x0} {
      return 0
    }
  }
  return 1
}

proc change {inst new} {
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  set width [[$inst getMaster] getWidth]
  $inst swapMaster [[ord::get_db] findMaster $new]
  if {[[$inst getMaster] getWidth] != $width} {
    unset -nocomplain ::row_cells
  }
  if {[dict exists $::changes $name]} {
    set old [lindex [dict get $::changes $name] 0]
  }
  if {$old eq $new} {
    dict unset ::changes $name
  } else {
    dict set ::changes $name [list $old $new]
  }
}

# Setup, then hold, each in passes over the failing paths of the changed
# logic. For setup the new cells of a path go from LVT to SLVT first, then
# every cell of its data part, then a new cell is sized up where the larger
# cell fits at the same origin. For hold the new cells go to a slower Vt.
# After a pass, its changes on a path that now misses the other check's
# margin are taken back, and those cells are not tried again.
set setup_changes 0
set hold_changes 0
set kept_back {}
foreach {check other margin other_margin} [list max min $setup_margin $hold_margin min max $hold_margin $setup_margin] {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  for {set pass 1} {$pass <= 8} {incr pass} {
    set ends [find_timing_paths -path_delay $check -through $touched_nets -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    set paths [lmap end $ends {path_cells [$end path]}]
    set pass_changes {}
    foreach cells $paths {
      set new_cells [lmap inst $cells {expr {[string match $eco_prefix* [$inst getName]] ? $inst : [continue]}}]
      set rounds [expr {$check eq "max" ? [list $new_cells faster $cells faster $new_cells size] : [list $new_cells slower]}]
      foreach {group kind} $rounds {
        set changed_here 0
        foreach inst $group {
          if {[dict exists $pass_changes $inst]} {
            incr changed_here
            continue
          }
          if {[dict exists $kept_back $inst]} {
            continue
          }
          set new [expr {$kind eq "size" ? [size_up $inst] : [vt_twin $inst $kind]}]
          if {$new eq ""} {
            continue
          }
          dict set pass_changes $inst [[$inst getMaster] getName]
          change $inst $new
          incr changed_here
        }
        if {$changed_here} {
          break
        }
      }
    }

    # The other check on the paths through the changed cells
    set pins {}
    dict for {inst old} $pass_changes {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    set undone 0
    if {[llength $pins]} {
      set ends [find_timing_paths -path_delay $other -through $pins -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $other_margin]
      foreach cells [lmap end $ends {path_cells [$end path]}] {
        foreach inst $cells {
          if {[dict exists $pass_changes $inst] && ![dict exists $kept_back $inst]} {
            change $inst [dict get $pass_changes $inst]
            dict set kept_back $inst 1
            incr undone
          }
        }
      }
    }
    set made [expr {[dict size $pass_changes] - $undone}]
    incr ${name}_changes $made
    puts "ECO repair $mode $name pass $pass: [llength $paths] paths of the changed logic under [format %.1f $margin] ps, $made cells changed, $undone taken back"
    if {!$made} {
      break
    }
  }
}
puts "ECO repair $mode: $setup_changes setup and $hold_changes hold changes, [dict size $changes] cells changed in all"

# Endpoints that the changes took under 0. Swaps change pin capacitances
# and the launching registers' own delays, so a path through none of the
# touched nets can move too. For setup, its LVT cells go to SLVT one at a
# time from the endpoint back until it meets, and a swap that takes a hold
# path under 0 is taken back. For hold, the swaps of this session on it are
# taken back.
proc endpoint_slack {check pin} {
  set ends [find_timing_paths -path_delay $check -to $pin -group_path_count 1]
  return [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : 1e9}]
}
proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
set side_changes 0
set new_failures {}
dict for {endpoint entry} [failing_endpoints] {
  if {![dict exists $failing_before $endpoint]} {
    dict set new_failures $endpoint $entry
  }
}
dict for {endpoint entry} $new_failures {
  lassign $entry slack check pin
  set ends [find_timing_paths -path_delay $check -to $pin -group_path_count 1]
  set cells [expr {[llength $ends] ? [path_cells [[lindex $ends 0] path]] : {}}]
  if {$check eq "min"} {
    foreach inst $cells {
      set name [$inst getName]
      if {[dict exists $changes $name] && ![dict exists $earlier $name]} {
        change $inst [lindex [dict get $changes $name] 0]
        dict set kept_back $inst 1
        incr side_changes
      }
    }
    continue
  }
  foreach inst [lreverse $cells] {
    set new [vt_twin $inst faster]
    if {$new eq "" || [dict exists $kept_back $inst]} {
      continue
    }
    set old [[$inst getMaster] getName]
    change $inst $new
    set held 1
    foreach end [find_timing_paths -path_delay min -through [output_pins $inst] -group_path_count 100 \
        -endpoint_path_count 1 -slack_max 0] {
      if {![dict exists $failing_before "hold [get_full_name [[$end path] pin]]"]} {
        set held 0
      }
    }
    if {!$held} {
      change $inst $old
      dict set kept_back $inst 1
      continue
    }
    incr side_changes
    if {[endpoint_slack max $pin] >= 0} {
      break
    }
  }
}
set new_failures 0
dict for {endpoint entry} [failing_endpoints] {
  if {![dict exists $failing_before $endpoint]} {
    puts [format "ECO repair %s: %s under 0 (%.1f ps), and not before the repair" $mode $endpoint [lindex $entry 0]]
    incr new_failures
  }
}
puts "ECO repair $mode: $side_changes changes on paths that the repair moved, $new_failures endpoints left under 0 that were not before"
report_corners after
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

set file [open $changes_file w]
dict for {name masters} $changes {
  puts $file [list $name {*}$masters]
}
close $file
