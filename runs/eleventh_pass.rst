Eleventh pass
=============

This pass mends the STATUS crossing of the top and starts new layout runs
of both tops with it. The build folder was empty at the start of the pass,
so both engines were rebuilt from the committed files first. Every run
named here was started by ``make`` or ``signoff run`` at the commit given.

STATUS through a core reset
---------------------------

The interface specification (section Register ring) lets a STATUS read
show a value at most 40 ``clk`` cycles plus 8 ``ring_clk`` cycles old
(116.4 ns), and ``rst_n`` alone clears the core's status to 0. In
``cdc_status`` the core sends no status while ``rst_n`` is low or during
the 40-cycle guard after it, and the ring side's copy was reset only by
``ring_rst_n``. A read during a long core reset therefore returned the last
status from before it.

The fix (``c2b899d``) takes the core reset level into the ring clock through
a ``sync_2ff`` of its own (``u_cdc_status.u_sync_core_reset``) and holds the
ring side's copy at 0 while that level is low. The handshake itself is
unchanged. The new path is a core-to-ring path under the SDC's one-cycle
bound of that direction, and both top sign-off configurations list it as a
synchroniser crossing from ``u_core_reset.stage_2_reg``. A core reset too
short for the ring clock to see leaves the last status in place. Counted by
hand from the reset's length, the guard and the handshake, and not
simulated, that status is then at most about 80 ns old, within the limit.

The top bench's new run ``reset_status`` (``7cc8ee4``) sets FILL_ERROR by a
fill framing fault, takes the record, holds ``rst_n`` low for 300 ``clk``
cycles with STATUS read back to back, polls STATUS after the release until
CONFIG_VALID returns, and repeats with a 1,500-cycle reset in the search of
a block. The final drop's bench runs the same steps at the end of its
``reset_core`` run, since its design description already lists the twelve
runs that sign-off takes. ``signoff run signoff/cme_top.toml --only
design,bench`` on a scratch copy with the module of ``c2b899d^``::

   ERROR 2393.217 ns: STATUS is 0x06 sampled 139.4 ns into the core reset (age limit 116.4 ns), expected 0x00
   ERROR 2563.217 ns: STATUS is 0x06 sampled 36.7 ns after the rst_n release, expected 0x00 or 0x02
   ERROR 3793.217 ns: STATUS is 0x03 sampled 139.8 ns into the core reset (age limit 116.4 ns), expected 0x00
   BENCH FAIL

and at ``a6f85db``::

   2393.217 ns: STATUS 0x00 sampled 139.4 ns into the core reset
   2613.217 ns: STATUS 0x02 sampled 86.7 ns after the rst_n release, CONFIG_VALID back at read 2
   5056.909 ns: 25 STATUS reads past the age limit, the last sampled 1339.8 ns into the core reset
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Run
     - Module of ``c2b899d^``
     - Module of ``c2b899d``
   * - ``reset_status``, first stepping
     - fails (20 errors, the bench's limit)
     - passes
   * - ``reset_core``, final drop
     - fails
     - passes
   * - The other 11 runs of each revision
     - pass
     - pass
   * - Mutants, top (all, control)
     - 26 of 30, 17 of 20 (``a8526b7``)
     - 26 of 30, 17 of 20; final drop 26 of 30, 18 of 20

The mutant draw and its renumbered survivors are in the run record Mutant
runs, section After the STATUS mend. The bench changes were not run on the
gate-level netlists, which do not exist yet for the changed RTL.

Engines from an empty build folder
----------------------------------

``make THREADS=8 engine-gds engine-abstract`` and ``make THREADS=8
diffwtd-engine`` ran side by side at ``c2b899d`` (the final drop's engine
on its four pinned threads). The engines' RTL is unchanged by the STATUS
fix, so their stamps follow only the committed engine files. Both reached
their GDS and views in about 2 h 20 min. Router violations after each
detailed route iteration:

=============================  ===============================  ==================================
Engine                         ``11_route``                     ``12_route_eco``
=============================  ===============================  ==================================
First stepping                 7,964, 915, 528, 22, 3, 3, 0     7,776, 1,029, 583, 24, 2, 2, 0
Final drop                     8,162, 845, 501, 13, 0           8,392, 948, 474, 7, 1, 1, 0
=============================  ===============================  ==================================

The final drop engine's counts are those of its signed-off build in both
stages. No GDS or database of an earlier build was on this machine to
compare with, and neither engine's sign-off was run again in this pass.

Tops with the fix
-----------------

``make THREADS=8`` of ``build/cme_top/13_hold_eco.odb`` and of
``build/cme_top_diffwtd/13_hold_eco.odb`` were started at ``5d21a90`` with
the CI checks above passed on a clean clone of main. Both synthesized tops
have 16,571 cells of their own in the synthesis report. Both reached
``10_eco`` in about 10 minutes from scan insertion and started their route
stage side by side. From ``build/<top>/reports/10_eco.timing.txt``
(functional mode):

=====================  ==========  =========  =========  =============
Top                    Setup slow  Hold slow  Hold fast  Hold buffers
=====================  ==========  =========  =========  =============
First stepping         +41.9 ps    +30.0 ps   +13.7 ps   3,824
Final drop             +40.3 ps    +32.3 ps   +13.8 ps   3,914
=====================  ==========  =========  =========  =============

The previous first stepping build (clean clone, files of ``a645992``) read
+40.7 ps, +32.8 ps and +14.0 ps there. The routes were still running at
this record's last commit, so neither top has a routed database, sign-off
or own check with the fix yet.

CI
--

``.ci/run`` in a clean clone of main at ``5d21a90``, with an
empty HOME, passed every check (model, final drop copies, engine flow, top
synthesis, the four functional sets, both early runs, floorplan).
