# Hold slack and clock insertion of one mode at one corner, on the corner's own parasitics
source scripts/handoff/common.tcl
set mode $::env(HANDOFF_MODE)
set corner [session_corner]
set clocks_of_mode {func {core_clk ctl_clk host_clk} shift {scan_clk}}
set worst_count 10

open_timing $corner
read_mode_constraints $handoff_dir/constraints/$mode.sdc

# Hold summary. Endpoints are counted as the sign-off counts them, one path
# to each endpoint in each path group.
set lines {}
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set violating [sta::endpoint_violation_count min]
set timed [llength [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]]
lappend lines [format "HOLD %s %s worst %.1f ps tns %.1f ps violating %d endpoints %d" $mode $corner $worst $total $violating $timed]

# Ten worst hold paths, one per endpoint
set ends [find_timing_paths -path_delay min -group_path_count $worst_count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange $ends 0 [expr {$worst_count - 1}]]
set endpoints {}
foreach end $ends {
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  lappend lines [format "PATH %s %s %.1f %s %s %s %s" $mode $corner \
    [get_property $end slack] \
    [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  lappend endpoints [get_property $end endpoint]
}
# Core and control paths in each direction. A skew between the two clock
# pins moves setup and hold of these paths against each other.
if {$mode eq "func"} {
  foreach {launch capture} {core_clk ctl_clk ctl_clk core_clk} {
    foreach check {max min} {
      set end [lindex [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $check \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$end eq ""} {
        error "no $check path from $launch to $capture"
      }
      lappend lines [format "CROSS %s %s %s %s %s %.1f" $mode $corner $launch $capture \
        [expr {$check eq "max" ? "setup" : "hold"}] [get_property $end slack]]
    }
  }
}
write_lines $handoff_dir/work/hold_${mode}_$corner.txt $lines
puts [join $lines \n]

set paths $handoff_dir/hold/paths_${mode}_$corner.txt
file mkdir [file dirname $paths]
set file [open $paths w]
puts $file "Hold paths, mode $mode, corner $corner, [database_line]"
close $file
foreach endpoint $endpoints {
  report_checks -path_delay min -to $endpoint -group_path_count 1 -format full_clock_expanded -digits 1 >> $paths
}

# Clock-pin arrival at registers and SRAMs, late rising edge with the mode's derates
set lines {}
foreach clock [dict get $clocks_of_mode $mode] {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "$clock: no arrival at [get_full_name $pin]"
    }
    lappend times $time
  }
  if {![llength $times]} {
    error "$clock reaches no register in $mode"
  }
  set mean [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
  lappend lines [format "INSERTION %s %s %s %d %.1f %.1f %.1f" $mode $clock $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Registers that the port delays took as their reference
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  lappend lines "REFERENCE $mode $clock $corner $pin"
}
write_lines $handoff_dir/work/insertion_${mode}_$corner.txt $lines
puts [join $lines \n]
