# OpenSTA arrivals on the clock paths that scripts/clock_budget.py writes
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set directory $::env(CLOCK_PATH_DIR)
set corner $::env(CLOCK_PATH_CORNER)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {SL L R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach vt {SLVT LVT RVT} {
  foreach group {INVBUF AO SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_verilog $directory/clock_path.v
link_design clock_path
read_spef $directory/clock_path.spef

# One clock a port, propagated, driven as the constraints drive the block
foreach port $::env(CLOCK_PATH_PORTS) {
  create_clock -name $port -period 10000 [get_ports $port]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $::env(CLOCK_PATH_DRIVER) -pin Y [all_inputs]

# Arrivals are read only after a full timing update, since a property
# query on a fresh graph fails
sta::find_timing
set stream [open $directory/pins.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  if {[string match #* $name]} {
    continue
  }
  puts [format "ARRIVAL %s %s" $name [get_property [get_pins $name] arrival_max_rise]]
}
close $stream
