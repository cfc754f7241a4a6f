# Top power grid

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/cme_top/setup.tcl

stage_banner "power grid of $design"
load_stage 4_pins slow

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Space the M7 straps so that every engine pitch holds a whole number of
# them, each engine then meeting its VDD and VSS straps at the same places,
# at no more than the limit for each net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set engine_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    lappend engine_x [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
}
set engine_x [lsort -real -unique $engine_x]
set engine_pitch [expr {[lindex $engine_x 1] - [lindex $engine_x 0]}]
set straps_per_engine [expr {int(ceil($engine_pitch / $strap_pitch_limit - 1e-9))}]
set m7_pitch [expr {round($engine_pitch / $straps_per_engine * 1000) / 1000.0}]
set engine_pitch [expr {$m7_pitch * $straps_per_engine}]
set m7_width 0.544
set m7_spacing [expr {$m7_pitch / 2.0 - $m7_width}]
set m7_offset [expr {fmod([lindex $engine_x 0] + $m7_pitch / 4.0 - $m7_width / 2.0 - $core_x, $m7_pitch)}]
set m7_offset [expr {round($m7_offset * 1000) / 1000.0}]
puts [format "M7 straps: %.3f um pitch for each net, %d per engine pitch of %.3f um" $m7_pitch $straps_per_engine $engine_pitch]

# Build rails on M1 and M2 for the top's cells, M7 straps over everything,
# and M8 and M9 for power only. Only the M9 straps reach the die edge, since
# a strap extended to the boundary becomes a supply pin. M8 and M9 stand at
# 20 um, because at 40 um the strip's worst cell dropped 2.02% against the
# top's 2%.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# Space the via cuts of the M2 to M7 stacks and of the M8 to M9 arrays by
# the deck's rules, which pdngen's default arrays break (V6 cuts 34 nm apart
# against 45)
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the engines' M6 straps to the M7 straps crossing them. The cut pitch
# keeps the V6 cuts apart by the deck's spacing.
define_pdn_grid -name engines -macro -cells $engine_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

pdngen

# Record where the straps cross an engine, for the engine's own drop analysis
write_reports_to engine_feed_points.txt {
  puts "M7 strap centers across an engine, in engine coordinates (um)"
  set engine_width [expr {[[[ord::get_db] findMaster $engine_master] getWidth] / double($dbu)}]
  for {set k 0} {$k < $straps_per_engine} {incr k} {
    foreach net {VDD VSS} shift {0.25 0.75} {
      set x [expr {($k + $shift) * $m7_pitch}]
      if {$x < $engine_width} {
        puts [format "%s %8.3f" $net $x]
      }
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt
}

save_stage 5_pdn
