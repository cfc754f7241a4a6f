Target checks on the final layouts
==================================

Three of the project's own checks hold the layouts to the targets that the
sign-off command does not measure. You run them from the repository root with
``make target-checks``, or one at a time:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What it checks
     - Run time
   * - ``check-final``
     - ``scripts/check_final.py``
     - Engine utilization, SRAM and engine orientation, channels between
       engines, pin sides, signal pin layers, supply pin layers and the
       highest layer of every signal and clock wire, on both final databases
     - 15 s
   * - ``slvt-share``
     - ``scripts/slvt_share.py``
     - SLVT share of the standard cells of the engine, of the top's own
       cells and of the whole block
     - 3 s
   * - ``idle-power``
     - ``scripts/idle_power.py``
     - Standard-cell power of the idle window over that of the full-load
       window of the top workload, at the slow and typical corners
     - about 40 min
   * - ``target-checks-selftest``
     - all three
     - Each check fails on a doctored input
     - about 25 min

Each script prints one line per check and ends with ``PASS`` or ``FAIL``, and
a check that cannot run (missing file, unread report, failed tool) fails.

Rules
-----

Utilization counts standard cells and taps, without fill, over the core less
the SRAMs, and is held to 51% +/- 2 points. This is the rule that the
floorplan check applies to the placed engine in CI. The final drop adds about
8% of logic in the same outline, so an engine above 53% would start that drop
near 57%, and one below 49% wastes outline that the top's channels and die
were planned around.

A cell in the SLVT count is any standard cell of the final database that is
not fill and not a tap. Tie cells, clock buffers and the timing-repair cells
count. The whole block counts the top's own cells and eight times the engine's.

For idle power, the flat block is simulated: the top's final netlist with
the engine's final netlist in each of its eight places, under the top
testbench's ``+test=workload`` run, with Verilator and no cell delays. Cell
models are written from the kit's typical Liberty views by Yosys, the clock
gates are modelled by hand because their views carry no function, and the
SRAM model writes whole words. The workload's RTL run gives the windows
(``full_start_ns`` to ``full_end_ns`` and ``idle_start_ns`` to
``idle_end_ns``), and the netlist run must print the same figures and end in
``BENCH PASS``. The simulation writes the activity of every net of the
netlists in each window, and the script gives each cell pin the activity of
its net. OpenSTA then reads the Liberty of each corner, the SDC of the
functional mode, the top's parasitics and the engine's parasitics at each
engine, and reports power. Standard-cell power is the total less the 32
SRAMs and the pads. The SRAMs' power is printed beside it but never counted.
The check fails when idle is above 15% of full load at either corner, or
when less than 95% of the pins take their activity from the simulation.

Results
-------

The top's final database did not exist while these checks were written, so
the top was taken from its latest unrouted stage. Two sets of inputs were
run:

* Run A, the engine's final views: ``build/cme_engine/final.odb``,
  ``final.v`` and ``final.spef`` (written 04:11), with the top's
  ``build/cme_top/10_eco.odb`` (clock tree and repair, not routed) and its
  netlist written from it, without parasitics, at commit ``6ece3ba``.
* Run B, earlier development inputs: the routed engine
  ``build/lead/eng_old/final.odb``, and for idle power the netlist of
  ``build/cme_engine/11_route.odb`` with its ``11_route.spef``, with the
  top's ``9_cts.odb``, at commit ``5abe0e7``.

In the top's netlists written from ``9_cts.odb`` and ``10_eco.odb``, the
tie-low net that holds every engine's ``ctx_diffwtd`` at 0 carries the name
``scan_out[0]``, while the port ``scan_out[0]`` sits on another net. Verilog
reads both as one signal, so the netlist shorts the tie to the chain output.
Both power runs used a copy with the tie net renamed. The flow now renames
such nets before it writes the final views, so ``build/cme_top/final.v``
should not need this.

.. list-table::
   :header-rows: 1

   * - Check
     - Run A
     - Run B
   * - Engine utilization (49% to 53%)
     - 53.22%, fail (38,311 cells and taps, 5,201.3 um2 over 9,772.4 um2)
     - 52.73%, pass (38,195 cells and taps, 5,153.1 um2)
   * - SRAM orientation
     - MY R0 MY R0 from west to east, pass
     - The same, pass
   * - Engine pins
     - 246 of 246 on the north edge, none above M6, pass
     - The same, pass
   * - Engine supply pins (M6 only)
     - 63 VDD and 66 VSS on M6, with 33 VDD and 23 VSS on M5, fail
     - The same, fail
   * - Engine wires (none above M6)
     - None above M6, every net routed, pass
     - The same, pass
   * - Engine abstract at the top
     - 112.320 x 118.530 um, the engine's die, pass
     - The same, pass
   * - Engine orientation at the top
     - 8 engines in R0, pass
     - The same, pass
   * - Channels (at most 12 um)
     - 10.320 um in each row, 10.110 um between the rows, pass
     - The same, pass
   * - Top pins
     - 325 of 325 on their sides (131 west, 91 north, 67 east, 36 south), pass
     - The same, pass
   * - Top supply pins (M9 only)
     - 36 per net on M9, with 54 to 56 on M7 and 14 on M8, fail
     - The same, fail
   * - Top wires (none above M7)
     - Not routed, 23,783 nets without wire, fail
     - Not routed, 18,712 nets without wire, fail
   * - SLVT share (at most 35%)
     - Engine 0.35% (129 of 36,615), top 1.17% (275 of 23,535), whole
       block 0.41% (1,307 of 316,455), pass
     - Engine 0.39%, top 0.65%, whole block 0.40%, pass
   * - Activity annotation (at least 95%)
     - 1,074,313 of 1,076,423 pins (99.80%), pass
     - 1,062,394 of 1,064,534 pins (99.80%), pass
   * - Idle over full load, slow (at most 15%)
     - 9.704 mW over 74.143 mW, 13.09%, pass
     - 8.510 mW over 72.793 mW, 11.69%, pass
   * - Idle over full load, typical (at most 15%)
     - 5.917 mW over 85.464 mW, 6.92%, pass
     - 4.739 mW over 84.064 mW, 5.64%, pass

The engine's final utilization is 0.22 points above the band. The final
database holds 116 more cells than run B's and 5,201 um2 of cells and taps
against 4,980 um2 in the outline's derivation, mostly from hold and
post-route repair. At this size the final drop would start near 57%, not the
planned 55%.

The supply pin failures come from the power grid scripts. The engine's M5
straps reach the die edge and each end becomes a pin 0.024 um deep, and the
top's grid leaves pins on its M7 and M8 straps. The plan puts the engine's
supply pins on M6 alone and the top's on M9 alone.

The pins without activity are the unconnected outputs of the clock tree's
dummy loads (``clkload*/Y``), 2,110 in run A. The SRAMs took 95.494 mW at
full load and 4.125 mW in idle (their leakage), and are left out of both
figures. In run A at the slow corner, the idle window's standard-cell power
of 9.704 mW is about 5.3 mW of leakage and 4.8 mW of clock tree, whose root
keeps running while the leaf gates are closed. The full-load window covers
15,282 clk cycles and the idle window 2,999. Both runs lack the top's wire
load, so the top's clock tree, which counts in both windows, is low, and the
slow-corner margin of 1.9 points may shrink once the top is routed.

In run A the Verilator build of the flat block took 1,423 s, the netlist run
221 s and the power step 467 s, about 36 minutes with the RTL run. A
development run with every engine inlined took 1,469 s to build and 280 s to
run, and gave the same activity file byte for byte as one with the engine
compiled once.

Self-tests
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Doctored input
     - Result
   * - ``check_final.py --self-test``
     - In memory, one pin moved to the south edge, a VDD pin added on M4
       and a piece of a signal net added on M7 (engine) or M8 (top). The
       engine's west SRAM is also turned to R0 and every fifth cell
       removed. At the top ``u_engine_1`` is moved 3 um east and
       ``u_engine_6`` turned to MX.
     - Every doctored check failed, for example utilization 42.57% in run A
       and 42.19% in run B, channels 7.320 to 132.960 um, and the engine's
       routing layers, which pass on its final database
   * - ``slvt_share.py --self-test``
     - Half of the engine's LVT cells swapped to their SLVT twins in memory
     - Engine 50.18% and whole block 46.53% in run A, both failed
   * - ``idle_power.py --limit 1``
     - Limit of 1%
     - 11.69% and 5.64% (run B), both failed
   * - ``idle_power.py --saif-scope cme_top_tb/no_such_dut``
     - Activity read into a scope that does not exist
     - No pin annotated, failed

The self-tests of ``check_final.py`` and ``slvt_share.py`` were run on both
sets of inputs, those of ``idle_power.py`` on run B's activity through
``make target-checks-selftest`` (21 minutes).

Not run
-------

Nothing has run on ``build/cme_top/final.odb``, ``final.v`` or
``final.spef``, which did not exist yet, so idle power has not been measured
with the top's parasitics and the top's routing layers are unchecked.
