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
