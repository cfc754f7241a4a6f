# Top constraints shared by every mode

# Clock margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port delays from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Window and source fill
set fill_inputs [get_ports {fill_valid fill_data[*] fill_last}]
set_input_delay {*}$core -max 450 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 450 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# Candidates
set cand_inputs [get_ports {cand_valid cand_data[*] cand_last}]
set_input_delay {*}$core -max 360 $cand_inputs
set_input_delay {*}$core -min 0 $cand_inputs
set_output_delay {*}$core -max 360 [get_ports cand_ready]
set_output_delay {*}$core -min 0 [get_ports cand_ready]

# Results
set res_outputs [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$core -max 410 $res_outputs
set_output_delay {*}$core -min 0 $res_outputs
set_input_delay {*}$core -max 410 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan chains, bit 1 on the ring clock and the others on the core clock
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 18} {incr bit} {
  if {$bit != 1} {
    lappend core_scan_inputs "scan_in\[$bit\]"
    lappend core_scan_outputs "scan_out\[$bit\]"
  }
}
set_input_delay {*}$core -max $scan_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max $scan_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring -max $scan_delay [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max $scan_delay [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[1]}]

# Bound the core reset to one core cycle and drop its hold check, because
# rst_n is asserted asynchronously. It reaches the clears of its reset
# synchronizer and the gates that force fill_ready, cand_ready and res_valid
# low, which must act in the cycle of the assertion.
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
# Drop the hold check of the asynchronous core reset, which no clock samples
set_false_path -hold -from [get_ports rst_n]

# Bound the ring reset to one ring cycle, because ring_rst_n is asserted
# asynchronously. It reaches its reset synchronizer and the gate that forces
# ring_out_valid low.
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
# Drop the hold check of the asynchronous ring reset, which no clock samples
set_false_path -hold -from [get_ports ring_rst_n]

# Bound every path from the ring clock to the core clock to one core cycle.
# These are the configuration handshake, whose request enters a sync_2ff and
# whose data is held until the synchronized request has been seen, so only
# the skew between data and request matters.
set_max_delay -ignore_clock_latency 909 -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold from ring clock to core clock, since the two clocks have no phase
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound every path from the core clock to the ring clock to one core cycle.
# These are the status transfer, the configuration acknowledge and the core
# reset level that clears the ring side's status, with a sync_2ff on each
# request, acknowledge and reset level and the status held meanwhile.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold from core clock to ring clock, since the two clocks have no phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
