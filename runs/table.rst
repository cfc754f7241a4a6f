Run table
=========

Each row is one run of the flow, named by the stage it reached and the
commit it ran on. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup
and at both corners for hold, with 5% derates and the SDC's uncertainty,
from the flow's own reports (``build/<level>/reports/<stage>.timing.txt``).
Clocks are ideal before the clock tree and propagated after it. DRC counts are the
router's own unless sign-off's drc is named.
Area is the standard cells and taps, and utilization is over the core less
the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS slow / fast (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - engine place 1 to 5
     - ``ce06b0a`` to ``9945d8f``
     - engine
     - detailed placement
     - -386.5 to +55.3
     - see ``engine_place.rst``
     - 10.7 to 12.2 / -0.2 to -1.6
     - not run
     - not run
     - 4,681 to 5,004
     - 51.0% to 55.4%
   * - ci gpl
     - ``0d6f9a1``
     - engine
     - global placement
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - see utilization
     - 50.15% (``scripts/check_floorplan.py``)
   * - clean place, engine
     - ``0d6f9a1``
     - engine
     - detailed placement
     - +65.0
     - 0
     - 12.2 / -0.1
     - not run
     - not run
     - 4,918.7
     - 50.3%
   * - clean place, engine tree
     - ``0d6f9a1``
     - engine
     - clock tree and post-tree repair
     - +31.1
     - 0
     - 20.6 / 4.1
     - not run
     - not run
     - 5,153.1
     - 52.7%
   * - engine congestion probe
     - ``0d6f9a1``
     - engine
     - global route (``flow/lib/congestion.tcl``), not saved
     - not timed
     - not timed
     - not timed
     - 0 on every layer
     - not run
     - 5,153.1
     - 52.7%
   * - clean place, top
     - ``0d6f9a1``
     - top
     - detailed placement
     - +0.1
     - 0
     - 12.2 / -50.4
     - not run
     - not run
     - 2,867.8
     - 9.8% (strip and channels)
   * - engine route 1
     - ``72c9760``
     - engine
     - detailed route, sign-off timing only
     - +36.0 (sign-off)
     - 0
     - met / -13.4 (sign-off, fast)
     - 0
     - 0 router violations
     - 5,153.1
     - 52.7%
   * - engine route 2
     - ``2adb00f``
     - engine
     - GDS, whole sign-off (OPEN)
     - +29.3 (sign-off)
     - 0
     - met / -12.7 (sign-off, fast)
     - 0
     - 0 router violations, drc PASS
     - 5,201.4 (5,151.9 without taps)
     - 53.2%
   * - engine route 2, post-route repair
     - ``a661bb5``
     - engine
     - incremental detailed route, set aside
     - +29.3 before repair
     - 0
     - +4.9 / -12.4 before repair (RCX)
     - not judged
     - 471 router violations after 64 iterations
     - not recorded
     - not recorded
   * - top route 1
     - ``2adb00f``
     - top
     - GDS, whole sign-off (FAIL)
     - -340.9 (sign-off)
     - -14,126.8 (flat timing)
     - -85.4 / -135.2 (sign-off)
     - 0
     - 0 router violations, drc 25,667 V6 markers
     - 3,289.2 (sign-off, no taps)
     - strip and channels
   * - engine second pass
     - files of ``8153cae``
     - engine
     - GDS, whole sign-off (OPEN)
     - +23.3 (sign-off)
     - 0
     - +22.5 / +4.6 (``10_eco``); -7.8 (sign-off, fast)
     - 0
     - 0 router violations, drc PASS
     - 5,249.0
     - 51.37%
   * - engine second pass, post-route repair
     - ``4bea859``
     - engine
     - incremental detailed route, stopped
     - not judged
     - not judged
     - not judged
     - not judged
     - 407 router violations after the first repair iteration
     - not recorded
     - not recorded
   * - top trials 2 to 6
     - working tree between ``8153cae`` and ``925814a``
     - top
     - global route (scratch folders, first-pass engine views)
     - -192.2 to -91.0 (global routes)
     - -5,702 to -1,380
     - +10.2 to +15.4 / -8.7 to -6.9
     - 0 (trial 4: still removing overflow, stopped)
     - not run
     - 3,121 at the tree (trial 2)
     - strip
   * - top second pass
     - files of ``925814a``
     - top
     - GDS, whole sign-off (OPEN)
     - -216.8 (global routes); -182.3 (sign-off)
     - -11,463 (global routes)
     - +2.5 / -5.7 (global routes); -7.2 (sign-off, fast)
     - 0
     - 0 router violations after 19 stubborn-tile iterations, drc PASS
     - 3,249.7 (sign-off, no taps)
     - strip and channels
   * - engine third pass
     - files of ``1706672``
     - engine
     - GDS, whole sign-off (OPEN)
     - +1.1 (global routes); +23.7 (sign-off)
     - 0
     - +27.5 / +5.2 (global routes); -5.5 (sign-off, fast)
     - 0
     - 0 router violations, drc PASS
     - 5,249.6 (cells and taps); 5,198.4 (sign-off)
     - 51.4%
   * - top trials of the third pass
     - working tree between ``bef52e8`` and ``b01f6fd``
     - top
     - global route (scratch folders, second-pass engine views)
     - -219.7 to -63.0 (global routes)
     - -6,224 to -660
     - +8.3 to -42.6 / -22.8 to -59.9; +5.9 after hold repair
     - 0
     - not run
     - 4,009.3 (trial with hold repair)
     - strip
   * - top third pass
     - files of ``b01f6fd``
     - top
     - GDS, whole sign-off (OPEN)
     - -20.4 (global routes, after hold repair); -57.0 (sign-off)
     - -633.9 (global routes)
     - +23.9 / +5.9 (global routes); -9.1 (sign-off, fast)
     - 0
     - 0 router violations after 32 iterations, drc PASS
     - 3,967.0; 3,649.7 (sign-off, no taps)
     - strip and channels
   * - engine fourth pass
     - files of ``f638a92``
     - engine
     - GDS, whole sign-off (OPEN)
     - +2.5 (global routes); +22.1 (sign-off)
     - 0
     - +33.1 / +10.4 (global routes); -1.3 (sign-off, fast)
     - 0
     - 0 router violations, drc PASS
     - 5,308.1 (cells and taps); 5,256.9 (sign-off)
     - 51.9%
   * - top trial of the fourth pass
     - ``a2f4459``, with the slack read of ``441e197``
     - top
     - global route, from the third pass's placed top (third-pass engine views)
     - -67.0 (global routes); -73.2 after hold repair
     - -1,605.6
     - +16.4 / +5.4 (global routes, after hold repair)
     - 0
     - not run
     - 4,335.7
     - strip and channels
   * - top fourth pass
     - files of ``4753f77`` (engine ``f638a92``)
     - top
     - detailed routing started (global routes done), stopped by the end of its session at 104 violations
     - +31.3 (``10_eco``); -61.1 (global routes, after hold repair)
     - -1,214.4 (global routes)
     - +18.1 / -0.5 (global routes)
     - 0
     - not finished
     - 4,445.6
     - strip and channels
   * - top trial of the next pass
     - ``f01874a`` (tree stage of ``5cd6830``), from the fourth pass's placed top
     - top
     - global route (scratch folder, fourth-pass engine views)
     - +22.9 (``10_eco``); -13.0 (global routes, after hold repair)
     - -23.3
     - +18.2 / +4.4 (global routes, after hold repair)
     - 0
     - not run
     - 4,449.2
     - strip and channels
   * - top fifth pass
     - files of ``c2e2489`` (engine ``f638a92``)
     - top
     - detailed routing (see run record Fifth pass for its state)
     - +22.9 (``10_eco``); -13.0 (global routes, after hold repair)
     - -23.3 (global routes)
     - +18.2 / +4.4 (global routes)
     - 0
     - 17,874 after iteration 0, 64 after iteration 14
     - as the trial of the next pass
     - strip and channels
   * - top trial, north row's channels blocked
     - fifth-pass netlist (RTL of ``c2e2489``), trial flow
     - top
     - global route, stopped after 30 congestion iterations
     - not timed
     - not timed
     - not timed
     - 76,756 (M3 73,100, M5 3,655)
     - not run
     - not measured
     - strip and channels
   * - top trial, strip floorplan, channels blocked, M8 setting
     - RTL of ``17f311b``, trial flow
     - top
     - global route, stopped after 17 of 30 congestion iterations
     - -28.8 (``8_place``); -61.8 (``10_eco``)
     - -254.7 (``10_eco``)
     - +27.1 / +12.1 (``10_eco``)
     - 366,092 after two iterations (separate run)
     - not run
     - not measured
     - strip and channels
   * - top trial, strip floorplan, channels open, M8 setting
     - RTL of ``17f311b``, trial flow
     - top
     - global route, stopped during congestion iterations
     - -74.3 (``8_place``); -45.9 (``10_eco``)
     - -169.8 (``10_eco``)
     - +29.2 / +13.5 (``10_eco``)
     - not reached
     - not run
     - not measured
     - strip and channels
   * - top trial, M8 setting on the committed placement
     - fifth pass's ``10_eco``, route stage of ``5370a7d``
     - top
     - global route, to the end of the skew repair
     - -113.4 (first global routes); -173.5 (after the skew repair)
     - -1,445.9 (after the skew repair)
     - -48.6 / -87.2 (before hold repair)
     - 0
     - not run
     - not measured
     - strip and channels
   * - top sixth pass, committed flow
     - ``0e48003``
     - top
     - global route; detailed route stopped at DRT-0509
     - -3.2 (after hold repair)
     - -7.1
     - +17.6 / +6.0
     - 0
     - not run
     - 4,339.1
     - 14.7%
   * - top sixth pass, north channels free of rows, M8 setting
     - ``ce4aef3`` (merged as ``4ef5335``), four threads to the global routes, eight in detailed routing
     - top
     - sign-off, OPEN (slack, clocks, electrical)
     - +6.4 (global routes); -10.9 (sign-off)
     - 0 (global routes); -33.1 (sign-off)
     - +20.7 / +6.1 (global routes); +14.6 / +1.8 (sign-off)
     - 0
     - 12,708 after the first iteration, 0 after the 16th; sign-off drc pass
     - 4,007.8 (flow); 3,825.1 (sign-off)
     - 13.6%
   * - top trial, M2 to M7 stacks two cuts wide
     - ``top-narrow-stacks`` branch, four threads
     - top
     - global route; detailed route stopped for memory
     - +7.5 (after hold repair)
     - 0
     - +21.2 / +5.9
     - 0
     - not reached
     - not measured
     - strip and channels
   * - engine sixth pass, post-route repair
     - fourth pass's ``11_route`` (f638a92), stage of ``f9cc458``, four threads
     - engine
     - full detailed route again, final, sign-off
     - +27.8 (sign-off)
     - 0
     - +30.7 / +8.2 (sign-off)
     - 0
     - 0 (router); sign-off drc pass
     - 5,257.3 (sign-off)
     - 51.9% (flow)
   * - final drop engine
     - ``04ca6b5`` and earlier Makefile, four threads
     - engine
     - final and views, without the post-route repair
     - see run record Sixth pass
     - see run record Sixth pass
     - see run record Sixth pass
     - 0
     - 0 (router)
     - 5,116.9 placed
     - 50.1% placed
   * - top seventh pass, post-route stage
     - sixth pass's ``11_route``, stage of ``94a561e`` (merged b42275f), eight threads
     - top
     - post-route repair, detailed route of 310 nets, final, sign-off
     - +6.4 (before the detailed route); -20.3 (sign-off)
     - 0 (before the detailed route); -93.8 (sign-off)
     - +14.6 / +6.0 (before the detailed route); +5.7 at the fast corner (sign-off)
     - 0
     - 2,759 after the first iteration, 0 after the ninth; sign-off drc pass
     - 4,013.7 (flow); 3,831.1 (sign-off)
     - 13.6%
   * - top eighth pass, post-route stage, second version
     - sixth pass's ``11_route``, stage of ``43ba6cd``, seven threads
     - top
     - post-route repair, detailed route of 332 nets, final, sign-off
     - +6.4 (before the detailed route); +6.6 (own extraction and sign-off)
     - 0
     - +14.6 / +6.0 (before the detailed route); -1.7 at the fast corner (own extraction and sign-off)
     - 0
     - 1,481 after the first iteration, 0 after the ninth; sign-off drc pass
     - 4,032.9 (flow); 3,850.3 (sign-off)
     - 13.7%
   * - top eighth pass, hold repair stage
     - eighth pass's ``12_route_eco``, stage of ``0c039c6``, eight threads
     - top
     - hold repair, detailed route of 4 nets, final, sign-off (SIGNOFF PASS)
     - +6.1 (own extraction and sign-off)
     - 0
     - +14.5 / +4.8 (own extraction and sign-off)
     - 0
     - 235 after the first iteration, 0 after the twentieth; sign-off drc pass
     - 3,850.5 (sign-off)
     - 13.7%
   * - final drop top, route stage
     - ``97030dc``, eight threads
     - top
     - detailed route killed for memory in its ninth iteration
     - -23.2 (global routes, after the repairs)
     - -53.1 (global routes)
     - +18.2 / +6.0 (global routes)
     - 0
     - 14,301 after the first iteration, 33 after the eighth
     - not kept
     - not kept
   * - final drop top ninth pass, route stage
     - ``98596d0``, eight threads
     - top
     - detailed route ended clean; post-route stage stopped after its first read
     - -116.6 (own extraction, 197 fill_data endpoints)
     - -7,509.1 (own extraction)
     - +9.1 / -1.1 (own extraction)
     - 0
     - 14,301 after the first iteration, 0 after the 21st
     - 4,211.4
     - 14.3%
   * - final drop top tenth pass, route stage
     - ``6980e93``, eight threads
     - top
     - detailed route ended clean; post-route stage started
     - -14.2 (own extraction, 6 endpoints)
     - -55.2 (own extraction)
     - +14.3 / -5.0 (own extraction)
     - 0
     - 13,149 after the first iteration, 0 after the 17th
     - 4,101.5
     - 13.9%
   * - eleventh pass engine, empty build folder
     - ``c2b899d``
     - engine
     - GDS and views
     - not read in this pass
     - not read
     - not read
     - not read
     - 7,776 after the post-route stage's first iteration, 0 after the 7th
     - not read
     - not read
   * - eleventh pass final drop engine, empty build folder
     - ``c2b899d``
     - engine (final drop)
     - GDS and views
     - not read in this pass
     - not read
     - not read
     - not read
     - 8,392 after the post-route stage's first iteration, 0 after the 7th, as in its signed-off build
     - not read
     - not read
   * - twelfth pass engine, sign-off of the eleventh pass's build
     - ``4b916da``
     - engine
     - SIGNOFF PASS
     - +27.8 (sign-off)
     - 0.0
     - +30.7 / +8.2 (sign-off)
     - not read
     - 0 (sign-off's drc)
     - 5,257.3
     - 62.3% with the macros (sign-off's figure)
   * - twelfth pass final drop engine, sign-off of the eleventh pass's build
     - ``4b916da``
     - engine (final drop)
     - SIGNOFF PASS
     - +46.0 (sign-off)
     - 0.0
     - +30.5 / +7.6 (sign-off)
     - not read
     - 0 (sign-off's drc)
     - 5,409.7
     - 63.5% with the macros (sign-off's figure)
   * - twelfth pass top, route stage
     - ``4b916da``, eight threads
     - top
     - detailed route ended clean; post-route stage stopped by the kernel at 33.1 GB
     - -39.0 (own extraction)
     - -67.7 (own extraction)
     - +19.7 / -3.4 (own extraction)
     - 0
     - 11,630 after the first iteration, 0 after the 17th
     - 4,091.7
     - 13.9%
   * - twelfth pass top, post-route stage
     - ``727549e``, eight threads
     - top
     - post-route stage ended; 64 pins over the transition limit
     - +5.2 (own extraction)
     - 0.0 (own extraction)
     - +24.5 / +3.9 (own extraction)
     - 0
     - 2,872 after the first iteration, 0 after the 7th
     - 4,132.3
     - 14.0%
   * - twelfth pass final drop top, route stage
     - ``7a3db75``, eight threads
     - top (final drop)
     - detailed route ended clean; post-route stage not yet run
     - -44.6 (own extraction, 28 endpoints)
     - -466.8 (own extraction)
     - +21.9 / -0.9 (own extraction)
     - 0
     - 10,703 after the first iteration, 0 after the 19th
     - not read
     - not read
   * - thirteenth pass top, hold stage with the transition repairs
     - ``c5ae897``, eight threads
     - top
     - hold stage ended; no pin over the transition limit
     - +5.6 (own extraction)
     - 0.0 (own extraction)
     - +24.7 / +3.8 (own extraction)
     - not read
     - 0 after the last iteration (counts of the iterations not kept)
     - not kept
     - not kept
   * - thirteenth pass top, sign-off of that build
     - files of ``e3c6960`` (build of ``c5ae897``)
     - top
     - SIGNOFF OPEN, 28 passed, clocks open (8 clock pins up to 65.8 ps at the typical corner)
     - +5.6 (sign-off)
     - 0.0
     - not read / +3.8 (sign-off)
     - not read
     - sign-off's drc passed
     - 3,951.8 (sign-off's figure)
     - not read
   * - thirteenth pass engine, sign-off again on the restreamed GDS
     - ``828913c``
     - engine
     - SIGNOFF PASS
     - +27.8 (sign-off)
     - 0.0
     - +30.7 / +8.2 (sign-off)
     - not read
     - 0 (sign-off's drc)
     - 5,257.3
     - 62.3% with the macros (sign-off's figure)
   * - thirteenth pass top, hold stage with clock nets from M4 (taken back)
     - ``a61e9f7``, eight threads
     - top
     - detailed route ended after 64 iterations with 1 short; stage stopped after its reports, database deleted by make
     - -22.3 (own extraction, functional read not traced; shift +31.9)
     - -551.0 (own extraction)
     - +24.6 / +5.0 (own extraction)
     - not read
     - 782 after the first iteration, 1 after the 64th
     - 4,134.5
     - 14.0%
   * - thirteenth pass final drop top, post-route stage
     - ``b277d18``, eight threads
     - top (final drop)
     - stopped before routing: 267 cells against the limit of 200 (FLW-0136)
     - not run to the end
     - not run to the end
     - not run to the end
     - not read
     - not routed
     - not read
     - not read
   * - fourteenth pass final drop top, post-route stage
     - ``828913c``, four threads
     - top (final drop)
     - post-route stage, third detailed route in one session
     - -21.1
     - -50.1
     - -6.2 / -8.4
     - not read
     - 948 router markers
     - not read
     - not read
   * - fourteenth pass tops, hold stage
     - ``cef9ffe``
     - top (both)
     - not ended: stopped with the session
     - not run to the end
     - not run to the end
     - not run to the end
     - not read
     - not routed
     - not read
     - not read
   * - fifteenth pass engine, rebuild and sign-off
     - ``cef9ffe`` (build), ``7893479`` (sign-off)
     - engine
     - SIGNOFF PASS, 28 checks
     - +27.8
     - 0
     - +30.7 / +8.2
     - not read
     - 0 (router), sign-off drc pass
     - 5,257.3
     - 51.9%
   * - fifteenth pass final drop engine, rebuild and sign-off
     - ``cef9ffe`` (build), ``7893479`` (sign-off)
     - engine (final drop)
     - SIGNOFF PASS, 29 checks
     - +46.0
     - 0
     - +30.5 / +7.6
     - not read
     - 0 (router), sign-off drc pass
     - 5,409.7
     - not read
   * - fifteenth pass top, rebuild and sign-off
     - ``7893479`` (build), ``acf9612`` (sign-off)
     - top
     - SIGNOFF PASS, 29 checks
     - +5.6
     - 0
     - +24.7 / +5.0
     - 0
     - 0 (router), sign-off drc pass
     - 3,952.3
     - not read

The clean runs were made by ``make place THREADS=8`` in a fresh clone of the
named commit, with an empty build folder. The engine's shift mode after the
clock tree has +5,756 ps of setup slack and 20.6 / 6.3 ps of hold. The engine
had 34,955 cells at synthesis and 38,195 after post-tree repair, of which 142
(0.4%) are SLVT. The top's fast-corner hold miss of -50.4 ps is on paths
between the top's ideal clock and the engines' propagated clock in their
post-tree views. The top's own clock tree, which is balanced against the
engines' insertion delay, is not yet built. The top placed 28,093 cells
(15,620 at synthesis, engines excluded), 3 of them SLVT.
