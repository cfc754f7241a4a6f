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

# Give the cut layers the kit's via resistances, which the platform states
# in kilohms for estimates only, so that extraction does not take every via
# as a short. Without them a routed engine read up to 16 ps less slew than
# sign-off's extraction on its longest nets.
set handle [open $platform_dir/setRC.tcl]
set rc_settings [read $handle]
close $handle
set vias 0
foreach {line via kilohms} [regexp -all -inline -line {set_layer_rc -via (V[0-9]+) -resistance (\S+)} $rc_settings] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  incr vias
}
if {$vias < 7} {
  utl::error FLW 110 "found only $vias via resistances in $platform_dir/setRC.tcl"
}

# Extract in a session of its own and save nothing, because extraction
# drops the router's patches from the database in memory
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $block_build/$stage.spef
puts "Wrote $block_build/$stage.spef"
