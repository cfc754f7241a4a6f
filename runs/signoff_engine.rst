Engine sign-off
===============

``signoff run signoff/cme_engine.toml --record -j 4`` ran on the final engine
of the second pass (built from the files of commit 8153cae, run record
Second pass), with the pending list of commit 671a651. The verdict is OPEN:
25 checks passed, and ``slack``, ``clocks`` and ``electrical`` are open, each
with its row in ``signoff/pending``. ``rtl`` passes since the synthesis keeps
the arrays' register names. The tool's own lines (the pending reasons
shortened)::

    signoff 1.6d: cme_engine (block, asap7); logs in /var/cache/kanjira-build/signoff/cme_engine
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  lvs          7 of 7 items passed, 206 s
    PASS  crossings    3 of 3 items passed, 284 s
    PASS  parasitics   3 of 3 items passed, 295 s
    OPEN  electrical   7 of 13 items passed, 295 s
            fail slew/func/SS: 16 pins over; worst _41450_/B 0.3357 ns (at most 0.32), _41732_/B 0.3357 ns (at most 0.32) [open: see signoff/pending]
            fail slew/func/TT: 10 pins over; worst _41450_/B 0.3246 ns (at most 0.32), _41732_/B 0.3246 ns (at most 0.32) [open: see signoff/pending]
            fail slew/func/FF: 13 pins over; worst _41450_/B 0.3319 ns (at most 0.32), _41732_/B 0.3318 ns (at most 0.32) [open: see signoff/pending]
            fail slew/shift/SS: 16 pins over; worst _41450_/B 0.3357 ns (at most 0.32), _41732_/B 0.3357 ns (at most 0.32) [open: see signoff/pending]
            fail slew/shift/TT: 10 pins over; worst _41450_/B 0.3246 ns (at most 0.32), _41732_/B 0.3246 ns (at most 0.32) [open: see signoff/pending]
            fail slew/shift/FF: 13 pins over; worst _41450_/B 0.3319 ns (at most 0.32), _41732_/B 0.3318 ns (at most 0.32) [open: see signoff/pending]
    OPEN  slack        34 of 36 items passed, 296 s
            fail hold/func/FF: -0.007784 ns (at least 0), u_src_store.beats[508]_reg/QN to reset_q_reg/SI; 3 of 10676 endpoints miss, by 0.01458 ns in all [open: see signoff/pending]
            fail hold/shift/FF: -0.007784 ns (at least 0), u_src_store.beats[508]_reg/QN to reset_q_reg/SI; 3 of 10622 endpoints miss, by 0.01458 ns in all [open: see signoff/pending]
    PASS  corners      11 of 11 items passed, 296 s
    PASS  placement    4 of 4 items passed, 306 s
    PASS  equiv        6 of 6 items passed, 345 s
    PASS  exceptions   3 of 3 items passed, 507 s
    OPEN  clocks       7 of 10 items passed, 508 s
            fail port_skew/func/SS/clk: 0.046796 ns (at most 0.04545), fill_valid_q_reg/CLK at 0.3814, mean 0.3346; 3 of 240 port registers over [open: see signoff/pending]
            fail slew/func/TT: 76.584 ps (at most 60), u_interp_v.g_lane[1].g_tap[5].u_tap.data[2]_reg/CLK; 2 of 5136 pins over [open: see signoff/pending]
            fail slew/shift/TT: 76.584 ps (at most 60), u_interp_v.g_lane[1].g_tap[5].u_tap.data[2]_reg/CLK; 2 of 5136 pins over [open: see signoff/pending]
    PASS  constrained  19 of 19 items passed, 508 s
    PASS  sdc          20 of 20 items passed, 508 s
    PASS  rtl          7 of 7 items passed, 564 s
    PASS  power        3 of 3 items passed, 615 s
    PASS  bench        11 of 11 items passed, 685 s
    PASS  grid         7 of 7 items passed, 705 s
    PASS  routing      6 of 6 items passed, 818 s
    PASS  macros       7 of 7 items passed, 830 s
    PASS  coverage     3 of 3 items passed, 857 s
    PASS  gatesim      16 of 16 items passed, 994 s
    PASS  ir           2 of 2 items passed, 1072 s
    PASS  drc          3 of 3 items passed, 1176 s
    PASS  mutants      2 of 2 items passed, 1238 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_pair_cycles=120 bench_pair_latency=134 synth_cells=34845 die_area_um2=13768 core_area_um2=13028 cell_area_um2=5197.8 wire_length_um=1.8588e+05 power_mw=23.278 period_ns=0.909 setup_slack_ns=0.023313 hold_slack_ns=-0.007784 timed_endpoints=21358 exceptions=4 excepted_endpoints=0
    SIGNOFF OPEN cme_engine (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against the first pass (commit 2adb00f): setup +23.3 ps (was +29.3), hold
-7.8 ps on three scan paths (was -12.7 ps on 60 port paths), 5,197.8 um2 of
cells, 23.28 mW, 185,880 um of wire, 34,845 cells at synthesis. The drop
analysis now feeds the M6 straps at the top's M7 crossings (154 VDD and 132
VSS points) and passed. The figures are in ``runs/signoff.csv``. Paths that
touch the SRAMs rest on the kit's typical-only macro view and are estimates,
as the tool notes.
