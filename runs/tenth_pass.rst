Tenth pass
==========

This pass builds the final drop's top again from its placed repair with
the changed shift-mode order of the ninth pass, and goes on with the
rebuild from a clean checkout. Figures come from the flow's logs and
reports. Every run named here was started by ``make`` at the commit given.

Final drop's top route
----------------------

``make THREADS=8`` of the final drop's ``13_hold_eco`` at 6980e93 ran
``10_eco`` again, since a comment of ``flow/cme_top/eco.tcl`` had changed.
Its database was byte-identical to the ninth pass's new build, so make
took the stamp of ``11_route`` as unchanged. The route stage then repeated
the ninth pass's global routes and repairs (setup +9.9 ps at the slow
corner, hold +19.6 ps slow and +5.8 ps fast) and routed in detail with no
violation left, with the clean clone's final drop engine route, its first
stepping top's placement and the strip trials below beside it. It took
3 h 39 min (global routes and repairs 20 min, detailed route 3 h 17 min,
24 h 7 min of CPU), at a peak of 24.3 GB, against 4 h 55 min and 31.7 GB
before the fix:

====================  ======  =====  =====  ===  ==  ==  ==  =  ========
Iteration             0       1      2      3    4   5   7   9  Clean at
====================  ======  =====  =====  ===  ==  ==  ==  =  ========
Ninth pass (98596d0)  14,301  2,972  2,363  213  41  35  33  4  21st
This pass             13,149  2,743  2,123  173  41  27  3   1  17th
====================  ======  =====  =====  ===  ==  ==  ==  =  ========

The routed top's layout picture, drawn by ``flow/lib/layout_image.py``
from its ``11_route.def``, is
``runs/images/cme_top_diffwtd_route_tenth_pass.png``.

The post-route stage read the routed top from its own extraction
(``runs/reports/cme_top_diffwtd_route_tenth_pass.txt``)::

   slow     setup WNS    -14.2 ps  TNS      -55.2 ps  hold WNS     14.3 ps
   fast     setup WNS    209.4 ps  TNS        0.0 ps  hold WNS     -5.0 ps

The fill intake's paths, which missed by up to 116.6 ps before the fix,
no longer appear among the failing endpoints. The six that fail are the
ranking's control and first-stage gates (``u_rank.u_gate_control``, -14.2
ps at its enable), three window registers of the search control and one
ranking key register, as in the first stepping's routed tops. The stage
then repaired the top on its estimates to +5.5 ps of setup and +6.0 ps of
hold at the fast corner. It moved 67 nets to M7 across the north row,
sized 56 drivers, buffered 19 nets beside their engine pins, clocked the
two early port registers later (``fill_ready_q_reg`` 65.0 ps and
``u_fill_intake.capture_valid_q_reg`` 92.8 ps before the mean, 3 and 4
clock buffers), split the wires of 11 clock pins (nine of them in the fill
intake's last broadcast stage), swapped 11 cells to a faster
threshold voltage and added 72 hold buffers, and began routing 369 nets
again. Its detailed route read 2,099 and 503 violations after its first two
iterations and then stopped in the third on a pin without an access point
(``DRT-1231`` at ``u_fill_intake.count_q[3]_reg/SI``). The stage dropped
that cell's nets' wires, as it is written to, and started its detailed
route again, which read 2,626 violations after its first iteration. That
cost about 1 h 20 min. The stage was still running at the end of this pass,
so the final drop's top has no post-route database yet. A scratch run of
the stage up to its detailed route showed that the stage had changed
neither that cell, nor its nets, nor any cell within 2 um of it. Why the
router found no access point there was not traced further. A run of the
same inputs on the same threads will meet it again.

Rebuild from a clean checkout
-----------------------------

The clean clone's engine ``final.gds`` differs in bytes from the signed-off
engine's. ``scripts/gds_compare.py`` compares two GDS streams record by
record and leaves out the dates in the library and structure headers::

   Comparing build/cme_engine/final.gds with .../cme_engine/final.gds
   5899777 records, 0 differ (dates left out)

The script was seen to fail on the final drop's engine stream (record
counts differ), on a copy cut short (truncated record header) and on a copy
with one bit changed (1 record differs).

The clean clone's final drop engine was routed on its four pinned threads
at 6980e93 (1 h 47 min, peak 13.8 GB). Its detailed route repeated the
signed-off run's counts (8,162, 845, 501, 13, 0), and its ``11_route.def``
is byte-identical to the signed-off build's. Its post-route stage ran
after the final drop's top had left its detailed route (``make
diffwtd-engine-gds diffwtd-engine-abstract`` at a06a0b2, detailed route
8,392, 948, 474, 7, 1, 1 and 0 violations, as in the signed-off run). Its
``12_route_eco.odb``, ``final.def``, ``final.v`` and views are
byte-identical to the signed-off build's, its ``final.spef`` is identical
but for its date line, and ``scripts/gds_compare.py`` found all 5,984,636
records of its GDS equal. Both engines of the clean rebuild therefore
repeat their signed-off databases.

The engine's views in the clean clone had lost their fast corner, since
the last stop came while they were written. The LEF, which the slow corner
writes, was already there, so make took the views as complete and then
failed on the missing library. The views rule now removes the LEF first
and writes the slow corner last (34ee7c4). Written again, the engine's LEF
and its three libraries are byte-identical to the signed-off engine's.

The first stepping's top was then built in the clean clone to ``10_eco``
on eight threads at 34ee7c4. Its ``1_synth.v``, ``2_scan.v`` and
``6_taps.odb`` are byte-identical to those of the main checkout's build,
but its ``8_place.def`` is not: that build was placed on four threads, and
global placement also depends on the thread count. This top is a new build
in any case since the fix of the ninth pass. Its placed repair read +40.7
ps of setup at the slow corner and +32.8 / +14.0 ps of hold, with 4,122
hold buffers from the functional mode and none from the shift mode. The
final drop's top was placed on four threads, so its stages from scan to the
clock tree are now pinned to four (9cfbf08).

With that pin, ``make THREADS=8`` of the final drop's ``10_eco`` in the
clean clone at a645992 gave a ``1_synth.v``, ``2_scan.v``, ``8_place.def``,
``9_cts.odb``, ``10_eco.odb`` and ``10_eco.def`` byte-identical to those of
the main checkout's build, whose route is the one above.

Strip floorplan, second and third attempts
------------------------------------------


The top's own logic lies in the strip north of the engine rows (y = 262 to
289 um). Every engine has its pins on its north edge: the fill pins over
its west half, the pair pins 67 to 97 um from its west edge and the cost
pins 97 to 108 um from it. The costs of all eight engines return to
the ranking, whose result the search control turns into the next pairs.
The first attempt is described in run record Fifth pass, section Strip
floorplan. All runs below start from the same ``6_taps.odb`` of the first
stepping and run ``7_gpl`` to ``10_eco`` with the same scripts on three
threads, so they can be compared with each other but not directly with
the fifth pass's figures, which came from an older flow.

Cause
~~~~~

The free placement (baseline) shows where the cost capture registers
belong. After the repairs, the paths from each engine's cost pins into its
capture registers keep 244 to 610 ps of slack, and the paths from the
capture registers into the ranking's first stage keep 46 to 148 ps
(``runs/reports/strip_paths_baseline.txt``). The capture registers
therefore belong next to the ranking rather than over their columns. The
free placement leans that way, but it spreads engine 4's capture registers
from 152 to 348 um. The tree stage's leaf splits keep their clock arrivals
within 6 ps (650 to 656 ps), so the late leaf of the finding does not occur
in the current flow, but the spread does.

The first attempt found its units by name. Synthesis names the pair wire
and cost capture registers after the top's ports (``eng_pair_data[*]_reg``,
``cost_data[*]_reg``, ``cost_tag[*]_reg``), so its patterns matched only
each engine's 69 hold registers and three clock gates. The capture
registers stayed free, and the spreads quoted for dispatch and capture in
the fifth pass are those of the hold registers. The attempt also held the
ranking and search control at the middle of the core (205 to 284 um),
while the cost pins run from 102 to 481 um. Its mapping compressed each
unit in x and kept its y, so the held registers overlapped: 37,220 of the
98,779 site cells under them were covered twice. The second global
placement then took 1,943 iterations instead of 377 and ended at 0.79 m of
wire instead of 0.39 m. Run again here, it misses at both stages, and its
worst paths end as in the fifth pass:

::

  start  result_index[3]_reg, x 298.5 um
  end    u_search_ctrl.inside_x_q[0]_reg, x 225.5 um
  slack  -11.1 ps (data path 842.0 ps: cells 697.8 ps, wires 144.3 ps)
  engine 0 capture 103.5 to 257.1 um, out of it 0.1 ps to u_rank.stage_1_key_q[11]_reg/D

Changes
~~~~~~~

``flow/cme_top/strip_units.tcl`` groups the registers by the clock gate
that drives them: each engine's hold, wire and capture registers, each
column's broadcast stage and the other units. ``scripts/strip_spread.tcl``
reports the spread by the same groups, and ``scripts/strip_paths.tcl``
splits the worst path of the stage's own setup report and times each
engine's cost paths. Both scripts were seen to fail on a bad input:
``strip_spread.tcl`` on the engine's placed database (``no hold registers
of engine 0 found``) and ``strip_paths.tcl`` on a report without a path
(``no path of the clk group``). The layout picture can now show a region with colored
marks (``flow/lib/layout_image.py``), and without those options it draws
the same picture as before.

The plans themselves are on branch ``strip-trial2`` (91b3ecf), not on
main. There ``strip.tcl`` holds each register on the free legal site
nearest to its mapped point, so that no held registers overlap,
``STRIP_PLAN`` selects a plan (``column``, ``balanced`` or ``compact``), and
make tracks the setting in the stamp of ``7_gpl``. With the plan off the
placement is unchanged (below), but ``setup.tcl`` and the stamps of every
top stage change, so make would run the final drop's top again from
``2_scan`` while its post-route, hold and sign-off stages are still to
run. The branch is merged after those stages.

The second attempt (``balanced``) keeps the data flow and balances the
capture side. The fill intake stands at the west end, the result output at
the east end, and each broadcast stage and each engine's hold and wire
registers over the engine's own pins. The ranking, search control, pair
generator and dispatch control stand within 50 um of the middle of the
cost pins (292 um), where the cost star is shortest. Each engine's capture
registers stand where the slack into them and out of them would be equal,
at 0.9 ps per um as measured on engine 4's cost path in the baseline. The
measured slacks (348 to 716 ps in, 88 to 202 ps out) put every group at the
ranking's nearer edge. The candidate intake stays within 30 um of the
middle of its pins, and the ring node and reset synchronizers under
theirs.

The third attempt (``compact``) holds only what the finding's symptom
needs: the fill intake at the west end, the result output at the east
end, the broadcast stages over their engines, and each engine's hold, wire
and capture registers within 30 um around the median where timing-driven
placement put them. The ranking and the rest are placed freely.

The ``column`` plan is the first attempt's floorplan on the units found by
their gates, with the capture registers over their cost pins. It was run
once to separate the plan from the first attempt's naming and overlap
faults.

Results
~~~~~~~

The slow corner's setup in the functional mode, from each stage's own
report. The repair stage works to a 40 ps setup margin, so its WNS reads
about +40 ps wherever the placement leaves it room. The placed WNS and the
WNS after the tree stage, before the repairs, separate the plans more
clearly.

.. list-table::
   :header-rows: 1

   * - Run
     - ``8_place`` WNS / TNS (ps), failing endpoints
     - ``9_cts`` WNS (ps)
     - ``10_eco`` WNS / TNS (ps), failing endpoints
     - ``10_eco`` hold slow / fast (ps)
     - Widest capture group (um)
     - ``10_eco`` cell area (um2)
   * - free placement, run record Fifth pass
     - +49.2
     - not recorded
     - +22.9
     - not recorded
     - 208.8 (engine 3, hold registers)
     - not recorded
   * - first attempt, channels open, run record Fifth pass
     - -74.3
     - not recorded
     - -45.9
     - not recorded
     - 106.9 (engine 7, hold registers)
     - not recorded
   * - baseline, free placement
     - +37.4 / 0, 0
     - -52.5
     - +40.7 / 0, 0
     - +32.8 / +14.0
     - 195.2 (engine 4)
     - 3,828.0
   * - first attempt, run again
     - -54.0 / -523.4, 30
     - -147.1
     - -11.1 / -12.9, 2
     - +30.6 / +7.3
     - 191.8 (engine 4)
     - 4,176.6
   * - ``column``
     - +41.9 / 0, 0
     - -52.0
     - +39.3 / 0, 0
     - +35.4 / +13.5
     - 9.6 (engine 2)
     - 3,943.4
   * - second attempt, ``balanced``
     - +77.1 / 0, 0
     - +29.8
     - +40.8 / 0, 0
     - +30.4 / +12.5
     - 18.8 (engine 2)
     - 3,937.6
   * - third attempt, ``compact``
     - +65.4 / 0, 0
     - +21.8
     - +41.8 / 0, 0
     - +22.0 / +13.7
     - 28.6 (engines 0, 3, 4)
     - 3,868.7

Both new attempts reach the repairs without a failing path and end level
with the baseline at ``10_eco``. The worst path of ``balanced`` runs from
dispatch control into the ranking (``cost_valid[7]_reg`` at 341 um to
``u_rank.stage_1_key_q[61]_reg`` at 302 um, 40.8 ps). The worst path of
``compact`` is the result port's own budget (``res_ready`` to
``res_data[30]_reg`` at 487 um, 41.8 ps). ``balanced`` adds 110 um2 of
cells over the baseline: 2,139 repeaters from the slew repair against
1,693, and 4,561 hold buffers against 4,122 (its hold TNS after the tree
stage is -18.0 ns against -7.8 ns). Its fast corner hold ends at +12.5 ps,
inside the 14 ps repair margin. ``compact`` adds 41 um2, and its slow
corner hold ends lowest, at +22.0 ps. The ``column`` plan ends 1.4 ps under
the baseline. Its capture registers stand between 103 and 481 um, and the
paths out of them into the ranking keep only 45 to 89 ps. The strip's
layout pictures (``runs/images/strip_<run>.png``) mark each engine's
capture registers in a color of its own and the ranking in black.

A global-route probe of each ``10_eco`` (``flow/lib/congestion.tcl`` on M2
to M7, not saved) gives the routability. It lacks the route stage's M8 and
layer adjustments, so only its comparison between runs counts:

.. list-table::
   :header-rows: 1

   * - Run
     - Extra iterations
     - Overflow at the end
     - Wire (um)
   * - baseline
     - 9
     - 0
     - 585,032
   * - ``compact``
     - 9
     - 0
     - 586,970
   * - ``column``
     - 19, stopped after 19 min
     - not reached 0
     - not reported
   * - ``balanced``
     - 23, stopped after 23 min
     - not reached 0
     - not reported

With ``STRIP_PLAN`` unset, ``7_gpl`` and ``8_place`` run again with the
committed scripts give a ``8_place.def`` byte-identical to the baseline's,
which ran with the scripts before this change. The committed ``strip.tcl``
differs from the one that ran ``balanced`` in comments and one procedure
name, and ``7_gpl`` and ``8_place`` run again with it give a byte-identical
``8_place.def``.

Only ``compact`` matches the baseline on the repaired timing and the
congestion probe, with 1.1 % more cell area, and it keeps every capture
group within 29 um. ``balanced`` gives the best placement, but its global
routes did not clear their overflow in the probe.

Wall times on three threads, ``7_gpl`` to ``10_eco``:

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
   * - baseline
     - 14 min 7 s
   * - first attempt, run again
     - 39 min 27 s
   * - ``balanced``, first run (stopped)
     - about 25 min in ``7_gpl``
   * - ``balanced``
     - 15 min 3 s
   * - ``compact``
     - 16 min 58 s
   * - ``column``
     - 18 min 3 s
   * - plan off, ``7_gpl`` and ``8_place`` only
     - 5 min 23 s
   * - ``balanced`` with the committed script, ``7_gpl`` and ``8_place`` only
     - 8 min 41 s
   * - congestion probe, baseline and ``compact``
     - 2 min 3 s and 2 min 9 s

Failed or unchecked
~~~~~~~~~~~~~~~~~~~

The first run of ``balanced`` held its registers by the first attempt's
mapping, 4,232 of them against 2,737, with 74,699 of 136,096 site cells
covered twice. It was stopped in its second global placement after about
25 minutes, with 0.20 overflow after 2,250 iterations and its wire grown
from 0.5 to 4.2 m. The held registers have stood on legal sites since.

No variant was routed in detail, and no ``signoff run`` was made on any
of them. The timing rests on placement estimates, and the top's global
routes have read up to 67 ps worse than placement. ``balanced`` puts
1,032 registers within 100 um of x = 292 um, next to the candidate
intake's 868, where the sixth pass found most of the top's routing
violations (x = 200 to 300 um), and its congestion probe did not converge.
``column`` did not converge either. Port skew and clock slew were not
measured, and the shift mode was not compared. Because ``strip.tcl`` is
an input of the top's stages and its stamp lists changed, a build of this
branch runs the top again from ``2_scan``, with the same placement as
checked above. The per-engine cost path figures in
``strip_paths_<run>.txt`` are timed again by the script and can differ by
a few picoseconds from the stage's own reports.

Neither attempt is taken into the flow for this release. ``compact`` fixes
the spread at placement, but it has not been routed, and both revisions'
tops are being built with the free placement, whose routed top of the
first stepping signs off. The finding stays open with ``compact`` as the
candidate for the next top build.
