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

The final databases did not exist while these checks were written, so they
were run on the nearest files at commit ``5abe0e7``:

* engine: ``build/lead/eng_old/final.odb`` (a routed engine from an earlier
  flow run), and for idle power the netlist written from
  ``build/cme_engine/11_route.odb`` with that run's ``11_route.spef``
* top: ``build/cme_top/9_cts.odb`` (placed with its clock tree, not routed),
  and its netlist written from it, without parasitics

In the top's netlist written from ``9_cts.odb``, the tie-low net that holds
every engine's ``ctx_diffwtd`` at 0 carries the name ``scan_out[0]``, while
the port ``scan_out[0]`` sits on another net. Verilog reads both as one
signal, so the netlist shorts the tie to the chain output. The development
runs used a copy with the tie net renamed. The same fault in
``build/cme_top/final.v`` fails the netlist run, since the engines then see
a changing ``ctx_diffwtd``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - Engine utilization
     - 52.73% (38,195 cells and taps, 5,153.1 um2 over 9,772.4 um2)
     - Pass
   * - SRAM orientation
     - MY R0 MY R0 from west to east
     - Pass
   * - Engine pins
     - 246 of 246 on the north edge, none above M6
     - Pass
   * - Engine supply pins
     - 63 VDD and 66 VSS on M6, and 33 VDD and 23 VSS on M5
     - Fail
   * - Engine wires
     - none above M6, every net routed
     - Pass
   * - Engine abstract at the top
     - 112.320 x 118.530 um, the engine's die
     - Pass
   * - Engine orientation at the top
     - 8 engines in R0
     - Pass
   * - Channels
     - 10.320 um in each row, 10.110 um between the rows, limit 12 um
     - Pass
   * - Top pins
     - 325 of 325 on their sides (131 west, 91 north, 67 east, 36 south)
     - Pass
   * - Top supply pins
     - 36 per net on M9, and 54 to 56 on M7 and 14 on M8
     - Fail
   * - Top wires
     - not routed (18,712 nets without wire)
     - Fail
   * - SLVT share
     - engine 0.39% (142 of 36,499), top 0.65% (120 of 18,470), whole
       block 0.40% (1,256 of 310,462), limit 35%
     - Pass
   * - Activity annotation
     - 1,062,394 of 1,064,534 pins (99.80%) in both windows. The 2,140 left
       are the unconnected outputs of the clock tree's dummy loads
       (``clkload*/Y``).
     - Pass
   * - Idle over full load, slow
     - 8.510 mW over 72.793 mW, 11.69%
     - Pass
   * - Idle over full load, typical
     - 4.739 mW over 84.064 mW, 5.64%
     - Pass

The supply pin failures come from the power grid scripts. The engine's M5
straps reach the die edge and each end becomes a pin 0.024 um deep, and the
top's grid leaves pins on its M7 and M8 straps. The plan puts the engine's
supply pins on M6 alone and the top's on M9 alone.

The power figures rest on a top without parasitics, so the top's own wire
load is missing from both windows. The SRAMs took 95.494 mW at full load and
4.125 mW in idle (their leakage), and the clock tree was most of what is left
in idle (3.87 mW of 12.63 mW in total at the slow corner). The full-load
window covers 15,282 clk cycles and the idle window 2,999.

The netlist run took 280 s, and 196 s with the engine compiled once for its
eight copies. Both runs gave identical activity. The Verilator build of the
flat block takes about 25 minutes, the power step 6 to 10 minutes.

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
     - Every doctored check failed, for example utilization 42.19% and
       channels 7.320 to 132.960 um
   * - ``slvt_share.py --self-test``
     - Half of the engine's LVT cells swapped to their SLVT twins in memory
     - Engine 50.19% and whole block 47.25%, both failed
   * - ``idle_power.py --limit 1``
     - Limit of 1%
     - 11.69% and 5.64%, both failed
   * - ``idle_power.py --saif-scope cme_top_tb/no_such_dut``
     - Activity read into a scope that does not exist
     - No pin annotated, failed

Not run
-------

None of the checks has run on ``build/cme_engine/final.odb`` or
``build/cme_top/final.odb``, nor idle power with the top's parasitics. The
top's routing layers and supply pins, and the share of its pins that the
simulation reaches, stay open until the top is routed.
