# Units of the strip

# List the registers behind a gated clock net, through the tree's buffers
proc gate_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend registers {*}[gate_registers [[$inst findITerm Y] getNet]]
    } elseif {[$master isSequential]} {
      lappend registers $inst
    }
  }
  return $registers
}

# Name each engine's hold, wire and capture gates apart, and anything else
# by the first level of its hierarchy
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_dispatch\.g_engine\[([0-7])\]\.u_gate_([a-z]+)\.} $name -> engine kind]} {
    return "$kind $engine"
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

# Split the fill intake's last stage by the engine column that it feeds
proc register_unit {inst unit} {
  if {[regexp {^u_fill_intake\.stage_3_[a-z]+_([0-3])_q} [string map {\\ {}} [$inst getName]] -> column]} {
    return "broadcast $column"
  }
  return $unit
}

# Group the registers by the clock gate that drives them. Synthesis names
# many of them after the top's ports (cost_data[*]_reg for the cost capture,
# eng_pair_data[*]_reg for the pair wires), so their names alone miss them.
proc strip_units {block} {
  set units {}
  set gated {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm GCLK] eq "NULL"} {
      continue
    }
    set unit [unit_of [$inst getName]]
    if {$unit eq ""} {
      continue
    }
    dict lappend units $unit $inst
    foreach register [gate_registers [[$inst findITerm GCLK] getNet]] {
      dict lappend units [register_unit $register $unit] $register
      dict set gated $register 1
    }
  }

  # Add the ungated registers by their names
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL" || [dict exists $gated $inst]} {
      continue
    }
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} {
      dict lappend units [register_unit $inst $unit] $inst
    }
  }
  return $units
}
