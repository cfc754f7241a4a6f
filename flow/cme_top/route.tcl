# Top routing

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/cme_top/setup.tcl

stage_banner "routing of $design"
load_stage 10_eco
set_layer_parasitics
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# Route signals from M2 and clocks from M4 up to M7, with less in reserve
# than in the engine (a trial with a quarter in reserve needed all 30
# congestion iterations). The global router blocks the top routing layer
# over every macro that obstructs the layer below it, so with M7 on top it
# leaves no way across the engines and sends every net to the south row
# down the 10 um channels. Giving it M8 at no capacity lifts that block, but
# with the repeaters that placement puts in the channels it read -173.5 ps
# and 37 slew misses up to 1.5 ns after the skew repair, against -15.6 ps
# and 18 without it (run record Fifth pass), so it stays off until the
# placement leaves the channels free.
if {$route_over_engines} {
  set_routing_layers -signal $global_signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.15
  set_global_routing_layer_adjustment $global_only_layer 1.0
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.15
}
global_route -congestion_iterations 30 -congestion_report_file $report_dir/11_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 11_route.global

# Repair what the global routes show. Nets to the south row of engines run
# about 250 um, and the fill bus fans out to all eight engines.
proc legalize_and_reroute {} {
  global_route -start_incremental
  detailed_placement
  connect_supplies
  global_route -end_incremental -congestion_report_file $::report_dir/11_route.incremental.rpt
  estimate_parasitics -global_routing
}

# Timing is repaired after detailed routing from the extracted parasitics,
# since repair_timing on global-route parasitics made no progress in 14
# minutes on a trial top. The wire length limit is the placed repair's.
repair_design -slew_margin 10 -max_wire_length 100
legalize_and_reroute
check_placement -verbose
report_stage_timing 11_route.repaired

# Clock the gates whose registers still launch late paths on the global
# routes earlier, where the paths into them allow
source $::env(FLOW_DIR)/cme_top/clock_skew.tcl
global_route -start_incremental
advance_late_launches
delay_early_captures
delay_late_enables
connect_supplies
global_route -end_incremental -congestion_report_file $report_dir/11_route.skew.rpt
# Count the port budgets from the register now nearest the mean clock
# arrival, as after the placed skew repairs
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_timing 11_route.skewed

# Repair hold on the global routes in both modes. The repairs above move
# launch clocks earlier, and on a trial top of the third pass the fast
# corner then read -22.8 ps of hold on the global routes. The margin is the
# block's own 6 ps here, since the placed repair already took the larger one
# and a trial with the larger one here added twice the buffers. The
# parasitics are estimated from placement once before those of the global
# routes, since repair_timing otherwise stops with EST-0104 after the step
# above has taken buffers out of the database.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 6 -max_buffer_percent 60

# Hold the gates' SE pins at 0 before the shift SDC is read, as in the
# placed repair
suppress_message STA 1521
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
read_constraints $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 6 -max_buffer_percent 60
read_constraints $func_sdc
set_propagated_clock [all_clocks]
legalize_and_reroute
check_placement -verbose
report_stage_timing 11_route.hold

# Keep the global routes, so that detailed routing can be tried again from
# them without the repairs
write_db $block_build/11_route.global.odb

# Route in detail up to M7, also where the global router had M8. The
# router takes its layers from set_routing_layers and stops on its own
# layer options (DRT-0509). Each iteration writes its violations with their
# places to a report of its own, since the top's first iterations have left
# over 16,000 violations, nearly all on M2 to M4, whose places the final
# report no longer shows (run record Fifth pass).
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/11_route.drc.rpt -drc_report_iter_step 1 -verbose 1
connect_supplies

save_stage 11_route
write_def $block_build/11_route.def
