Fifteenth pass
==============

This pass builds both revisions again from an empty build folder on a new
machine, since the build folder of the earlier passes is gone (run record
Fourteenth pass, section Hold stage runs). Every run named here was started
by ``make`` or ``signoff run`` from ``/work/main`` with ``build`` linked to
an empty folder outside the checkout.

Changes before the build
------------------------

With no routed top left to keep current, the top's post-route stage now
routes in detail in new sessions of ``flow/lib/eco_route.tcl``, as the hold
stage does, so that a retry after ``DRT-1231`` starts from the saved global
routes and not from the stopped route's state (``7893479``). The final
drop's top also routes on four threads (``THREADS_cme_top_diffwtd_11_route``),
so that its detailed route fits in memory beside the first stepping's.

Engines
-------

``make THREADS=8 engine-gds engine-abstract`` and ``make THREADS=8
diffwtd-engine`` ran side by side at ``cef9ffe`` from 14:39 and ended at
16:49 and 17:06. The tops' builds, started at ``7893479``, found every
engine stage's inputs unchanged, since that commit changes no engine
stage's inputs. Router violations after each detailed route iteration are those
of the eleventh pass's rebuild in every stage:

=============================  ===============================  ==================================
Engine                         ``11_route``                     ``12_route_eco``
=============================  ===============================  ==================================
First stepping                 7,964, 915, 528, 22, 3, 3, 0     7,776, 1,029, 583, 24, 2, 2, 0
Final drop                     8,162, 845, 501, 13, 0           8,392, 948, 474, 7, 1, 1, 0
=============================  ===============================  ==================================

``signoff run signoff/cme_engine.toml -j 3 --record`` and then ``signoff run
signoff/cme_engine_diffwtd.toml -j 3 --record`` (after ``make
diffwtd-bench``) ran at ``7893479`` on the rebuilt engines, beside the tops'
builds. Both gave SIGNOFF PASS, the first stepping's engine with 28 checks
passed in 18.5 minutes and the final drop's with 29. Every figure they
wrote to ``runs/signoff.csv`` equals the one already there, so the file did
not change:

=====================  ============  ===========  ===========  ===========  ============
Engine                 Setup (slow)  Hold (fast)  Hold (slow)  Power        Wire
=====================  ============  ===========  ===========  ===========  ============
First stepping         +27.8 ps      +8.2 ps      +30.7 ps     23.3 mW      187,391 um
Final drop             +46.0 ps      +7.6 ps      +30.5 ps     23.6 mW      186,880 um
=====================  ============  ===========  ===========  ===========  ============

Tops before routing
-------------------

The first stepping's top synthesized to 16,499 cells of its own
(``reports/synth_stat.txt``) and the final drop's to 16,571. The eleventh
pass's record gives 16,571 for both, but its first stepping's later figures
are repeated here exactly (``reports/10_eco.timing.txt``)::

   slow     setup WNS     41.9 ps  TNS        0.0 ps  hold WNS     30.0 ps  TNS        0.0 ps
   fast     setup WNS    210.0 ps  TNS        0.0 ps  hold WNS     13.7 ps  TNS        0.0 ps

with 3,824 hold buffers, so that record's cell count for the first stepping
was most likely the final drop's. Its logs are gone, so this was not
checked.

Tops' routes
------------

``make THREADS=8 top-gds top-abstract`` (first stepping) and ``make
THREADS=8 diffwtd-top`` (final drop, with ``oom_score_adj`` 1000 so that the
kernel would stop it first) were started at ``7893479``, at 16:49 and
17:06. Both route stages began their detailed routes at about 17:30, the
final drop's on the four threads that ``7893479`` pinned for it.

The first stepping's global route had no overflow and its repairs on the
global routes ended at +4.3 ps of setup and +21.8 / +6.0 ps of hold (slow /
fast), the twelfth pass's figures. Its detailed route did not repeat the
twelfth pass's counts: 14,488, 2,891, 2,639, 297, 58, 39, 37, 36, 36 after
its first nine iterations, against 11,630, 2,634, 2,492, 278, 56, 39, 37,
36, 36. The scripts and the route's inputs are unchanged since then, the
machine and the installed tools are new, and the engines repeated their
counts, so the cause was not found.

In its tenth iteration the first stepping's route grew to 35.3 GB, and at
19:00 the kernel stopped the final drop's route, then at 13.6 GB in its
second iteration::

   Out of memory: Killed process 13635 (openroad.bin) total-vm:14803260kB, anon-rss:14090072kB, ... oom_score_adj:1000

So four threads do not let a second top's route run beside the first, and
the pin is taken back: the final drop routes on eight threads again, and
the tops' route stages run one after the other.

The first stepping's route ended clean in its 17th iteration at 19:15
(later counts 4, 4, 2, 2, 1, 1, 1, 0, as in the twelfth pass), after
1 h 59 min of detailed route (13 h 20 min of CPU) at a peak of 36.2 GB. Its
post-route stage followed in the same ``make``. The final drop's top was
started again at 19:17 by ``make THREADS=8 diffwtd-top`` at ``a111a6c``,
again with ``oom_score_adj`` 1000, and began from its route stage.

The first stepping's post-route stage read its routed top as the twelfth
pass did (``reports/12_route_eco.before.func.timing.txt``)::

   slow     setup WNS    -39.0 ps  TNS      -67.7 ps  hold WNS     19.7 ps  TNS        0.0 ps
   typical  setup WNS    150.7 ps  TNS        0.0 ps  hold WNS      8.3 ps  TNS        0.0 ps
   fast     setup WNS    206.8 ps  TNS        0.0 ps  hold WNS     -3.4 ps  TNS      -12.3 ps

and made the same repairs: 158 nets moved to M7, the two early port
registers clocked later (72.8 and 73.5 ps before the mean, now 29.1 and
29.2 ps, three clock buffers each), 316 new or changed cells and 656 nets
routed again, now in a detailed route session of its own.

Its detailed route session ended clean in one attempt (3,299, 628, 527, 27,
13, 13, 0 markers; the twelfth pass's, routed within the stage's session, were
2,872, 624, 523, 27, 13, 13, 0), 3,852 s for the stage's route. From
``reports/12_route_eco.summary.txt``: 158 nets moved to M7, 139 drivers
resized, 2 port registers moved, 3 clock pins buffered, 178 cells added.
Its own extraction of the routed patch (``reports/12_route_eco.routed.*``)::

   func   slow     setup WNS      5.2 ps  TNS        0.0 ps  hold WNS     24.5 ps  TNS        0.0 ps
   func   typical  setup WNS    150.7 ps  TNS        0.0 ps  hold WNS     14.6 ps  TNS        0.0 ps
   func   fast     setup WNS    211.7 ps  TNS        0.0 ps  hold WNS      3.9 ps  TNS        0.0 ps
   shift  fast     setup WNS    221.4 ps  TNS        0.0 ps  hold WNS      6.0 ps  TNS        0.0 ps
   64 pins over their transition limit in the func mode after the repair

These are the twelfth pass's figures. The hold stage followed at 20:50 and,
under ``make`` this time, passed the point where the fourteenth pass's runs
stopped with heap corruption. It repaired four nets across the north row
with buffers and sized the INVx2 ``_20574_`` to INVx13, sized two AO21x1 in
the strip, split ``net5357`` (413.1 ps, 32 loads behind 3 buffers) and
``net4860`` (349.2 ps, 52 loads behind 5 buffers), and gave the two clock
nets of the thirteenth pass's open item a clock buffer each::

   Clock net clknet_1_0__leaf_u_dispatch.g_engine\[0\].u_gate_capture.gated_clk: 11 pin(s) up to 65.8 ps, driver 19.5 ps, buffer at 132.5 266.4 um
   Clock net leaf_wire_93_2_net: 1 pin(s) up to 61.4 ps, driver 21.7 ps, buffer at 400.8 263.4 um

It left ``_02837_`` (313.9 ps from the flop ``initial_data[34]_reg``, whose
output it does not size) with a warning. The setup check read +5.2 ps and sized nothing, and no hold buffer was
needed. Its detailed route session routed the 32 changed nets clean in one
attempt (821, 274, 246, 5, 3, 3, 0 markers, 3,203 s), and its own
extraction of the result (``reports/13_hold_eco.routed.*``)::

   func   slow     setup WNS      5.6 ps  TNS        0.0 ps  hold WNS     24.7 ps  TNS        0.0 ps
   func   typical  setup WNS    150.7 ps  TNS        0.0 ps  hold WNS     14.6 ps  TNS        0.0 ps
   func   fast     setup WNS    208.2 ps  TNS        0.0 ps  hold WNS      5.0 ps  TNS        0.0 ps
   shift  fast     setup WNS    221.4 ps  TNS        0.0 ps  hold WNS      5.0 ps  TNS        0.0 ps

The same ``make`` then wrote the final database, the GDS and the top's
views. ``make top-picture`` drew the hold stage's database
(``runs/images/cme_top_hold_fifteenth_pass.png``): the arrangement of the
earlier routed tops, with the M7 nets across the north row.

The final drop's route, started again beside the first stepping's
post-route stage, was stopped by the kernel a second time (at 15.0 GB, in
its second iteration, at about 20:24) while that stage's parent session and
its detailed route session were both in memory. A top's route therefore
needs the machine to itself, and it was not started again in this session.

First stepping's top sign-off
-----------------------------

``signoff run signoff/cme_top.toml -j 7 --record`` ran at ``c19bea3`` on
this build from 21:32 and ended at 22:10 with ``SIGNOFF FAIL cme_top (not
signed off): 28 passed; failed: clocks``. Setup +5.6 ps at the slow corner,
hold +5.0 ps at the fast corner, 193.8 mW, 532,610 um of wire, DRC, LVS,
IR drop, routing and mutants passed (``runs/signoff.csv``). The one failed
check failed only on the pending row::

   FAIL  clocks       16 of 17 items passed, 397 s
           fail pending/*: nothing fails under the pending row cme_top:clocks: remove the row

so the hold stage's two clock buffers brought every register clock pin
under 60 ps at the typical corner. The row was removed (``33da3d0``), and
``signoff run signoff/cme_top.toml --only clocks`` into a folder of its own
then gave ``PASS clocks 16 of 16 items passed``. The full run with the row removed,
``signoff run signoff/cme_top.toml -j 12 --record`` at ``acf9612`` from
00:03, gave ``SIGNOFF PASS cme_top: 29 passed`` at 00:39 with the same
figures (``runs/signoff.csv`` unchanged). The first stepping's top is signed
off on the present RTL. ``make
sim-checks flat-checks target-checks`` ran on the same build beside it: the
scan shift passed through every chain of both levels, the four-state
reset check found no unknown control output, the flat timing of the top
with its eight engine netlists passed (setup +5.6 ps at the slow corner,
hold +4.5 ps at the fast corner, both modes), the hierarchy skew check
passed, and the target checks passed 15 of 15 layout targets and the SLVT
share (0.61% of the whole block), and idle power over full load of the
standard cells read 13.53% at the slow corner and 7.15% at the typical
corner against 15%. ``make top-handoff`` then wrote the top's hand-off
views from this build, and both written SDCs passed their checks.

CI
--

``.ci/run`` in a clean clone of main at ``7893479``, with an empty HOME,
passed every check (model, final drop copies, engine flow, top synthesis,
the four functional sets, both early runs, floorplan) in about 27 minutes,
beside both tops' routes. The same run at ``a111a6c`` and at ``acf9612`` passed again in
about 20 and 35 minutes.
