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
# splits the loads of local nets whose wire takes a pin over the transition
# limit, repairs hold in both modes, and routes only the nets that it
# changed, keeping every other wire. It changes nothing when no pin is over
# the limit and no hold path fails.

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/cme_top/setup.tcl

stage_banner "hold repair of $design on its routed database"

# Hold is repaired to this margin in ps, against the routed extraction
set hold_margin 4
set setup_margin 5
# The repair stops before routing beyond this many new or changed cells
set hold_eco_cell_limit 40

# Local nets are split where a load is within this share of its transition
# limit, into groups of at most this many loads, each behind a buffer at its
# centre, when the driver's paths have this much setup slack in ps
set split_margin 2
set split_group_size 12
set split_buffer BUFx4f_ASAP7_75t_L
set split_setup_room 10.0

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

# Hold before the repairs
set misses_before {}
foreach mode {func shift} {
  read_mode $mode
  report_stage_timing 13_hold_eco.before.$mode
  dict set misses_before $mode [llength [hold_misses]]
}

#
# Transition of local nets
#

# The post-route stage repairs a net whose wire takes a pin over the limit
# only where it crosses the north row (FLW-0140). In the twelfth pass two
# nets inside the strip, a BUFx6f to 32 AO22 inputs over 71 um and a BUFx10
# to 52 loads, read 411.6 and 348.5 ps from drivers of 67.0 and 71.6 ps,
# with most of their wire on M2 and M3 among the supply via stacks.
proc slew_pins {margin} {
  set count 5000
  sta::redirect_string_begin
  report_check_types -max_slew -max_count $count
  set text [sta::redirect_string_end]
  set pins {}
  set listed 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> pin limit slew]} {
      incr listed
      if {$slew >= (1.0 - $margin / 100.0) * $limit} {
        lappend pins [list $pin $slew $limit]
      }
    }
  }
  if {$listed >= $count && [llength $pins] == $listed} {
    utl::error FLW 154 "more than $count pins lie within $margin% of their transition limit"
  }
  return $pins
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The height of the north row of engines, 2 um inside its edges. A net
# across it is the post-route stage's to repair, on M7.
set north_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $engine_regexp [$inst getName] -> index] && $index < $engine_columns} {
    set north_y [list [expr {([[$inst getBBox] yMin] + 2 * $dbu) / double($dbu)}] [expr {([[$inst getBBox] yMax] - 2 * $dbu) / double($dbu)}]]
  }
}
if {![llength $north_y]} {
  utl::error FLW 159 "found no engine of the north row"
}
lassign $north_y y0 y1

# Collect the nets whose wire, not their driver, gives the slew
read_mode func
set split_nets {}
foreach entry [slew_pins $split_margin] {
  lassign $entry pin slew limit
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
  if {$iterm in {"" NULL}} {
    utl::warn FLW 155 "port $pin reads [format %.1f $slew] ps against $limit ps; not repaired here"
    continue
  }
  set net [$iterm getNet]
  set name [$net getName]
  set driver [net_driver $net]
  if {[$net getSigType] eq "CLOCK" || $driver eq "" || [llength [$net getBTerms]]} {
    utl::warn FLW 156 "net $name reads [format %.1f $slew] ps at $pin and is a clock net, a port's net or has no driving cell; not repaired here"
    continue
  }
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    lappend ys [expr {$y / double($dbu)}]
  }
  if {[tcl::mathfunc::min {*}$ys] < $y0 && [tcl::mathfunc::max {*}$ys] > $y1} {
    utl::warn FLW 161 "net $name reads [format %.1f $slew] ps at $pin and crosses the north row; not repaired here"
    continue
  }
  set driver_slew [get_property [get_pins [pin_name $driver]] slew_max]
  if {$driver_slew > 0.5 * $slew} {
    utl::warn FLW 157 "net $name reads [format %.1f $slew] ps at $pin from its driver ([format %.1f $driver_slew] ps); not repaired here"
    continue
  }
  if {![dict exists $split_nets $name] || [lindex [dict get $split_nets $name] 1] < $slew} {
    dict set split_nets $name [list $net $slew $driver_slew]
  }
}

# Split each net's loads, in order along the longer side of their box
set split_count 0
dict for {name entry} $split_nets {
  lassign $entry net slew driver_slew
  set driver [net_driver $net]
  set paths [find_timing_paths -through [get_pins [pin_name $driver]] -path_delay max]
  set room [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1000.0}]
  if {$room < $split_setup_room} {
    utl::warn FLW 158 "net $name reads [format %.1f $slew] ps, and paths through its driver have [format %.1f $room] ps of setup slack; not repaired here"
    continue
  }
  set loads {}
  foreach term [$net getITerms] {
    if {$term ne $driver} {
      lassign [$term getAvgXY] found x y
      lappend loads [list [pin_name $term] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set groups [expr {max(2, int(ceil([llength $loads] / double($split_group_size))))}]
  set per_group [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $per_group} {
    set group [lrange $loads $first [expr {$first + $per_group - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    insert_buffer -buffer_cell $split_buffer -load_pins [get_pins [lmap load $group {lindex $load 0}]] \
      -location [list $x $y] -buffer_name split_load -net_name split_load_net
    incr split_count
  }
  puts [format "Split net %s (%.1f ps at its worst load, driver %.1f ps, %.1f ps of setup slack): %d loads behind %d buffers" \
    $name $slew $driver_slew $room [llength $loads] [expr {int(ceil([llength $loads] / double($per_group)))}]]
}
if {$split_count > $hold_eco_cell_limit} {
  utl::error FLW 160 "the nets' splits added $split_count buffers, more than $hold_eco_cell_limit"
}
connect_supplies

#
# Hold
#

# Repair each mode that misses hold after the splits
foreach mode {shift func} {
  read_mode $mode
  if {![llength [hold_misses]]} {
    continue
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  connect_supplies
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before] - $split_count}]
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
  puts "split buffers added         $split_count"
  puts "hold buffers added          $added"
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
