# Top timing repair after the clock trees

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/cme_top/setup.tcl

stage_banner "timing repair of $design after the clock tree"
load_stage 9_cts
set_layer_parasitics

# Estimate clock wires on M5 as the tree stage did. The platform's average
# wire is about three times as resistive and skews the long top branches.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1

# Repair setup and hold in the functional mode at both corners. The hold
# margin covers the few picoseconds by which flat timing reads worse than
# the block alone.
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give each engine pin that is tied off a tie cell of its own. Synthesis
# leaves one tie cell for the eight ctx_diffwtd pins, whose net then spans
# the die with about 3 ns of transition.
set tie_cell [get_lib_cells */[lindex $tie_low 0]]
set tie_library [get_name [get_property [lindex $tie_cell 0] library]]
repair_tie_fanout -separation 2 $tie_library/[lindex $tie_low 0]/[lindex $tie_low 1]
estimate_parasitics -placement

# Repair slew and capacitance first, since the trees' buffers moved cells
# away from the nets that placement had buffered. The margin covers the
# detours of routed wires to the south row of engines. The wire length
# limit puts repeaters along the runs through the channels: the routed top
# of the third pass read 343 pins over the transition limit at the slow
# corner, nearly all engine pins of the south row and the buffers before
# them, on nets of about 250 um that the repair had driven from one end
# (scan_en's branch to the south row, for one, 248 um to wire7729 at 496 ps).
set max_wire_length 100
repair_design -slew_margin 10 -max_wire_length $max_wire_length
estimate_parasitics -placement

# Repair setup with a margin for the global routes, which read the top's
# paths up to 67 ps worse than placement did (a trial of the fourth pass:
# +0.3 ps here, -67.0 ps on the global routes, at u_rank.stage_1_key_q
# behind weak drivers of the cost capture registers)
set setup_margin 40
repair_timing -setup -setup_margin $setup_margin

source $::env(FLOW_DIR)/cme_top/clock_skew.tcl
delay_late_enables
advance_late_launches
connect_supplies
# Read the constraints again, so that the port budgets count from the
# register now nearest the mean clock arrival, as sign-off reads them. The
# register chosen before can sit behind a gate whose clock just moved: in the
# third pass it ended 51 ps earlier at the fast corner, and the repairs
# then put up to 14 hold buffers on each fill input that sign-off read 100 ps
# clear of hold and 37.9 ps short of setup.
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
connect_supplies

# Repair hold on the chains in the shift mode. OpenSTA passes no edge through
# an ICG whose SE is held at 1, so the gates' own SE pins are held at 0 and
# the clock reaches the gated registers, whose SE stays at 1. They are held
# before the SDC is read, since it chooses its reference register from the
# clock arrivals as it is read. Held after it, the reference was an early
# ungated register, and the final drop's top took 1,121 hold buffers here
# for misses that sign-off's shift mode does not have. Its worst routed
# fill_data path then ran through 14 hold buffers and missed setup by
# 116.6 ps (run record Ninth pass).
suppress_message STA 1521
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
read_constraints $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
connect_supplies
report_stage_timing 10_eco.shift

# Legalize, then check the functional mode again
detailed_placement
connect_supplies
check_placement -verbose
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
connect_supplies
estimate_parasitics -placement
report_stage_timing 10_eco
save_stage 10_eco
write_def $block_build/10_eco.def
