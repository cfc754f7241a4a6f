Twelfth pass
============

This pass signs off both engines of the eleventh pass's rebuild and routes
both tops with the STATUS fix from their ``10_eco`` databases, which the
build folder still held. Every run named here was started by ``make`` or
``signoff run`` at the commit given.

Engine sign-off
---------------

``signoff run signoff/cme_engine.toml -j 4 --record`` and then ``signoff
run signoff/cme_engine_diffwtd.toml -j 4 --record`` ran at ``4b916da`` on the
engines that the eleventh pass rebuilt from an empty build folder. Both
gave SIGNOFF PASS, the first stepping's engine with 28 checks passed and
the final drop's with 29 (``frozen`` among them: pins and outline held to
the first stepping's engine). Every figure that the runs wrote to
``runs/signoff.csv`` equals the one already there from the signed-off
builds, so the file did not change:

=====================  ============  ===============  ===========  ===========  ============
Engine                 Setup (slow)  Hold (fast)      Hold (slow)  Power        Wire
=====================  ============  ===============  ===========  ===========  ============
First stepping         +27.8 ps      +8.2 ps          +30.7 ps     23.3 mW      187,391 um
Final drop             +46.0 ps      +7.6 ps          +30.5 ps     23.6 mW      186,880 um
=====================  ============  ===============  ===========  ===========  ============

The final drop's first attempt failed its design, bench, coverage, mutants,
gatesim, power, ir and goals checks with ``there is no file
build/diffwtd/tb/engine/cme_engine_tb.sv``. The patched benches had not
been made in the rebuilt build folder. ``make diffwtd-bench`` made them,
and the run above followed.

Crossings of the placed tops
----------------------------

The new synchronizer's entry in both top configurations could not be
judged in the eleventh pass, since no top netlist with the fix existed.
``signoff run --only crossings`` on a scratch copy of each top
configuration whose ``files.odb`` names ``10_eco.odb`` instead of
``final.odb`` passed 13 of 13 items in both revisions, with the new path
matched by its entry::

   func  u_core_reset.stage_2_reg  clk  u_cdc_status.u_sync_core_reset.stage_1_reg  ring_clk  synchroniser/u_core_reset.stage_2_reg

This is a check of the placed netlist, not of the routed one, which the
tops' sign-off runs judge again.

Tops' routes
------------

``make THREADS=8`` of ``build/cme_top/13_hold_eco.odb`` and of
``build/cme_top_diffwtd/13_hold_eco.odb`` were started side by side at
``4b916da`` (14:58). Each took its ``10_eco`` database as current and
began with the route stage. Their global routes had no overflow, and the
stage's repairs on the global routes ended as follows (from each
``11_route.log``):

=====================  =====================  ==========  ==========
Top                    Setup slow             Hold slow   Hold fast
=====================  =====================  ==========  ==========
First stepping         +4.3 ps                +21.8 ps    +6.0 ps
Final drop             -2.9 ps (TNS -3.3 ps)  +31.8 ps    +6.0 ps
=====================  =====================  ==========  ==========

Two detailed routes of the top do not fit in the machine's 47 GB together.
Both reached their stubborn-tile iterations at about the same time (17:05),
each grew from about 15 GB to over 25 GB within minutes, and the kernel
stopped the final drop's route at 27.6 GB of resident memory
(``Out of memory: Killed process ... (openroad.bin) ... oom_score_adj:1000``).
Its score had been raised at the start so that the first stepping's route
would be the one kept. Both routes then stood at 36 violations after the
7th, 8th and 9th iterations (first stepping 11,630, 2,634, 2,492, 278, 56,
39, 37, 36, 36; final drop 10,703, 2,426, 2,148, 201, 44, 40, 38, 36, 36).
In the first stepping's report of the 9th iteration, 35 are shorts and one
a spacing fault, each between a signal net and VDD or VSS on M3, at the
M2-to-M7 supply via stacks of the strip (x 120 to 370 um, y 263 to 289 um).
The final drop's route was started again at 17:12, stopped at 17:25 when
the first stepping's route had grown to 34.6 GB and 3.4 GB were left free,
and started a third time at 17:34 (at ``7a3db75``), when the first
stepping's route had ended.

The first stepping's route ended clean in its 17th iteration (11,630,
2,634, 2,492, 278, 56, 39, 37, 36, 36, 4, 4, 2, 2, 1, 1, 1, 0), 2 h 36 min
for the stage and 2 h 12 min of detailed route (14 h 1 min of CPU), at a
peak of 36.3 GB. Its post-route stage read the routed top from its own
extraction (``build/cme_top/reports/12_route_eco.before.func.timing.txt``)::

   slow     setup WNS    -39.0 ps  TNS      -67.7 ps  hold WNS     19.7 ps  TNS        0.0 ps
   typical  setup WNS    150.7 ps  TNS        0.0 ps  hold WNS      8.3 ps  TNS        0.0 ps
   fast     setup WNS    206.8 ps  TNS        0.0 ps  hold WNS     -3.4 ps  TNS      -12.3 ps

The worst setup endpoint is the enable of ``u_dispatch.g_engine[3].u_gate_hold``.
The stage moved 158 nets to M7 across the north row, resized 135 drivers,
buffered 35 nets beside their drivers, clocked the two early port registers later
(``fill_ready_q_reg`` 72.8 ps and ``u_fill_intake.capture_valid_q_reg``
73.5 ps before the mean, 3 clock buffers each), split the wires of three
clock pins, swapped three cells to a faster threshold voltage and added
134 hold buffers, for +5.0 ps of setup and +6.0 ps of hold at the fast
corner on its estimates.

The post-route stage's detailed route (2,872, 624, 523, 27, 13, 13
violations) then grew from 16 GB to 33.1 GB in its 6th stubborn-tile
iteration, while the final drop's route ran beside it at about 14 GB, and
the kernel stopped it at 19:00 (``Killed process ... (openroad.bin)
total-vm:35636704kB, anon-rss:33117140kB``). The stubborn iterations of
this router need up to 36 GB on the top, whether in the route stage or in
the post-route stage's patch, so from here only one top's detailed route
runs at a time. The first stepping's post-route stage is to start again
once the final drop's route stage has ended.

The final drop's route of 17:34 repeated the killed run's counts and
ended clean in its 19th iteration (10,703, 2,426, 2,148, 201, 44, 40, 38,
36, 36, 5, 6, 6, 2, 2, 2, 2, 1, 0) at 19:52, at a peak of about 31 GB
alone. Its make was then ended at the start of its post-route stage, and
the first stepping's post-route stage was started again by ``make
THREADS=8`` of ``build/cme_top/13_hold_eco.odb`` at ``727549e``. The routed
final drop read from its extraction by the post-route stage's own reading
code, up to its repairs, in a scratch folder::

   slow     setup WNS    -44.6 ps  TNS     -466.8 ps  hold WNS     21.9 ps  TNS        0.0 ps
   typical  setup WNS    128.2 ps  TNS        0.0 ps  hold WNS      8.3 ps  TNS        0.0 ps
   fast     setup WNS    175.9 ps  TNS        0.0 ps  hold WNS     -0.9 ps  TNS       -0.9 ps

Of its 28 failing setup endpoints, the worst is the enable of
``u_rank.u_gate_control`` and most of the rest are first-stage ranking keys
and two window registers of the search control, as in earlier routed tops.
It has no local net over the transition limit (no ``FLW-0140``).

Both routed tops were drawn by ``flow/lib/layout_image.py`` from their
``11_route.def``: ``runs/images/cme_top_route_twelfth_pass.png`` and
``runs/images/cme_top_diffwtd_route_twelfth_pass.png``. Both show the
arrangement of the tenth pass's picture, with the M7 nets across the north
row and the strip's wiring along the north edge.

First stepping's post-route stage
---------------------------------

Started again at 19:52 with the machine to itself, the first stepping's
post-route stage repeated the stopped run's repairs (656 nets routed again
for 316 new or changed cells, 158 nets moved to M7) and its detailed route
ended clean after 7 iterations (2,872, 624, 523, 27, 13, 13, 0) at about
21:20, at about 16 GB. Its own extraction of the routed patch
(``build/cme_top/reports/12_route_eco.routed.*``)::

   func   slow     setup WNS      5.2 ps  TNS        0.0 ps  hold WNS     24.5 ps  TNS        0.0 ps
   func   fast     setup WNS    211.7 ps  TNS        0.0 ps  hold WNS      3.9 ps  TNS        0.0 ps
   shift  fast     setup WNS    221.4 ps  TNS        0.0 ps  hold WNS      6.0 ps  TNS        0.0 ps
   64 pins over their transition limit in the func mode after the repair

Setup and hold are met on the stage's extraction, but 64 pins are over the
320 ps limit. 56 of them are the loads of the two local nets below. The
others, as the hold stage lists them, are on five nets that the stage had
moved to M7 across the north row and that still read 325.7 to 420.9 ps
(``net6082`` at ``wire14892/A`` the worst, whose driver the stage had sized
from BUFx3 to BUFx12f at 362.7 ps), and on two local nets whose own drivers
give 312 to 320 ps (``_08844_``, ``_07536_``). Neither kind is repaired by
the post-route or the hold stage, so sign-off's electrical check would fail
on them. The hold stage started at 21:23 and was still running at this
record's last commit.

The stage's routed database, written out as DEF in a scratch folder, shows
what the crossing nets ran on (wire length by layer, um):

=========================  ====================  =====  =====  =====  =====  =====  =====
Net                        Driver                M2     M3     M4     M5     M6     M7
=========================  ====================  =====  =====  =====  =====  =====  =====
``net6082``                BUFx12f               12.2   12.4   35.2   21.9   13.7   137.2
``eng_pair_data[356]``     INVx13                12.4   35.3   14.8   26.3   26.2   121.0
``net6087``                BUFx12f               0      2.8    41.6   47.7   33.9   132.5
``eng_cost_tag[20]``       engine pin            0      0      15.1   134.2  0      0
``eng_pair_data[311]``     INVx13                0      0.1    1.1    125.4  10.2   0
=========================  ====================  =====  =====  =====  =====  =====  =====

The first three are on M7 across the row and still carry about 95 um on
M2 to M6 at their ends, for about 230 um in all. The last two were not
among the nets that the stage moved, and run on 125 to 134 um of M5 beside
the row, with the same wire length on each layer as in the route stage's
database. Why their slew rose past the limit on the same wires was not
traced. A second round of the post-route stage's
transition repairs on its own extraction (M7 and a buffer beside the
driver for crossing nets, the strongest equivalent driver for the two
driver-limited nets) is the next change, and has not been written or run.

Transition of local nets
------------------------

The post-route stage also warned (``FLW-0140``) of two nets inside the
strip over the 320 ps transition limit that it does not repair, since they
do not cross the north row. ``net5357``, a BUFx6f to 32 AO22 inputs spread
over 71 um, reads 411.6 ps at its worst load from a driver slew of
67.0 ps, and ``net4860``, a BUFx10 to 52 loads, 348.5 ps from 71.6 ps. The
first has 62 um of wire on M2 and 75 um on M3 with 234 vias, among the
strip's supply via stacks. Sign-off's electrical check would fail on both.

The top's hold repair stage now splits such nets first (``cf717e5``). A
net whose wire, not its driver, takes a load within 2% of its limit, and
that does not cross the north row, gets its loads sorted along the longer
side of their box and split into groups of at most 12, each behind a
BUFx4f at the group's centre, when the paths through its driver have at
least 10 ps of setup slack. The new cells are legalized and routed with
the hold buffers. On a scratch run up to that step on the routed top
(``11_route``), the stage split exactly these two nets (3 and 5 buffers,
71.7 and 170.9 ps of setup slack) and left the 122 crossing nets, which the
post-route stage moves to M7, alone.

CI
--

``.ci/run`` in a clean clone of main at ``bb9c9c4``, with an empty HOME,
passed every check in 16 min 4 s (model, final drop copies, engine flow,
top synthesis, the four functional sets, both early runs, floorplan). The
later commits change run records and documents only.
