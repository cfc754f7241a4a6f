# Engine timing repair after the clock tree

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/cme_engine/setup.tcl

stage_banner "timing repair of $design after the clock tree"
load_stage 9_cts
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1

# Repair setup and hold in the functional mode at both corners. The hold
# margin covers the few picoseconds by which flat timing reads worse than
# the block alone.
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
connect_supplies

# Repair hold at the port input registers again with each input's earliest
# arrival moved ahead by the port margin. The budget counts from the mean
# clock arrival, which falls once the clock wires are routed, while the
# ungated branch of the port registers changes little.
set port_inputs [get_ports -filter "direction == input" {fill_* pair_* rst_n ctx_diffwtd}]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_margin}] $port_inputs
repair_timing -hold -hold_margin $hold_margin
connect_supplies
read_constraints $func_sdc
set_propagated_clock [all_clocks]
report_stage_timing 10_eco.ports

# Repair hold on the chains in the shift mode. OpenSTA passes no edge through
# an ICG whose SE is held at 1, so the gates' own SE pins are held at 0 and
# the clock reaches the gated registers, whose SE stays at 1.
read_constraints $shift_sdc
set_propagated_clock [all_clocks]
suppress_message STA 1521
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
connect_supplies
report_stage_timing 10_eco.shift

# Legalize, then check the functional mode again
detailed_placement
connect_supplies
check_placement -verbose
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
connect_supplies
estimate_parasitics -placement
report_stage_timing 10_eco
save_stage 10_eco
write_def $block_build/10_eco.def
