Engine sign-off
===============

``signoff run signoff/cme_engine.toml --record -j 3`` ran on the final engine
of the third pass (built from the files of commit 1706672, run record Third
pass), with the pending list of commit 6d8b036. The verdict is OPEN: 27
checks passed, and only ``slack`` is open, with its row in
``signoff/pending``. The tool's own lines (notes left out, the pending
reason shortened)::

    signoff 1.6d: cme_engine (block, asap7); logs in /var/cache/kanjira-build/signoff/cme_engine
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  lvs          7 of 7 items passed, 178 s
    PASS  placement    4 of 4 items passed, 373 s
    PASS  grid         7 of 7 items passed, 395 s
    PASS  routing      6 of 6 items passed, 564 s
    PASS  macros       7 of 7 items passed, 624 s
    PASS  parasitics   3 of 3 items passed, 798 s
    PASS  electrical   13 of 13 items passed, 798 s
    OPEN  slack        34 of 36 items passed, 799 s
            fail hold/func/FF: -0.005524 ns (at least 0), pmv[18]_reg/QN to pair_data_q[11]_reg/SI; 2 of 10676 endpoints miss, by 0.008745 ns in all [open: see signoff/pending]
            fail hold/shift/FF: -0.005524 ns (at least 0), pmv[18]_reg/QN to pair_data_q[11]_reg/SI; 2 of 10622 endpoints miss, by 0.008745 ns in all [open: see signoff/pending]
    PASS  corners      11 of 11 items passed, 799 s
    PASS  crossings    3 of 3 items passed, 806 s
    PASS  coverage     3 of 3 items passed, 814 s
    PASS  power        3 of 3 items passed, 888 s
    PASS  rtl          7 of 7 items passed, 1152 s
    PASS  ir           2 of 2 items passed, 1230 s
    PASS  exceptions   3 of 3 items passed, 1260 s
    PASS  constrained  19 of 19 items passed, 1260 s
    PASS  clocks       10 of 10 items passed, 1260 s
    PASS  sdc          20 of 20 items passed, 1260 s
    PASS  bench        11 of 11 items passed, 1261 s
    PASS  gatesim      16 of 16 items passed, 1378 s
    PASS  drc          3 of 3 items passed, 1743 s
    PASS  mutants      2 of 2 items passed, 1805 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_pair_cycles=120 bench_pair_latency=134 synth_cells=34845 die_area_um2=13768 core_area_um2=13028 cell_area_um2=5198.4 wire_length_um=1.86e+05 power_mw=23.293 period_ns=0.909 setup_slack_ns=0.023732 hold_slack_ns=-0.005524 timed_endpoints=21358 exceptions=4 excepted_endpoints=0
    SIGNOFF OPEN cme_engine (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against the second pass (files of 8153cae): setup +23.7 ps (was +23.3), hold
-5.5 ps on two scan paths into ``pair_data_q[11]_reg/SI`` (was -7.8 ps on
three into ``reset_q_reg/SI``), port skew and clock slew now pass (were
46.8 ps and 76.6 ps), transition now passes (was 335.7 ps on 16 loads),
5,198.4 um2 of cells, 23.29 mW, 186,000 um of wire, 34,845 cells at
synthesis. The figures are in ``runs/signoff.csv``. Paths that touch the
SRAMs rest on the kit's typical-only macro view and are estimates, as the
tool notes.

Fourth pass
-----------

The same command ran on the final engine of the fourth pass (files of
f638a92, hold margin 14 ps, run record Fourth pass). Its first run ended
FAIL on ``electrical``: 15 pins over the transition limit at the fast
corner, a miss that the pending list did not yet hold. Once the row was
added (with the new hold figure in the ``slack`` row), the whole run was
repeated with ``-j 5`` and ended OPEN, with 26 checks passed and ``slack``
and ``electrical`` open. The tool's own lines of the second run, with the
shift mode's repeats and the pending reasons left out::

    signoff 1.6d: cme_engine (block, asap7); logs in /var/cache/kanjira-build/signoff/cme_engine
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  crossings    3 of 3 items passed, 164 s
    PASS  lvs          7 of 7 items passed, 192 s
    PASS  grid         7 of 7 items passed, 240 s
    PASS  parasitics   3 of 3 items passed, 378 s
    OPEN  electrical   11 of 13 items passed, 379 s
            fail slew/func/FF: 15 pins over; worst _34295_/B 0.3331 ns (at most 0.32), _33845_/B 0.3331 ns (at most 0.32) [open: see signoff/pending]
    OPEN  slack        34 of 36 items passed, 380 s
            fail hold/func/FF: -0.001313 ns (at least 0), u_pair_ctrl.g_slot[0].phase_x[4]_reg/QN to u_interp_v.g_group[1].history[21]_reg/SI; 1 of 10676 endpoints miss, by 0.001313 ns in all [open: see signoff/pending]
    PASS  corners      11 of 11 items passed, 380 s
    PASS  power        3 of 3 items passed, 595 s
    PASS  exceptions   3 of 3 items passed, 652 s
    PASS  constrained  19 of 19 items passed, 653 s
    PASS  clocks       10 of 10 items passed, 653 s
    PASS  sdc          20 of 20 items passed, 653 s
    PASS  macros       7 of 7 items passed, 653 s
    PASS  routing      6 of 6 items passed, 719 s
    PASS  bench        11 of 11 items passed, 730 s
    PASS  coverage     3 of 3 items passed, 733 s
    PASS  gatesim      16 of 16 items passed, 877 s
    PASS  rtl          7 of 7 items passed, 959 s
    PASS  ir           2 of 2 items passed, 970 s
    PASS  drc          3 of 3 items passed, 1137 s
    PASS  mutants      2 of 2 items passed, 1188 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_pair_cycles=120 bench_pair_latency=134 synth_cells=34845 die_area_um2=13768 core_area_um2=13028 cell_area_um2=5256.9 wire_length_um=1.8732e+05 power_mw=23.33 period_ns=0.909 setup_slack_ns=0.022072 hold_slack_ns=-0.001313 timed_endpoints=21358 exceptions=4 excepted_endpoints=0
    SIGNOFF OPEN cme_engine (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against the third pass: hold -1.3 ps on one scan path (was -5.5 ps on two),
setup +22.1 ps (was +23.7), 5,256.9 um2 of cells (was 5,198.4), 23.33 mW,
187,320 um of wire. The transition miss is new: one placement buffer,
``place1121`` (BUFx10), drives 76 AO21 inputs over 140 um of wire and reads
333 ps at the fast corner and 318 ps at the slow corner, where the flow's
slew repair with its 10% margin had passed it. The figures are in
``runs/signoff.csv``.


Sixth pass: engine with the post-route repair
---------------------------------------------

``signoff run signoff/cme_engine.toml -j 4 --record`` ran on the fourth
pass's engine (files of f638a92) after the post-route stage of 35dedf1 had
split ``place1121``'s net, added five hold buffers and routed every net
again (run record Sixth pass). It is the first sign-off of either level to
pass::

    PASS  electrical   14 of 14 items passed, 279 s
    PASS  slack        37 of 37 items passed, 280 s
    PASS  clocks       10 of 10 items passed, 1119 s
    PASS  drc          3 of 3 items passed, 1281 s
    SIGNOFF PASS cme_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold is +8.2 ps at the fast corner (was -1.3 ps), on
``u_pair_ctrl.g_slot[0].phase_x[0]_reg`` to ``record_phase_x[0]_reg``, and
+30.7 ps at the slow corner. Setup is +27.8 ps (was +22.1 ps), the worst
transition 265.6 ps at the slow corner (was 333.1 ps at the fast corner),
the worst port register skew 40.1 ps against 45.45 ps. Cell area is 5,257.3
um2, power 23.33 mW, wire 187,391 um. The slack and electrical rows were
removed from ``signoff/pending`` before this run; a first run with them in
place failed only on "nothing fails under the pending row". The items are
in ``runs/reports/cme_engine_signoff_sixth_pass.txt`` and the figures in
``runs/signoff.csv``.
