# Engine settings

set design cme_engine
set func_sdc $::env(FUNC_SDC)
set shift_sdc $::env(SHIFT_SDC)

# Outline. Synthesis gave 35,431 cells and 4,559 um2 of standard cells.
# The first routed engine held 5,201 um2 of standard cells and taps, 53.2%
# of a core of 423 rows less the four macros (2,809 um2), against the 51%
# that the first stepping asks for. 438 rows give 10,218 um2 less the
# macros, 50.9% for the same cells. A width of 2040 sites leaves bank
# channels of 21.6 um in the macro row.
set core_width 110.16
set core_height 118.26
set margin_x 1.08
set margin_y 2.16
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Macro row along the south edge, one facing pair of banks per reference
set sram_slot_regexp {ref([01])_bank([01])}
set macro_halo_x 0.864
set macro_halo_y 0.54

# Routing and power layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5
set supply_pin_layer M6

set place_density 0.62
set clock_buffer BUFx12_ASAP7_75t_L
# The routed engine of the third pass missed hold by 5.5 ps at the fast
# corner on two scan paths after repair with a margin of 6 ps
set hold_margin 14

# The mean clock arrival that the port budgets count from fell by about
# 22 ps from the placed estimate to the routed engine, so the port input
# registers get this much more hold margin before routing
set port_hold_margin 25

# Two chains of equal length, split at the middle of the core
set scan_chains {
  {scan_in[0] scan_out[0] west}
  {scan_in[1] scan_out[1] east}
}
