# The mapped delta into the open block, for eco/logic.tcl and eco/route.tcl
set eco_prefix eco13_
set block [ord::get_db_block]

# A flat name may be stored with its brackets escaped
proc eco_find_instance {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {\\[ [ \\] ]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

# Delta netlist
set delta_ports {}
set delta_cells {}
set delta_pins {}
set file [open $eco_delta_cells]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    port {dict set delta_ports [lindex $line 1] [lindex $line 2]}
    cell {dict set delta_cells [lindex $line 1] [lindex $line 2]}
    pin {lappend delta_pins [lrange $line 1 3]}
    default {error "line not understood in $eco_delta_cells: $line"}
  }
}
close $file

# Port table: every pin is looked up before anything changes
set reads {}
set drives {}
set missing {}
set file [open $eco_port_table]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    error "line not understood in $eco_port_table: $line"
  }
  lassign $fields port role instance pin
  if {![dict exists $delta_ports $port]} {
    error "port $port of $eco_port_table is not a port of the mapped delta"
  }
  set direction [dict get $delta_ports $port]
  if {($role eq "read" && $direction ne "input") || ($role eq "drive" && $direction ne "output")} {
    error "port $port is an $direction of the delta but has role $role in $eco_port_table"
  }
  set inst [eco_find_instance $instance]
  if {$inst eq "NULL"} {
    lappend missing "$instance (port $port)"
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend missing "$instance/$pin (port $port, master [[$inst getMaster] getName])"
    continue
  }
  switch $role {
    read {
      if {[dict exists $reads $port]} {
        error "port $port is read twice in $eco_port_table"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend missing "net on $instance/$pin (port $port)"
        continue
      }
      dict set reads $port $net
    }
    drive {
      if {[dict exists $drives $port]} {
        error "port $port drives twice in $eco_port_table"
      }
      dict set drives $port $iterm
    }
    default {
      error "role $role not understood in $eco_port_table: $line"
    }
  }
}
close $file
if {[llength $missing]} {
  puts "ECO logic: [llength $missing] pins of $eco_port_table not found in the database:"
  foreach entry $missing {
    puts "  $entry"
  }
  error "[llength $missing] pins of the port table missing"
}
dict for {port direction} $delta_ports {
  if {$direction eq "input" && ![dict exists $reads $port]} {
    error "input $port of the delta has no read row in $eco_port_table"
  }
  if {$direction eq "output" && ![dict exists $drives $port]} {
    error "output $port of the delta has no drive row in $eco_port_table"
  }
}
dict for {port iterm} $drives {
  if {![$iterm isInputSignal]} {
    error "port $port would drive [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which is not an input"
  }
}
puts "ECO logic: [dict size $reads] pins read, [dict size $drives] pins driven, [dict size $delta_cells] cells"

# New cells and nets
set eco_insts {}
foreach {id master_name} $delta_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for cell $id of the delta"
  }
  if {[$block findInst $eco_prefix$id] ne "NULL"} {
    error "the database already holds $eco_prefix$id"
  }
  dict set eco_insts $id [odb::dbInst_create $block $master $eco_prefix$id]
}
set nets $reads
set new_nets 0
foreach entry $delta_pins {
  lassign $entry id pin net_name
  if {![dict exists $nets $net_name]} {
    set name $eco_prefix[string map {[ _ ] {}} $net_name]
    if {[$block findNet $name] ne "NULL"} {
      error "the database already holds net $name"
    }
    dict set nets $net_name [odb::dbNet_create $block $name]
    incr new_nets
  }
  set iterm [[dict get $eco_insts $id] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on cell $id of the delta"
  }
  $iterm connect [dict get $nets $net_name]
}

# Driven pins leave the release's net for the delta's
set eco_moves {}
dict for {port iterm} $drives {
  set old [$iterm getNet]
  set new [dict get $nets $port]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $new
  lappend eco_moves [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "" : [$old getName]}] [$new getName]]
}

# Every net on a new cell's pin, and every net that a moved pin left, for
# the caller in eco_touched
set eco_touched {}
dict for {id inst} $eco_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set eco_touched [$net getName] 1
    }
  }
}
foreach move $eco_moves {
  foreach name [lrange $move 2 3] {
    if {$name ne ""} {
      dict set eco_touched $name 1
    }
  }
}
set eco_touched [lsort [dict keys $eco_touched]]
puts "ECO logic: [dict size $eco_insts] cells and $new_nets nets added, [llength $eco_moves] pins moved, [llength $eco_touched] nets touched"
