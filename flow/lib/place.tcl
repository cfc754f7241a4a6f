# Placement repair and legalization

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

stage_banner "placement of $design"
load_stage 7_gpl
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints $func_sdc

# Buffer the ports, then repair slew, capacitance and fanout. Release the
# case analysis on the test pins first, because buffer_ports and
# repair_design pass over constant nets, and scan_en reaches every scan flop.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
connect_supplies
read_constraints $func_sdc

# Legalize and record the slack that the netlist gives
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_stage_timing 8_place.legalized

# Repair setup by sizing, buffering and Vt swaps, then legalize again
repair_timing -setup -setup_margin 0
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 8_place
save_stage 8_place
write_def $block_build/8_place.def
