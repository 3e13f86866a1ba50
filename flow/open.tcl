# Session set-up shared by the OpenROAD stages
source flow/config.tcl
set_thread_count $threads
suppress_message STA 1212
suppress_message ORD 2011

# Slow corner alone unless the stage asks for both. The macros have one
# (typical) view, which serves at both corners with its own derate.
if {![info exists flow_corners]} {
  set flow_corners {slow}
}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib [concat [set ${corner}_libs] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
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

# Nets of a clock tree that reach registers, below its buffers only, so that
# no gated branch is taken
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set register_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match BUF* $name] || [string match CKBUF* $name]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master isSequential] && ![string match ICG* $name]} {
        incr register_loads
      }
    }
    if {$register_loads && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Worst slack and total negative slack, setup and hold, in the log
proc report_clock_timing_summary {label} {
  foreach check {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
    puts [format "TIMING %s %s wns %.1f ps tns %.1f ps" $label [expr {$check eq "max" ? "setup" : "hold"}] $slack $tns]
  }
}
