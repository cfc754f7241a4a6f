# Clock gate skew repairs of the top

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set buffer_delay 22.0

# List the registers behind a gated clock net, through its buffers
proc gated_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend registers {*}[gated_registers [[$inst findITerm Y] getNet]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend registers [$inst getName]
    }
  }
  return $registers
}

# Look the registers up one name at a time. Given the whole list, get_cells
# matched only the names without escaped brackets (5 of 69 behind one gate),
# so the skew repairs below saw few of the paths they were meant to weigh.
proc register_cells {names} {
  set cells {}
  foreach name $names {
    lappend cells {*}[get_cells -quiet $name]
  }
  if {[llength $cells] != [llength $names]} {
    utl::error FLW 90 "found [llength $cells] of [llength $names] registers by name"
  }
  return $cells
}

# Whether any of the registers launches to an output or captures from an
# input. Their clocks stay where the tree put them, since sign-off holds
# port registers to the mean clock arrival within its port skew limit: in
# the third pass the result data gate got three delay buffers for its
# enable, and its 64 registers read 64.6 ps of port skew against 45.45.
proc port_registers {registers} {
  set inputs [all_inputs -no_clocks]
  if {[llength [find_timing_paths -from $inputs -to $registers -path_delay min_max]]} {
    return 1
  }
  return [expr {[llength [find_timing_paths -from $registers -to [all_outputs] -path_delay min_max]]} > 0]
}

# Delay the clock of each gate whose enable still misses setup, by as many
# buffers as the registers behind it can give up. An input's budget counts
# from the registers' mean clock arrival while a gate is clocked one subtree
# earlier, and fill_valid reaches the fill capture gate through the fill
# ready register at the strip's center.
proc delay_late_enables {} {
  global block buffer_master buffer_delay
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set slack [get_property [get_pins [get_full_name $gate]/ENA] slack_max]
    if {$slack >= 0} {
      continue
    }
    set inst [sta::sta_to_db_inst $gate]
    set registers [register_cells [gated_registers [[$inst findITerm GCLK] getNet]]]
    if {![llength $registers]} {
      continue
    }
    if {[port_registers $registers]} {
      puts [format "Gate %s: enable slack %.1f ps, left as it is for its port registers" [$inst getName] $slack]
      continue
    }
    set paths [find_timing_paths -from $registers -path_delay max]
    set spare [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1000.0}]
    set count [expr {int(ceil((5.0 - $slack) / $buffer_delay))}]
    if {$spare - $count * $buffer_delay < 20.0} {
      puts [format "Gate %s: enable slack %.1f ps, but its registers have only %.1f ps to give" [$inst getName] $slack $spare]
      continue
    }
    set input_net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < $count} {incr step} {
      set name enable_clock_delay_[$inst getId]_$step
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set input_net $net
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $input_net
    puts [format "Gate %s: enable slack %.1f ps, %d clock delay buffers, registers had %.1f ps" [$inst getName] $slack $count $spare]
  }
}

# Take gate delay buffers back from in front of each gate whose registers
# launch paths that miss setup, as far as the paths into them allow. The
# clock stage pads every gate to the latest group, which left the fill
# broadcast's last stage about 50 ps late for its wires to the far engines.
proc advance_late_launches {} {
  global block buffer_delay
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set inst [sta::sta_to_db_inst $gate]
    set registers [register_cells [gated_registers [[$inst findITerm GCLK] getNet]]]
    if {![llength $registers]} {
      continue
    }
    set paths [find_timing_paths -from $registers -path_delay max]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] >= 0} {
      continue
    }
    if {[port_registers $registers]} {
      puts [format "Gate %s: launch slack %.1f ps, left as it is for its port registers" \
        [$inst getName] [get_property [lindex $paths 0] slack]]
      continue
    }
    set out_slack [get_property [lindex $paths 0] slack]
    set paths [find_timing_paths -to $registers -path_delay max]
    set in_slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1000.0}]
    set chain {}
    set net [[$inst findITerm CLK] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match gate_clock_delay_* [$driver getName]]} {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    set count [expr {min([llength $chain], int(ceil((5.0 - $out_slack) / $buffer_delay)))}]
    while {$count > 0 && $in_slack - $count * $buffer_delay < 20.0} {
      incr count -1
    }
    foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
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
    }
    puts [format "Gate %s: launch slack %.1f ps, capture slack %.1f ps, %d of %d delay buffers taken back" \
      [$inst getName] $out_slack $in_slack $count [llength $chain]]
  }
}
