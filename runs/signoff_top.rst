Top sign-off
============

``signoff run signoff/cme_top.toml --record`` ran on the final top
database (``make top-gds`` at 2adb00f: the top's clock trees of the run
record Top clock tree, repair after the tree, detailed route with no router
violations, fill, GDS with the engine's GDS merged) and the final engine's
views. The pending list held no row for the top, so that every miss of this
first run is shown as it stands, and the verdict is FAIL. The tool's lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    6 of 6 items passed, 58 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 91 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 233 s
    FAIL  crossings    5 of 12 items passed, 285 s
    PASS  coverage     3 of 3 items passed, 287 s
    PASS  gatesim      22 of 22 items passed, 305 s
    PASS  rtl          6 of 6 items passed, 315 s
    PASS  grid         7 of 7 items passed, 384 s
    PASS  parasitics   3 of 3 items passed, 535 s
    FAIL  electrical   7 of 13 items passed, 542 s
    FAIL  slack        27 of 39 items passed, 546 s
    PASS  placement    4 of 4 items passed, 547 s
    PASS  corners      11 of 11 items passed, 547 s
    PASS  macros       7 of 7 items passed, 555 s
    PASS  power        4 of 4 items passed, 557 s
    FAIL  clocks       14 of 16 items passed, 773 s
    PASS  constrained  19 of 19 items passed, 774 s
    PASS  exceptions   3 of 3 items passed, 774 s
    PASS  sdc          21 of 21 items passed, 777 s
    PASS  mutants      2 of 2 items passed, 870 s
    PASS  lvs          7 of 7 items passed, 959 s
    PASS  routing      6 of 6 items passed, 985 s
    FAIL  ir           1 of 2 items passed, 1036 s
    FAIL  drc          3 of 4 items passed, 2482 s
    OPEN  levels       0 of 1 items passed, 0 s
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cme_top (not signed off): 21 passed; failed: crossings, ir, drc, slack, clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt, goals, faults, record

Figures: setup slack -340.9 ps, hold slack -135.9 ps, 18,914 timed
endpoints, 192.5 mW at the typical corner in the top workload's full-load
window (eight engines at 23.2 mW each from their own run), own cell area
3,289.2 um2, 504,390 um of signal wire, 15,522 cells at synthesis.

Causes
------

- ``slack``: setup -340.9 ps at the slow corner (290 endpoints, worst
  ``cost_tag[24]_reg/QN`` to the clock-gate enable of ``u_rank.g_hold[4]``),
  hold -135.2 ps at the fast corner (537 endpoints, worst on a scan path
  into the top's cost capture register ``cost_data[85]_reg``), pulse width
  -476.7 ps at that register's clock pin, and -8.2 ps at two scan outputs. The top's
  post-route repair was not run in this pass.
- ``electrical`` and ``clocks``: the cost capture registers behind
  ``u_dispatch.g_engine[*].u_gate_capture`` slew up to 858 ps at their clock
  pins (202 pins over 320 ps at the slow corner; 169 over the 60 ps clock
  bar at the typical corner). Those registers sit by the engines, far from
  their gates, and the trial tree had already shown 60 to 100 ps wires in
  these subtrees.
- ``ir``: 2.02% of VDD at ``gate_clock_delay_1_22`` against 2%, fed at the
  36 M9 pins.
- ``crossings``: the ``[[crossing]]`` entries named the RTL registers
  without the netlist's ``_reg`` suffix and matched nothing. The entries
  now use the netlist's names (commit after this run); ``crossings`` has not
  been run again.
- ``drc``: 25,667 markers of V6.S.1-2-3 (45 nm between V6 cuts) in the
  via arrays between the top's M6 and M7 straps, on the 290 windows that the
  deck read of 1,450; the top's grid script needs a wider ``-cut_pitch`` on
  that connection. The 190,045 markers in the 18 rules that stock blocks
  break too are not judged.
- ``levels`` stays open while the engine's run is OPEN.

Own checks on the final netlists
--------------------------------

Run at 2adb00f's databases with the scripts of the last commit of this pass.

=====================  ===========================================================  ======
Check                  Result                                                       Time
=====================  ===========================================================  ======
``sim-checks``         PASS: both engine chains (2,568 flops each) and all 18 top   12 min
                       chains shift (3,702, 76 and 16 x 2,568 flops); no control
                       output unknown after reset at either level
``flat-timing``        FAIL: func slow setup -340.8 ps (310 endpoints), hold -85.4  9 min
                       ps; func fast hold -138.4 ps (557); shift passes (+107.2 /
                       +35.0 ps slow, +270.0 / +12.0 ps fast)
``hier-skew``          FAIL: engine means -8.1 to +136.1 ps from the top's 665.3    8 min
                       ps (south row 4 to 6 late by 99 to 136 ps); nine register
                       pairs across the engine pins over 190 ps
``check-final``        FAIL on engine utilization 53.22% (51% +/- 2), and on        1 min
                       supply pins outside M6 (engine) and M9 (top); 12 checks pass
``slvt-share``         PASS: engine 0.35%, top 1.15%, whole block 0.41%             1 min
``idle-power``         PASS: idle over full-load standard-cell power 13.42% slow    29 min
                       (10.174 over 75.799 mW), 7.37% typical (6.447 over 87.457
                       mW), with both levels' final SPEF; 99.80% of pins from the
                       gate-level simulation; SRAMs excluded (95.5 mW full, 4.1
                       mW idle)
=====================  ===========================================================  ======

The south row's engine clock pins arrive about 100 ps after the north row's
once routed: the column buffers sit in the strip and each south leaf is fed
over a north engine, a wire that the tree stage estimated on M5 and the
router took elsewhere. The next pass balances the engine branch from the
extracted arrivals.
