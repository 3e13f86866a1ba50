# Utilization, hold-buffer share, SLVT share and instance count of one database
source flow/config.tcl
set report_name area_figures
source scripts/figures.tcl
set placed_db [expr {[info exists ::env(CHECK_PLACE_DB)] ? $::env(CHECK_PLACE_DB) : "$build_dir/place.odb"}]

# Limits of the specification, in percent
set hold_share_limit 10.0
set slvt_share_limit 25.0

# Masters: repair buffers and delay cells, SLVT flavour, physical-only cells
set buffer_masters {BUF* HB*}
set slvt_pattern *_SL
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set database [database_to_measure]
if {$database eq "" || ![file exists $database] || ![file exists $placed_db]} {
  unmeasured "no database to measure, or no placed database ($placed_db) to compare with"
  finish
}

# Instances present after placement
set placed [odb::dbDatabase_create]
odb::read_db $placed $placed_db
set placed_names {}
foreach inst [[[$placed getChip] getBlock] getInsts] {
  dict set placed_names [$inst getName] 1
}
odb::dbDatabase_destroy $placed

read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
note "database $database, compared with $placed_db"
note "standard cells are the netlist's cells, without macros, taps, fill, decap and diodes; hold buffers are the hold repair's hold<n> instances"

# Areas by kind, in um2
set macro_area 0.0
set cell_area 0.0
set hold_area 0.0
set added_area 0.0
set instances 0
set slvt 0
set hold_count 0
set added_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr instances
    continue
  }
  if {[$master getType] in $physical_types} {
    continue
  }
  incr instances
  set cell_area [expr {$cell_area + $area}]
  if {[string match $slvt_pattern $master_name]} {
    incr slvt
  }
  set name [$inst getName]
  if {[regexp {^hold\d+$} $name]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }

  # Buffers and delay cells added since placement, clock tree cells aside
  if {![dict exists $placed_names $name] && [matches $master_name $buffer_masters]} {
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {!$on_clock} {
      incr added_count
      set added_area [expr {$added_area + $area}]
    }
  }
}
if {$cell_area <= 0.0} {
  unmeasured "no standard cells in $database"
  finish
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
note [format "core %.1f um2, standard cells %.1f um2, macros %.1f um2" $core_area $cell_area $macro_area]
note "$hold_count hold buffers; $added_count buffers and delay cells added since placement, clock tree aside"

figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] -
figure hold_buffer_area_pct [expr {100.0 * $hold_area / $cell_area}] $hold_share_limit 1
figure added_buffer_area_pct [format %.2f [expr {100.0 * $added_area / $cell_area}]] -
figure slvt_instance_pct [expr {100.0 * $slvt / $instances}] $slvt_share_limit
figure instance_count $instances -

finish
