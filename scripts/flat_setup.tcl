# Flat timing session setup

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set failures {}
set session_start [clock seconds]

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc progress {message} {
  global session_start
  puts [format "\[%4d s\] %s" [expr {[clock seconds] - $session_start}] $message]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Run a command, keep its report in a file and return the report
proc capture {file script} {
  global out_dir
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  set handle [open $out_dir/$file w]
  puts -nonewline $handle $text
  close $handle
  if {$failed} {
    error $message
  }
  return $text
}

proc require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

foreach name {FLAT_TOP_NETLIST FLAT_ENGINE_NETLIST FLAT_SDC FLAT_TOP_SPEF FLAT_ENGINE_SPEF} {
  require_file $::env($name)
}
set engine_count 8
set spef_copies [expr {[info exists ::env(FLAT_SPEF_COPIES)] ? $::env(FLAT_SPEF_COPIES) : {0 1 2 3 4 5 6 7}}]
set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]
sta::set_thread_count $threads
progress "flat $mode mode at the $corner corner, $threads threads"

# Silence the note that clk and ring_clk share no period, since the SDC
# bounds their crossings with set_max_delay
suppress_msg 1010

# Read the corner's Liberty
source $::env(FLOW_DIR)/lib/platform.tcl
suppress_msg 1212
define_corners $corner
foreach lib [concat [corner_libs $corner] [driver_libs $corner] [list $sram_lib]] {
  read_liberty $lib
}
progress "read the $corner Liberty"

# Link the top with every engine as its netlist
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
set link_log [capture link.txt {link_design cme_top}]
foreach line [split $link_log "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "link: $line"
  }
}

# Count leaf cells and those without a timing model
set leaf_cells 0
set unmodelled 0
dict set level_cells top 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaf_cells
  if {[$cell liberty_cell] eq "NULL"} {
    incr unmodelled
  }
  set name [get_full_name $cell]
  set level [expr {[regexp {^(u_engine_[0-9]+)/} $name -> engine] ? $engine : "top"}]
  dict incr level_cells $level
}
if {$unmodelled} {
  fail "link: $unmodelled cells have no Liberty model"
}

# Check that each engine is its netlist, not its abstract
for {set index 0} {$index < $engine_count} {incr index} {
  set engine u_engine_$index
  set instance [get_cells -quiet $engine]
  if {$instance eq "" || ![get_property $instance is_hierarchical] || [get_property $instance ref_name] ne "cme_engine"} {
    fail "link: $engine is not a cme_engine netlist"
  } elseif {![dict exists $level_cells $engine]} {
    fail "link: $engine holds no cells"
  }
}
set link_summary "linked $leaf_cells leaf cells, $unmodelled without a model"
dict for {level count} $level_cells {
  append link_summary "\n$level $count"
}
set handle [open $out_dir/link.txt a]
puts $handle $link_summary
close $handle
progress "linked $leaf_cells leaf cells: [dict get $level_cells top] at the top and [expr {$leaf_cells - [dict get $level_cells top]}] in the engines"

# Read the parasitics of both levels
read_spef $::env(FLAT_TOP_SPEF)
foreach index $spef_copies {
  read_spef -path u_engine_$index $::env(FLAT_ENGINE_SPEF)
}
progress "read the top's parasitics and those of engines $spef_copies"

# Read the top's constraints with the tree built
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::all_registers_flat
# Let the SDC take its reference register from the top's own registers,
# as the top's own timing does. Flat, the mean clock arrival would count
# the engines' registers too and move every top port budget.
proc ::sta::all_registers {args} {
  set top_objects {}
  foreach object [::sta::all_registers_flat {*}$args] {
    set instance [expr {"-cells" in $args ? $object : [$object instance]}]
    if {[$instance parent] eq [sta::top_instance]} {
      lappend top_objects $object
    }
  }
  return $top_objects
}
# In the shift mode test_mode holds every clock gate's SE pin at 1, and
# OpenSTA passes no clock through a gate whose SE is constant, which would
# leave every gated register unclocked and the SDC's reference register
# chosen from the ungated ones only. Hold SE at 0 instead, as the flow's
# post-route stages do, so that the clock reaches the gated registers.
if {$mode eq "shift"} {
  suppress_msg 1521
  set gate_se_pins [get_pins -hierarchical -quiet -filter "lib_pin_name == SE" -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *]]
  if {![llength $gate_se_pins]} {
    error "shift mode: found no clock gate SE pin"
  }
  set_case_analysis 0 $gate_se_pins
  progress "held [llength $gate_se_pins] clock gate SE pins at 0"
}
set sdc_failed [catch {read_sdc $::env(FLAT_SDC)} message]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$sdc_failed} {
  error "read_sdc $::env(FLAT_SDC): $message"
}
set_propagated_clock [all_clocks]

# Widen the SRAM's delays to 10%, as the engine's constraints do, because
# the kit has only a typical view of it
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Read every SPEF again, since the SDC's port loads and drivers are timed
# wrongly on nets that were annotated before them. The engines follow the
# top, because reading the top alone again undoes the joins at the engine
# pins.
read_spef $::env(FLAT_TOP_SPEF)
foreach index $spef_copies {
  read_spef -path u_engine_$index $::env(FLAT_ENGINE_SPEF)
}
foreach name [array names ::clock_arrival::chosen] {
  progress "port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}
progress "read $::env(FLAT_SDC)"

# Check that every loaded net is annotated. A clock tree's dummy loads
# drive no net and are left out.
set annotation [capture annotation.txt {report_parasitic_annotation -report_unannotated}]
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    dict set driver_counts $kind 0
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$section ne "unannotated" || $pin eq "" || [$pin net] ne "NULL"} {
      dict incr driver_counts $section
    }
  }
}
foreach kind {unannotated {partially unannotated}} {
  if {![info exists driver_counts] || ![dict exists $driver_counts $kind]} {
    fail "annotation: no count of $kind drivers in annotation.txt"
  } elseif {[dict get $driver_counts $kind] > 0} {
    fail "annotation: [dict get $driver_counts $kind] $kind drivers of loaded nets"
  }
}
progress "checked the parasitic annotation"
