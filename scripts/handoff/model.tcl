# Liberty timing model of the block at one corner, functional mode
source scripts/handoff/common.tcl
set corner [session_corner]
open_timing $corner

# The model's input slews are its own table axes, so the constraints are
# read without set_driving_cell. Only one corner is loaded, because with
# several the fast view would get the slow delays.
read_mode_constraints $handoff_dir/work/model_func.sdc
set liberty $handoff_dir/liberty/${design}_$corner.lib
file mkdir [file dirname $liberty]
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty.raw

set file [open $liberty.raw]
set text [read $file]
close $file
file delete $liberty.raw
set file [open $liberty w]
puts $file "/* $handoff_header (scripts/handoff/model.tcl) from [database_line], corner [string toupper $corner] */"
puts -nonewline $file $text
close $file

# The model must read back as a library with the block's cell and its pins
read_liberty $liberty
set pins [get_lib_pins -quiet ${design}_$corner/$design/*]
if {![llength $pins]} {
  error "$liberty reads back without pins on $design"
}
puts "HANDOFF model [string toupper $corner]: [llength $pins] pins"
