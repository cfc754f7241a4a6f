Top sign-off
============

``signoff run signoff/cme_top.toml --record -j 10`` ran on the routed top of
the third pass (built from the files of commit b01f6fd with the engine views
of the files of commit 1706672, run record Third pass), with the pending list
of that commit and the engine's own sign-off run of the files of 1706672 as
its level below. The run took 58 minutes in a checkout of b01f6fd, so that
the RTL, bench and configuration it read are those the layout was built
from. The verdict is OPEN: 24 checks passed, and ``slack``, ``clocks``,
``electrical`` and ``levels`` (the engine's OPEN run) are open. The tool's
own lines follow, with the shift mode's repeats of the func mode's fail
lines and the pending reasons left out::

    signoff 1.6d: cme_top (block, asap7); logs in build/signoff/cme_top
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    6 of 6 items passed, 83 s
    PASS  design       14 of 14 items passed, 111 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 155 s
    PASS  bench        15 of 15 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 290 s
    PASS  placement    4 of 4 items passed, 306 s
    PASS  grid         7 of 7 items passed, 471 s
    PASS  parasitics   3 of 3 items passed, 581 s
    OPEN  electrical   7 of 13 items passed, 590 s
                fail slew/func/SS: 343 pins over; worst wire7729/A 0.4964 ns (at most 0.32), u_engine_5/fill_data[56] 0.4905 ns (at most 0.32) [open: see signoff/pending]
                fail slew/func/TT: 167 pins over; worst wire7729/A 0.4957 ns (at most 0.32), wire7706/A 0.4873 ns (at most 0.32) [open: see signoff/pending]
                fail slew/func/FF: 130 pins over; worst wire7729/A 0.4995 ns (at most 0.32), wire7706/A 0.4898 ns (at most 0.32) [open: see signoff/pending]
    OPEN  slack        34 of 39 items passed, 594 s
                fail output_setup/func/SS: -0.024045 ns (at least 0), rst_n to res_valid; 1 of 79 endpoints miss, by 0.02405 ns in all [open: see signoff/pending]
                fail setup/func/SS: -0.057025 ns (at least 0), u_cand_intake.rst_n_reg/QN to u_engine_7/rst_n; 147 of 10194 endpoints miss, by 2.696 ns in all [open: see signoff/pending]
                fail hold/func/FF: -0.009134 ns (at least 0), u_result_out.second_q[63]_reg/QN to res_data[63]_reg/D; 18 of 10187 endpoints miss, by 0.05895 ns in all [open: see signoff/pending]
    PASS  corners      11 of 11 items passed, 596 s
    PASS  crossings    12 of 12 items passed, 597 s
    PASS  macros       7 of 7 items passed, 625 s
    PASS  gatesim      22 of 22 items passed, 640 s
    PASS  rtl          6 of 6 items passed, 654 s
    PASS  power        4 of 4 items passed, 762 s
    OPEN  clocks       11 of 16 items passed, 822 s
                fail port_skew/func/SS/clk: 0.064567 ns (at most 0.04545), res_data[18]_reg/CLK at 0.7489, mean 0.6844; 64 of 265 port registers over [open: see signoff/pending]
                fail slew/func/TT: 114.94 ps (at most 60), cost_tag[22]_reg/CLK; 18 of 4209 pins over [open: see signoff/pending]
                fail port_skew/func/TT/clk: 0.053546 ns (at most 0.04545), res_data[18]_reg/CLK at 0.5665, mean 0.5129; 64 of 265 port registers over [open: see signoff/pending]
                fail port_skew/func/FF/clk: 0.04683 ns (at most 0.04545), res_data[18]_reg/CLK at 0.4631, mean 0.4162; 28 of 265 port registers over [open: see signoff/pending]
    PASS  exceptions   3 of 3 items passed, 822 s
    PASS  constrained  19 of 19 items passed, 822 s
    PASS  sdc          21 of 21 items passed, 824 s
    PASS  routing      6 of 6 items passed, 1028 s
    PASS  lvs          7 of 7 items passed, 1035 s
    PASS  mutants      2 of 2 items passed, 1355 s
    PASS  ir           2 of 2 items passed, 1749 s
    PASS  drc          3 of 3 items passed, 3488 s
    OPEN  levels       0 of 1 items passed, 0 s
                fail cme_engine: build/signoff/cme_engine/report.json says OPEN [open: listed at the block's level]
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_block_cycles=1909 bench_full_start_ns=324 bench_full_end_ns=14215 bench_idle_start_ns=14488 bench_idle_end_ns=17214 synth_cells=16226 die_area_um2=1.4294e+05 core_area_um2=1.3957e+05 cell_area_um2=3649.7 wire_length_um=5.5244e+05 power_mw=193.65 period_ns=0.909 setup_slack_ns=-0.057025 hold_slack_ns=-0.009134 timed_endpoints=20550 exceptions=12 excepted_endpoints=278 max_delays_ns=10.909
    SIGNOFF OPEN cme_top (not signed off): 24 passed; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, goals, faults, record

Against the second pass's sign-off (files of 925814a):

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - Setup, slow corner
     - -182.3 ps, 195 endpoints
     - -57.0 ps, 147 endpoints
   * - Port to port, ``rst_n`` to ``res_valid``
     - -1.0 ps (shift)
     - -24.0 ps
   * - Hold, fast corner
     - -7.2 ps, 43 endpoints
     - -9.1 ps, 18 endpoints
   * - Port skew, slow corner
     - 61.2 ps, 129 of 265 registers
     - 64.6 ps, 64 of 265 registers
   * - Clock pin slew, typical corner
     - 99.7 ps, 20 pins
     - 114.9 ps, 18 of 4,209 pins
   * - Pins over 320 ps transition, slow corner
     - 145
     - 343
   * - IR drop, VDD and VSS
     - 1.05% and 0.89%
     - 1.10% and 0.97%
   * - Own cells, power at the typical corner, wire
     - 3,249.7 um2, 192.08 mW, 505,130 um
     - 3,649.7 um2, 193.65 mW, 552,438 um

DRC, LVS, routing, crossings, equivalence, the bench on the final netlist,
coverage and mutants pass as before. The causes of the open items, and the
changes made for them, are in the run record Third pass. The figures are in
``runs/signoff.csv``. The top is timed with the engines' Liberty views, as
the tool notes; ``make flat-checks`` times it flat (run record Flat timing).
