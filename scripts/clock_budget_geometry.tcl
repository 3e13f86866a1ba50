# Clock network of the built trees as JSON for scripts/clock_budget.py
source flow/config.tcl
set database [expr {[info exists ::env(CLOCK_BUDGET_DB)] ? $::env(CLOCK_BUDGET_DB) : "$build_dir/cts_trees.odb"}]
set budget_dir [expr {[info exists ::env(CLOCK_BUDGET_BUILD)] ? $::env(CLOCK_BUDGET_BUILD) : "build/clock_budget"}]
set output [expr {[info exists ::env(CLOCK_BUDGET_GEOMETRY)] ? $::env(CLOCK_BUDGET_GEOMETRY) : "$budget_dir/geometry.json"}]
file mkdir [file dirname $output]
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc box_centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The tree goes on through buffers, the clock input of a gate and either
# data input of a select, and stops at every other pin
proc clock_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
    return [$inst findITerm Y]
  }
  if {[string match ICG* $master] && $pin eq "CLK"} {
    return [$inst findITerm GCLK]
  }
  if {[string match AO22* $master] && $pin in {A1 B1}} {
    return [$inst findITerm Y]
  }
  return ""
}

proc pin_record {name master pin point direction} {
  lassign $point x y
  return "{\"inst\": [quoted $name], \"master\": [quoted $master], \"pin\": [quoted $pin], \"x\": $x, \"y\": $y, \"dir\": \"$direction\"}"
}

# Nets from the four clock ports down to the register clock pins
set records {}
set pending {}
foreach port {core_clk ctl_clk host_clk scan_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set pins {}
  foreach bterm [$net getBTerms] {
    lappend pins [pin_record "" PORT [$bterm getName] [box_centre [$bterm getBBox]] out]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    if {[$box dx] == 0} {
      set box [$inst getBBox]
    }
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    lappend pins [pin_record [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [box_centre $box] $direction]
    if {$direction eq "in"} {
      set next [clock_output $iterm]
      if {$next ne ""} {
        lappend pending [$next getNet]
      }
    }
  }
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "" : [$rule getName]}]
  lappend records "{\"name\": [quoted [$net getName]], \"rule\": [quoted $rule], \"pins\": \[\n    [join $pins ",\n    "]\]}"
}

# Core area and nets
set core [$block getCoreArea]
set stream [open $output w]
puts $stream "{\"generated_by\": \"scripts/clock_budget_geometry.tcl from [file tail $database]\","
puts $stream " \"database\": [quoted [file normalize $database]],"
puts $stream " \"core\": {\"left\": [um [$core xMin]], \"bottom\": [um [$core yMin]], \"width\": [um [$core dx]], \"height\": [um [$core dy]]},"
puts $stream " \"nets\": \[\n  [join $records ",\n  "]\]}"
close $stream
puts "CLOCK_BUDGET [llength $records] clock nets from $database in $output"
