Ninth pass
==========

This pass routes the final drop's top to the end, finds the cause of its
setup miss after routing, builds the hand-off views of the signed-off
first stepping and of the final drop's engine, pins the engines' routing
stages to their thread counts, and starts a rebuild from a clean checkout.
Figures come from the flow's logs and reports. Every run named here was
started by ``make`` at the commit given.

Final drop's top route
----------------------

``make THREADS=8`` of the final drop's ``11_route`` at 98596d0 ran with the
clean clone's engine route beside it until 12:08 and alone for its last
three hours. It took 4 h 55 min (global routes and their repairs 26 min,
detailed route 4 h 25 min, 30 h 44 min of CPU) and ended with no violation
at its 21st iteration, at a peak of 31.7 GB in the stubborn-tile
iterations. The first eight iterations repeated the
seventh and eighth passes' counts exactly:

=========  ======  =====  =====  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==
Iteration  0       1      2      3    4   5   6   7   8   9   11  18  21
=========  ======  =====  =====  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==
Count      14,301  2,972  2,363  213  41  35  33  33  14  4   3   2   0
=========  ======  =====  =====  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==

The last violations were M3 shorts to VDD and VSS at the M2-to-M7 via
stacks of the strip (x 219.5 to 237.5 um), as in the first stepping's top.
The layout picture is ``runs/images/cme_top_diffwtd_route.png``. On the
global routes after the repairs setup read -23.2 ps at the slow corner.

The post-route stage (``12_route_eco``) then read the routed top from its
own extraction (``runs/reports/cme_top_diffwtd_route_ninth_pass.txt``)::

   slow     setup WNS   -116.6 ps  TNS    -7509.1 ps  hold WNS      9.1 ps
   fast     setup WNS    124.7 ps  TNS        0.0 ps  hold WNS     -1.1 ps

All 197 failing endpoints are the fill intake's capture registers, reached
from ``fill_data``. The worst path runs from ``fill_data[36]`` through 14
hold buffers (about 330 ps) to ``u_fill_intake.capture_data_q[36]_reg``.
The stage sizes and swaps cells but removes no buffer, so it cannot repair
such a path, and it was stopped after this read.

Cause and fix
-------------

All 14 buffers are in the final drop's ``10_eco`` database, which holds
5,621 hold buffers: 4,500 from the functional mode's repair and 1,121 from
the shift mode's (its log). Five of the 14 lie in the shift repair's range.
The placed and routed stages read the shift SDC first and then held the
clock gates' SE pins at 0. The SDC chooses the register that its port
budgets count from (``at_mean_arrival``) as it is read, while OpenSTA still
passes no clock through the gates, so the reference was an ungated
register that is clocked early. Every input then read a hold miss in the
shift mode that sign-off's shift mode, which counts from the same register
as the functional mode, does not have. The eighth pass fixed the same
order in the post-route and hold repair stages and in the flat check, but
not in ``flow/cme_top/eco.tcl`` and ``flow/cme_top/route.tcl``.

Both now hold the SE pins at 0 before they read the shift SDC (08da8b7).
The changed placed repair, run from the same ``9_cts`` database in a
scratch folder, repaired the functional mode as before (2,046 endpoints,
4,500 buffers, repeated exactly) and then found no hold miss in the shift
mode, against 207 endpoints and 1,121 buffers before. Its shift mode read
+31.9 ps of hold at the slow corner and +14.0 ps at the fast corner. The
nine buffers on the worst path that the functional repair added stay. A
new build of the final drop's top from ``10_eco`` was started by ``make
THREADS=8`` at 0f95923. Its placed repair repeated the trial, and its
global routes read, after the same repairs as before:

=============================  ================  ================
Global routes, after repairs   before (98596d0)  after (0f95923)
=============================  ================  ================
setup, slow corner             -23.2 ps          +9.9 ps
hold, slow corner              +18.2 ps          +19.6 ps
hold, fast corner              +6.0 ps           +5.8 ps
=============================  ================  ================

Its detailed route was still running when this record was written.

The change also applies to the first stepping's top, whose signed-off
database (files of a06f9bb, run record Eighth pass) was built before it.
That database stays signed off, but ``make`` no longer repeats it, and the
next build of that top is a new one. The engines' own stages read the
shift SDC in the old order and were not changed, so that the signed-off
engines' stages keep their inputs. Their placed shift repair added 1 hold
buffer in the first stepping's engine and 2 in the final drop's (their
``10_eco`` logs). Their post-route stages added 5 and 36 hold buffers over
both modes, which the logs do not split by mode.

Thread pins
-----------

The detailed router gives a different result on a different thread count.
The signed-off engine was routed on eight threads and its post-route stage
ran on four, and the final drop's engine ran on four throughout, while
``make`` ran every stage on ``THREADS``. The Makefile now pins those
stages to the counts of their signed-off runs (3c72b93, 0f95923). The tops
run on ``THREADS``.

Rebuild from a clean checkout
-----------------------------

A clean clone of main at 98596d0 (later brought to 0f95923, with no change
to any engine stage's inputs) with an empty build folder was started stage
by stage on the pinned counts, each run at the lowest priority for the
kernel's out-of-memory handler so that the final drop's top route kept its
memory:

.. list-table::
   :header-rows: 1

   * - Level
     - Stages run
     - Result
   * - ``cme_engine``
     - synthesis to ``11_route`` on eight threads
     - ``1_synth.v``, ``10_eco.def`` and ``11_route.def`` byte-identical to the signed-off build's
   * - ``cme_engine_diffwtd``
     - synthesis to ``10_eco`` on four threads
     - ``1_synth.v`` and ``10_eco.def`` byte-identical to the signed-off build's

The engine's post-route stage was held back while the final drop's top
needed 32 GB, and ran on four threads after the route ended (2 h 45 min,
detailed route 1,029, 583, 24, 2, 2 and 0 violations after its first
iteration, as in the signed-off run). The clean clone's engine then had
``final.def`` and ``final.v`` byte-identical to the signed-off engine's and
``final.spef`` identical but for its ``*DATE`` line. Its ``final.gds``
differs in bytes. ``scripts/gds_compare.py``, which compares two streams
record by record with the library and structure dates left out, later
found all 5,899,777 records equal (run record Tenth pass). No top has been started in
the clean clone, and the final drop's engine there has not been routed.

The final drop's new top build reached 13,149 violations after its first
detailed-route iteration, against 14,301 before the fix.

Hand-off views
--------------

``make THREADS=4 top-handoff`` at 98596d0 built the top's views from the
signed-off top, and ``make THREADS=4 diffwtd-engine-handoff`` at a86029d
built the final drop engine's views from its signed-off build. Every
written SDC passed its check (run record Hand-off views, sections Eighth
pass and Ninth pass). The integration notes now describe the signed-off
first stepping.

Not run
-------

The final drop's top has no routed database from the changed flow, no
post-route or hold repair stage, no sign-off and no own checks. No
``make signoff`` from a clean checkout has ended. The top's mutant
survivors 20, 22 and 102 were not examined again.
