# Top floorplan

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/pin_files.tcl
source $::env(FLOW_DIR)/cme_top/setup.tcl

stage_banner "floorplan of $design"
load_stage 2_scan slow

# Take the outline from the outline file, which the final drop shares
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [read_outline $floorplan_dir/$design.outline]
initialize_floorplan -site $site_name \
  -die_area [rectangle_microns [dict get $outline die] $dbu] \
  -core_area [rectangle_microns [dict get $outline core] $dbu]
source $platform_dir/openRoad/make_tracks.tcl

# Place the engines where the outline file has them, in two rows of four
dict for {name entry} [dict get $outline instances] {
  lassign $entry master orientation box
  place_macro -macro_name $name -location [lrange [rectangle_microns $box $dbu] 0 1] -orientation $orientation
}
set misses [outline_mismatches $outline]
if {[llength $misses]} {
  utl::error FLW 63 "floorplan differs from $floorplan_dir/$design.outline:\n[join $misses \n]"
}

# Find the engines by index
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine_master} {
    continue
  }
  if {![regexp $engine_regexp [$inst getName] -> index]} {
    utl::error FLW 60 "cannot tell the index of engine [$inst getName]"
  }
  dict set engines $index $inst
}
if {[dict size $engines] != 8} {
  utl::error FLW 61 "expected 8 engines, found [dict size $engines]"
}

# Hold the array to the channel rules. Engine origins step by whole M5
# tracks across, in a pitch that holds a whole number of M7 strap pairs at
# no more than the strap limit, and by whole M4 and M6 tracks up, so every
# engine sees the same tracks and meets the same M7 straps. Each channel is
# at least the planned width.
set engine [[ord::get_db] findMaster $engine_master]
set south_west [[dict get $engines $engine_columns] getBBox]
set south_next [[dict get $engines [expr {$engine_columns + 1}]] getBBox]
set north_west [[dict get $engines 0] getBBox]
set array_x [$south_west xMin]
set array_y [$south_west yMin]
set pitch_x [expr {[$south_next xMin] - $array_x}]
set pitch_y [expr {[$north_west yMin] - $array_y}]
set straps [expr {int(ceil($pitch_x / ($strap_pitch_limit * $dbu)))}]
set breaks {}
dict for {index inst} $engines {
  set column [expr {$index % $engine_columns}]
  set row [expr {$index / $engine_columns}]
  set box [$inst getBBox]
  if {[$box xMin] != $array_x + $column * $pitch_x || [$box yMin] != $array_y + (1 - $row) * $pitch_y} {
    lappend breaks "[$inst getName] at [$box xMin] [$box yMin] is off the array's pitch"
  }
}
foreach {value step text} [list $array_x 48 "array origin across" $pitch_x [expr {48 * $straps}] "pitch across ($straps strap pairs)" \
    $array_y 192 "array origin up" $pitch_y 192 "pitch up"] {
  if {$value % $step} {
    lappend breaks "$text of $value is not a multiple of $step"
  }
}
foreach {pitch size text} [list $pitch_x [$engine getWidth] across $pitch_y [$engine getHeight] up] {
  if {$pitch - $size < round($engine_channel * $dbu)} {
    lappend breaks "channel $text of [expr {($pitch - $size) / double($dbu)}] um is below $engine_channel um"
  }
}
if {[llength $breaks]} {
  utl::error FLW 64 "engine array breaks the channel rules:\n[join $breaks \n]"
}
puts [format "Engine %.3f x %.3f um, pitch %.3f x %.3f um, channels %.3f and %.3f um" \
  [expr {[$engine getWidth] / double($dbu)}] [expr {[$engine getHeight] / double($dbu)}] \
  [expr {$pitch_x / double($dbu)}] [expr {$pitch_y / double($dbu)}] \
  [expr {($pitch_x - [$engine getWidth]) / double($dbu)}] [expr {($pitch_y - [$engine getHeight]) / double($dbu)}]]
puts [format "Die %.3f x %.3f um" [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Remove the rows beside the north row of engines. Nets to the south row
# cross the north engines on M7 and drop to the south engines' pins in the
# middle channel, so no repeater may stand in the north side channels, where
# the global router would send their wires down on M2 to M6.
if {$keep_north_channels_free} {
  set north_bottom [expr {[$north_west yMin] - round($macro_halo_y * $dbu)}]
  set north_top [expr {[$north_west yMax] + round($macro_halo_y * $dbu)}]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $north_bottom && [$box yMax] <= $north_top} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts [format "Removed %d rows beside the north engines, from %.3f to %.3f um" $removed \
    [expr {$north_bottom / double($dbu)}] [expr {$north_top / double($dbu)}]]
}

save_stage 3_floorplan
