# Engine clock tree

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/cme_engine/setup.tcl

stage_banner "clock tree of $design"
load_stage 8_place
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints $func_sdc

# Take the banks off their clock net while the tree is built. The builder
# would put them on a macro tree of their own, clocked well ahead of the
# registers around them, and hold repair would then need many buffers.
set block [ord::get_db_block]
set bank_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set bank_nets [$inst getName] [$pin getNet]
  $pin disconnect
}

# Build the tree of LVT buffers with clock wires estimated on M5, whose
# resistance is far below the platform's average. Clusters of at most 30 um
# keep every leaf wire short enough for the clock slew limit at the typical
# corner, where one 40 um cluster reached 64 ps against 60.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30
connect_supplies

# Hang each bank on the nearest leaf of the tree below its old net, so it
# is clocked with the registers that feed it
proc tree_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend leaves {*}[tree_leaves [$output getNet]]
      }
    } elseif {![string match ICG* $master]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  return {}
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

dict for {name net} $bank_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set best {}
  set best_distance {}
  foreach leaf [tree_leaves $net] {
    lassign [net_driver_location $leaf] x y
    if {$x eq ""} {
      continue
    }
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $net
    set best_distance 0
  }
  $pin connect $best
  puts [format "Bank %s clocked from %s, %.1f um from its driver" $name [$best getName] [expr {$best_distance / 1000.0}]]
}

# Legalize the tree's buffers
detailed_placement
connect_supplies
check_placement -verbose

# Read the constraints again with the tree built, so that port delays count
# from the registers' mean clock arrival, and time with propagated clocks
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_reports_to 9_cts.clock.txt {
  report_clock_skew
  report_clock_min_period
}
report_stage_timing 9_cts
save_stage 9_cts
