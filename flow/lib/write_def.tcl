# Write the DEF of a saved stage, for its layout picture

source $::env(FLOW_DIR)/lib/common.tcl
foreach name {FUNC_SDC SHIFT_SDC} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

set stage $::env(STAGE)
load_stage $stage slow
write_def $block_build/$stage.def
puts "Wrote $block_build/$stage.def"
