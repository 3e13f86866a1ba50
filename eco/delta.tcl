# The list manager's release 1.3 change, mapped to the release's LVT cells
yosys -import
source flow/config.tcl

set delta_source eco/list_manager_delta.v
set delta_top tsm_list_manager_delta
set liberty_copy $build_dir/delta_lib
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Liberty of the mapping libraries, unpacked for ABC as flow/synth.tcl does
file mkdir $liberty_copy
set libs {}
foreach lib $map_libs {
  set name [file tail $lib]
  if {[file extension $lib] eq ".gz"} {
    set name [file rootname $name]
  }
  exec gzip -dcf $lib > $liberty_copy/$name
  lappend libs $liberty_copy/$name
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_verilog -sv $delta_source
hierarchy -check -top $delta_top
# Each module of the delta is mapped on its own and flattened after, so that
# the late inputs (the banks' registers) stay near the end of its paths
synth -top $delta_top -noabc
opt
setundef -zero

# The delta holds no register, so ABC maps all of it. The constraints are
# those of the release's synthesis.
set constraints [open $build_dir/delta_abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.9"
close $constraints
abc -D $synthesis_target_ps -constr $build_dir/delta_abc.constr {*}$lib_args {*}$dont_use_args
flatten
opt_clean -purge

# Every output bit gets a driver of its own: a tie cell for a constant and a
# buffer where it would otherwise be an input or another output
splitnets -ports
opt_clean -purge
hilomap -hicell {*}$tie_high_cell H -locell {*}$tie_low_cell L
insbuf -buf {*}$buffer_cell A Y
check -assert -mapped

# Reports and the netlist, in Verilog and as JSON for the insertion
file mkdir $build_dir/reports
tee -o $build_dir/reports/delta_stat.txt stat {*}$lib_args
regexp {(\d+)} [tee -q -s result.string select -count t:*] -> cells
puts "ECO delta: $cells cells"
write_verilog -noattr -noexpr -nohex -nodec $build_dir/delta.v
write_json $build_dir/delta.json
