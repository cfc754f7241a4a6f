# Top clock trees

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/cme_top/setup.tcl

stage_banner "clock trees of $design"
load_stage 8_place
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_buffer]

# Take the engines off the core clock while the register tree is built.
# The builder would put them on one macro tree with the top's clock gates
# and delay the top's registers by the engines' own insertion delay.
set clock_net [$block findNet clk]
set engine_pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend engine_pins $pin
  }
}
if {[llength $engine_pins] != 8} {
  utl::error FLW 80 "expected 8 engine clock pins, found [llength $engine_pins]"
}

# Build the register trees of both clocks from LVT buffers, with clock
# wires estimated on M5
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 -repair_clock_nets
connect_supplies


proc place_buffer {name x y input_net} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output_net
}

proc delay_loads {name loads {location {}}} {
  global block dbu
  set input_net [[lindex $loads 0] getNet]
  if {$location eq ""} {
    set box [[[lindex $loads 0] getInst] getBBox]
    set location [list [$box xMin] [expr {[$box yMin] + $dbu}]]
  }
  set net [place_buffer $name {*}$location $input_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return [$block findInst $name]
}

proc undo_delay {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffer a clock wire from a point to another, first across then up or
# down, with a repeater at most every span um
proc buffer_wire {name from to input_net span} {
  global dbu
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / ($span * $dbu))))}]
  set net $input_net
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {double($step) / $count * $length}]
    set across [expr {abs($x1 - $x0)}]
    if {$along <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $across)}]
    }
    set net [place_buffer ${name}_$step $x $y $net]
  }
  return $net
}

# Split each leaf whose registers spread wider than a cluster. The builder
# stops a gated branch's H-tree at 15 sinks a leaf whatever their spread, and
# one leaf of the dispatcher spanned 100 um of the strip and slewed 99.7 ps at
# the typical corner against the 60 ps clock pin limit (top sign-off, second
# pass). Each part gets a buffer at its center, so the parts stay balanced.
# The span counts the leaf's own buffer too: in the third pass a leaf of
# engine 4's cost capture had its 16 registers within 34 um but its buffer
# 37 um east of them, and slewed 114.9 ps at cost_tag[22]_reg/CLK at the
# typical corner (top sign-off of clocks, 18 pins over the limit). Nets
# behind the builder's wire repeaters count as leaves too: one of them
# reached unit_rst_n and two engines' reset registers over 138 um of the
# strip and slewed 149.5 ps after the tree stage of the fourth pass.
set split_span [expr {45 * $dbu}]
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      set driver ""
      break
    } elseif {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [list {*}[pin_center $iterm] $iterm]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![llength $loads]} {
    continue
  }
  set driver_point [pin_center [$driver findITerm Y]]
  set xs [concat [lmap load $loads {lindex $load 0}] [lindex $driver_point 0]]
  set ys [concat [lmap load $loads {lindex $load 1}] [lindex $driver_point 1]]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $split_span} {
    continue
  }

  # Repeat the wire to a leaf of too few registers to split
  if {[llength $loads] < 4} {
    set x [expr {round(double([::tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]]) / [llength $loads])}]
    set y [expr {round(double([::tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]]) / [llength $loads])}]
    set end [buffer_wire leaf_wire_$splits $driver_point [list $x $y] $net 45]
    foreach load $loads {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $end
    }
    incr splits
    puts [format "Repeated leaf %s of %d registers over %.1f by %.1f um" [$net getName] [llength $loads] \
      [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
    continue
  }
  set loads [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  set count [expr {min([llength $loads] / 2, int(ceil(double($width + $height) / $split_span)))}]
  set parts {}
  for {set index 0} {$index < $count} {incr index} {
    lappend parts [lrange $loads [expr {$index * [llength $loads] / $count}] [expr {($index + 1) * [llength $loads] / $count - 1}]]
  }
  foreach part $parts {
    set x [expr {round(double([::tcl::mathop::+ {*}[lmap load $part {lindex $load 0}]]) / [llength $part])}]
    set y [expr {round(double([::tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]]) / [llength $part])}]
    delay_loads leaf_split_$splits [lmap load $part {lindex $load 2}] [list $x $y]
    incr splits
  }
  puts [format "Split leaf %s of %d registers over %.1f by %.1f um" [$net getName] [llength $loads] \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
}
puts "Added $splits leaf buffers"

# Buffer the wire from the port to each root of the register trees that
# lies far from it, since the builder leaves that wire bare
set port_box [[$block findBTerm clk] getBBox]
set port_point [list [$port_box xMin] [expr {[$port_box yMin] - 2 * $dbu}]]
set roots 0
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set root_point [list [$box xMin] [$box yMin]]
  set distance [expr {abs([lindex $root_point 0] - [lindex $port_point 0]) + abs([lindex $root_point 1] - [lindex $port_point 1])}]
  if {$distance > 60 * $dbu} {
    $iterm disconnect
    $iterm connect [buffer_wire top_clock_root_$roots $port_point $root_point $clock_net 100]
    incr roots
  }
}

# Note the register trees' roots on the port's net
set top_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend top_loads $iterm
  }
}

# Time the trees as built
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

proc first_gate {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [sta::sta_to_db_inst $cell]
    }
    set net [get_nets -of_objects [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]]
  }
  return ""
}

proc gate_latencies {} {
  estimate_parasitics -placement
  set found [::clock_arrival::latencies [::clock_arrival::macros]]
  set groups {}
  dict for {pin corners} [dict get $found clk] {
    dict lappend groups [first_gate $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $groups
}

# Pad the clock pin of every gate whose registers are clocked well ahead of
# the latest group. The builder balances the gated subtrees by its own
# estimate only, which left 130 ps between groups on the first top tree.
set buffer_delay 22.0
for {set round 0} {$round < 3} {incr round} {
  set means {}
  dict for {gate times} [gate_latencies] {
    dict set means $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "Gate groups %.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $means]] $target]
  set padded 0
  dict for {gate mean} $means {
    set count [expr {int(round(($target - $mean) / $buffer_delay))}]
    if {$gate eq "" || $count < 1} {
      continue
    }
    set loads [list [$gate findITerm CLK]]
    for {set step 0} {$step < $count} {incr step} {
      set loads [list [[delay_loads gate_clock_delay_${round}_${padded} $loads] findITerm A]]
      incr padded
    }
  }
  puts "Round $round added $padded gate delay buffers"
  if {!$padded} {
    break
  }
}

# Build the engine branch: a buffered wire from the port to the middle of
# the strip, and a spine for each row of engines just north of its clock
# pins, with a buffer over each half and over each column and a leaf by
# each pin. The south row's spine runs in the channel between the rows and
# is fed down the middle channel, because a wire straight across a north
# engine can take no repeater and routed about 100 ps later than estimated.
set positions {}
foreach pin $engine_pins {
  dict set positions [[$pin getInst] getName] [pin_center $pin]
}
proc engine_position {index} {
  global positions
  return [dict get $positions u_engine_$index]
}
set spine_y [expr {[lindex [engine_position 0] 1] + 3 * $dbu}]
set center_x [expr {([lindex [engine_position 1] 0] + [lindex [engine_position 2] 0]) / 2}]
set root_net [place_buffer engine_clock_root {*}$port_point $clock_net]
set branch_driver [$block findInst engine_clock_root]
set center_net [buffer_wire engine_clock_trunk $port_point [list $center_x $spine_y] $root_net 100]

set middle_channel_x [expr {([[[$block findInst u_engine_1] getBBox] xMax] + [[[$block findInst u_engine_2] getBBox] xMin]) / 2}]
set south_spine_y [expr {[lindex [engine_position 4] 1] + 3 * $dbu}]
set south_center_net [buffer_wire engine_clock_south_trunk [list $center_x $spine_y] \
  [list $middle_channel_x $south_spine_y] $center_net 100]

foreach row {north south} row_y [list $spine_y $south_spine_y] row_x [list $center_x $middle_channel_x] \
  row_net [list $center_net $south_center_net] offset {0 4} {
  foreach half {west east} first {0 2} {
    set west_x [lindex [engine_position [expr {$first + $offset}]] 0]
    set east_x [lindex [engine_position [expr {$first + $offset + 1}]] 0]
    set half_x [expr {($west_x + $east_x) / 2}]
    set half_net [buffer_wire engine_clock_${row}_$half [list $row_x $row_y] [list $half_x $row_y] $row_net 100]
    foreach index [list [expr {$first + $offset}] [expr {$first + $offset + 1}]] {
      lassign [engine_position $index] x y
      set column_net [place_buffer engine_clock_column_$index $x $row_y $half_net]
      set leaf_net [place_buffer engine_clock_leaf_$index $x [expr {$y + 2 * $dbu}] $column_net]
      [[$block findInst u_engine_$index] findITerm clk] connect $leaf_net
    }
  }
}

# Each engine's registers lie behind its clock pin by the insertion delay
# in its slow view, taken midway between its least and greatest
set handle [open [lindex [env_list MACRO_LIBS_slow] 0]]
set view [read $handle]
close $handle
if {![regexp {pin\("clk"\).*?min_clock_tree_path;.*?values\("([0-9.]+)"\)} $view -> insertion_min] ||
    ![regexp {pin\("clk"\).*?max_clock_tree_path;.*?values\("([0-9.]+)"\)} $view -> insertion_max]} {
  utl::error FLW 81 "no clock tree path delays in the engine's slow view"
}
set insertion [expr {($insertion_min + $insertion_max) / 2.0}]
puts [format "Engine insertion delay %.1f to %.1f ps, taken as %.1f ps" $insertion_min $insertion_max $insertion]

proc engine_arrivals {} {
  global engine_pins
  sta::worst_slack_cmd max
  set arrivals {}
  foreach iterm $engine_pins {
    set name [[$iterm getInst] getName]
    set pin [sta::find_pin $name/clk]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
    dict set arrivals [regsub {u_engine_} $name {}] [sta::time_sta_ui $arrival]
  }
  return $arrivals
}

proc clock_offset {} {
  global insertion
  estimate_parasitics -placement
  set top [mean_clock_arrival clk slow]
  set arrivals [engine_arrivals]
  set engines [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] + $insertion}]
  puts [format "Mean register clock arrival: top %.1f ps, engines %.1f ps" $top $engines]
  return [expr {$top - $engines}]
}

# Delay the leaves of the earlier engines until every engine's clock pin
# is within half a buffer of the latest one as first built. The target
# stays fixed, since chasing the latest pin after each round let the pins
# overtake each other without end.
estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[dict values [engine_arrivals]]]
for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set arrivals [engine_arrivals]
  puts "Engine clock pin arrivals: [dict map {index time} $arrivals {format %.1f $time}]"
  set early {}
  dict for {index time} $arrivals {
    if {$latest - $time > $buffer_delay / 2} {
      lappend early $index
    }
  }
  if {![llength $early]} {
    break
  }
  foreach index $early {
    set leaf [$block findInst engine_clock_leaf_$index]
    delay_loads engine_clock_skew_${index}_$round [list [$leaf findITerm A]]
  }
}

# Add buffers in front of the later side, one at a time, until the top's
# registers and the engines' registers are clocked nearest together
set offset [clock_offset]
set added 0
while {$added < 30 && $offset != 0} {
  set previous [list $branch_driver $top_loads]
  if {$offset > 0} {
    set inst [delay_loads engine_clock_delay_$added [list [$branch_driver findITerm A]]]
    set branch_driver $inst
  } else {
    set inst [delay_loads top_clock_delay_$added $top_loads $port_point]
    set top_loads [list [$inst findITerm A]]
  }
  incr added
  set next [clock_offset]
  if {abs($next) >= abs($offset)} {
    undo_delay $inst
    lassign $previous branch_driver top_loads
    incr added -1
    break
  }
  set offset $next
}
puts [format "Clock offset after %d delay buffers: %.1f ps" $added $offset]

# Legalize the trees' buffers
connect_supplies
detailed_placement
connect_supplies
check_placement -verbose

# Report the balance on the legal placement
clock_offset

write_reports_to 9_cts.clock.txt {
  report_clock_skew
  report_clock_min_period
}
report_stage_timing 9_cts
save_stage 9_cts
