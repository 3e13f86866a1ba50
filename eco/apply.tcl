# The repair's changes on route.odb
source flow/open.tcl
set_thread_count $::env(ECO_THREADS)
open_stage route
set block [ord::get_db_block]

proc layout {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

set changes {}
set file [open $build_dir/repair_changes.txt]
while {[gets $file line] >= 0} {
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "no cell $name of $old in route.odb"
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} {
    error "no master $new for $name"
  }
  lappend changes $inst $master
}
close $file

# Vt twins share one layout. A cell whose new master has other pin shapes
# has its nets routed again, incrementally as in eco/route.tcl.
set moved_pins {}
foreach {inst master} $changes {
  if {[layout [$inst getMaster]] ne [layout $master]} {
    lappend moved_pins $inst
  }
}
# The router can write a congestion report under a name of its own choosing
# into the working folder, so the session works in the build folder
set build_dir [file normalize $build_dir]
cd $build_dir
if {[llength $moved_pins]} {
  global_route -start_incremental
}
foreach {inst master} $changes {
  $inst swapMaster $master
}
check_placement -verbose
puts "ECO apply: [expr {[llength $changes] / 2}] cells changed, [llength $moved_pins] with other pin shapes"

# Nets on the pins that moved
if {[llength $moved_pins]} {
  set nets {}
  foreach inst $moved_pins {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file mkdir $build_dir/reports
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_repair.rpt
  detailed_route -output_drc $build_dir/reports/repair_drc.rpt -verbose 1 -droute_end_iter 16
  set violations [drt::detailed_route_num_drvs]
  set routed [design_is_routed -verbose]
  puts "ECO apply: [dict size $nets] nets routed again, $violations violations, [expr {$routed ? "every net routed" : "unrouted nets"}]"
  set file [open $build_dir/repair_nets.txt w]
  puts $file [join [lsort [dict keys $nets]] \n]
  close $file
  if {$violations || !$routed} {
    write_db $build_dir/repair_failed.odb
    error "the repaired ECO has $violations routing violations[expr {$routed ? "" : " and unrouted nets"}]"
  }
} else {
  close [open $build_dir/repair_nets.txt w]
}

global_connect
write_db $build_dir/repair.odb
