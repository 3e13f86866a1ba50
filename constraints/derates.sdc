# On-chip variation

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their own delays carry a wider margin
foreach master {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
}
