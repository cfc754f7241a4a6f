Second pass
===========

The first pass left both levels with misses in sign-off (run records Engine
sign-off and Top sign-off). This pass changed the flow at both levels and
built both again from synthesis. Figures come from the flow's own reports in
``build/<level>/reports`` and from ``signoff run`` where named.

Engine
------

Causes found in the first pass, and the fix for each:

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Miss
     - Cause
     - Fix
   * - ``rtl``: 276 of 5,234 registers not matched
     - Yosys's memory passes in ``synth`` dropped constant bits of the
       unpacked arrays (``u_interp_h.term``) and widened the words of others
       (``u_satd_4x4.butterfly``, ``magnitude``), which renumbered the flops
     - ``flow/lib/synth.tcl`` maps those arrays to registers (``proc``,
       ``memory_collect``, ``memory_map``) before ``synth`` (1eccf58)
   * - Utilization 53.2% against 51%
     - hold and repair buffers added 7% after placement in a core sized
       from the synthesized area
     - 438 rows instead of 423: the core is 110.16 um by 118.26 um and the
       die 112.32 um by 122.58 um (4a8d9ec)
   * - Supply pins on M5 as well as M6
     - the M5 straps were extended to the die edge
     - only the M6 straps reach the edge (4a8d9ec)
   * - Hold -12.7 ps at the port input registers (fast corner)
     - the mean clock arrival that the port budgets count from fell by
       about 22 ps from the placed estimate (203.1 ps) to the routed engine
       (181.4 ps), while the port registers' ungated branch barely moved
     - a second hold pass in ``10_eco`` with the port inputs' earliest
       arrival 25 ps ahead of the budget (4a8d9ec)
   * - Clock pin slew 64.3 ps at the typical corner against 60
     - see the post-route repair below; the sink clusters were also
       narrowed from 40 to 30 um (4a8d9ec)
     -
   * - IR drop fed at the wrong points
     - the configuration's ``power.sources`` assumed a 20 um strap pitch and
       an older 109.62 um outline, so the north 13 um of the engine had no
       source and the rest did not match the top's M7 straps (17.52 um
       pitch for each net)
     - ``scripts/engine_feed_points.tcl`` (``make engine-feed-points``)
       writes the sources from the top's strap report and the engine's M6
       straps: 154 VDD and 132 VSS points (c6273a7)

The resized engine, from synthesis to GDS with the files of commit 8153cae (``make
engine-abstract engine-gds``, eight threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS slow / fast (ps)
     - Cell area (um2)
     - Utilization
   * - ``8_place``
     - +79.2
     - +12.2 / -0.2
     - 4,965.0
     - 48.6%
   * - ``9_cts``
     - +45.0
     - -69.5 / -55.0
     - 5,114.4
     - 50.0%
   * - ``10_eco``
     - +44.3
     - +22.5 / +4.6
     - 5,249.0
     - 51.4%

The port hold pass inserted 418 hold buffers. The detailed route ended with
no violations. ``scripts/check_final.py`` read 51.37% (5,249.0 um2 of cells
and taps over 10,218.6 um2) and supply pins on M6 only.

A whole ``signoff run signoff/cme_engine.toml`` on that final engine (without
``--record``) ended FAIL. Its lines for the checks that did not pass::

    FAIL  electrical   7 of 13 items passed, 485 s
            fail slew/func/SS: 16 pins over; worst _41450_/B 0.3357 ns (at most 0.32), _41732_/B 0.3357 ns (at most 0.32)
    OPEN  slack        34 of 36 items passed, 486 s
            fail hold/func/FF: -0.007784 ns (at least 0), u_src_store.beats[508]_reg/QN to reset_q_reg/SI; 3 of 10676 endpoints miss, by 0.01458 ns in all
    OPEN  clocks       7 of 10 items passed, 796 s
            fail port_skew/func/SS/clk: 0.046796 ns (at most 0.04545), fill_valid_q_reg/CLK at 0.3814, mean 0.3346; 3 of 240 port registers over
            fail slew/func/TT: 76.584 ps (at most 60), u_interp_v.g_lane[1].g_tap[5].u_tap.data[2]_reg/CLK; 2 of 5136 pins over
    FAIL  rtl          7 of 8 items passed, 895 s
            fail pending/*: nothing fails under the pending row cme_engine:rtl: remove the row
            note: not a full proof: 14 of 15968 compare points rest on 20000 random cycles (quarter_sum[0], quarter_sum[10], quarter_sum[11] and 11 more)

So ``rtl`` now passes (its pending row had to go), and the port hold misses
are gone. The remaining misses were read as follows:

- All 16 slew pins are loads of one net (``net1645``, 63 loads on a
  ``BUFx6f``). The flow's own extraction gives the cut layers no resistance,
  so its slews are lower than sign-off's. With the kit's via resistances
  from the platform's ``setRC.tcl`` given to the cut layers (0dddf5a, set
  aside again in 370924c, see below), the flow read the port registers at
  381.4 ps against a mean of 334.5 ps, the same as sign-off.
- The two clock pins at 76.6 ps share a leaf with a bank's clock pin 25 um
  away. The clock stage hangs each bank on the nearest register leaf.
- The port registers sit 47 ps after the mean, on a branch that the tree
  builder balanced with 13 delay buffers on estimated wires.

A post-route repair was then tried as ``12_route_eco`` (4bea859): a clock
buffer of its own for each bank, fed from the net above its leaf; one of the
13 delay buffers taken out of the port branch (its registers then about 25
ps from the mean); ``repair_design`` with a 10% slew margin; setup and hold
from the extracted parasitics at both corners; and an incremental route of
the nets of the 13 new cells (4 bank buffers, 2 slew buffers, 7 hold
buffers). Its log::

    Port registers clocked at 381.4 ps against a mean of 334.5 ps, 1 of 13 delay buffers taken out
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    Routing 26 nets of 13 new or changed cells again
    [INFO DRT-0199]   Number of violations = 550.
    [INFO DRT-0199]   Number of violations = 407.

The detailed route of the reloaded block searched the whole engine again
and found 550 violations (272 of M2 spacing, 137 of M1 spacing, 29 M2
shorts), far from the 26 nets, which is what stopped the first pass's repair
after 64 iterations. Its first repair iteration took 15 minutes with the top
routing beside it. The repair was stopped there and set aside with the via
resistances (370924c), so that the engine stands as routed and its views
are the ones the top is built with. Its misses stand in ``signoff/pending``.
The next step is to make these fixes before the detailed route: the banks'
clock buffers and the port branch in the clock stage, and a slew margin in
placement and post-tree repair.

Top
---

The first pass's top missed setup by 340.9 ps and hold by 135.2 ps, its
cost capture registers' clock pins slewed 858 ps, its grid broke V6 spacing
and its drop was 2.02% (run record Top sign-off). Trials in scratch folders
from the first pass's placed netlist, with the engine views of the first
pass, four threads each, showed these causes:

- The placer spread the top's own logic into the channels between engines.
  The capture registers of engine 4 stood in three channels 120 and 240 um
  apart (at x = 121, 242 and 365 um), so their gated clock subtree ended in
  a 285 ps wire. Global placement now runs with a blockage over the engine
  array, removed afterwards, so the logic stays in the strip while
  repeaters and clock buffers can still use the channels (2413174).
- No transition limit reached the engine pins, since the engines' timing
  views carried none. After placement, wires to the south row reached the
  pins with 1.0 to 1.3 ns of transition, and ``repair_design`` saw only five
  violations. The views now give every input pin the cells' 320 ps limit
  (8153cae); ``repair_design`` then inserted 1,042 buffers in 515 nets at
  placement.
- One tie cell drove the eight ``ctx_diffwtd`` pins across the die with
  2.9 ns of transition. The post-tree repair now gives each engine a tie
  cell of its own (``repair_tie_fanout``).
- The fill capture gate's enable, from ``fill_valid`` through the fill ready
  register at the strip's center, missed setup by 31 to 41 ps, since a gate
  is clocked one subtree ahead of its registers. The post-tree repair now
  delays the clock of such a gate by as many buffers as its registers can
  give (three for this gate, whose registers had 508 ps to spare).
- The south row's clock pins were reached across the north engines, where
  no repeater can stand. They are now fed from a spine in the channel
  between the rows, reached down the middle channel (fbc3be0). In the
  placement estimate the north row's pins then arrived at 268 ps and the
  south row's at 363 ps before the leaves were balanced.

One trial held the fill broadcast's last stage (``bcast_*_reg``, 139
registers) at the middle of the strip, since from its place at the west end
the wire to the farthest engine pin ran about 540 um. Global routing of that
trial was still removing overflow after 30 iterations of its second pass, so
the change was dropped.

The grid's M2 to M7 via stacks now use a cut pitch of 0.078 um, the M8 and
M9 straps stand at 20 um, and only the M9 straps reach the die edge
(2413174).

The top of the second pass, built by ``make top-gds top-abstract`` from the
files of commit 925814a with the engine views of the second pass's engine
(die 491.088 um by 291.060 um, channels 10.320 and 10.092 um):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS slow / fast (ps)
   * - ``10_eco``
     - -15.0
     - +17.9 / +6.0
   * - ``11_route.global``
     - -248.5
     - +2.5 / -5.7
   * - ``11_route.repaired``
     - -216.8
     - +2.5 / -5.7
   * - sign-off, extracted
     - -182.3
     - -7.2 (fast)

The clock stage put the engine clock pins at 335.1 to 379.8 ps and, after 12
delay buffers on the top's side, the top's registers within 8.4 ps of the
engines' in the placement estimate. Global routing had no overflow, with M7
at 1.5% of its capacity: the router took the wires to the south row through
the channels on M2 to M6 rather than across the north engines on M7.
``repair_design`` inserted 233 buffers after global routing, and the gate
skew step found no gate to advance. The detailed route needed 19 stubborn
tile iterations after its main passes (10,227, 1,481 and 1,185 violations)
to reach 0, about two hours at eight threads with other runs beside it.

The whole ``signoff run`` ended OPEN with 24 checks passed (run record Top
sign-off): DRC, IR drop (1.05% and 0.89%) and crossings now pass. Open:

- setup -182.3 ps from the fill broadcast's last stage, which stands in the
  west part of the strip (``bcast_data[88]_reg`` at x = 61 um), to the fill
  pins of ``u_engine_7`` and ``u_engine_6``, over 400 um and more of
  channel wire; and ``scan_out`` in func mode, -111.6 ps;
- 145 pins over the 320 ps transition limit on those long runs;
- the fill capture registers 61.2 ps from the top's mean clock arrival
  (limit 45.45 ps), since the post-tree repair delayed their gate's clock by
  two buffers for the gate's enable setup; the two fixes must be made
  together, for instance by placing the fill ready register, the enable gate
  and the clock gate by the fill pins;
- 20 clock pins over 60 ps at the typical corner (worst 99.7 ps at
  ``u_dispatch.credit_q[5]_reg``), and hold -7.2 ps at 43 endpoints.

The south row's wires are the top's main miss. The setup figure improved by
159 ps over the first pass, but a wire to a south engine's pins cannot take a
repeater where it crosses a north engine, and the channels are 10 um wide.
The attempts so far: a placed strip with buffered channels (this pass), a
middle placement of the broadcast's last stage (dropped for routing
overflow), and earlier gate clocks for late launches (no gate qualified).
What is left to try is a stage of its own for the south row, which needs an
RTL change with this run as its reason, or repeater sites reserved inside
the engine's outline.
