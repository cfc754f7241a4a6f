# Top settings

set design cme_top
set func_sdc $::env(FUNC_SDC)
set shift_sdc $::env(SHIFT_SDC)
set engine_master cme_engine

# Outline around the engine array. The die follows from the engine's
# abstract, the channels and a strip along the north edge for the top's
# own logic.
set engine_channel 10.02
set strip_height 30.24
set edge_margin 5.4
set core_margin 2.16

# Engines 0 to 3 in the north row and 4 to 7 in the south row, west to east
set engine_regexp {u_engine_([0-7])}
set engine_columns 4

set macro_halo_x 1.08
set macro_halo_y 1.08

# Routing and power layers
set signal_layers M2-M7
set route_over_engines 1
set keep_north_channels_free 1
set global_signal_layers M2-M8
set global_only_layer M8
set clock_layers M4-M7
set supply_pin_layer M9

# The M7 straps cross each engine at this pitch or less for each net
set strap_pitch_limit 20.0

# Global placement keeps the top's own logic in the strip, north of the
# engine array. Placed freely, it spread the cost capture registers of one
# engine over three channels 240 um apart, and their clock subtree then had
# 858 ps of slew.
set place_north_of_macros 1

# The strip's floorplan by data flow (strip.tcl) is off: its trial held the
# units' registers as planned but cost 70 to 85 ps of placed setup at the
# strip's center (run record Fifth pass). Set unit_floorplan to its path to
# use it.
set place_density 0.40
set clock_buffer BUFx12_ASAP7_75t_L
# The routed top of the second pass missed hold by up to 7.2 ps at the fast
# corner (43 paths in the strip) after repair with a margin of 6 ps
set hold_margin 14

# Chain 0 on the core clock and chain 1 on the ring clock. The engines'
# chains pass straight through to their own pins.
set scan_chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] ring_clk}
}
