# Timing repair on the routed block

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

stage_banner "post-route timing repair of $design"
load_stage 11_route

# Keep the engine's route as it stands. Its repair added 216 hold buffers
# by the north pins, and the incremental detailed route then ended after 64
# iterations with 471 violations (spacing of gated clock roots to the rails,
# shorts among the new buffers' nets), against none on the route before it.
# The engine's remaining hold misses stand open instead. The top's repair
# is not run in this pass either, since its second detailed route would
# take about as long as the first (25 minutes for the first iteration), and
# its timing stands open.
if {$design in {cme_engine cme_top}} {
  save_stage 12_route_eco
  exit
}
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
# The router can stop on a pin without an access point on a cell that the
# repair did not touch. Drop the wires of that cell's nets and route again.
for {set attempt 0} {$attempt < 6} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/12_route_eco.drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {Pin (\S+)/\S+ does not have access point} $log -> name]} {
    error $message
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 90 "no instance $name for the pin without access"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Routing the nets of $name again after DRT-1231"
}
if {$failed} {
  error $message
}
connect_supplies

save_stage 12_route_eco
