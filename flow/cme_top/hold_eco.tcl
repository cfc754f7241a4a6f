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
# repairs the nets across the north row that still take a pin near the
# transition limit, sizes the drivers of local nets whose own slew does so,
# splits the loads of local nets whose wire does so, buffers groups of
# clock pins over the clock pin limit, sizes cells on paths that miss
# setup, repairs hold in both modes, and routes only the nets that it
# changed, keeping every other wire. It changes nothing when no pin is near
# a limit and no path fails.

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
# A net across the north row with a pin within the same share of its limit
# takes this buffer where it enters the side channel that it crosses in,
# when its wire gives the slew. When its driver's own slew does, an engine
# pin or a flop takes the buffer beside it, and a gate is sized to what
# leaves the second share of the limit at the net's worst pin, as is the
# gate that drives a local net so.
set crossing_buffer BUFx12f_ASAP7_75t_L
set drive_slew_margin 10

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
# constraints are read, as in the post-route stage. The extraction is also
# read once before the first constraints, since the constraints count the
# port budgets from the clock arrivals as they are read: read without it,
# the twelfth pass's first functional read counted them from a register
# whose clock arrived at 802.3 ps and read -22.1 ps of setup from res_ready
# into res_data[59]_reg, which the post-route stage's own read of the same
# extraction, and this stage's later reads, did not have.
foreach corner $corners {
  read_spef -corner $corner $spef
}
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
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $engine_regexp [$inst getName] -> index] && $index < $engine_columns} {
    lappend north [$inst getBBox]
  }
}
if {[llength $north] != $engine_columns} {
  utl::error FLW 159 "found [llength $north] engines in the north row, expected $engine_columns"
}
set north [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $north]
set row_bottom [expr {[[lindex $north 0] yMin] / double($dbu)}]
set row_top [expr {[[lindex $north 0] yMax] / double($dbu)}]
set y0 [expr {$row_bottom + 2.0}]
set y1 [expr {$row_top - 2.0}]

# A pin's place in um; an engine pin without a shape of its own is placed
# at its engine's centre
proc pin_xy {iterm} {
  global dbu
  set place [$iterm getAvgXY]
  if {[lindex $place 0]} {
    return [list [expr {[lindex $place 1] / double($dbu)}] [expr {[lindex $place 2] / double($dbu)}]]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc crosses_north_row {net} {
  global y0 y1
  set ys {}
  foreach term [$net getITerms] {
    lappend ys [lindex [pin_xy $term] 1]
  }
  return [expr {[tcl::mathfunc::min {*}$ys] < $y0 && [tcl::mathfunc::max {*}$ys] > $y1}]
}

# The x in um of the net's vertical wire that covers most of the north
# row's height, from its routed wire, or {} when it has none
proc crossing_x {net} {
  global dbu y0 y1
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set cover {}
  set last {}
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && [lindex $last 0] == [lindex $point 0]} {
        set low [expr {max($y0, min([lindex $last 1], [lindex $point 1]) / double($dbu))}]
        set high [expr {min($y1, max([lindex $last 1], [lindex $point 1]) / double($dbu))}]
        if {$high > $low} {
          dict incr cover [lindex $point 0] [expr {round(($high - $low) * 1000)}]
        }
      }
      set last $point
    }
  }
  odb::delete_dbWireDecoder $decoder
  set best {}
  set best_cover 0
  dict for {x length} $cover {
    if {$length > $best_cover} {
      set best $x
      set best_cover $length
    }
  }
  if {$best_cover < 0.8 * ($y1 - $y0) * 1000} {
    return {}
  }
  return [expr {$best / double($dbu)}]
}

# The weakest cell of the same function and Vt whose drive resistance is at
# most the given one, and the strongest, as in the post-route stage
proc drive_resistance {master} {
  foreach port [get_lib_pins [get_full_name [lindex [get_lib_cells */$master] 0]]/*] {
    if {[get_property $port direction] eq "output"} {
      return [get_property $port drive_resistance]
    }
  }
  return 0.0
}

proc cell_for_drive {master resistance} {
  set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
  set model [lindex [get_lib_cells $library/$master] 0]
  set best $master
  set best_resistance 0.0
  foreach cell [get_lib_cells $library/*] {
    if {[get_property $cell dont_use] || ![sta::equiv_cells $model $cell]} {
      continue
    }
    set drive [drive_resistance [get_name $cell]]
    if {$drive <= $resistance && $drive > $best_resistance} {
      set best [get_name $cell]
      set best_resistance $drive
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

# Worst setup slack in ps of the paths through a pin
proc setup_room {pin_name} {
  set paths [find_timing_paths -through [get_pins $pin_name] -path_delay max]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1000.0}]
}

# Size a driver to what leaves the drive margin at the net's worst pin, or
# to its strongest equivalent cell; returns the new master or {}
proc size_driver {inst slew limit {resistance_cap {}}} {
  global drive_slew_margin
  set master [[$inst getMaster] getName]
  set target [expr {(1.0 - $drive_slew_margin / 100.0) * $limit}]
  set resistance [expr {[drive_resistance $master] * $target / $slew}]
  if {$resistance_cap ne {}} {
    set resistance [expr {min($resistance, $resistance_cap)}]
  }
  set size [cell_for_drive $master $resistance]
  if {$size eq $master} {
    set size [strongest_cell $master]
  }
  if {$size eq $master} {
    return {}
  }
  $inst swapMaster [[ord::get_db] findMaster $size]
  return $size
}

# Sort the nets with a pin near the limit by cause: a net across the north
# row, a local net whose driver gives most of its worst pin's slew, and a
# local net whose wire does
read_mode func
set crossing_nets {}
set drive_nets {}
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
  set driver_slew [get_property [get_pins [pin_name $driver]] slew_max]
  if {[crosses_north_row $net]} {
    set kind crossing_nets
  } elseif {$driver_slew > 0.5 * $slew} {
    set kind drive_nets
  } else {
    set kind split_nets
  }
  if {![dict exists [set $kind] $name] || [lindex [dict get [set $kind] $name] 1] < $slew} {
    dict set $kind $name [list $net $slew $driver_slew $limit $pin]
  }
}

#
# Nets across the north row
#

# In the twelfth pass the post-route stage's own extraction read five nets
# across the north row over the limit, up to 420.9 ps: three that it had
# moved to M7 but whose drivers sit 20 to 40 um from the side channel that
# they cross in, so that 60 to 110 um of M2 to M6 in the strip and the
# middle channel came before and after the 121 to 137 um of M7, and two that
# it had not moved, each 125 to 134 um of M5 in a side channel from an
# engine pin (249.1 ps) or an INVx2 (238.5 ps).
set transition_buffers 0
set crossing_fixes {}
set resized {}
dict for {name entry} $crossing_nets {
  lassign $entry net slew driver_slew limit pin
  set driver [net_driver $net]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set room [setup_room [pin_name $driver]]
  if {$room < $split_setup_room} {
    utl::warn FLW 162 "net $name across the north row reads [format %.1f $slew] ps at $pin, and paths through its driver have [format %.1f $room] ps of setup slack; not repaired here"
    continue
  }
  lassign [pin_xy $driver] driver_x driver_y
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    # An engine pin or a flop is not sized: a strong buffer beside it, out
    # of the engine's side that the pin is on
    set box [$inst getBBox]
    set side [expr {$driver_y > ([$box yMin] + [$box yMax]) / 2.0 / $dbu ? 1.0 : -1.0}]
    set loads {}
    foreach term [$net getITerms] {
      if {$term ne $driver} {
        lappend loads [get_pins [pin_name $term]]
      }
    }
    insert_buffer -buffer_cell $crossing_buffer -load_pins $loads \
      -location [list $driver_x [expr {$driver_y + $side}]] -buffer_name crossing_drive -net_name crossing_drive_net
    incr transition_buffers
    set fix "$crossing_buffer beside [pin_name $driver] ($master)"
  } elseif {$driver_slew > 0.5 * $slew} {
    set size [size_driver $inst $slew $limit [drive_resistance $crossing_buffer]]
    if {$size eq {}} {
      utl::warn FLW 163 "net $name across the north row reads [format %.1f $slew] ps at $pin, and its driver $master has no stronger equivalent"
      continue
    }
    dict set resized [$inst getName] [list $master $size]
    set fix "driver [$inst getName] sized from $master to $size"
  } else {
    # The wire gives the slew: a strong buffer where the net enters the
    # side channel that it crosses in, on the driver's side, drives the
    # crossing and the loads beyond it
    set x [crossing_x $net]
    if {$x eq {}} {
      utl::warn FLW 164 "net $name across the north row reads [format %.1f $slew] ps at $pin, and no wire of it crosses the row; not repaired here"
      continue
    }
    set above [expr {$driver_y > ($row_bottom + $row_top) / 2.0}]
    set y [expr {$above ? $row_top + 1.0 : $row_bottom - 1.0}]
    set loads {}
    foreach term [$net getITerms] {
      set load_y [lindex [pin_xy $term] 1]
      if {$term ne $driver && ($above ? $load_y < $y0 : $load_y > $y1)} {
        lappend loads [get_pins [pin_name $term]]
      }
    }
    insert_buffer -buffer_cell $crossing_buffer -load_pins $loads \
      -location [list $x $y] -buffer_name crossing_entry -net_name crossing_entry_net
    incr transition_buffers
    set fix [format "%s at the side channel's mouth (%.2f, %.2f um)" $crossing_buffer $x $y]
  }
  lappend crossing_fixes [format "%s %.1f ps at %s, driver %.1f ps: %s" $name $slew $pin $driver_slew $fix]
  puts [format "Net %s across the north row, %.1f ps at %s (driver %.1f ps, %.1f ps of setup slack): %s" $name $slew $pin $driver_slew $room $fix]
}

#
# Drivers of local nets
#

# In the twelfth pass two AO21x1 in the strip read 312.4 and 320.3 ps at
# their outputs, which the post-route stage's own extraction took over the
# limit at their loads. A gate is sized; a flop or an engine pin is not.
dict for {name entry} $drive_nets {
  lassign $entry net slew driver_slew limit pin
  set driver [net_driver $net]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    utl::warn FLW 157 "net $name reads [format %.1f $slew] ps at $pin from its driver [pin_name $driver] ($master, [format %.1f $driver_slew] ps); not repaired here"
    continue
  }
  set room [setup_room [pin_name $driver]]
  if {$room < $split_setup_room} {
    utl::warn FLW 165 "net $name reads [format %.1f $slew] ps at $pin from its driver, and paths through it have [format %.1f $room] ps of setup slack; not repaired here"
    continue
  }
  set size [size_driver $inst $slew $limit]
  if {$size eq {}} {
    utl::warn FLW 166 "net $name reads [format %.1f $slew] ps at $pin, and its driver $master has no stronger equivalent"
    continue
  }
  dict set resized [$inst getName] [list $master $size]
  puts [format "Resized %s from %s to %s: net %s read %.1f ps at %s, its driver %.1f ps" [$inst getName] $master $size $name $slew $pin $driver_slew]
}

#
# Loads of local nets
#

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
set transition_buffers [expr {$transition_buffers + $split_count}]

#
# Clock pins
#

# Sign-off holds each register clock pin to 60 ps at the typical corner.
# The global router routes a leaf clock net as a signal, so that a leaf net
# that the post-route stage routes again can come back on M2 and M3: in the
# thirteenth pass the first stepping's top read 8 clock pins at 61.4 to
# 65.8 ps on two such nets, 12 to 70 um from leaf buffers of 19.5 and
# 21.7 ps, and the final drop's top read 5 pins at 64.9 to 65.8 ps, 45 to
# 73 um from a leaf buffer of 35.2 ps. Each net with clock pins over the
# target takes a clock buffer for each group of those pins, where a group
# holds pins within clock_group_span of the next along the longer side of
# their box. The buffer stands on the line from the driver to the group's
# centre, back from the centre by half the way for one pin, a quarter for
# two and so on, since the wire before it carries one load and the wire
# after it the group's. The group's registers launch later by the buffer,
# so a group whose paths have less setup slack than clock_setup_room is left
# with a warning, as is a port register, whose clock sign-off holds near the
# mean arrival.
set clock_slew_limit 60.0
set clock_slew_margin 10
set clock_group_span 20.0
set clock_setup_room 20.0
proc typical_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set scenes [list [sta::find_scene typical]]
  return [tcl::mathfunc::max [$vertex slew_scenes_string rise $scenes max 0 2] \
    [$vertex slew_scenes_string fall $scenes max 0 2]]
}
# Worst setup slack in ps of the paths from the given clock pins
proc launch_room {pins} {
  set paths [sta::find_timing_paths -from $pins -path_delay max]
  if {![llength $paths]} {
    return 1000.0
  }
  return [expr {1e12 * [[lindex $paths 0] slack]}]
}
set clock_fixes {}
if {"typical" ni $corners} {
  utl::warn FLW 167 "no typical views: clock pin slews are not repaired here"
} else {
  read_mode func
  source $::env(FLOW_DIR)/cme_top/clock_skew.tcl
  set clock_target [expr {(1.0 - $clock_slew_margin / 100.0) * $clock_slew_limit}]
  set clock_pins [all_registers -clock_pins]
  lappend clock_pins {*}[get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"]
  set over_nets {}
  foreach pin $clock_pins {
    set slew [typical_slew $pin]
    if {$slew > $clock_target} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend over_nets [[$iterm getNet] getName] [list $iterm $slew]
    }
  }
  dict for {name entries} $over_nets {
    set net [$block findNet $name]
    set driver [net_driver $net]
    lassign [pin_xy $driver] driver_x driver_y
    set driver_slew [typical_slew [get_pins [pin_name $driver]]]
    set loads {}
    foreach entry $entries {
      lassign $entry iterm slew
      set cell [get_full_name [get_cells -of_objects [get_pins [pin_name $iterm]]]]
      if {[dict exists $port_names $cell]} {
        utl::warn FLW 168 "clock pin [pin_name $iterm] of the port register $cell reads [format %.1f $slew] ps at the typical corner; not repaired here"
        continue
      }
      lappend loads [list $iterm $slew {*}[pin_xy $iterm]]
    }
    if {![llength $loads]} {
      continue
    }
    set xs [lmap load $loads {lindex $load 2}]
    set ys [lmap load $loads {lindex $load 3}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
    set loads [lsort -real -index $axis $loads]
    set groups {}
    set group {}
    foreach load $loads {
      if {[llength $group] && [lindex $load $axis] - [lindex $group end $axis] > $clock_group_span} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
    foreach group $groups {
      set pins [lmap load $group {get_pins [pin_name [lindex $load 0]]}]
      set worst [tcl::mathfunc::max {*}[lmap load $group {lindex $load 1}]]
      set room [launch_room $pins]
      if {$room < $clock_setup_room} {
        utl::warn FLW 169 "[llength $group] clock pin(s) of net $name read up to [format %.1f $worst] ps at the typical corner, and paths from them have [format %.1f $room] ps of setup slack; not repaired here"
        continue
      }
      set count [llength $group]
      set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / $count}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 3}]] / $count}]
      set back [expr {0.5 / $count}]
      set x [expr {$centre_x + $back * ($driver_x - $centre_x)}]
      set y [expr {$centre_y + $back * ($driver_y - $centre_y)}]
      set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name clock_group_buffer -net_name clock_group_net]
      [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
      lappend clock_fixes [format "%s: %d pin(s) up to %.1f ps, driver %.1f ps, buffer at %.1f %.1f um" $name $count $worst $driver_slew $x $y]
      puts "Clock net [lindex $clock_fixes end]"
    }
  }
}
set transition_buffers [expr {$transition_buffers + [llength $clock_fixes]}]
if {$transition_buffers > $hold_eco_cell_limit} {
  utl::error FLW 160 "the transition repairs added $transition_buffers buffers, more than $hold_eco_cell_limit"
}
connect_supplies

#
# Setup
#

# The post-route stage sizes for setup before its detailed route and times
# the nets that it routes again without their wires. In the thirteenth pass
# the final drop's top read +6.6 ps of setup there before its route and
# -21.1 ps at the slow corner from its own extraction after it. A top that
# misses setup on that extraction is sized here, before the hold repair,
# with no new cells.
proc worst_setup {} {
  set paths [sta::find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return 1000.0
  }
  return [expr {1e12 * [[lindex $paths 0] slack]}]
}
read_mode func
set setup_before [worst_setup]
set setup_after $setup_before
if {$setup_before < 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning -max_passes 100
  connect_supplies
  set setup_after [worst_setup]
  puts [format "Setup repair by sizing: %.1f ps before, %.1f ps after" $setup_before $setup_after]
}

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
set added [expr {[llength [$block getInsts]] - [dict size $cells_before] - $transition_buffers}]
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
  # that it does not close M7 over the engines. M2 to M6 are closed in the
  # side channels of the north row and at its outer edges, as in the
  # post-route stage, so that a net across the row crosses it on M7; each
  # region reaches 1.2 um into the engines beside it, so that the router
  # closes the gcells that straddle an engine's edge.
  set_routing_layers -signal $global_signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.15
  set_global_routing_layer_adjustment $global_only_layer 1.0
  set die [$block getDieArea]
  set edges [list [$die xMin]]
  foreach box $north {
    lappend edges [$box xMin] [$box xMax]
  }
  lappend edges [$die xMax]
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
  }
  # Name the nets by their database objects, since get_nets reads a bus
  # bit's escaped brackets as a pattern
  dict for {name net} $nets {
    grt::add_net_to_route $net
  }
  global_route -congestion_report_file $report_dir/13_hold_eco.congestion.rpt -verbose
  puts "Routing [dict size $nets] nets again: [llength $changed_cells] new or changed cells"

  # Route in detail in sessions of their own (lib/eco_route.tcl) from the
  # global routes saved here. The router can stop on a pin without an access
  # point on a cell that the repair did not touch: that cell's nets lose
  # their wires too and a new session routes again.
  set groute_db $block_build/13_hold_eco.groute.odb
  write_db $groute_db
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set drop_cells {}
  set failed 1
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    set ::env(ECO_INPUT) $groute_db
    set ::env(ECO_DROP_CELLS) $drop_cells
    set ::env(STAGE) 13_hold_eco
    set route_log $block_build/logs/13_hold_eco.route_$attempt.log
    set failed [catch {exec bash -c {set -o pipefail; "$0" -exit -no_init -no_splash "$1" 2>&1 | tee "$2"} \
      $openroad $::env(FLOW_DIR)/lib/eco_route.tcl $route_log >@ stdout} message]
    if {!$failed} {
      break
    }
    set handle [open $route_log]
    set log [read $handle]
    close $handle
    if {![regexp {Pin (\S+)/\S+ does not have access point} $log -> name]} {
      utl::error FLW 171 "the detailed route stopped: $message; log in $route_log"
    }
    lappend drop_cells $name
    puts "Routing again in a new session with the nets of $drop_cells dropped after DRT-1231"
  }
  if {$failed} {
    utl::error FLW 172 "the detailed route stopped with DRT-1231 in $attempt sessions"
  }
  file delete $groute_db
  set route_seconds [expr {[clock seconds] - $route_start}]
  set handle [open $report_dir/13_hold_eco.drc.rpt]
  set markers [regexp -all {violation type:} [read $handle]]
  close $handle
}

write_reports_to 13_hold_eco.summary.txt {
  dict for {mode count} $misses_before {
    puts "hold endpoints failing before, $mode mode: $count"
  }
  puts "nets across the north row   [llength $crossing_fixes]"
  foreach fix $crossing_fixes {
    puts "  $fix"
  }
  puts "drivers sized               [dict size $resized]"
  dict for {name entry} $resized {
    puts "  $name [lindex $entry 0] to [lindex $entry 1]"
  }
  puts "split buffers added         $split_count"
  puts "clock buffers added         [llength $clock_fixes]"
  foreach fix $clock_fixes {
    puts "  $fix"
  }
  puts [format "setup before and after      %.1f ps, %.1f ps (func mode, before the hold repair)" $setup_before $setup_after]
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

# A routed patch was saved by its route session; the database here has no
# wires on the changed nets
if {![llength $changed_cells]} {
  save_stage 13_hold_eco
}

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
