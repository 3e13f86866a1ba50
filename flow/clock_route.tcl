# Clock distribution routed on M5 to M7 ahead of the signal nets
source flow/open.tcl
source flow/clock_nets.tcl
open_stage cts
set block [ord::get_db_block]

# Every clock net above the leaf drivers' outputs. The global router keeps
# its clock layers only for clock nets that drive no register clock pin, and
# a clock gate clone's CLK counts as one, so the branch nets would take the
# signal layers in the full route; they are routed here, alone.
set distribution {}
set distribution_nets {}
set counts {}
dict for {net class} [clock_net_classes $block] {
  dict incr counts $class
  if {$class eq "other"} {
    error "clock net [$net getName] belongs to no known class"
  }
  if {$class ne "leaf"} {
    lappend distribution [$net getName]
    lappend distribution_nets [get_nets [$net getName]]
  }
}
puts "CLOCK distribution nets by class: $counts"

# Placement estimate of the distribution for the stages up to the detailed
# route. Their global routes leave these nets out, and an estimate from the
# global route then gives them no wire at all. The estimate is kept rather
# than this stage's extraction, which sees no neighbouring wires yet: on the
# trial of the fourth design the far trunk line read 27 ps less extracted
# here than estimated, where the routed spine of release 1.1 agreed with its
# estimate to 0.2 ps. No mode is loaded here, so signal and clock wire alike
# take the clock stage's clock layers, and the SPEF of every net is then cut
# down to the distribution nets.
set_wire_rc -clock -layers $clock_wire_layers
set_wire_rc -signal -layers $clock_wire_layers
set full_spef $build_dir/clock_route_all.spef
estimate_parasitics -placement -spef_file $full_spef
set wanted {}
foreach name $distribution {
  dict set wanted [string map {\\ {}} $name] 1
}
set input [open $full_spef]
set output [open $build_dir/clock_route_estimate.spef w]
set names {}
set kept 0
set keep 1
while {[gets $input line] >= 0} {
  if {[regexp {^\*([0-9]+) (\S+)$} $line - id name] && !$kept} {
    dict set names *$id [string map {\\ {}} $name]
  } elseif {[regexp {^\*D_NET (\S+) } $line - net]} {
    set name [expr {[dict exists $names $net] ? [dict get $names $net] : [string map {\\ {}} $net]}]
    set keep [dict exists $wanted $name]
    incr kept $keep
  }
  if {$keep} {
    puts $output $line
  }
  if {$line eq "*END"} {
    set keep 0
  }
}
close $input
close $output
file delete $full_spef
puts "CLOCK placement estimate of $kept distribution nets in $build_dir/clock_route_estimate.spef"
if {$kept != [llength $distribution]} {
  error "the estimate holds $kept of [llength $distribution] distribution nets"
}

# Minimum width with a free track each side on every distribution net. The
# detailed router took nets of the clock stage's 0.160-um rule off their M6
# guides onto M4 for 60 to 208 um (trunk spurs, scan line and scan spurs),
# and kept them on M6 with this rule; the kit's extraction gives the wide
# wire the minimum width's resistance, so it gained nothing there.
set spaced_rule [$block findNonDefaultRule clock_spaced]
if {$spaced_rule eq "NULL"} {
  error "no wire rule clock_spaced in the clock stage's database"
}
foreach name $distribution {
  [$block findNet $name] setNonDefaultRule $spaced_rule
}

# Pin access only below M6: M2 to M5 keep no capacity for these nets, so
# that only the via stacks at the pins land there, and the distribution runs
# on M6 and M7, the layers that the clock stage estimates. Left free, the
# global router put every vertical run on M5 (19.3 ohm/um against 12.5 on
# M7): a branch net of 41 pins over 81 um then took 84 ps from its buffer's
# output to a far leaf's output, extracted, where the estimate gave about
# 40. A signal range of M5 to M7 stops the global router on pins below it
# (GRT-0228).
set_routing_layers -signal M2-M7 -clock M2-M7
foreach layer {M2 M3 M4 M5} {
  set_global_routing_layer_adjustment $layer 1.0
}
# Timing objects, not names: a name list loses the escapes of bracketed
# names (STA-0361)
set_nets_to_route $distribution_nets
file mkdir $build_dir/reports
# One branch net needs a short vertical run in a gcell where M6 and M7
# leave it no room and M5 has no capacity (1 unit of overflow, GRT-0116);
# the detailed router takes it, and the clock wire check bounds every net's
# wire below M5
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion_clock.rpt -verbose \
  -allow_congestion

# The detailed router completes these nets alone, on their guides
detailed_route -output_drc $build_dir/reports/clock_route_drc.rpt -verbose 1 -droute_end_iter 16
set violations [drt::detailed_route_num_drvs]
set unrouted {}
foreach name $distribution {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts "CLOCK distribution route: [llength $distribution] nets, $violations violations, [llength $unrouted] without wire"
if {[llength $unrouted]} {
  error "distribution nets left unrouted: [lrange $unrouted 0 9]"
}
# The later stages must leave these nets as routed: a cell that moves in an
# incremental global route has its nets' wires destroyed and routed again
# as signal nets, so every cell on them is held in place, and the nets are
# kept from the repairs
set held 0
foreach name $distribution {
  set net [$block findNet $name]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
}
puts "CLOCK $held more cells on the distribution held in place"
write_db $build_dir/clock_route.odb

