# Abstract views of a hardened block

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

# Write one corner per session, since with several corners loaded every view
# gets the slow corner's clock-to-output
set corner $::env(CORNER)
set source_stage $::env(ABSTRACT_STAGE)
stage_banner "abstract of $design at the $corner corner from $source_stage"
load_stage $source_stage $corner
set_layer_parasitics

# Time a block with a built tree by its propagated clocks
set stage_number [lindex [split $source_stage _] 0]
set tree_built [expr {$source_stage eq "final" || ([string is integer $stage_number] && $stage_number >= 9)}]
if {$tree_built} {
  set ::clock_tree_built 1
}

# Skip the SDC's port driver: write_timing_model would count the driving
# cell into every arc, and the top times its own drivers
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $func_sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Take a routed stage's extracted parasitics, and estimate the others
set spef $block_build/$source_stage.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {$source_stage eq "final"} {
  utl::error FLW 70 "no extracted parasitics for the final stage ($spef)"
} else {
  estimate_parasitics -placement
}

set view_dir $block_build/views
file mkdir $view_dir
set view $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# Give every input pin the cells' own transition limit of 320 ps. The
# model's arcs hold only for the slews that the block's constraints assume,
# and without a limit the top's repair leaves its long wires to the south
# row of engines unbuffered, with over 1 ns of transition at the pins.
set handle [open $view]
set text [read $handle]
close $handle
if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
  utl::error FLW 71 "no time unit of ps or ns in $view"
}
set limit [expr {$unit eq "ps" ? "320" : "0.32"}]
set count [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $limit;" text]
if {!$count} {
  utl::error FLW 72 "no input pins in $view"
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle
puts "Wrote $view with a transition limit on $count input pins"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "Wrote $view_dir/$design.lef"
}
