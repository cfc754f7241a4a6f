# Global and detailed routing

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

stage_banner "routing of $design"
load_stage 10_eco
set_layer_parasitics
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# Route signals from M2 and clocks from M4 up to the block's top layer,
# keeping a quarter of every layer's capacity in reserve
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 30 -congestion_report_file $report_dir/11_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing 11_route.global

# Repair slew on the global routes with a 10% margin for the step to
# sign-off's extraction, where 16 loads of one engine net read up to
# 335.7 ps against the 320 ps limit in the second pass, then legalize and
# route the changed nets again
global_route -start_incremental
repair_design -slew_margin 10
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $report_dir/11_route.incremental.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing 11_route.repaired

# Route in detail, within the layers set above
detailed_route -output_drc $report_dir/11_route.drc.rpt -verbose 1
connect_supplies

save_stage 11_route
write_def $block_build/11_route.def
