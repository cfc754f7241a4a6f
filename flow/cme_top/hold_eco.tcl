# Hold repair of the top on its routed and repaired database
#
# The post-route stage (route_eco.tcl) repairs hold before its detailed
# route, on the routed extraction of the nets it keeps and without wires on
# the nets it changes. Its routed patch can therefore still miss hold: in
# the eighth pass the clock pin buffer it put before
# u_fill_intake.stage_3_beat_2_q[137]_reg/CLK arrived later once routed, and
# the stage's own extraction read -1.7 ps of hold at the fast corner on two
# paths into that register, where sign-off read the same figure.
# This stage reads the post-route stage's own extraction at every corner,
# repairs hold alone in both modes, and routes only the nets that the
# repair changed, keeping every other wire. It changes nothing when no
# hold path fails.

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/cme_top/setup.tcl

stage_banner "hold repair of $design on its routed database"

# Hold is repaired to this margin in ps, against the routed extraction
set hold_margin 4
set setup_margin 5
# The repair stops before routing beyond this many new or changed cells
set hold_eco_cell_limit 40

set corners {slow fast}
if {[env_list MACRO_LIBS_typical] ne {}} {
  set corners {slow typical fast}
}
load_stage 12_route_eco $corners
set_layer_parasitics
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $block_build/12_route_eco.spef
if {![file readable $spef]} {
  utl::error FLW 150 "missing $spef, which the post-route stage writes"
}

# Read a mode's constraints, then the extraction for each corner. The
# clock gates' SE pins are held at 0 in the shift mode before the
# constraints are read, as in the post-route stage.
proc read_mode {mode} {
  global func_sdc shift_sdc corners spef
  if {$mode eq "shift"} {
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
  }
  read_constraints [set ${mode}_sdc]
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc hold_misses {} {
  return [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Hold before the repair, and the repair in each mode
set misses_before {}
foreach mode {func shift} {
  read_mode $mode
  report_stage_timing 13_hold_eco.before.$mode
  dict set misses_before $mode [llength [hold_misses]]
}
foreach mode {shift func} {
  if {![dict get $misses_before $mode]} {
    continue
  }
  read_mode $mode
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  connect_supplies
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
if {$added > $hold_eco_cell_limit} {
  utl::error FLW 151 "the hold repair added $added cells, more than $hold_eco_cell_limit"
}

# Legalize only the new and resized cells
set locked {}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_cells $inst
  }
}
set nets {}
set route_seconds 0
set markers 0
set attempt -1
if {[llength $changed_cells]} {
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route again every net on a new or changed cell, keeping every other wire
  foreach inst $changed_cells {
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
  set route_start [clock seconds]
  # The global router gets M8 at no capacity, as in the route stage, so
  # that it does not close M7 over the engines
  set_routing_layers -signal $global_signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.15
  set_global_routing_layer_adjustment $global_only_layer 1.0
  # Name the nets by their database objects, since get_nets reads a bus
  # bit's escaped brackets as a pattern
  dict for {name net} $nets {
    grt::add_net_to_route $net
  }
  global_route -congestion_report_file $report_dir/13_hold_eco.congestion.rpt -verbose
  puts "Routing [dict size $nets] nets again: [llength $changed_cells] new or changed cells"

  # The router can stop on a pin without an access point on a cell that
  # the repair did not touch: drop that cell's nets' wires and route again
  set_routing_layers -signal $signal_layers -clock $clock_layers
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/13_hold_eco.drc.rpt -drc_report_iter_step 1 -verbose 1} message]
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
      utl::error FLW 152 "no instance $name for the pin without access"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set nets [$net getName] $net
      }
    }
    puts "Routing the nets of $name again after DRT-1231"
  }
  if {$failed} {
    error $message
  }
  connect_supplies
  set route_seconds [expr {[clock seconds] - $route_start}]
  set handle [open $report_dir/13_hold_eco.drc.rpt]
  set markers [regexp -all {violation type:} [read $handle]]
  close $handle
}

write_reports_to 13_hold_eco.summary.txt {
  dict for {mode count} $misses_before {
    puts "hold endpoints failing before, $mode mode: $count"
  }
  puts "cells added                 $added"
  puts "cells added or changed      [llength $changed_cells]"
  foreach inst $changed_cells {
    puts "  [$inst getName] [[$inst getMaster] getName]"
  }
  puts "nets routed again           [dict size $nets]"
  puts "detailed route              $route_seconds s, [expr {$attempt + 1}] detailed route runs"
  puts "router markers              $markers"
}
if {$markers} {
  utl::warn FLW 153 "$markers router markers after the detailed route"
}

save_stage 13_hold_eco

# Time the routed patch from its own extraction, run in a session of its
# own because extraction drops the router's patches from the database
if {[llength $changed_cells]} {
  set ::env(STAGE) 13_hold_eco
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  exec $openroad -exit -no_init -no_splash $::env(FLOW_DIR)/lib/extract.tcl >@ stdout 2>@ stderr
  set spef $block_build/13_hold_eco.spef
}
foreach mode {func shift} {
  read_mode $mode
  report_stage_timing 13_hold_eco.routed.$mode
  set left [llength [hold_misses]]
  puts "$left hold endpoints fail in the $mode mode after the repair"
}
