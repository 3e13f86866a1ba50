# Timing and legality of the placed design in one mode, at the slow corner
source flow/open.tcl
set mode $::env(FLOW_MODE)
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]
open_stage $stage
set block [ord::get_db_block]
set failures {}

# Constraints, with every name resolved
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line {not found|no valid objects} $sdc_messages]
if {$unmatched} {
  lappend failures "$unmatched constraint names match nothing"
}

estimate_parasitics -placement

# Unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::teeStringEnd]
if {[regexp {There are (\d+) unconstrained endpoints} $setup_messages -> count]} {
  lappend failures "$count unconstrained endpoints"
}

# Slack by capture clock
file mkdir $build_dir/reports
set summary [open $build_dir/reports/timing_$mode.txt w]
puts $summary "stage $stage, mode $mode, corner SS, placement parasitics"
puts $summary [format "%-10s %-6s %10s %12s %10s" clock check wns_ps tns_ps endpoints]
foreach check {max min} {
  set worst {}
  set total {}
  set count {}
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [$path_end target_clk]
    set name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    set slack [sta::time_sta_ui [$path_end slack]]
    dict incr count $name
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    if {$slack < 0} {
      dict set total $name [expr {([dict exists $total $name] ? [dict get $total $name] : 0.0) + $slack}]
    }
  }
  foreach name [lsort [dict keys $worst]] {
    if {![dict exists $total $name]} {
      dict set total $name 0.0
    }
    set line [format "%-10s %-6s %10.1f %12.1f %10d" $name [expr {$check eq "max" ? "setup" : "hold"}] \
      [dict get $worst $name] [dict get $total $name] [dict get $count $name]]
    puts $summary $line
    puts "REPORT $mode $line"
  }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $build_dir/reports/paths_$mode.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/electrical_$mode.txt

# Layout checks, once, with the functional run
if {$mode eq "func"} {
  # Macros: placed, fixed, inside the core and apart
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
      set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
      if {$other ne $inst && $overlap_x > 0 && $overlap_y > 0} {
        lappend failures "macro [$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
  }

  # Supplies: every supply pin on its net, and each net whole
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          incr loose
        }
      }
    }
  }
  if {$loose} {
    lappend failures "$loose supply pins off their nets"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "$net grid: $message"
    }
  }
}

foreach failure $failures {
  puts $summary "FAIL $failure"
  puts "REPORT FAIL $failure"
}
close $summary
if {[llength $failures]} {
  error "[llength $failures] checks failed in $mode"
}
