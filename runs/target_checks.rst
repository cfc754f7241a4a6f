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

The final run read ``build/cme_engine/final.odb``, ``final.v`` and
``final.spef`` (written 04:11) and ``build/cme_top/final.odb``, ``final.v``
and ``final.spef`` (written 06:05), with the scripts and flow of commit
``b842725``.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Figure
     - Verdict
   * - Engine utilization
     - 49% to 53%
     - 53.22% (38,311 cells and taps, 5,201.3 um2 over 9,772.4 um2)
     - Fail
   * - SRAM orientation
     - MY R0 MY R0
     - MY R0 MY R0 from west to east
     - Pass
   * - Engine pins
     - North edge, up to M6
     - 246 of 246 on the north edge, none above M6
     - Pass
   * - Engine supply pins
     - M6 only
     - 63 VDD and 66 VSS on M6, with 33 VDD and 23 VSS on M5
     - Fail
   * - Engine wires
     - Up to M6
     - None above M6, every net routed
     - Pass
   * - Engine abstract at the top
     - The engine's die
     - 112.320 x 118.530 um
     - Pass
   * - Engine orientation at the top
     - R0
     - 8 engines in R0
     - Pass
   * - Channels
     - At most 12 um
     - 10.320 um in each row, 10.110 um between the rows
     - Pass
   * - Top pins
     - Sides of the integration notes, up to M7
     - 325 of 325 on their sides (131 west, 91 north, 67 east, 36 south)
     - Pass
   * - Top supply pins
     - M9 only
     - 36 per net on M9, with 54 to 56 on M7 and 14 on M8
     - Fail
   * - Top wires
     - Up to M7
     - None above M7, every net routed (3,127 wire items on M7)
     - Pass
   * - SLVT share
     - At most 35%
     - Engine 0.35% (129 of 36,615), top 1.15% (275 of 23,886), whole
       block 0.41% (1,307 of 316,806)
     - Pass
   * - Activity annotation
     - At least 95%
     - 1,075,015 of 1,077,125 pins (99.80%) in both windows
     - Pass
   * - Idle over full load, slow
     - At most 15%
     - 10.174 mW over 75.799 mW, 13.42%
     - Pass
   * - Idle over full load, typical
     - At most 15%
     - 6.447 mW over 87.457 mW, 7.37%
     - Pass

``make check-final`` took 27 s, ``make slvt-share`` 9 s and ``make
idle-power`` 35 minutes (Verilator build 1,325 s, netlist run 183 s, power
471 s). The netlist run of the workload ended in ``BENCH PASS`` with the RTL
run's windows, 15,282 clk cycles of full load and 2,999 of idle.

The engine's final utilization is 0.22 points above the band. It holds 5,201
um2 of cells and taps against the 4,980 um2 of the outline's derivation,
mostly from hold and post-route repair, and the placed engine was at 50.3%.
At this size the final drop would start near 57%, not the planned 55%.

The supply pin failures come from the power grid scripts. The engine's M5
straps reach the die edge and each end becomes a pin 0.024 um deep, and the
top's grid leaves pins on its M7 and M8 straps. The plan puts the engine's
supply pins on M6 alone and the top's on M9 alone.

The pins without activity are the unconnected outputs of the clock tree's
dummy loads (``clkload*/Y``). The SRAMs took 95.494 mW at full load and
4.125 mW in idle (their leakage), and are left out of both figures. At the
slow corner the idle window's 10.174 mW of standard cells is 5.32 mW of
leakage and 5.26 mW of clock tree, whose root and trunk keep running while
the leaf gates are closed, so the clock tree is where idle power can still be
cut.

Earlier runs
~~~~~~~~~~~~

Before the final views existed the checks ran on the nearest files. Run A
took the engine's final views with the top's ``10_eco.odb``, and run B the
earlier routed engine, a scratch copy of a previous flow run (netlist and parasitics of its
``11_route`` stage) with the top's ``9_cts.odb``. The top had no parasitics
in either run. In the top netlists written from those stages, the tie-low
net that holds every engine's ``ctx_diffwtd`` at 0 carried the name
``scan_out[0]``, which Verilog reads as the port, so the netlist shorted the
tie to the chain output. Both runs used a copy with the tie net renamed. The
flow now renames such nets before it writes the final views, and the final
run used ``build/cme_top/final.v`` as written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B
     - Run A
     - Final
   * - Engine utilization
     - 52.73%
     - 53.22%
     - 53.22%
   * - SLVT, whole block
     - 0.40%
     - 0.41%
     - 0.41%
   * - Idle over full load, slow
     - 11.69% (8.510 of 72.793 mW)
     - 13.09% (9.704 of 74.143 mW)
     - 13.42% (10.174 of 75.799 mW)
   * - Idle over full load, typical
     - 5.64%
     - 6.92%
     - 7.37%

Each step toward the final layout raised the idle share, mostly through the
top's clock tree, which counts in both windows. The slow-corner margin is
now 1.6 points.

A development run with every engine inlined took 1,469 s to build and 280 s
to run, and gave the same activity file byte for byte as one with the engine
compiled once (1,561 s and 196 s).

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
     - Every doctored check failed, for example utilization 42.57%,
       channels 7.320 to 132.960 um, and the routing layers of both levels,
       which pass on the final databases
   * - ``slvt_share.py --self-test``
     - Half of the engine's LVT cells swapped to their SLVT twins in memory
     - Engine 50.18% and whole block 46.48%, both failed
   * - ``idle_power.py --limit 1``
     - Limit of 1%
     - 13.42% and 7.37%, both failed
   * - ``idle_power.py --saif-scope cme_top_tb/no_such_dut``
     - Activity read into a scope that does not exist
     - No pin annotated, failed

``make target-checks-selftest`` ran all four on the final files in 18
minutes, after ``make idle-power``, whose activity it reuses. The same
self-tests had failed as they must on the inputs of run A (layout and SLVT)
and run B (all four).

Not run
-------

The group target ``make target-checks`` was run on run B's inputs only,
where it ran all three checks and failed on check-final and on the missing
final netlists. Its three parts were run one by one on the final files.

Second pass
-----------

``make target-checks`` ran whole on the final files of the second pass
(engine from the files of commit 8153cae, top from those of 925814a) and
passed: ``check-final`` 15 of 15 (engine utilization 51.37%, supply pins only
on M6 in the engine and on M9 in the top, channels 10.092 to 10.320 um, all
325 top pins and 246 engine pins on their planned sides), SLVT 0.36% in the
engine, 0.88% in the top's own cells and 0.40% in all (1,278 of 319,993
cells), and idle over full load 12.57% at the slow corner (9.499 mW over
75.557 mW) and 6.35% at the typical corner (5.531 mW over 87.135 mW), with
99.80% of the pins annotated from the simulation. The self-tests were not
run again in this pass.
