# Extracted parasitics of the routed database at one corner
source scripts/handoff/common.tcl
set corner [session_corner]
set spef $handoff_dir/spef/${design}_$corner.spef
file mkdir [file dirname $spef]
set_thread_count $handoff_threads

# The kit ships one rules file, which the final stage uses at both of its
# corners, so every corner is extracted with it
set rc_rules {ss rcx_patterns.rules tt rcx_patterns.rules ff rcx_patterns.rules}

read_db $handoff_db
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "HANDOFF $corner: $routed of [llength [$block getNets]] nets have routed wires"

if {$routed > 0} {
  extract_parasitics -ext_model_file $platform_dir/[dict get $rc_rules $corner]
  write_spef $spef
  write_lines $spef.source [list "extracted with [dict get $rc_rules $corner]"]
} else {
  # A database before detailed routing has nothing to extract. Its estimate
  # can stand in only when asked for, and the manifest then says so.
  if {![info exists ::env(HANDOFF_PARASITICS)] || $::env(HANDOFF_PARASITICS) ne "estimate"} {
    error "$handoff_db has no routed wires to extract; the hand-off is made from the final routed database (HANDOFF_PARASITICS=estimate writes an estimate instead)"
  }
  suppress_message STA 1212
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing -spef_file $spef
    write_lines $spef.source [list "estimate from global routing, not extracted"]
    puts "HANDOFF $corner: global routing estimate written in place of extraction"
  } else {
    estimate_parasitics -placement -spef_file $spef
    write_lines $spef.source [list "estimate from placement, not extracted"]
    puts "HANDOFF $corner: placement estimate written in place of extraction"
  }
}
