# GDS: the final DEF merged with the kit's cell layouts by KLayout
source flow/config.tcl
set util_dir $::env(FLOW_HOME)/util
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set def $build_dir/final.def

# Run-time technology file. KLayout resolves its LEF paths from the DEF's
# folder, so they are written relative to it; from anywhere else the
# signal vias go missing with only a warning.
set lyt $build_dir/klayout.lyt
exec $python $util_dir/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $lyt --reference-dir [file dirname $def] \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs >@ stdout 2>@ stderr

# Cell layouts of every threshold voltage in the netlist
set cell_gds {}
foreach {tag vt} $vt_names {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}

# The fakeram and fakeregfile macros have no layout. The merge accepts an
# empty cell only where GDS_ALLOW_EMPTY matches its name, and the platform's
# own pattern names the fakerams alone.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*|fakeregfile.*}
set output $build_dir/final.gds
file delete $output
exec klayout -zz -rd design_name=$design -rd in_def=$def -rd in_files=[join $cell_gds " "] \
  -rd seal_file= -rd out_file=$output -rd tech_file=$lyt -rd layer_map= \
  -r $util_dir/def2stream.py >@ stdout 2>@ stderr
if {![file exists $output]} {
  error "no GDS written"
}
puts "FINAL GDS of [file size $output] bytes in $output"
