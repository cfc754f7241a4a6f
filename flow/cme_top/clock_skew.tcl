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

# Move a gate's clock only as far as its port registers allow. Sign-off
# holds every register that launches to an output or captures from an input
# within 45.45 ps of the mean clock arrival, so a move may keep them within
# 40 ps of it or bring them nearer. In the third pass the result data gate
# got three delay buffers for its enable, and its 64 registers read 64.6 ps
# of port skew.
set port_skew_limit 40.0

proc port_register_names {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_en test_mode rst_n ring_rst_n}} {
      lappend inputs $port
    }
  }
  set names {}
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path startpoint]
  }
  foreach pin $pins {
    if {[catch {get_cells -of_objects $pin} cells] || ![llength $cells]} {
      continue
    }
    dict set names [get_full_name $cells] 1
  }
  return $names
}
set port_names [port_register_names]

# Core clock arrival of a register at the slow corner in ps, or nothing
proc register_arrival {cell} {
  set pin [get_pins [get_full_name $cell]/CLK]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return {}
  }
  return [expr {[dict get $times clk slow] * 1e12}]
}

# Largest step of count buffers, towards count, that the port registers allow
proc allowed_steps {registers count step_ps} {
  global port_skew_limit port_names
  set mean [mean_clock_arrival clk slow]
  set offsets {}
  foreach cell $registers {
    if {![dict exists $port_names [get_full_name $cell]]} {
      continue
    }
    set arrival [register_arrival $cell]
    if {$arrival ne {}} {
      lappend offsets [expr {$arrival - $mean}]
    }
  }
  while {$count > 0} {
    set shift [expr {$count * $step_ps}]
    set fits 1
    foreach offset $offsets {
      set moved [expr {abs($offset + $shift)}]
      if {$moved > $port_skew_limit && $moved > abs($offset)} {
        set fits 0
      }
    }
    if {$fits} {
      break
    }
    incr count -1
  }
  return $count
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
    set paths [find_timing_paths -from $registers -path_delay max]
    set spare [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1000.0}]
    set wanted [expr {int(ceil((5.0 - $slack) / $buffer_delay))}]
    set count [allowed_steps $registers $wanted $buffer_delay]
    if {$count < $wanted} {
      puts [format "Gate %s: enable slack %.1f ps, %d of %d delay buffers allowed by its port registers" \
        [$inst getName] $slack $count $wanted]
    }
    if {$count == 0} {
      continue
    }
    if {$spare - $count * $buffer_delay < 20.0} {
      puts [format "Gate %s: enable slack %.1f ps, but its registers have only %.1f ps to give" [$inst getName] $slack $spare]
      continue
    }
    delay_gate $inst $count enable_clock_delay
    puts [format "Gate %s: enable slack %.1f ps, %d clock delay buffers, registers had %.1f ps" [$inst getName] $slack $count $spare]
  }
}

# Put count delay buffers in front of a gate's clock pin
proc delay_gate {inst count prefix} {
  global block buffer_master
  set input_net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < $count} {incr step} {
    set name ${prefix}_[$inst getId]_$step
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
}

# Delay the clock of each gate whose registers capture paths that miss
# setup, as far as the paths out of them allow. The cost capture registers
# of a far engine launch late from a leaf spread over the strip, and the
# rank registers that capture them have time to spare on their way out.
proc delay_early_captures {} {
  global buffer_delay
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set inst [sta::sta_to_db_inst $gate]
    set registers [register_cells [gated_registers [[$inst findITerm GCLK] getNet]]]
    if {![llength $registers]} {
      continue
    }
    set paths [find_timing_paths -to $registers -path_delay max]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] >= 0} {
      continue
    }
    set in_slack [get_property [lindex $paths 0] slack]
    set paths [find_timing_paths -from $registers -path_delay max]
    set out_slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1000.0}]
    set count [expr {int(ceil((5.0 - $in_slack) / $buffer_delay))}]
    while {$count > 0 && $out_slack - $count * $buffer_delay < 20.0} {
      incr count -1
    }
    set count [allowed_steps $registers $count $buffer_delay]
    if {$count == 0} {
      continue
    }
    delay_gate $inst $count capture_clock_delay
    puts [format "Gate %s: capture slack %.1f ps, launch slack %.1f ps, %d clock delay buffers" \
      [$inst getName] $in_slack $out_slack $count]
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
    set limited [allowed_steps $registers $count [expr {-$buffer_delay}]]
    if {$limited < $count} {
      puts [format "Gate %s: %d of %d delay buffers to take back allowed by its port registers" \
        [$inst getName] $limited $count]
      set count $limited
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
