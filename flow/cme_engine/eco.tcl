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

# Take delay buffers out of the port registers' ungated branch. The tree
# builder balances that branch against the gated branches on estimated
# wires, and the gated branches come out faster once routed: in the second
# pass the port registers were 23.0 ps after the mean clock arrival on the
# placement estimate and on the global routes (22.8 ps), and 46.8 ps after
# it at sign-off, against the specification's port skew limit of 45.45 ps.
# The branch is cut to land about 25 ps after the mean once routed.
set port_register_name fill_valid_q_reg
set port_skew_target 25.0
set port_skew_routing_shift 23.8
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc slow_clock_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]]
}
set block [ord::get_db_block]
set port_register [$block findInst $port_register_name]
if {$port_register eq "NULL"} {
  utl::error FLW 101 "no port register $port_register_name"
}
set chain {}
set net [[$port_register findITerm CLK] getNet]
while {1} {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  if {[string match delaybuf_* [$driver getName]]} {
    lappend chain $driver
  }
  set net [[$driver findITerm A] getNet]
}
sta::worst_slack_cmd max
set arrival [slow_clock_arrival $port_register_name/CLK]
set mean [mean_clock_arrival clk slow]
set predicted [expr {$arrival - $mean + $port_skew_routing_shift}]
set removed 0
if {[llength $chain]} {
  set last [lindex $chain end]
  set step [expr {[slow_clock_arrival [$last getName]/Y] - [slow_clock_arrival [$last getName]/A]}]
  set removed [expr {max(0, min([llength $chain] - 1, int(ceil(($predicted - $port_skew_target) / $step))))}]
}
puts [format "Port registers %.1f ps after the mean clock arrival placed, %.1f ps predicted once routed; %d of %d delay buffers taken out" \
  [expr {$arrival - $mean}] $predicted $removed [llength $chain]]
foreach buffer [lrange $chain 0 [expr {$removed - 1}]] {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "Port registers now %.1f ps after the mean clock arrival placed" \
  [expr {[slow_clock_arrival $port_register_name/CLK] - [mean_clock_arrival clk slow]}]]

# Repair slew with a margin for the step from the flow's parasitics to
# sign-off's, where 16 loads of one net read up to 335.7 ps against 320
repair_design -slew_margin 10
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
