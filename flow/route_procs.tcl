# Global-route parasitics held fixed for a repair: written to a SPEF for
# each corner and read back over placement estimates, so that nets the
# repair adds are estimated from placement and not routed again one by one.
# The global route leaves the routed clock distribution out and gives it no
# wire, so each SPEF takes the distribution's nets from the clock stage's
# estimate that the distribution route wrote. They go into the same file
# because a SPEF that is read replaces every net's parasitics of its corner.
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

  # Distribution nets of the estimate, by name
  set clock_spef [open $::build_dir/clock_route_estimate.spef]
  set clock_nets {}
  set clock_sections {}
  set inside 0
  while {[gets $clock_spef line] >= 0} {
    if {[regexp {^\*D_NET (\S+) } $line - net]} {
      dict set clock_nets $net 1
      set inside 1
    }
    if {$inside} {
      lappend clock_sections $line
    }
    if {$line eq "*END"} {
      set inside 0
    }
  }
  close $clock_spef
  if {![dict size $clock_nets]} {
    error "no net in $::build_dir/clock_route_estimate.spef"
  }

  # The global route's nets, less the distribution, then the distribution
  foreach file $written {
    set input [open $file]
    set output [open $file.merged w]
    set keep 1
    set replaced 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\*D_NET (\S+) } $line - net]} {
        set keep [expr {![dict exists $clock_nets $net]}]
        incr replaced [expr {!$keep}]
      }
      if {$keep} {
        puts $output $line
      }
      if {$line eq "*END"} {
        set keep 1
      }
    }
    puts $output [join $clock_sections \n]
    close $input
    close $output
    file rename -force $file.merged $file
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
    puts "ROUTE global-route parasitics of corner $corner from $file, [dict size $clock_nets] distribution nets from the clock stage's estimate ($replaced in the global route's)"
  }
}
