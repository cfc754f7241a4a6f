# Fill and final views of a routed block

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

stage_banner "final database of $design"
load_stage 12_route_eco slow

# Fill every free site, as the rule deck expects
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_masters
connect_supplies
check_placement -verbose

# Write the database, DEF and netlist
save_stage final
write_def $block_build/final.def
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $block_build/final.v
puts "Wrote $block_build/final.odb, final.def and final.v"
