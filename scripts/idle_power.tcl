# Standard-cell power of the activity windows

source $::env(FLOW_DIR)/lib/platform.tcl

set corners [split $::env(POWER_CORNERS)]
set windows [split $::env(POWER_WINDOWS)]
set saif_dir $::env(SAIF_DIR)
set saif_scope $::env(SAIF_SCOPE)

# Read the cells of each corner, with the port drivers and the SRAM view
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libs $corner] [driver_libs $corner]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $sram_lib
}

# Link the flat design: the top with every engine as its own netlist
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cme_top
read_sdc $::env(TOP_SDC)

# Read the parasitics of the top and of each engine at its place
if {$::env(TOP_SPEF) ne "none"} {
  read_spef $::env(TOP_SPEF)
} else {
  puts "No parasitics read for the top, so only pin loads count there"
}
if {$::env(ENGINE_SPEF) ne "none"} {
  foreach engine [get_cells u_engine_*] {
    puts "Reading $::env(ENGINE_SPEF) into [get_full_name $engine]"
    read_spef -path [get_full_name $engine] $::env(ENGINE_SPEF)
  }
} else {
  puts "No parasitics read for the engines, so only pin loads count there"
}

set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
puts "SRAM instances: [llength $srams]"

foreach window $windows {
  puts "Reading $saif_dir/$window.saif"
  read_saif -scope $saif_scope $saif_dir/$window.saif
  puts "=== annotation $window"
  report_activity_annotation
  foreach corner $corners {
    puts "=== power $window $corner"
    report_power -scene $corner -digits 6
    puts "=== sram $window $corner"
    report_power -scene $corner -digits 6 -instances $srams
    puts "=== end"
  }
}
