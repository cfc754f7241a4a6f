# Post-route repair of the top from the routed stage's extraction
#
# The routed top of the sixth pass, timed by sign-off from its extraction,
# missed four classes that the global routes' estimates did not show (run
# record Sixth pass):
# - 81 pins over the transition limit at the slow corner, at the ends of
#   nets of about 140 um that run on M3 or M5 down the channels beside the
#   north engines and along the die's side edges. Extracted, a 150 um net
#   with 126 um of M3 there degrades a 32 ps driver slew to 322 ps, and the
#   channels hold no rows for a repeater. The global routes' estimate read
#   all but one of these pins under the limit (171 to 365 ps), so the
#   repair before routing left them.
# - The port register fill_ready_q_reg, on the free branch of the core
#   clock, 82 ps before the port registers' mean arrival.
# - One register clock pin 31 ps of wire from its leaf buffer, at 104.5 ps
#   of slew at the typical corner against 60.
# - 10.9 ps of setup from the outer engines' cost capture to the ranking.
# This stage reads the routed stage's extraction at every corner, moves
# the long channel nets up to M7 across the north row, clocks early port
# registers later, buffers far clock pins, repairs setup by sizing and hold
# by buffers, and routes only the changed nets again, keeping every other
# wire.

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/cme_top/setup.tcl

stage_banner "post-route repair of $design"

# Pins within this share of their transition limit are repaired. A net that
# does not cross the north row is repaired only over the smaller share: in
# the seventh pass, sizing up a flop at 318.9 ps moved it and rerouted its
# input net on the worst setup path (18.0 to 21.6 fF at cost_tag[9]_reg/QN).
set route_slew_margin 10
set local_slew_margin 2
# Clock pins are held to the clock pin limit at the typical corner less
# this share
set clock_slew_limit 60.0
set clock_slew_margin 10
# Port registers that arrive more than the first figure in ps before the
# mean arrival at the slow corner, against sign-off's 45.45 ps, are moved to
# within the second. Each move takes two or more clock buffers: the final
# drop's routed top of the twelfth pass had 88 port registers at 30.2 to
# 38.4 ps before the mean, whose moves to 30 ps took 182 clock buffers and
# stopped the stage at its cell limit.
set port_skew_move 40.0
set port_skew_target 30.0
set route_setup_margin 5
set route_hold_margin 6
set hold_delay_cell BUFx2_ASAP7_75t_L
# A net whose wire gives more than this share of its worst load's slew is
# moved to M7 where it crosses the north row
set wire_share 0.5
# The repair stops before routing beyond this many new or changed cells
set route_eco_cell_limit 200

set corners {slow fast}
if {[env_list MACRO_LIBS_typical] ne {}} {
  set corners {slow typical fast}
}
load_stage 11_route $corners
set_layer_parasitics
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area_before [dict get [block_area_summary] cell_area]

# Read a mode's constraints and the routed stage's extraction for each
# corner. The extraction is read after the constraints, since a port load
# set later is timed wrongly until the parasitics are read again.
proc read_mode {mode {parasitics 1}} {
  global func_sdc shift_sdc corners block_build
  # Hold the gates' own SE pins at 0 in the shift mode, because OpenSTA
  # passes no edge through an ICG whose SE is held at 1. They are held
  # before the constraints are read, since the SDC chooses its reference
  # register from the clock arrivals as it is read: held after it, the
  # shift mode counted the port budgets from config_lambda[12]_reg, about
  # 20 ps after the mean, and read -24.9 ps of hold at fill_valid that
  # sign-off's shift mode does not have (seventh pass).
  if {$mode eq "shift"} {
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
  }
  read_constraints [set ${mode}_sdc]
  set_propagated_clock [all_clocks]
  if {$parasitics} {
    foreach corner $corners {
      read_spef -corner $corner $block_build/11_route.spef
    }
  }
}

# List the pins within the margin of their transition limit at any corner,
# with the worst slew and the limit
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
    utl::error FLW 130 "more than $count pins lie within $margin% of their transition limit"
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

proc slew_of {pin_name} {
  return [get_property [get_pins $pin_name] slew_max]
}

# The north row of engines, and the height across it that the nets between
# the strip and the middle channel cross, 2 um inside its edges
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $engine_regexp [$inst getName]]} {
    regexp $engine_regexp [$inst getName] -> index
    if {$index < $engine_columns} {
      lappend north [$inst getBBox]
    }
  }
}
if {[llength $north] != $engine_columns} {
  utl::error FLW 137 "found [llength $north] engines in the north row, expected $engine_columns"
}
set north [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $north]
set die [$block getDieArea]
set y0 [expr {([[lindex $north 0] yMin] + 2 * $dbu) / double($dbu)}]
set y1 [expr {([[lindex $north 0] yMax] - 2 * $dbu) / double($dbu)}]
read_mode func
report_stage_timing 12_route_eco.before.func
set near_limit [slew_pins $route_slew_margin]
set near_pins {}
foreach entry $near_limit {
  dict set near_pins [lindex $entry 0] 1
}
read_mode shift
report_stage_timing 12_route_eco.before.shift
foreach entry [slew_pins $route_slew_margin] {
  if {![dict exists $near_pins [lindex $entry 0]]} {
    lappend near_limit $entry
  }
}
read_mode func

# Note every cell's master and place and every net's pins, so that only new,
# resized or moved cells are legalized and only changed nets routed again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_name $iterm]
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

#
# Transition
#

# Sort the nets near the limit by cause. A net between the strip and the
# middle channel is routed again across the north row on M7, and a net
# whose driver gives most of its worst load's slew gets a stronger driver;
# a net can get both.
set wire_nets {}
set drive_nets {}
foreach entry $near_limit {
  lassign $entry pin slew limit
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
  if {$iterm in {"" NULL}} {
    utl::warn FLW 131 "port $pin reads [format %.1f $slew] ps against $limit ps; not repaired here"
    continue
  }
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    utl::warn FLW 132 "net [$net getName] of $pin has no driving cell; not repaired here"
    continue
  }
  set driver_slew [slew_of [pin_name $driver]]
  set name [$net getName]
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    lappend ys [expr {$y / double($dbu)}]
  }
  set crossing [expr {[tcl::mathfunc::min {*}$ys] < $y0 && [tcl::mathfunc::max {*}$ys] > $y1}]
  if {$crossing} {
    if {![dict exists $wire_nets $name] || [lindex [dict get $wire_nets $name] 1] < $slew} {
      dict set wire_nets $name [list $net $slew $driver_slew]
    }
  }
  set local_target [expr {(1.0 - $local_slew_margin / 100.0) * $limit}]
  if {!$crossing && $slew < $local_target} {
    continue
  }
  if {$crossing || $driver eq $iterm || $driver_slew > 0.5 * $slew} {
    if {![dict exists $drive_nets $name] || [lindex [dict get $drive_nets $name] 1] < $slew} {
      dict set drive_nets $name [list $net $slew $driver_slew $limit $crossing]
    }
  } elseif {!$crossing} {
    utl::warn FLW 140 "net $name reads [format %.1f $slew] ps at $pin from its wire (driver [format %.1f $driver_slew] ps) and does not cross the north row; not repaired here"
  }
}

# Buffer that drives a net across the north row from an engine pin or a flop
set crossing_buffer BUFx12f_ASAP7_75t_L
# Smallest buffer put after a flop on a net that does not cross, and the
# setup slack in ps that a flop's inputs need to be sized, or its outputs
# to take a buffer
set local_buffer BUFx2_ASAP7_75t_L
set flop_room 30.0

# The weakest cell of the same function and Vt whose drive resistance is at
# most the given one
proc cell_for_drive {master resistance} {
  set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
  set model [lindex [get_lib_cells $library/$master] 0]
  set best $master
  set best_resistance 0.0
  foreach cell [get_lib_cells $library/*] {
    if {[get_property $cell dont_use] || ![sta::equiv_cells $model $cell]} {
      continue
    }
    foreach port [get_lib_pins [get_full_name $cell]/*] {
      if {[get_property $port direction] eq "output"} {
        set drive [get_property $port drive_resistance]
        if {$drive <= $resistance && $drive > $best_resistance} {
          set best [get_name $cell]
          set best_resistance $drive
        }
      }
    }
  }
  return $best
}

proc strongest_cell {master} {
  set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
  set model [lindex [get_lib_cells $library/$master] 0]
  set best $master
  set best_resistance [drive_resistance $master]
  foreach cell [get_lib_cells $library/*] {
    if {[get_property $cell dont_use] || ![sta::equiv_cells $model $cell]} {
      continue
    }
    set drive [drive_resistance [get_name $cell]]
    if {$drive < $best_resistance} {
      set best [get_name $cell]
      set best_resistance $drive
    }
  }
  return $best
}

proc drive_resistance {master} {
  foreach port [get_lib_pins [get_full_name [lindex [get_lib_cells */$master] 0]]/*] {
    if {[get_property $port direction] eq "output"} {
      return [get_property $port drive_resistance]
    }
  }
  return 0.0
}

# Size each driver whose own slew is the cause so that its slew falls to
# what the margin leaves, or to its strongest equivalent cell. An engine's
# output is not resized.
set resized {}
dict for {name entry} $drive_nets {
  lassign $entry net slew driver_slew limit crossing
  set driver [net_driver $net]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  # Drive a crossing net from an engine pin or a flop by a strong buffer
  # beside the driver, since neither is resized here. A flop on a net that
  # does not cross is sized only while its inputs have room for their nets
  # to be routed again, since a sized flop is placed and its input nets
  # routed again (seventh pass: cost_data[33]_reg's input net, also on the
  # worst setup path, went from 18.0 to 21.6 fF); otherwise it gets a buffer
  # beside it while its outputs have room for the buffer's delay.
  set buffer_cell ""
  if {[[$inst getMaster] isBlock] && !$crossing} {
    utl::warn FLW 133 "net $name reads [format %.1f $slew] ps from the engine pin [pin_name $driver]; not repaired here"
    continue
  } elseif {[[$inst getMaster] isBlock] || ([[$inst getMaster] isSequential] && $crossing)} {
    set buffer_cell $crossing_buffer
  } elseif {[[$inst getMaster] isSequential]} {
    # The inputs' room is the worst setup slack through the driver of each
    # net into the flop, since a net routed again changes every path through
    # it (the seventh pass's worst path ran from cost_tag[9]_reg/QN beside
    # cost_data[33]_reg, not into it)
    set cell [get_cells [$inst getName]]
    set in_slack 1000.0
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set input_driver [net_driver [$term getNet]]
      if {$input_driver eq ""} {
        continue
      }
      set paths [find_timing_paths -through [get_pins [pin_name $input_driver]] -path_delay max]
      if {[llength $paths]} {
        set in_slack [expr {min($in_slack, [get_property [lindex $paths 0] slack])}]
      }
    }
    set paths [find_timing_paths -from $cell -path_delay max]
    set out_slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1000.0}]
    if {$in_slack < $flop_room} {
      if {$out_slack < $flop_room} {
        utl::warn FLW 133 "net $name reads [format %.1f $slew] ps from [pin_name $driver] ($master), whose inputs have [format %.1f $in_slack] ps and outputs [format %.1f $out_slack] ps of setup slack; not repaired here"
        continue
      }
      set target [expr {(1.0 - $route_slew_margin / 100.0) * $limit}]
      set resistance [expr {[drive_resistance $master] * $target / $slew}]
      set buffer_cell [cell_for_drive $local_buffer $resistance]
      if {[drive_resistance $buffer_cell] > $resistance} {
        set buffer_cell [strongest_cell $local_buffer]
      }
      puts [format "Flop %s has %.1f ps of setup slack at its inputs and %.1f ps at its outputs; buffered, not sized" [$inst getName] $in_slack $out_slack]
    }
  }
  if {$buffer_cell ne ""} {
    set loads {}
    foreach term [$net getITerms] {
      if {$term ne $driver} {
        lappend loads [get_pins [pin_name $term]]
      }
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] \
      -buffer_name crossing_drive -net_name crossing_drive_net
    dict set resized [$inst getName] [list $master "$buffer_cell after it"]
    puts [format "Buffered net %s (%.1f ps) after %s by %s" $name $slew [pin_name $driver] $buffer_cell]
    continue
  }
  # Size a crossing net's driver to at least the strong buffer's drive
  set target [expr {(1.0 - $route_slew_margin / 100.0) * $limit}]
  set resistance [expr {[drive_resistance $master] * $target / $slew}]
  if {$crossing} {
    set resistance [expr {min($resistance, [drive_resistance $crossing_buffer])}]
  }
  set size [cell_for_drive $master $resistance]
  if {$size eq $master} {
    set size [strongest_cell $master]
  }
  if {$size eq $master} {
    utl::warn FLW 134 "net $name reads [format %.1f $slew] ps, and its driver $master has no stronger equivalent"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $size]
  dict set resized [$inst getName] [list $master $size]
  puts [format "Resized %s from %s to %s: net %s read %.1f ps, its driver %.1f ps" [$inst getName] $master $size $name $slew $driver_slew]
}
dict for {name entry} $wire_nets {
  lassign $entry net slew driver_slew
  puts [format "Net %s reads %.1f ps from a driver slew of %.1f ps; routed again on M7 across the north row" $name $slew $driver_slew]
}

#
# Port register clocks
#

# Clock each port register that arrives more than the target before the
# mean later, by clock buffers in front of its clock pin one at a time.
# The flow's skew repairs move only gates' clocks, and the fill intake's
# control registers have no gate.
source $::env(FLOW_DIR)/cme_top/clock_skew.tcl
set clock_master $clock_buffer
proc new_clock_net {inst} {
  set net [[[sta::sta_to_db_inst $inst] findITerm Y] getNet]
  $net setSigType CLOCK
}
set port_moves {}
set mean [mean_clock_arrival clk slow]
foreach name [lsort [dict keys $port_names]] {
  set cell [get_cells -quiet $name]
  if {![llength $cell] || ![llength [get_pins -quiet $name/CLK]] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set arrival [register_arrival $cell]
  if {$arrival eq {} || $mean - $arrival <= $port_skew_move} {
    continue
  }
  set before [expr {$mean - $arrival}]
  set count 0
  while {$mean - $arrival > $port_skew_target && $count < 8} {
    set pin [get_pins $name/CLK]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    new_clock_net [insert_buffer -buffer_cell $clock_master -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_clock_delay -net_name port_clock_delay_net]
    incr count
    set arrival [register_arrival $cell]
    set mean [mean_clock_arrival clk slow]
  }
  puts [format "Port register %s: clock %.1f ps before the mean, %d clock buffers, now %.1f ps" \
    $name $before $count [expr {$mean - $arrival}]]
  lappend port_moves [list $name $before [expr {$mean - $arrival}] $count]
}

#
# Clock pin transition
#

# Split the wire to each clock pin that reads more than the margin leaves of
# the clock pin limit at the typical corner, where the wire gives most of
# its slew, by a clock buffer halfway from its driver
proc typical_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set scenes [list [sta::find_scene typical]]
  return [tcl::mathfunc::max [$vertex slew_scenes_string rise $scenes max 0 2] \
    [$vertex slew_scenes_string fall $scenes max 0 2]]
}
set clock_pin_fixes {}
if {"typical" in $corners} {
  set clock_target [expr {(1.0 - $clock_slew_margin / 100.0) * $clock_slew_limit}]
  set clock_pins [all_registers -clock_pins]
  lappend clock_pins {*}[get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"]
  foreach pin $clock_pins {
    set slew [typical_slew $pin]
    if {$slew <= $clock_target} {
      continue
    }
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set driver [net_driver [$iterm getNet]]
    set driver_slew [typical_slew [get_pins [pin_name $driver]]]
    if {$driver_slew > 0.5 * $slew} {
      utl::warn FLW 141 "clock pin $name reads $slew ps at the typical corner from its driver [pin_name $driver]; not repaired here"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    new_clock_net [insert_buffer -buffer_cell $clock_master -load_pins $pin \
      -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]] \
      -buffer_name clock_pin_buffer -net_name clock_pin_buffer_net]
    puts [format "Clock pin %s: %.1f ps at the typical corner, driver %s at %.1f ps; buffered halfway" $name $slew [pin_name $driver] $driver_slew]
    lappend clock_pin_fixes [list $name $slew]
  }
}

#
# Setup and hold
#

# Repair setup by sizing only. The extraction is not read again after the
# edits above, so that it still describes the unchanged nets; the new nets
# are timed without their wires. Sizing keeps each net's wire, and new
# buffers would need rows in the channels.
repair_timing -setup -setup_margin $route_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning -max_passes 100
connect_supplies

# Repair hold in both modes, then delay every endpoint that the repair left
# failing by a buffer before it
set dbu [$block getDbUnitsPerMicron]
foreach mode {shift func} {
  read_mode $mode 0
  repair_timing -hold -hold_margin $route_hold_margin
  connect_supplies
  for {set round 0} {$round < 4} {incr round} {
    set misses [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    if {![llength $misses]} {
      break
    }
    foreach end $misses {
      set pin [$end pin]
      set name [get_full_name $pin]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_delay -net_name hold_delay_net]
      puts [format "Delayed %s (%.1f ps) by %s in the %s mode" $name [expr {1e12 * [$end slack]}] [get_full_name $buffer] $mode]
    }
    connect_supplies
  }
  if {[llength $misses]} {
    utl::warn FLW 135 "[llength $misses] hold endpoint(s) still fail in the $mode mode"
  }
}
read_mode func 0
report_stage_timing 12_route_eco.repaired

# Stop before routing if the repair grew past a patch
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
if {$added > $route_eco_cell_limit} {
  utl::error FLW 136 "the post-route repair added $added cells, more than $route_eco_cell_limit"
}

#
# Placement and routing of the patch
#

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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again every net whose pins changed or sit on a new, resized or moved
# cell, and every net moved to M7
set nets {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set nets $name $net
  }
}
dict for {name entry} $wire_nets {
  dict set nets $name [lindex $entry 0]
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Global routes for those nets alone, with the other nets' wires and guides
# kept. M2 to M6 are closed in the side channels of the north row and at
# its outer edges, so that a net between the strip and the middle channel
# crosses the north row on M7. The global router gets M8 at no capacity,
# as in the route stage, so that it does not close M7 over the engines.
set edges [list [$die xMin]]
foreach box $north {
  lappend edges [$box xMin] [$box xMax]
}
lappend edges [$die xMax]
set_routing_layers -signal $global_signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.15
set_global_routing_layer_adjustment $global_only_layer 1.0
# The global router closes only gcells that lie wholly inside a region, and
# in the seventh pass the east edge's gcells (from x = 485.64 um) straddled
# its region (from 485.66 um) and kept four engine nets on M3. Each region
# therefore reaches 1.2 um into the engines beside it, where M2 to M6 are
# blocked anyway.
set region_overlap [expr {round(1.2 * $dbu)}]
foreach {x0 x1} $edges {
  if {$x1 <= $x0} {
    continue
  }
  set x0 [expr {max([$die xMin], $x0 - $region_overlap)}]
  set x1 [expr {min([$die xMax], $x1 + $region_overlap)}]
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment [list [expr {$x0 / double($dbu)}] $y0 [expr {$x1 / double($dbu)}] $y1] \
      -layer $layer -adjustment 1.0
  }
  puts [format "Closed M2 to M6 from x %.2f to %.2f um, y %.2f to %.2f um" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $y0 $y1]
}
set route_start [clock seconds]
# Name the nets by their database objects, since get_nets reads a bus
# bit's escaped brackets as a pattern
dict for {name net} $nets {
  grt::add_net_to_route $net
}
global_route -congestion_report_file $report_dir/12_route_eco.congestion.rpt -verbose
puts "Routing [dict size $nets] nets again: [llength $changed_cells] new or changed cells, [dict size $wire_nets] nets moved to M7"

# Route in detail in sessions of their own (lib/eco_route.tcl) from the
# global routes saved here, keeping every other wire. The router can stop on
# a pin without an access point on a cell that the repair did not touch:
# that cell's nets lose their wires too and a new session routes again. A
# second route in the session of a stopped one starts from its state (see
# lib/eco_route.tcl).
set groute_db $block_build/12_route_eco.groute.odb
write_db $groute_db
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set drop_cells {}
set failed 1
for {set attempt 0} {$attempt < 6} {incr attempt} {
  set ::env(ECO_INPUT) $groute_db
  set ::env(ECO_DROP_CELLS) $drop_cells
  set ::env(STAGE) 12_route_eco
  set route_log $block_build/logs/12_route_eco.route_$attempt.log
  set failed [catch {exec bash -c {set -o pipefail; "$0" -exit -no_init -no_splash "$1" 2>&1 | tee "$2"} \
    $openroad $::env(FLOW_DIR)/lib/eco_route.tcl $route_log >@ stdout} message]
  if {!$failed} {
    break
  }
  set handle [open $route_log]
  set log [read $handle]
  close $handle
  if {![regexp {Pin (\S+)/\S+ does not have access point} $log -> name]} {
    utl::error FLW 173 "the detailed route stopped: $message; log in $route_log"
  }
  lappend drop_cells $name
  puts "Routing again in a new session with the nets of $drop_cells dropped after DRT-1231"
}
if {$failed} {
  utl::error FLW 174 "the detailed route stopped with DRT-1231 in $attempt sessions"
}
file delete $groute_db
set route_seconds [expr {[clock seconds] - $route_start}]

# Count the router's markers
set markers 0
set handle [open $report_dir/12_route_eco.drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
write_reports_to 12_route_eco.summary.txt {
  puts "nets moved to M7            [dict size $wire_nets]"
  dict for {name entry} $wire_nets {
    puts [format "  %s %.1f ps, driver %.1f ps" $name [lindex $entry 1] [lindex $entry 2]]
  }
  puts "drivers resized             [dict size $resized]"
  dict for {name entry} $resized {
    puts "  $name [lindex $entry 0] to [lindex $entry 1]"
  }
  puts "port registers moved        [llength $port_moves]"
  foreach move $port_moves {
    puts [format "  %s %.1f ps before the mean, %d clock buffers, then %.1f ps" [lindex $move 0] [lindex $move 1] [lindex $move 3] [lindex $move 2]]
  }
  puts "clock pins buffered         [llength $clock_pin_fixes]"
  foreach fix $clock_pin_fixes {
    puts [format "  %s %.1f ps at the typical corner" {*}$fix]
  }
  puts "cells added                 $added"
  puts "cells added or changed      [llength $changed_cells]"
  puts "nets routed again           [dict size $nets]"
  puts [format "cell area                   %.1f um2 (was %.1f um2)" [dict get [block_area_summary] cell_area] $area_before]
  puts "detailed route              $route_seconds s, [expr {$attempt + 1}] detailed route runs"
  puts "router markers              $markers"
}
if {$markers} {
  utl::warn FLW 139 "$markers router markers after the detailed route"
}

# The route session saved the stage; the database here has no wires on
# the changed nets, and is not saved

# Time the routed patch from its own extraction, run in a session of its
# own because extraction drops the router's patches from the database
set ::env(STAGE) 12_route_eco
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
exec $openroad -exit -no_init -no_splash $::env(FLOW_DIR)/lib/extract.tcl >@ stdout 2>@ stderr
foreach mode {func shift} {
  read_mode $mode 0
  foreach corner $corners {
    read_spef -corner $corner $block_build/12_route_eco.spef
  }
  report_stage_timing 12_route_eco.routed.$mode
  set over [llength [slew_pins 0]]
  puts "$over pins over their transition limit in the $mode mode after the repair"
}
