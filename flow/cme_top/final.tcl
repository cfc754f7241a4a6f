# Fill and final views of the top, from its hold repair stage
#
# A copy of flow/lib/final.tcl that starts from 13_hold_eco, the stage that
# follows the top's post-route stage, instead of 12_route_eco. The shared
# script is left as it is, since its digest is an input of the engines'
# final stages and a change to it would rebuild the signed-off engines.

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

stage_banner "final database of $design"
load_stage 13_hold_eco slow

# Fill every free site, as the rule deck expects
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_masters
connect_supplies
check_placement -verbose

# Rename every net that carries a port's name without reaching that port.
# Stitching moves a scan output port onto the chain's last net and leaves
# the tie net behind under the port's name, which the netlist writer would
# then join to the port.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set name [regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _]tie
    $net rename $name
    puts "Renamed net [$bterm getName] to $name, since the port lies on [[$bterm getNet] getName]"
  }
}

# Write the database, DEF and netlist
save_stage final
write_def $block_build/final.def
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $block_build/final.v
puts "Wrote $block_build/final.odb, final.def and final.v"
