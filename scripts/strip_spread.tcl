# Register spread of the strip's units

source $::env(FLOW_DIR)/lib/scan_chains.tcl
source $::env(FLOW_DIR)/cme_top/strip_units.tcl
set block_build $::env(BLOCK_BUILD)
set stage $::env(STAGE)
read_db $block_build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group the registers by the clock gate that drives them: each engine's
# hold, wire and capture registers, each column's broadcast last stage and
# the strip's units
puts "Grouping the registers of $block_build/$stage.odb"
set units [strip_units $block]
if {![dict size $units]} {
  error "no registers of the strip's units found in $stage"
}
foreach engine {0 1 2 3 4 5 6 7} {
  foreach kind {hold wire capture} {
    if {![dict exists $units "$kind $engine"]} {
      error "no $kind registers of engine $engine found in $stage"
    }
  }
}

puts [format "%-16s %6s %9s %9s %9s %9s" unit cells x_min_um x_max_um span_um median_um]
foreach unit [lsort -dictionary [dict keys $units]] {
  set insts [dict get $units $unit]
  set xs [lsort -integer [lmap inst $insts {lindex [inst_center $inst] 0}]]
  set low [lindex $xs 0]
  set high [lindex $xs end]
  puts [format "%-16s %6d %9.1f %9.1f %9.1f %9.1f" $unit [llength $insts] [expr {$low / double($dbu)}] \
    [expr {$high / double($dbu)}] [expr {($high - $low) / double($dbu)}] \
    [expr {[lindex $xs [expr {[llength $xs] / 2}]] / double($dbu)}]]
}

# Write marks of the capture registers, one color for each engine, and of
# the ranking in black for the layout picture
if {[info exists ::env(MARK_FILE)]} {
  set colors {d62728 ff7f0e 2ca02c 9467bd 8c564b e377c2 17becf bcbd22}
  set handle [open $::env(MARK_FILE) w]
  foreach unit [dict keys $units] {
    if {[regexp {^capture ([0-7])$} $unit -> engine]} {
      set color [lindex $colors $engine]
    } elseif {$unit eq "u_rank"} {
      set color 000000
    } else {
      continue
    }
    foreach inst [dict get $units $unit] {
      lassign [inst_center $inst] x y
      puts $handle [format "%s %.2f %.2f %.2f %.2f" $color [expr {$x / double($dbu) - 0.8}] [expr {$y / double($dbu) - 0.8}] \
        [expr {$x / double($dbu) + 0.8}] [expr {$y / double($dbu) + 0.8}]]
    }
  }
  close $handle
  puts "Wrote $::env(MARK_FILE)"
}
