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
The final drop's route was started again at 17:12, behind the first
stepping's stubborn iterations.
