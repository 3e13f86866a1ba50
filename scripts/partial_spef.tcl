# Parasitics from a SPEF that holds only some nets (the distribution routed
# and extracted alone), with placement estimates for every other net. The
# two go into one file, because a SPEF that is read replaces the parasitics
# of every net of its corner.
proc read_partial_spef {extracted work_dir} {
  file mkdir $work_dir
  set estimate $work_dir/placement_estimate.spef
  foreach old [glob -nocomplain [file rootname $estimate]*.spef] {
    file delete $old
  }
  estimate_parasitics -placement -spef_file $estimate
  set written [glob -nocomplain [file rootname $estimate]*.spef]
  if {[llength $written] != 1} {
    error "expected one placement SPEF, found: $written"
  }

  # Extracted sections with names in place of the name map, in fF and
  # kohm, the estimate's units
  set input [open $extracted]
  set names {}
  set sections {}
  set nets {}
  set part header
  set c_scale ""
  set r_scale ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT 1 (PF|FF)$} $line - unit]} {
      set c_scale [expr {$unit eq "PF" ? 1000.0 : 1.0}]
    } elseif {[regexp {^\*R_UNIT 1 (OHM|KOHM)$} $line - unit]} {
      set r_scale [expr {$unit eq "OHM" ? 0.001 : 1.0}]
    } elseif {$part eq "header" && [regexp {^\*([0-9]+) (\S+)$} $line - id name]} {
      # The extraction escapes the dots of flat names, the estimate does not
      dict set names $id [string map {\\. .} $name]
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      set part net
    }
    if {$part eq "header"} {
      continue
    }
    if {$c_scale eq "" || $r_scale eq ""} {
      error "no C_UNIT or R_UNIT of PF, FF, OHM or KOHM in $extracted"
    }
    set fields {}
    foreach field [split [string trim $line] " "] {
      if {[regexp {^\*([0-9]+)(:.*)?$} $field - id suffix]} {
        if {![dict exists $names $id]} {
          error "name *$id not in the name map of $extracted"
        }
        set field [dict get $names $id]$suffix
      }
      lappend fields $field
    }
    switch -glob -- [lindex $fields 0] {
      {\*D_NET} {
        lset fields 2 [expr {[lindex $fields 2] * $c_scale}]
        dict set nets [lindex $fields 1] 1
      }
      {\*CAP} {
        set part cap
      }
      {\*RES} {
        set part res
      }
      {\*CONN} {
        set part conn
      }
      {\*END} {
        set part net
      }
      default {
        if {$part eq "cap" && [llength $fields] >= 3} {
          lset fields end [expr {[lindex $fields end] * $c_scale}]
        } elseif {$part eq "res" && [llength $fields] == 4} {
          lset fields end [expr {[lindex $fields end] * $r_scale}]
        }
      }
    }
    lappend sections [join $fields " "]
  }
  close $input
  if {![dict size $nets]} {
    error "no net in $extracted"
  }

  # The estimate less those nets, then the extracted sections
  set merged $work_dir/partial_merged.spef
  set input [open [lindex $written 0]]
  set output [open $merged w]
  set keep 1
  set replaced 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*D_NET (\S+) } $line - net]} {
      set keep [expr {![dict exists $nets $net]}]
      incr replaced [expr {!$keep}]
    }
    if {$keep} {
      puts $output $line
    }
    if {$line eq "*END"} {
      set keep 1
    }
  }
  puts $output [join $sections \n]
  close $input
  close $output
  if {$replaced != [dict size $nets]} {
    error "$replaced of the [dict size $nets] nets of $extracted found in the placement estimate"
  }
  read_spef $merged
  return [dict size $nets]
}
