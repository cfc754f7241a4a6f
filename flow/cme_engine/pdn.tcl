# Engine power grid

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/cme_engine/setup.tcl

stage_banner "power grid of $design"
load_stage 4_pins slow

# Connect every supply pin
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M6. Only the M6 straps reach
# the die edge, since a strap extended to the boundary becomes a supply pin,
# and the M6 straps are the pins that the top's M7 straps cross and join.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the banks' M4 supply pins to the M5 straps above them
define_pdn_grid -name banks -macro -cells $sram_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt
}

save_stage 5_pdn
