# Synthesis of mullite_tsm to ASAP7 LVT gates
yosys -import
source flow/config.tcl

set rtl_files $::env(FLOW_RTL)
set liberty_copy $build_dir/lib
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Liberty, unpacked for ABC
file mkdir $liberty_copy
proc unpacked {lib} {
  set name [file tail $lib]
  if {[file extension $lib] eq ".gz"} {
    set name [file rootname $name]
  }
  exec gzip -dcf $lib > $::liberty_copy/$name
  return $::liberty_copy/$name
}
set libs [lmap lib $map_libs {unpacked $lib}]
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set seq_lib [lsearch -inline -glob $libs *SEQ*]

# Cells and macros as black boxes
set cell_libs [lmap lib $slow_libs {unpacked $lib}]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
set slang_args {-D SYNTHESIS --ignore-assertions --top mullite_tsm}
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Generic synthesis. Every register is kept out of merging: registers with
# equal inputs (a copy kept for fanout, the reset state of the two FIFOs of
# a stream, the top bit of a binary count and of its Gray code) would
# otherwise fold into one, and the netlist would lose the names that the
# crossing constraints and the equivalence of registers need.
setattr -set keep 1 t:$*dff*
synth -flatten -top $design -noabc -extra-map +/choices/kogge-stone.v

# Registers named after their outputs
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Mapping, with the Gray registers marked again on their new cells
dfflibmap -liberty $seq_lib {*}$dont_use_args
setattr -unset keep t:DFF*
setattr -set keep 1 n:*_pointer_gray*_reg
opt
setundef -zero
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.9"
close $constraints
abc -D $synthesis_target_ps -constr $build_dir/abc.constr {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell H -locell {*}$tie_low_cell L
insbuf -buf {*}$buffer_cell A Y
check -assert -mapped

# Reports
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
file mkdir $build_dir/reports
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
regexp {(\d+)} [tee -q -s result.string select -count t:*] -> instances
regexp {(\d+)} [tee -q -s result.string select -count t:BUFx*] -> buffers
regexp {(\d+)} [tee -q -s result.string select -count t:*DFF*] -> registers
puts "SYNTH instances $instances, without buffers [expr {$instances - $buffers}], registers $registers"
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
