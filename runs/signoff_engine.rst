Engine sign-off
===============

``signoff run signoff/cme_engine.toml --record`` ran on the final engine
database (the second route with fill, ``make engine-gds engine-abstract``)
at commit 2adb00f, with the pending list of that run. The verdict is OPEN:
every check passed except the three below, which stand in ``signoff/pending``.
The tool's own lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 53 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  macros       7 of 7 items passed, 105 s
    PASS  bench        11 of 11 items passed, 137 s
    PASS  crossings    3 of 3 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  coverage     3 of 3 items passed, 170 s
    PASS  electrical   13 of 13 items passed, 255 s
    PASS  parasitics   3 of 3 items passed, 258 s
    PASS  corners      11 of 11 items passed, 259 s
    OPEN  slack        32 of 36 items passed, 268 s
    PASS  gatesim      16 of 16 items passed, 324 s
    PASS  lvs          7 of 7 items passed, 368 s
    PASS  power        3 of 3 items passed, 586 s
    PASS  exceptions   3 of 3 items passed, 596 s
    OPEN  clocks       8 of 10 items passed, 596 s
    PASS  constrained  19 of 19 items passed, 596 s
    PASS  sdc          20 of 20 items passed, 596 s
    PASS  routing      6 of 6 items passed, 629 s
    PASS  mutants      2 of 2 items passed, 638 s
    PASS  drc          3 of 3 items passed, 723 s
    OPEN  rtl          5 of 6 items passed, 734 s
    PASS  ir           2 of 2 items passed, 816 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN cme_engine (not signed off): 25 passed; open: rtl, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup slack +29.3 ps and hold slack -12.7 ps (fast corner),
21,358 timed endpoints, 23.2 mW (typical corner, top workload's engine),
cell area 5,151.9 um2, 178,679 um of signal wire, 34,951 cells at synthesis.

Open items
----------

- ``slack``: hold misses at the fast corner on the port input registers
  (worst ``fill_valid`` to ``fill_valid_q_reg/D``, -12.7 ps, 60 endpoints; at
  the typical corner -2.5 ps, 2 endpoints). The setup slack is met at every
  corner. The post-route repair that would have fixed these was set aside,
  see the run record Engine routing.
- ``clocks``: one clock pin slews 64.3 ps at the typical corner against the
  kit's 60 ps bar (``u_interp_v.g_lane[1].g_tap[5].u_tap.data[10]_reg/CLK``).
- ``rtl``: 276 of 5,234 registers are not matched to the RTL by their next
  states, and 108 netlist registers have no partner. The equivalence of the
  final netlist to the synthesized one passes, and the final netlist passes
  every bench run in ``gatesim``. The cause has not been settled.

The mutant survivors are the four listed by the tool above and in the run
record of the mutants.
