Top sign-off
============

``signoff run signoff/cme_top.toml --record -j 8`` ran on the final top of
the second pass (built from the files of commit 925814a with the engine views
of the files of commit 8153cae, run record Second pass), with the pending
list of commit b94333e. The verdict is OPEN: 24 checks passed, and ``slack``,
``clocks``, ``electrical`` and ``levels`` (the engine's OPEN run) are open,
each with its row in ``signoff/pending``. DRC, IR drop and crossings, which
failed in the first pass, now pass. The tool's own lines (repeated fail lines
of other corners and modes left out, pending reasons shortened)::

    signoff 1.6d: cme_top (block, asap7); logs in /var/cache/kanjira-build/signoff/cme_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    6 of 6 items passed, 66 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  bench        15 of 15 items passed, 218 s
    PASS  placement    4 of 4 items passed, 219 s
    PASS  crossings    12 of 12 items passed, 242 s
    PASS  grid         7 of 7 items passed, 367 s
    PASS  parasitics   3 of 3 items passed, 443 s
    OPEN  electrical   7 of 13 items passed, 443 s
            fail slew/func/SS: 145 pins over; worst wire7717/A 0.5494 ns (at most 0.32), u_engine_6/pair_data[19] 0.4627 ns (at most 0.32) [open: see signoff/pending]
    OPEN  slack        34 of 39 items passed, 444 s
            fail output_setup/func/SS: -0.11159 ns (at least 0), u_engine_1/scan_out[0] to scan_out[4]; 7 of 95 endpoints miss, by 0.3773 ns in all [open: see signoff/pending]
            fail setup/func/SS: -0.18227 ns (at least 0), bcast_data[88]_reg/QN to u_engine_7/fill_data[88]; 195 of 9376 endpoints miss, by 12.52 ns in all [open: see signoff/pending]
            fail hold/func/FF: -0.007169 ns (at least 0), list1_vector[115]_reg/QN to initial_data[51]_reg/D; 43 of 9369 endpoints miss, by 0.1391 ns in all [open: see signoff/pending]
            fail output_setup/shift/SS: -0.00095 ns (at least 0), rst_n to res_valid; 1 of 95 endpoints miss, by 0.00095 ns in all [open: see signoff/pending]
    PASS  corners      11 of 11 items passed, 446 s
    PASS  macros       7 of 7 items passed, 476 s
    PASS  coverage     3 of 3 items passed, 490 s
    PASS  rtl          6 of 6 items passed, 507 s
    PASS  gatesim      22 of 22 items passed, 523 s
    PASS  constrained  19 of 19 items passed, 658 s
    OPEN  clocks       11 of 16 items passed, 658 s
            fail port_skew/func/SS/clk: 0.061166 ns (at most 0.04545), u_fill_intake.capture_data_q[119]_reg/CLK at 0.7373, mean 0.6762; 129 of 265 port registers over [open: see signoff/pending]
    PASS  exceptions   3 of 3 items passed, 659 s
    PASS  sdc          21 of 21 items passed, 662 s
    PASS  power        4 of 4 items passed, 672 s
    PASS  lvs          7 of 7 items passed, 783 s
    PASS  routing      6 of 6 items passed, 798 s
    PASS  ir           2 of 2 items passed, 1335 s
    PASS  mutants      2 of 2 items passed, 1744 s
    PASS  drc          3 of 3 items passed, 3089 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail cme_engine: build/signoff/cme_engine/report.json says OPEN [open: see signoff/pending]
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_block_cycles=1909 bench_full_start_ns=324 bench_full_end_ns=14215 bench_idle_start_ns=14488 bench_idle_end_ns=17214 synth_cells=15522 die_area_um2=1.4294e+05 core_area_um2=1.3957e+05 cell_area_um2=3249.7 wire_length_um=5.0513e+05 power_mw=192.08 period_ns=0.909 setup_slack_ns=-0.18227 hold_slack_ns=-0.007169 timed_endpoints=18914 exceptions=12 excepted_endpoints=278 max_delays_ns=10.909
    SIGNOFF OPEN cme_top (not signed off): 24 passed; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, goals, faults, record

Against the first pass (commit 2adb00f): setup -182.3 ps (was -340.9), hold
-7.2 ps (was -135.2), IR 1.05% on VDD and 0.89% on VSS (was 2.02%), DRC pass
(was 25,667 V6 markers), 3,249.7 um2 of the top's own cells, 192.08 mW, and
505,130 um of wire. The figures are in ``runs/signoff.csv``. The top is
timed with the engines' Liberty views, as the tool notes; ``make
flat-checks`` times it flat (run record Flat timing).
