# Parasitic extraction of a routed stage

source $::env(FLOW_DIR)/lib/common.tcl

# Extraction reads no constraints
foreach name {FUNC_SDC SHIFT_SDC} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

set stage $::env(STAGE)
stage_banner "extraction of $design from $stage"
load_stage $stage slow

# Extract in a session of its own and save nothing, because extraction
# drops the router's patches from the database in memory
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $block_build/$stage.spef
puts "Wrote $block_build/$stage.spef"
