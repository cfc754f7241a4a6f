Fifth pass
==========

The fourth pass left the engine OPEN on one hold path and one transition
net, and its top unfinished in detailed routing. This pass builds the top
again with the flow that the fourth pass had tried to the global routes,
and looks into the routing to the south row, the strip's floorplan and the
clock gates of the top (closure findings 1 to 3). Figures come from the
flow's logs and reports unless a ``signoff run`` is named.

Top build of the committed flow
-------------------------------

The top was built from its tree stage with the files of c2e2489 (flow as at
7250890) and the engine of f638a92 (``make top-gds top-abstract``, eight
threads, started 04:10). It repeated the fourth pass's trial exactly up to
the global routes: ``10_eco`` +22.9 ps, the global routes -320.0 ps before
their repairs. Detailed routing then began at 17,874 violations after its
first iteration, nearly all on M2 to M4, as in the third pass (16,658):

.. list-table::
   :header-rows: 1

   * - Rule
     - M2
     - M3
     - M4
     - M5
     - M6
     - cuts V2 to V6
   * - short
     - 2,145
     - 1,367
     - 672
     - 129
     - 130
     - 194
   * - end-of-line keep-out
     - 3,210
     - 884
     - 1,327
     - 255
     - 146
     - 0
   * - metal spacing
     - 509
     - 670
     - 561
     - 174
     - 350
     - 0
   * - end of line
     - 746
     - 260
     - 275
     - 48
     - 25
     - 0
   * - cut spacing
     - 0
     - 0
     - 0
     - 0
     - 0
     - 742

The router writes its violation report only at its end, so the places of
these first-iteration violations were not read. The next iterations left
4,503, 3,957, 928, 556, 476, 421, 371, 329, 230, 115, 75, 67, 66 and 64
violations. The detailed routing had run about five hours and was still
running when this record was written (09:45); it had no sign-off in this
session. On the global routes this build ended at -13.0 ps of setup (TNS
-23.3 ps, one endpoint at the fill intake's control gate, which the RTL of
17f311b has since removed) and +18.2 / +4.4 ps of hold, as the fourth
pass's trial did.

Routing to the south row
------------------------

The plan reaches the south row on M7 across the north row. No build has
done so: the third pass put 4,678 um of its 577,507 um of wire on M7. The
global router is the cause. It blocks the top routing layer over every macro
that obstructs the layer just below it (``extendObstructions`` in
OpenROAD's global router). The engines obstruct M1 to M6 and the top routed
up to M7, so no net could cross an engine, and every net to the south row
went down the 10 um channels on M2 to M6.

This was seen on the placed top of a trial with all nets but 12 removed,
each from the strip to a south-row engine. With M7 on top, all 12 went
around through the channels (x = 240 to 242 um and 372 um), though engine 1
lay straight between the ends of 11 of them. With M8 given to the global
router at no capacity, the same 11 nets crossed engine 1 on M7 at x = 226 to
239 um. The route stage now gives the global router M8 that way and keeps
detailed routing within M2 to M7 (d084ac6, a3d3518).

The setting was then tried on the committed flow's own placed top
(``10_eco`` of this pass, route stage to the end of its hold repair, six
threads beside the eight-thread detailed route):

.. list-table::
   :header-rows: 1

   * - Point on the global routes
     - committed flow, setup WNS / slew misses
     - with the M8 setting, setup WNS / slew misses
   * - first global route
     - -320.0 ps / 181
     - -113.4 ps / 147
   * - after the slew repair
     - -116.0 ps / 18
     - -294.1 ps / 37
   * - after the skew repair
     - -15.6 ps / 18
     - -173.5 ps / 37 (worst 1,517 ps at ``wire15447/A``)

Global routing converged (18 extra iterations, no overflow), but it put
only 1.62% of M7's capacity to use (24,870 of 1,533,008): placement had
already put the repeaters of the south row's nets in the channels, and the
repairs on the global routes then placed their buffers against routes that
now partly crossed the engines. The setting is therefore a switch of the
route stage, off by default (``route_over_engines`` in the top's settings,
40177f4), until the placement leaves the channels free.

Two trials blocked M2 to M6 over the north row's channels and removed their
rows, so that only M7 was left for the crossing (placed tops of the trials
in the next section, four or three threads, eight-thread build beside them):

- Without the M8 setting, global routing ended after 30 congestion
  iterations with 76,756 of overflow (M3 73,100, M5 3,655), all over the
  north engines, where the router saw no vertical capacity at all against 7
  tracks a cell on M7 in the blocked channels. The 970 nets that must cross
  the north row would use about 18% of M7 there.
- With the M8 setting and the strip floorplan below, global routing had not
  converged after 17 of its 30 congestion iterations (about an hour and a
  half on the shared machine) and was stopped. A run of the same placed top
  with two congestion iterations ended at 366,092 of overflow, 131,198 of it
  over the north row: the first pattern routes run across the engines on
  horizontal layers, which have no capacity there, and the maze iterations
  take them out only slowly. Where it would have ended was not found.

Blocking the channels is therefore not in the flow. The global routes of
the next build show whether the router now crosses the north row on M7 of
its own accord, with the channels open.

Strip floorplan
---------------

Placed freely, the strip pulled every unit toward the ranking at the
center: the fill intake spread from 2 to 193 um, the result output stood at
304 to 320 um though its pins are on the east edge at 491 um, and the
dispatch and cost capture registers of engines 0, 3, 4 and 7 spread over 166
to 209 um. A script (``flow/cme_top/strip.tcl``, sourced after global
placement) now finds each unit's registers by name, maps their x positions
into a range by data flow while keeping their order and rows, holds them
there, and places the rest again around them: the fill intake at the west
end, each column's broadcast stage and each engine's dispatch and cost
capture over its column, ranking and search control at the center, the
result output at the east end, and the candidate intake, ring node and
reset synchronizers under their pins. The spread of each unit's registers
(``scripts/strip_spread.tcl``, placed tops, reports in ``runs/reports``):

.. list-table::
   :header-rows: 1

   * - Registers
     - free placement (um)
     - strip floorplan (um)
   * - dispatch and capture, engine 0 / 4
     - 166.5 / 170.5
     - 73.9 / 74.1
   * - dispatch and capture, engine 3 / 7
     - 208.8 / 193.5
     - 106.1 / 106.9
   * - dispatch and capture, engines 1, 2, 5, 6
     - 54.3 to 73.8
     - 50.9 to 77.4
   * - broadcast stage, columns 0 to 3
     - 62.7 to 198.8
     - 47.0 to 64.7
   * - fill intake
     - 191.1
     - 22.8
   * - result output
     - 16.2 at 304 to 320
     - 22.5 at 465 to 487

.. note::

   The dispatch and capture rows count only each engine's 69 hold
   registers. Synthesis names the pair wire and cost capture registers
   after the top's ports, so the script's name patterns missed them and
   left them free (run record Tenth pass, section Strip floorplan, second
   and third attempts).

It costs setup in the strip's center. The cost capture registers now stand
over their columns, up to 180 um from the ranking, and the ranking's first
stage and the search control's window registers end the worst paths:

.. list-table::
   :header-rows: 1

   * - Stage, slow corner setup WNS
     - free placement
     - strip floorplan, channels blocked
     - strip floorplan, channels open
   * - ``8_place``
     - +49.2
     - -28.8
     - -74.3
   * - ``10_eco``
     - +22.9
     - -61.8
     - -45.9

Clock gates of the top
----------------------

In the strip trial the fill intake's control gate missed its enable setup
by 129.9 ps: its registers stand at the west end, and its enable took
``context_send`` and ``block_end`` from the search control at the center.
Its port registers allowed no clock delay. Its registers hold their values
whenever the enable was off, so they now run on the free clock (RTL
17f311b, top design and bench checks passing). The derivation of the top's
delay line from the engine views is in the specification, section Clock
insertion at the top.
