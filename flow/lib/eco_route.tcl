# Detailed route of a post-route patch, in a session of its own
#
# Reads ECO_INPUT, a database whose changed nets have no wires and whose
# global routes are stored, drops the wires of every net on the cells named
# in ECO_DROP_CELLS, routes in detail and saves the stage STAGE. The router
# can stop with DRT-1231 (a pin without an access point) on a cell that the
# patch did not touch; the calling stage then names that cell in
# ECO_DROP_CELLS and runs this script again in a new session. A second
# detailed route in the session of a stopped one starts from the stopped
# one's state: in the thirteenth pass the final drop's post-route stage,
# which routed again in its own session after two such stops, began its
# routes at 3.8, 13.8 and 14.4 GB and 2,318, 2,823 and 3,326 markers, and
# its third route kept 948 markers against the supply rails beside clock
# nets from its sixth iteration to its last.

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

set stage $::env(STAGE)
stage_banner "detailed route of $design for $stage"
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

foreach name $::env(ECO_DROP_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 170 "no instance $name for the pin without access"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "Dropped the wire of [$net getName] on $name"
    }
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/$stage.drc.rpt -drc_report_iter_step 1 -verbose 1
connect_supplies
save_stage $stage
puts "Saved $stage"
