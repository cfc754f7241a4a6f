# Engine clock repairs on the routed block

set buffer_master [[ord::get_db] findMaster $clock_buffer]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Give each bank a clock buffer of its own beside its clock pin, fed from
# the net above its leaf. A bank hung straight on a register leaf loads it
# with 25 um of wire, and the leaf's far registers then slewed 77 ps at the
# typical corner against 60.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm clk]
  set leaf_net [$pin getNet]
  set leaf_driver [net_driver $leaf_net]
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    utl::error FLW 100 "bank [$inst getName] is not clocked from a buffer"
  }
  set parent_net [[$leaf_driver findITerm A] getNet]
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - 2 * [$block getDbUnitsPerMicron]}]
  } else {
    set x [expr {[$macro_box xMax] + [$block getDbUnitsPerMicron]}]
  }
  set name bank_clock_[$inst getId]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend eco_nets $parent_net $net
  puts [format "Bank %s clocked by its own buffer from %s" [$inst getName] [$parent_net getName]]
}
connect_supplies

# Take delay buffers out of the port registers' ungated branch while its
# registers lie more than 30 ps after the mean clock arrival at the slow
# corner. The tree builder balanced the branch on estimated wires, and the
# routed branch came out 47 ps after the mean against the 45 ps port skew
# limit of the specification.
set port_register [$block findInst fill_valid_q_reg]
set chain {}
set net [[$port_register findITerm CLK] getNet]
while {1} {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  if {[string match delaybuf_* [$driver getName]]} {
    lappend chain $driver
  }
  set net [[$driver findITerm A] getNet]
}
sta::worst_slack_cmd max
set pin [sta::find_pin fill_valid_q_reg/CLK]
set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]]
set mean [mean_clock_arrival clk slow]
set count [expr {max(0, min([llength $chain], int(ceil(($arrival - $mean - 25.0) / 22.0))))}]
puts [format "Port registers clocked at %.1f ps against a mean of %.1f ps, %d of %d delay buffers taken out" \
  $arrival $mean $count [llength $chain]]
foreach buffer [lrange $chain end-[expr {$count - 1}] end] {
  if {$count == 0} {
    break
  }
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  lappend eco_nets $input_net
}
