Engine routing
==============

First route
-----------

The first detailed route of the engine (``make engine-route`` at 72c9760)
ended with no router violations. A sign-off timing run on its database
(``signoff run --only timing`` on a copy of the configuration that names
``11_route.odb``) gave these lines::

    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 5154 pins over; worst u_comp_blend.g_row[2].g_group[1].entry[11]_reg/SE 72.63 ns (at most 0.32)
    FAIL  slack        32 of 36 items passed
            fail hold/func/FF: -0.013388 ns (at least 0), rst_n to reset_q_reg/D; 32 of 10676 endpoints miss
            fail hold/func/TT: -0.005676 ns (at least 0), rst_n to reset_q_reg/D; 4 of 10676 endpoints miss
    PASS  corners      11 of 11 items passed
    figures: setup_slack_ns=0.036025 hold_slack_ns=-0.013388

The scan enable reached all 5,154 SE pins on one unbuffered net. Placement
runs ``buffer_ports`` and ``repair_design`` with the functional SDC loaded,
which holds ``scan_en`` at 0 by case analysis, and both commands pass over
constant nets. The placement stage now releases the case analysis on
``scan_en`` and ``test_mode`` for those two commands and reads the SDC again
afterwards (9d2f1e2).

The hold misses are on the port registers, which sit on the ungated branch
about 25 ps after the engine's mean clock arrival (RCX of the first route:
mean 340.1 ps, ungated 363.8 ps, fill port 371.6 ps, pair port 365.9 ps at
the slow corner). The flow's repair after the tree had used placement
estimates. A post-route stage (``12_route_eco``) now repairs setup and hold
from the extracted parasitics of the routed database at both corners and
routes only the nets of new, resized or moved cells again.

The same database, filled and streamed by the new final stage, passed the
layout groups of sign-off::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 144 windows; --seed draws others
            note: 11744 markers lie in 12 rules that stock blocks break too, and are not judged

Second route
------------

With ``scan_en`` buffered, the engine was placed and routed again (stages
8_place to 11_route, THREADS = 8). Global routing had no overflow on any
layer (M2 39.8%, M3 33.2%, M4 19.4%, M5 5.5%, M6 8.3% of capacity), and
detailed routing ended with no violations after 88 minutes on a loaded
machine. Timing from the global-route estimate:

================  ==========  ==========
Corner            Setup WNS   Hold WNS
================  ==========  ==========
slow              +6.6 ps     +17.2 ps
fast              +253.7 ps   +2.2 ps
================  ==========  ==========

The run's input, ``10_eco.odb``, was rebuilt byte for byte by a clean
``make engine-eco`` after a platform setting was moved out of the file that
every stage hashes, so the routed database stands for the committed scripts.
