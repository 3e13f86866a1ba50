# Session set-up shared by the OpenROAD stages
source flow/config.tcl
set_thread_count $threads
suppress_message STA 1212
suppress_message ORD 2011

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

proc open_stage {stage} {
  read_db $::build_dir/$stage.odb
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

# Instance by its RTL path, brackets unescaped
proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Clock tree of each flop: the clock mux (or clock port) behind its CLK pin
proc clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 16} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock of [$inst getName] has no driver"
    }
    set source [$driver getInst]
    foreach mux $::clock_muxes {
      if {[string first "$mux." [$source getName]] == 0} {
        return $mux
      }
    }
    set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    set net [[$source findITerm $input] getNet]
  }
  error "clock of [$inst getName] not traced to a clock mux"
}
