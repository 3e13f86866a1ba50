# Figure lines and database choice shared by the clock and area scripts
set report_name [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : $report_name}]
set checks_dir [expr {[info exists ::env(CHECKS_BUILD)] ? $::env(CHECKS_BUILD) : "build/checks"}]
set report_lines {}
set failures 0

proc note {text} {
  lappend ::report_lines "NOTE $text"
  puts "NOTE $text"
}

# A limit of "-" marks a figure that is reported but not judged
proc figure {name value limit {below 0}} {
  if {$limit eq "-"} {
    set line "FIGURE $name $value - INFO"
  } else {
    set pass [expr {$below ? $value < $limit : $value <= $limit}]
    if {!$pass} {
      incr ::failures
    }
    set line [format "FIGURE %s %.2f %g %s" $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
  }
  lappend ::report_lines $line
  puts $line
}

# A figure that must be at least its limit
proc figure_at_least {name value limit} {
  set pass [expr {$value >= $limit}]
  if {!$pass} {
    incr ::failures
  }
  set line [format "FIGURE %s %.2f %g %s" $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
  lappend ::report_lines $line
  puts $line
}

proc unmeasured {text} {
  lappend ::report_lines "FAIL $text"
  puts "FAIL $text"
  incr ::failures
}

proc finish {} {
  file mkdir $::checks_dir
  set file [open $::checks_dir/$::report_name.txt w]
  puts $file [join $::report_lines \n]
  close $file
  if {$::failures} {
    error "$::failures figures missed or not measured, see $::checks_dir/$::report_name.txt"
  }
}

# The final database, else the newest of the routing, tree and placement stages
proc database_to_measure {} {
  if {[info exists ::env(CHECK_DB)]} {
    return $::env(CHECK_DB)
  }
  if {[file exists $::build_dir/final.odb]} {
    return $::build_dir/final.odb
  }
  set newest ""
  foreach stage {route route_global cts place} {
    set candidate $::build_dir/$stage.odb
    if {[file exists $candidate] && ($newest eq "" || [file mtime $candidate] > [file mtime $newest])} {
      set newest $candidate
    }
  }
  return $newest
}
