# Release 1.3 logic in the database that ECO_START names, new cells unplaced
source flow/config.tcl
set start $::env(ECO_START)
set output $::env(ECO_OUT)
set eco_port_table eco/list_manager_delta.tsv
set eco_delta_cells $build_dir/delta_cells.txt
read_db $start
puts "ECO logic: $start, [llength [[ord::get_db_block] getInsts]] instances"

source eco/insert.tcl
global_connect

# Net and pin lists for the later stages and the records
set base [file rootname $output]
file mkdir [file dirname $output]
set file [open ${base}_nets.txt w]
puts $file [join $eco_touched \n]
close $file
set file [open ${base}_moves.txt w]
foreach move $eco_moves {
  puts $file [join $move \t]
}
close $file

write_db $output
puts "ECO logic: $output written, touched nets in ${base}_nets.txt"
