# Extracted parasitics of a routed database, in a session that writes no
# database: OpenRCX orders the wires of the database that it extracts and
# drops the router's patch shapes. FLOW_EXTRACT names the stage; the SPEF
# goes to build/flow/STAGE_extracted.spef for the ECO round that reads it.
source flow/open.tcl
set stage $::env(FLOW_EXTRACT)
open_stage $stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${stage}_extracted.spef
puts "EXTRACT $stage: parasitics in $build_dir/${stage}_extracted.spef"
