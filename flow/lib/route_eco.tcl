# Timing repair on the routed block

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

stage_banner "post-route timing repair of $design"
load_stage 11_route
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
set block [ord::get_db_block]

proc read_extracted {} {
  global block_build
  foreach corner {slow fast} {
    read_spef -corner $corner $block_build/11_route.spef
  }
}

# Time the routed block from its extracted parasitics
read_constraints $func_sdc
set_propagated_clock [all_clocks]
read_extracted
report_stage_timing 12_route_eco.before

# Note where every cell stands, so that only new, resized or moved cells
# have their nets routed again
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair in the functional mode, then hold on the chains in the shift mode
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
read_constraints $shift_sdc
set_propagated_clock [all_clocks]
suppress_message STA 1521
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
repair_timing -hold -hold_margin $hold_margin
connect_supplies

# Legalize the new cells around the fixed ones
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net on a changed cell, then route them again
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Routing [dict size $nets] nets of $changed new or changed cells again"
global_route -end_incremental -congestion_report_file $report_dir/12_route_eco.congestion.rpt
detailed_route -output_drc $report_dir/12_route_eco.drc.rpt -verbose 1
connect_supplies

save_stage 12_route_eco
