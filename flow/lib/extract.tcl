# Parasitic extraction

# Extraction drops the router's patches from the database in memory, so it runs in a session of its own that
# saves nothing but the SPEF.
source flow/lib/common.tcl
load_stage $::env(EXTRACT_STAGE)
extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_STAGE).spef
puts "extract: wrote $build/$::env(EXTRACT_STAGE).spef"
