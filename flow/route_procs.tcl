# Global-route parasitics held fixed for a repair: written to a SPEF for
# each corner and read back over placement estimates, so that nets the
# repair adds are estimated from placement and not routed again one by one
proc read_global_route_parasitics {name} {
  set spef $::build_dir/route_global_$name.spef
  foreach old [glob -nocomplain [file rootname $spef]*.spef] {
    file delete $old
  }
  estimate_parasitics -global_routing -spef_file $spef
  set written [glob -nocomplain [file rootname $spef]*.spef]
  if {![llength $written]} {
    error "estimate_parasitics wrote no SPEF for $spef"
  }
  estimate_parasitics -placement
  foreach corner $::flow_corners {
    set file [lsearch -inline -glob $written *$corner*]
    if {$file eq ""} {
      if {[llength $written] != 1} {
        error "no SPEF of corner $corner among $written"
      }
      set file [lindex $written 0]
    }
    read_spef -corner $corner $file
    puts "ROUTE global-route parasitics of corner $corner from $file"
  }
}

# Overflow of the first global route, from the total line of the router's
# final congestion report in its captured output: more than
# route_overflow_units stops the stage, and output without that line fails
set route_overflow_units 1000
proc check_first_overflow {log} {
  set file [open $log]
  set text [read $file]
  close $file
  set final [string first "Final congestion report" $text]
  if {$final < 0 || ![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} \
      [string range $text $final end] -> max_h max_v units]} {
    error "no total line of the final congestion report in $log"
  }
  puts "ROUTE global route overflow: $units units (largest $max_h horizontal, $max_v vertical in one gcell edge)"
  if {$units > $::route_overflow_units} {
    error "global route overflow of $units units, over the limit of $::route_overflow_units"
  }
}

# Congested gcells in a global route's congestion report, which the router
# writes only when overflow remains: the count goes to the log, and more
# than route_overflow_limit of them stops the stage; a line that is not
# understood fails. With no report the log says so.
set route_overflow_limit 20
proc check_overflow {report} {
  set path $::build_dir/reports/$report
  if {![file exists $path]} {
    puts "ROUTE overflow in $report: no report written, so no congested gcell"
    return
  }
  set gcells 0
  set overflow 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: } $line]} {
      incr gcells
    } elseif {[regexp {comment: capacity:\d+ usage:\d+ overflow:(\d+)} $line -> units]} {
      incr overflow $units
    } elseif {![regexp {^\s*(srcs:.*|bbox = .*|)$} $line]} {
      close $file
      error "line not understood in $path: $line"
    }
  }
  close $file
  puts "ROUTE overflow in $report: $gcells congested gcells, $overflow units in 2D"
  if {$gcells > $::route_overflow_limit} {
    error "$gcells congested gcells in $report, over the limit of $::route_overflow_limit"
  }
}
