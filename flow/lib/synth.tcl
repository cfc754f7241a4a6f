# Synthesis

yosys -import
source $::env(FLOW_DIR)/lib/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(BLOCK_BUILD)
file mkdir $out_dir/reports

# read cells and macros as black boxes
set map_libs [corner_libs slow L]
set macro_libs [concat $sram_lib [split [string trim [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]]]]
foreach lib [concat $map_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read the RTL
set slang_args [list --top $design --ignore-assertions]
foreach module [split [string trim [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]]] {
  if {$module ne ""} {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Map unpacked arrays to registers, one word per element. read_slang makes
# an array written in a loop a memory, and synth's memory passes would drop
# its constant bits and widen its words, which renumbers the flops so that
# their names no longer match the array elements of the RTL.
yosys proc
memory_collect
memory_map

# Keep every register whose RTL variable carries the keep attribute. The
# top holds the fill broadcast's last stage once for each engine column,
# and synthesis would otherwise merge the copies, which hold equal values.
setattr -set keep 1 w:* a:keep %i %ci1 {t:$*dff*} %i

# Elaborate and map to gates, with parallel-prefix carry chains for speed
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge
chformal -remove

# Name each flop after the register it holds
yosys rename -wire -suffix _reg {t:$_*DFF*}

# map flops, then logic by delay at the slow corner
set dont_use_args {}
foreach pattern $dont_use_synth {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0] {*}$dont_use_args
opt

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero

# Map by delay with choice networks, then buffer and size the gates. This
# meets the period on the netlist where ABC's default script misses it by
# about 250 ps on the engine's multiply-accumulate paths.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -D $::env(CLOCK_PERIOD_PS) -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraint_file

# tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# report and write the netlist
set stat_args {}
foreach lib [concat $map_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/reports/synth_check.txt check -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
tee -q -o $out_dir/reports/synth_stat.json stat -json {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Drop the parameters of hardened blocks, which their abstracts do not take
set blackboxes [split [string trim [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]]]
if {[llength $blackboxes]} {
  set handle [open $out_dir/1_synth.v]
  set netlist [read $handle]
  close $handle
  foreach module $blackboxes {
    regsub -all "\\n  $module #\\(\\n.*?\\n  \\) " $netlist "\n  $module " netlist
  }
  set handle [open $out_dir/1_synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
