# Worst paths of the strip

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan_chains.tcl
source $::env(FLOW_DIR)/cme_top/setup.tcl
source $::env(FLOW_DIR)/cme_top/strip_units.tcl
set stage $::env(STAGE)
set period 909.0

# Take the worst path of the core clock from the stage's own setup report
set report $report_dir/$stage.setup_paths.txt
puts "Reading $report"
set handle [open $report]
set lines [split [read $handle] "\n"]
close $handle
set first [lsearch -exact $lines "Path Group: clk"]
if {$first < 2} {
  error "no path of the clk group in $report"
}
set head [expr {$first - 1}]
while {$head > 0 && ![string match "Startpoint: *" [lindex $lines $head]]} {
  incr head -1
}
set block_lines {}
for {set index $head} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  lappend block_lines $line
  if {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
    break
  }
}
if {![info exists slack]} {
  error "no slack line after the first clk path in $report"
}
if {![regexp {^Startpoint: (\S+)} [lindex $block_lines 0] -> start] ||
    ![regexp {\nEndpoint: (\S+)} [join $block_lines "\n"] -> end]} {
  error "no start or end of the first clk path in $report"
}

# Split the path into the launch clock, the data path and the capture
# clock. Pin lines with a fanout are cell arcs, the others wires.
set part launch
foreach name {launch external cells wires capture output uncertainty pessimism setup} {
  set $name 0.0
}
foreach line $block_lines {
  set pin ""
  if {[regexp {^\s+[0-9]+\s+[0-9.]+\s+[0-9.]+\s+(-?[0-9.]+)\s+(-?[0-9.]+) [v^] (\S+)} $line -> delay time pin]} {
    set arc cell
  } elseif {[regexp {^\s+[0-9.]+\s+(-?[0-9.]+)\s+(-?[0-9.]+) [v^] (\S+)} $line -> delay time pin]} {
    set arc wire
  }
  if {$pin ne ""} {
    if {$part eq "launch"} {
      set launch $time
      if {$pin eq "$start/CLK"} {
        set part data
      }
    } elseif {$part eq "data"} {
      set ${arc}s [expr {[set ${arc}s] + $delay}]
    } elseif {$pin eq "$end/CLK"} {
      set capture [expr {$time - $period}]
    }
  } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^] )?input external delay} $line -> external]} {
    set part data
  } elseif {$part eq "data" && [regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line -> arrival]} {
    set part capture
  } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> capture]} {
  } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^] )?output external delay} $line -> output]} {
  } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> uncertainty]} {
  } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> pessimism]} {
  } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+library setup time} $line -> setup]} {
  }
}
if {![info exists arrival] || $part ne "capture"} {
  error "could not split the first clk path in $report"
}

# Place the path's ends on the layout
load_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc place_of {name} {
  global block dbu
  set inst [$block findInst [string map {[ {\[} ] {\]}} $name]]
  if {$inst ne "NULL"} {
    lassign [inst_center $inst] x y
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      return "not found"
    }
    lassign [bterm_center $bterm] x y
  }
  return [format "x %.1f um, y %.1f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

puts "Worst setup path of the clk group at the slow corner in $stage, from the stage's own report"
puts [format "  start                 %s, %s" $start [place_of $start]]
puts [format "  end                   %s, %s" $end [place_of $end]]
puts [format "  slack                 %7.1f ps" $slack]
puts [format "  launch clock latency  %7.1f ps" $launch]
puts [format "  input external delay  %7.1f ps" $external]
puts [format "  data path             %7.1f ps (cells %.1f ps, wires %.1f ps)" \
  [expr {$arrival - $launch - $external}] $cells $wires]
puts [format "  capture clock latency %7.1f ps" $capture]
puts [format "  output external delay %7.1f ps" $output]
puts [format "  uncertainty %.1f ps, reconvergence %.1f ps, setup %.1f ps" $uncertainty $pessimism $setup]

# Time each engine's cost path on both sides of its capture registers,
# with the settings of the repair stage
set_layer_parasitics
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set units [strip_units $block]

proc worst {paths} {
  if {![llength $paths]} {
    return [list none "" ""]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

puts ""
puts "Cost paths of each engine, timed again by this script (slow corner, ps)"
puts [format "%-7s %-13s %-13s %8s  %-22s %8s  %s" engine capture_x_um clock_ps in_slack "in (engine pin to)" out_slack "out (to)"]
for {set engine 0} {$engine < 8} {incr engine} {
  set insts [dict get $units "capture $engine"]
  set cells {}
  foreach inst $insts {
    lappend cells {*}[get_cells -quiet [$inst getName]]
  }
  if {[llength $cells] != [llength $insts]} {
    error "found [llength $cells] of [llength $insts] capture registers of engine $engine"
  }
  set xs [lsort -integer [lmap inst $insts {lindex [inst_center $inst] 0}]]
  set arrivals {}
  set registers [get_cells $cells -filter "ref_name !~ ICG*"]
  foreach cell $registers {
    set times [::clock_arrival::at_vertex [lindex [[get_pins [get_full_name $cell]/CLK] vertices] 0] rise 1]
    if {[dict exists $times clk slow]} {
      lappend arrivals [expr {[dict get $times clk slow] * 1e12}]
    }
  }
  if {![llength $arrivals] || [llength $arrivals] != [llength $registers]} {
    error "found clock arrivals of [llength $arrivals] capture registers of engine $engine"
  }
  set arrivals [lsort -real $arrivals]
  lassign [worst [find_timing_paths -path_delay max -to [get_pins -of_objects $cells -filter "lib_pin_name == D"]]] in_slack in_start in_end
  lassign [worst [find_timing_paths -path_delay max -from $cells]] out_slack out_start out_end
  puts [format "%-7d %5.1f-%-7.1f %5.1f-%-7.1f %8s  %-22s %8s  %s" $engine [expr {[lindex $xs 0] / double($dbu)}] \
    [expr {[lindex $xs end] / double($dbu)}] [lindex $arrivals 0] [lindex $arrivals end] $in_slack $in_end $out_slack $out_end]
}
