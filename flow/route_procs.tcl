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
  read_clock_route_parasitics
}

# The clock distribution was routed before the global route, which leaves
# it out: its parasitics are the clock stage's estimate, written by the
# distribution route
proc read_clock_route_parasitics {} {
  foreach corner $::flow_corners {
    read_spef -corner $corner $::build_dir/clock_route_estimate.spef
  }
}
