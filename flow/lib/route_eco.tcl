# Timing repair on the routed block

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

stage_banner "post-route repair of $design"

# Keep the top's route as it stands. Its second detailed route would take
# about as long as the first (25 minutes for the first iteration), and its
# timing stands open.
if {$design eq "cme_top"} {
  load_stage 11_route slow
  save_stage 12_route_eco
  exit
}

# Post-route repair from the routed stage's extraction, which reads the same
# slew and hold as sign-off. Nets whose loads come within 10% of the
# transition limit are split where the slew comes from the wire. Hold is
# repaired to 8 ps, since every net is routed again after the repair and a
# full detailed route from kept global routes moved slack by up to 7 ps on
# another block of this kit. The repair stops before routing beyond 40 new
# cells.
set route_slew_margin 10
set route_hold_margin 8
set hold_delay_cell BUFx2_ASAP7_75t_L
set route_eco_cell_limit 40

# Load every corner that sign-off reads, where each macro has a typical view
set corners {slow fast}
if {[env_list MACRO_LEFS] eq {} || [env_list MACRO_LIBS_typical] ne {}} {
  set corners {slow typical fast}
}
load_stage 11_route $corners
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
set block [ord::get_db_block]
set area_before [dict get [block_area_summary] cell_area]

# Read a mode's constraints and, while the netlist is still the routed one,
# the routed stage's extraction for each corner. The extraction is read
# after the constraints, since a port load set later is timed wrongly until
# the parasitics are read again.
proc read_mode {mode {parasitics 1}} {
  global func_sdc shift_sdc corners block_build
  read_constraints [set ${mode}_sdc]
  set_propagated_clock [all_clocks]
  # Hold the gates' own SE pins at 0 in the shift mode, because OpenSTA
  # passes no edge through an ICG whose SE is held at 1
  if {$mode eq "shift"} {
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
  }
  if {$parasitics} {
    foreach corner $corners {
      read_spef -corner $corner $block_build/11_route.spef
    }
  }
}

# List the pins within the margin of their transition limit at any corner
proc slew_pins {margin} {
  set count 2000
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
    utl::error FLW 124 "more than $count pins lie within $margin% of their transition limit"
  }
  return $pins
}

# Time both modes from the extraction and find the pins near the limit
set near_limit {}
foreach mode {func shift} {
  read_mode $mode
  report_stage_timing 12_route_eco.before.$mode
  lappend near_limit {*}[slew_pins $route_slew_margin]
}

# Note every cell's master and place and every net's pins, so that only new,
# resized or moved cells are legalized and only changed nets routed again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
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
global_route -start_incremental

# Sort the nets near the limit by their cause. Where the driver's own slew
# is at most half of its worst load's, the slew comes from the wire.
set wire_nets {}
foreach entry $near_limit {
  lassign $entry pin slew limit
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
  if {$iterm in {"" NULL}} {
    puts "Port $pin reads [format %.1f $slew] ps, limit $limit ps; left to the repair before routing"
    continue
  }
  set net [$iterm getNet]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "" || $driver eq $iterm} {
    puts "Driver pin $pin reads [format %.1f $slew] ps, limit $limit ps; left to the repair before routing"
    continue
  }
  set name [$net getName]
  if {![dict exists $wire_nets $name] || [dict get $wire_nets $name worst] < $slew} {
    dict set wire_nets $name [dict create net $net driver $driver worst $slew limit $limit]
  }
}

# Pick the weakest cell of the driver's function, Vt and corner whose drive
# resistance is at most the given one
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

proc drive_resistance {master} {
  foreach port [get_lib_pins [get_full_name [lindex [get_lib_cells */$master] 0]]/*] {
    if {[get_property $port direction] eq "output"} {
      return [get_property $port drive_resistance]
    }
  }
  return 0.0
}

# Split every net whose slew comes from its wire. Its loads are cut into
# groups of equal count along the longer side of their spread, and each
# group other than the one nearest the driver gets a clone of the driver at
# its centre. The wire's share of the slew falls at least as fast as the
# number of groups, so that number is the wire's share over what the margin
# leaves it. Each driver is then sized to its share of the loads.
set dbu [$block getDbUnitsPerMicron]
set split_count 0
dict for {name entry} $wire_nets {
  dict with entry {}
  set driver_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
  set driver_slew [get_property [get_pins $driver_pin] slew_max]
  set target [expr {(1.0 - $route_slew_margin / 100.0) * $limit}]
  if {2.0 * $driver_slew > $worst || $driver_slew >= $target} {
    puts [format "Net %s reads %.1f ps from a driver slew of %.1f ps; left to the repair before routing" $name $worst $driver_slew]
    continue
  }
  if {[[[$driver getInst] getMaster] isSequential]} {
    utl::warn FLW 123 "net $name reads $worst ps from its wire, but its driver $driver_pin is sequential and is not cloned"
    continue
  }
  set groups [expr {max(2, int(ceil(($worst - $driver_slew) / ($target - $driver_slew))))}]

  # Cut the loads by location
  set loads {}
  foreach term [$net getITerms] {
    if {$term ne $driver} {
      lassign [$term getAvgXY] found x y
      lappend loads [list $term $x $y]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set count [llength $loads]
  set parts {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend parts [lrange $loads [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
  }

  # Keep the group nearest the driver on the original net
  set driver_inst [$driver getInst]
  lassign [$driver getAvgXY] found driver_x driver_y
  set centres {}
  set nearest 0
  set nearest_distance Inf
  foreach part $parts {
    set x [expr {([tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]]) / [llength $part]}]
    set y [expr {([tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]]) / [llength $part]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < $nearest_distance} {
      set nearest [llength $centres]
      set nearest_distance $distance
    }
    lappend centres [list $x $y]
  }

  # Clone the driver for every other group
  set master [[$driver_inst getMaster] getName]
  set resistance [drive_resistance $master]
  set output [[$driver getMTerm] getName]
  set index 0
  foreach part $parts centre $centres {
    set share [expr {double([llength $part]) / $count}]
    set size [cell_for_drive $master [expr {$resistance / $share}]]
    if {$index == $nearest} {
      if {$size ne $master} {
        $driver_inst swapMaster [[ord::get_db] findMaster $size]
      }
      puts "Kept [llength $part] loads of $name on [$driver_inst getName] ($size)"
      incr index
      continue
    }
    set clone_name [$driver_inst getName]_split_$index
    set clone [odb::dbInst_create $block [[ord::get_db] findMaster $size] $clone_name]
    foreach term [$driver_inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        [$clone findITerm [[$term getMTerm] getName]] connect [$term getNet]
      }
    }
    set clone_net [odb::dbNet_create $block ${name}_split_$index]
    [$clone findITerm $output] connect $clone_net
    foreach load $part {
      set term [lindex $load 0]
      $term disconnect
      $term connect $clone_net
    }
    lassign $centre x y
    $clone setLocation [expr {$x - [[$clone getMaster] getWidth] / 2}] [expr {$y - [[$clone getMaster] getHeight] / 2}]
    $clone setPlacementStatus PLACED
    puts [format "Moved %d loads of %s to %s (%s) at (%.2f, %.2f) um" [llength $part] $name $clone_name $size \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
  }
  puts [format "Split %s (%d loads, worst %.1f ps, driver %.1f ps, limit %.1f ps) into %d groups" \
    $name $count $worst $driver_slew $limit $groups]
  incr split_count
}
connect_supplies

# Repair hold in both modes. The extraction is not read again, because it
# describes the nets before the split, so the new nets are timed without
# their wires.
foreach mode {shift func} {
  if {$mode ne "shift"} {
    read_mode $mode 0
  }
  repair_timing -hold -hold_margin $route_hold_margin
  connect_supplies

  # Delay every endpoint that the repair left failing by a buffer before it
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
    utl::warn FLW 120 "[llength $misses] hold endpoint(s) still fail in the $mode mode"
  }
}

# Stop before routing if the repair grew past a small patch. The engine's
# first post-route repair added 216 hold buffers by the north pins, and the
# incremental detailed route then ended after 64 iterations with 471
# violations (spacing of gated clock roots to the rails, shorts among the
# new buffers' nets), against none on the route before it.
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
if {$added > $route_eco_cell_limit} {
  utl::error FLW 121 "the post-route repair added $added cells, more than $route_eco_cell_limit"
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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed or sit on a new, resized or
# moved cell, then route them again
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
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Routing [dict size $nets] nets of [llength $changed_cells] new or changed cells again"
set route_start [clock seconds]
global_route -end_incremental -congestion_report_file $report_dir/12_route_eco.congestion.rpt

# Route every net again in detail from the global routes, and not only the
# changed ones. An incremental detailed route keeps the old wires, but read
# back from the database the engine's clean route shows the router 686
# markers among old wires alone (mostly M1 and M2 spacing to the rails): its
# later iterations then rip up old wires around each marker die-wide (64
# iterations without converging in the first post-route repair), and its
# first iteration alone left the patch's wires crossing old ones (6 LVS
# shorts and 44 router shorts on the fourth pass's engine; run record
# Engine sign-off, Post-route ECO). With every wire dropped and the global
# routes kept as guides, the router starts clean and runs all its
# iterations. Timing is read again from the new extraction by the stages
# after this one and by sign-off.
set kept_nets [dict size $nets]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict set nets [$net getName] $net
  }
}
puts "Dropped the wires of every net: [dict size $nets] nets to route, $kept_nets of them changed"

# The router can stop on a pin without an access point on a cell that the
# repair did not touch. Drop that cell's nets' wires and route again.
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

# Count the router's markers on the rerouted nets apart from those among
# old wires alone
set patch_markers 0
set old_markers 0
set handle [open $report_dir/12_route_eco.drc.rpt]
foreach marker [lrange [split [string map {"violation type:" \x01} [read $handle]] \x01] 1 end] {
  set on_patch 0
  if {[regexp -line {srcs:(.*)$} $marker -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $nets [string map {\\ {}} $name]]} {
        set on_patch 1
      }
    }
  }
  if {$on_patch} {
    incr patch_markers
  } else {
    incr old_markers
  }
}
close $handle
write_reports_to 12_route_eco.summary.txt {
  puts "nets split by location  $split_count"
  puts "cells added             $added"
  puts "cells added or changed  [llength $changed_cells]"
  foreach inst $changed_cells {
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach term [[$iterm getNet] getITerms] {
          if {[$term isInputSignal]} {
            lappend loads [[$term getInst] getName]/[[$term getMTerm] getName]
          }
        }
      }
    }
    set more [expr {[llength $loads] > 2 ? " and [expr {[llength $loads] - 2}] more" : ""}]
    puts "  [$inst getName] [[$inst getMaster] getName] driving [join [lrange $loads 0 1] {, }]$more"
  }
  puts "nets routed again       [dict size $nets]"
  puts [format "cell area              %.1f um2 (was %.1f um2)" [dict get [block_area_summary] cell_area] $area_before]
  puts "detailed route          $route_seconds s, [expr {$attempt + 1}] detailed route runs"
  puts "router markers          [expr {$patch_markers + $old_markers}]"
}
if {$patch_markers + $old_markers} {
  utl::warn FLW 122 "[expr {$patch_markers + $old_markers}] router markers after the detailed route"
}

save_stage 12_route_eco
