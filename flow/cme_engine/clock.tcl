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

# Give each bank a clock buffer of its own beside its clock pin, fed from
# the net above the leaf it was hung on. A bank on a register leaf loads the
# leaf with about 25 um of wire, and the leaf's far registers then slewed
# 76.6 ps at the typical corner against the 60 ps clock pin limit (engine
# sign-off of the second pass).
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set dbu [$block getDbUnitsPerMicron]
dict for {name net} $bank_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set leaf_net [$pin getNet]
  set leaf_driver [net_driver $leaf_net]
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    utl::error FLW 100 "bank $name is not clocked from a buffer"
  }
  set parent_net [[$leaf_driver findITerm A] getNet]
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + $dbu}]
  }
  set buffer_name bank_clock_[string map {. _ / _} $name]
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set bank_net [odb::dbNet_create $block ${buffer_name}_net]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $bank_net
  $pin disconnect
  $pin connect $bank_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Bank %s clocked by %s from %s" $name $buffer_name [$parent_net getName]]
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
