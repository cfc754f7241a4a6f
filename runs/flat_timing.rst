Flat timing across the hierarchy
================================

The sign-off command times the top with each engine as its Liberty view, so
its slack leaves out the paths inside the engines and the skew between the
top's clock tree and the engines' trees. Two scripts of the project time the
whole design flat instead. ``make flat-checks`` runs both, and ``make
flat-checks-selftest`` shows that each fails on a bad input.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What it checks
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - Setup and hold in the func and shift modes at the slow and fast
       corners, four OpenSTA sessions of two threads each
   * - ``hier-skew``
     - ``scripts/hier_skew.tcl``
     - Clock latency of the top's registers and of every engine copy's
       registers and SRAMs in func mode at both corners
   * - ``flat-checks-selftest``
     - both
     - A 600 ps clock, an engine copy without parasitics, and 300 ps of
       extra clock delay into ``u_engine_3``, each of which must fail

Both scripts share ``scripts/flat_setup.tcl``. It links ``cme_top`` from
``build/cme_top/final.v`` with all eight ``u_engine_N`` as the netlist in
``build/cme_engine/final.v``, reads ``build/cme_top/final.spef`` and the
engine's ``final.spef`` once for each copy (``read_spef -path u_engine_N``),
and reads the top's SDC of the mode after ``set ::clock_tree_built 1``,
with propagated clocks. Each session fails on a link warning or a cell
without a model, on an engine that is not its netlist, on a loaded net that
is not fully annotated, on any setup or hold violation, on a derate that
does not apply, and on a missing report. Reports go to
``build/flatsta/flat_timing/MODE_CORNER/`` and ``build/flatsta/hier_skew/CORNER/``.

Setup of the flat session
-------------------------

Four things differ from timing one level, and the scripts handle them as
follows.

* The SDC's ``at_mean_arrival`` takes the mean over every register in the
  session. Flat, that includes the 41,000 engine registers, and the
  reference pin of the top's port budgets moved to
  ``u_engine_7/fill_data_q[6]_reg/CLK``. The setup script therefore lets the
  SDC see only the top's own registers, as the top's own timing does, and
  the reference became ``eng_pair_tag[35]_reg/CLK``.
* The SDC's port loads are timed wrongly on nets annotated before them, so
  every SPEF is read again after the SDC. Reading the top's SPEF alone again
  undoes OpenSTA's joins at the engine pins. In a test with one engine's
  SPEF read after the top's, none of that engine's 5,351 loads on boundary
  nets was missing, and all of them were once the top's SPEF was read again.
  The engines' files are therefore read again after the top's.
* The top's SDC does not widen the SRAM's delays, because the top has no
  SRAM of its own. The setup script sets the engine constraints' 10% on
  ``fakeram_256x64`` and the flat timing checks it.
* A clock tree's dummy loads (``clkload*``) drive no net and count as
  unannotated drivers in ``report_parasitic_annotation``. They are left out,
  and every other unannotated or partially annotated driver fails.

The derates are checked on the data arcs of the worst ten paths of each
check, of the worst path into each level and inside each engine, and on one
SRAM of each engine from the arrivals at its clock and output pins. Each arc's
delay on the path, divided by the graph's underated delay, must be 1.05 late
and 0.95 early (1.10 and 0.90 for the SRAM). In scan shift no clock reaches
the SRAMs, so no SRAM arc is timed there and the report says so.

Skew bound
----------

The engine constraints give the top 500 ps of the 909 ps cycle at every
engine pin, counted from the engine's mean clock arrival. The specification
(section Engine port budgets) estimates the top's own use at 210 to 310 ps for
its register and 400 um of repeated wire, which leaves at least 190 ps for
detours and for skew. The sign-off clock rule lets an ASAP7 port register sit
5% of the period or 30 ps from its level's mean. The larger, 45 ps, is taken,
which gives the tighter bound on the means:

* the mean latency of each engine's registers must be within 190 - 45 =
  145 ps of the top's mean, and
* each register pair with a path across an engine pin (top register to engine
  port register, engine output register to top register) must be within
  190 ps.

Runs
----

The top's final files did not exist while these runs were made, so the top
was given as development inputs and its figures are not sign-off figures.
Its netlist was written from a database of the flow, and its parasitics are
those of ``estimate_parasitics -placement``, written to SPEF. The engine's
files are ``build/cme_engine/final.v`` and ``build/cme_engine/final.spef``
(SHA-256 beginning ``954487b1c891c80d`` and ``ea3799ba41e95f9c``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Top database
     - Leaf cells
   * - C
     - ``063d3a2``
     - ``9_cts.odb``, the tree before its repair
     - 310,494
   * - D
     - ``0e68486``
     - ``10_eco.odb``, after the balanced tree and its repair
     - 316,487

``make hier-skew`` at ``92d0c15``, which takes the 5% from the SDC's
period, repeated run D's skew figures. Each run is ``make flat-checks``
with the top given through
``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF``. Run B, at commit ``6a5404d``,
used a netlist written from the engine's ``11_route.odb`` with its
extraction, before the final files appeared. That netlist is identical to
``final.v``, and every figure of run B equals run C's.

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Run
     - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Violating
     - Hold WNS
     - Hold TNS
     - Violating
   * - C
     - func
     - slow
     - -440.1
     - -58,044
     - 509
     - -306.0
     - -107,643
     - 916
   * - C
     - func
     - fast
     - -138.7
     - -139
     - 1
     - -232.0
     - -94,094
     - 1,231
   * - C
     - shift
     - slow
     - +133.8
     - 0
     - 0
     - -52.0
     - -87
     - 4
   * - C
     - shift
     - fast
     - +266.1
     - 0
     - 0
     - -82.9
     - -348
     - 6
   * - D
     - func
     - slow
     - -37.9
     - -92
     - 6
     - -4.3
     - -5
     - 2
   * - D
     - func
     - fast
     - +110.7
     - 0
     - 0
     - -104.7
     - -12,530
     - 604
   * - D
     - shift
     - slow
     - +60.2
     - 0
     - 0
     - +35.8
     - 0
     - 0
   * - D
     - shift
     - fast
     - +237.0
     - 0
     - 0
     - -1.0
     - -1
     - 1

Every session also failed its annotation check at the top's ``scan_out[0]``,
which is tied low and whose net the estimated SPEF does not join to the port
(OpenSTA: ``net scan_out[0] not found``). All derate samples passed (run D,
func slow: 767 arcs, none off). In run D the worst setup path runs from
``fill_valid`` to the clock gate ``u_fill_intake.u_gate_capture.u_icg``
(-37.9 ps at the slow corner), and the worst hold path from
``u_cand_intake.rst_n_reg`` to ``u_dispatch.ready_capture_q[3]_reg`` (-104.7 ps
at the fast corner). Both are inside the top, whose wires are estimated.

Inside the engines, the slow corner leaves every copy +29.3 ps of setup in
both runs. At the fast corner every copy misses hold inside itself, by 7.8 to
7.9 ps in run D and by 8.9 to 16.4 ps in run C, so the top's tree changes
the engines' internal hold. The engine alone misses hold at the fast corner
too, in its own OpenSTA session on the same files with its func SDC: -12.7 ps
from ``fill_valid`` to ``fill_valid_q_reg`` and -9.1 ps on the scan path from
``pmv[31]_reg`` to ``reset_q_reg/SI``, whose capture sits behind the 13
delay buffers of the ungated register branch.

.. list-table:: Mean register clock latency of each engine less the top's, and the worst register pair (ps)
   :header-rows: 1

   * - Run
     - Corner
     - Top mean
     - Engine 0
     - Engine 1
     - Engine 2
     - Engine 3
     - Engine 4
     - Engine 5
     - Engine 6
     - Engine 7
     - Worst pair
   * - C
     - slow
     - 1,015.2
     - -251.3
     - -170.6
     - -60.5
     - -54.7
     - -198.9
     - -220.2
     - -161.6
     - -65.7
     - 297.5
   * - C
     - fast
     - 658.5
     - -165.9
     - -125.9
     - -45.7
     - -26.9
     - -95.6
     - -114.8
     - -101.6
     - -0.2
     - 218.9
   * - D
     - slow
     - 683.3
     - -23.4
     - -24.3
     - -24.7
     - -26.0
     - +7.4
     - +6.8
     - +5.7
     - +5.1
     - 219.9
   * - D
     - fast
     - 441.5
     - -33.1
     - -33.8
     - -34.2
     - -35.2
     - +5.6
     - +5.1
     - +4.3
     - +3.7
     - 197.9

With the top's tree before balancing (run C), six engine copies are clocked
more than 145 ps ahead of the top's mean, and the top's own registers spread
from 795 to 1,192 ps at the slow corner. After balancing (run D), every
engine's mean is within 36 ps of the top's, well inside the bound. Pairs still
fail the 190 ps bound in run D. At the slow corner the top's reset register
``u_cand_intake.rst_n_reg`` is clocked 217.6 to 219.9 ps ahead of the
``reset_q_reg`` of engines 4 to 7 (186.5 to 189.1 ps for engines 0 to 3),
which sits behind the engine's delay-buffer branch. At the fast corner
``u_engine_2`` and ``u_engine_3`` send ``cost_valid`` to top registers that
are clocked 196.5 and 197.9 ps after theirs.

Run A, an earlier run on the engine database of the previous routing, showed a
44,875-load ``scan_en`` net from the top port into every engine without a
buffer. OpenSTA carries its slew (400 ns at the pins) through the clock
gates' enable OR gates although ``scan_en`` is held at 0, which cost an
engine path 900 ps. Runs B to D show no such path.

Run time and memory
-------------------

Each engine copy holds 36,619 leaf cells, and the top 18,470 in run C and
23,535 in run D. One session peaked at 3.9 GB in func mode and 2.6 GB in
shift mode. Reading the SDC and the SPEF files again takes about 170 s of a
session, because the mean clock arrival times the whole design.

.. list-table:: Run time with the four timing sessions, then the two skew sessions, running together (s)
   :header-rows: 1

   * - Run
     - func
     - shift
     - Skew
     - ``make flat-checks``
   * - C
     - 443, 457
     - 279, 293
     - 368, 375
     - 832
   * - D
     - 406, 448
     - 311, 315
     - 342, 355
     - 804

The four timing sessions together peaked at about 15.6 GB.

Self-test
---------

``make flat-checks-selftest`` was run on run C's inputs at commit
``063d3a2`` and took 463 s. It gave the same lines on run B's inputs at
``6a5404d``. Each bad input failed for its own reason:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Line of the failing session
   * - The func SDC with a 600 ps clock
     - ``FAIL: setup: WNS -749.1 ps, 12702 violating endpoints``
   * - No SPEF for ``u_engine_3``
     - ``FAIL: annotation: 36605 unannotated drivers of loaded nets``
   * - 300 ps on the clock wire into ``u_engine_3`` (it was 54.7 ps ahead of the top's mean)
     - ``FAIL: skew: the mean of u_engine_3 is 211.0 ps from the top's, over 144.6 ps``

Since the development inputs fail the checks anyway, the self-test looks for
the failure line of each bad input, not the exit code alone, and fails if a
session passes.

Second pass, final netlists
---------------------------

``make flat-checks`` ran on the final netlists and SPEF of both levels of
the second pass (engine built from the files of commit 8153cae, top from
those of 925814a, run record Second pass). Flat timing fails, and the skew
across the hierarchy passes.

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Violating
     - Hold WNS
     - Hold TNS
     - Violating
   * - func
     - slow
     - -240.0
     - -22,955.7
     - 254
     - +13.2
     - 0
     - 0
   * - func
     - fast
     - +76.8
     - 0
     - 0
     - -7.2
     - -237.8
     - 59
   * - shift
     - slow
     - -0.9
     - -0.9
     - 1
     - +35.9
     - 0
     - 0
   * - shift
     - fast
     - +213.3
     - 0
     - 0
     - +11.8
     - 0
     - 0

The setup misses are those of the top's own sign-off (the fill broadcast to
the south row, and ``scan_out`` in func mode), a little worse flat. The top's
registers average 676.2 ps at the slow corner (408.3 ps fast). Each engine's
mean lies within 12.4 ps of it in the north row and 31.9 to 47.8 ps ahead of
it in the south row (within 28.7 ps at the fast corner), against the 145 ps
bound, and the worst register pair across an engine pin is 117.0 ps at the
slow corner (``u_cand_intake.rst_n_reg`` to ``u_engine_2/reset_q_reg``) and
76.9 ps at the fast corner, against 190 ps. In the first pass the south row
was 99 to 136 ps behind the top.

Not run
-------

OpenROAD can link the engines as hierarchy only with ``link_design -hier``,
which it marks as in development, and it took 514 s to read the top's SPEF
and one engine's, so the scripts require OpenSTA (``sta``).
