Sixth pass
==========

This pass builds the top with the RTL of 17f311b (fill intake control on
the free clock), takes the nets to the south row of engines across the
north row on M7 as the plan has them, repairs the engine's last misses on
its routed database, and builds the final drop's engine. Figures come from
the flow's logs and reports unless a ``signoff run`` is named.

Committed flow's top, to the global routes
------------------------------------------

``make top-gds top-abstract`` (eight threads, files of 0e48003, engine of
f638a92) rebuilt the top from synthesis (16,521 cells) and ended at the
detailed route with::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layer options had been added to the route stage after the fifth pass's
top had started, so no build had run them. The stage now sets the layers
with ``set_routing_layers`` ahead of the detailed route (424e23c). Its global
routes were read before the rerun:

.. list-table::
   :header-rows: 1

   * - Point, slow corner setup WNS
     - committed flow (0e48003)
     - north channels free of rows, M8 setting on (ce4aef3)
   * - ``8_place``
     - +13.0
     - +33.1
   * - ``10_eco``
     - +35.3
     - +41.2
   * - first global routes
     - -77.1
     - -70.8
   * - after the slew repair
     - -72.8
     - -71.0
   * - after the skew repair
     - -3.9
     - +6.4
   * - after the hold repair, setup / hold slow / hold fast
     - -3.2 / +17.6 / +6.0
     - +6.4 / +20.7 / +6.1
   * - pins over the transition limit after the repairs
     - 20, worst 613.3 ps (``output7438/A``)
     - 3, worst 370.0 ps (``wire13827/A``)
   * - M7 demand on the global routes
     - 7,018 of 619,238 (1.13%)
     - 147,395 of 1,544,228 (9.54%)
   * - M3 / M5 demand
     - 257,262 / 117,453
     - 164,617 / 53,722
   * - congestion iterations
     - 9
     - 5
   * - cells and taps
     - 38,769, 4,339.1 um2
     - 33,566, 4,007.8 um2

Routing to the south row over the north engines
-----------------------------------------------

The fifth pass showed that the global router blocks M7 over the engines
unless it is given M8, and that with M8 the repairs then placed their
buffers in the north channels, against routes that crossed the engines.
The floorplan stage now removes every row beside the north engines (2,310
row segments from 137.16 to 261.90 um, in the side channels and the edge
margins of the north row), so that no repeater can stand there, and the
route stage gives the global router M8 at no capacity (``route_over_engines``
on, ``keep_north_channels_free`` on). The north engines' pins are all on
their north edges, facing the strip, so the north side channels carried
only the south row's nets. The south engines' pins face the middle channel,
where the nets now come down.

The trial ran ``3_floorplan`` to the end of the route stage's hold repair
on four threads (11:02 to 11:30) from the new top's ``2_scan`` and the
engine views of f638a92. On the global routes the nets to the south row
crossed the north row on M7: M7 carried 147,395 of demand against 7,018, M3
to M6 lost a third of theirs, repair placed 1,408 buffers (1,306 in the
committed flow) and the block ended with 5,203 fewer cells. Setup after
the skew repair is +6.4 ps against -3.9 ps, and the slew misses left on the
global routes fell from 20 (worst 613.3 ps on the south engines' scan and
output nets) to 3 (worst 370.0 ps). The change is merged (4ef5335), and the
trial's databases are the pass's top.

Engine post-route repair
------------------------

The fourth pass's engine (files of f638a92) missed hold by 1.3 ps at the
fast corner on one scan path and the transition limit on 15 loads of one
76-load net (``place1121``, 333 ps at the fast corner). The post-route
stage (``flow/lib/route_eco.tcl``) reads the routed stage's own extraction
at the slow, typical and fast corners in both modes::

    fast     setup WNS    224.6 ps  TNS        0.0 ps  hold WNS     -1.3 ps  TNS       -1.3 ps
    Split net1121 (76 loads, worst 333.1 ps, driver 81.2 ps, limit 320.0 ps) into 2 groups
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.

It split the net into two groups of 38 loads, each on a BUFx5, and added
five hold buffers to a margin of 8 ps (7 cells added or changed, cell area
5,308.1 to 5,308.5 um2). The fifth pass's version of the stage routed only
the changed nets in the router's first iteration and left 6 LVS shorts and
44 router shorts, because the router, reading the clean route back from
the database, sees 686 markers among old wires and rips them up die-wide
in its later iterations. The stage now drops the wires of every net and
routes the whole engine again from the kept global routes. That route took
8,528 s on four threads (iterations 7,776, 1,029, 583, 24, 2, 2 and 0
violations) and ended without a router marker. The stage ran in a folder of
its own from the engine's ``11_route`` and its extraction; its database was
then taken into the build folder under the stamp that make writes for it,
and ``make engine-gds engine-abstract`` ran the final stage, extraction,
GDS and views from it.

Final drop's engine
-------------------

``make diffwtd-engine THREADS=4`` built the final drop's engine (RTL with
``eco/diffwtd_rtl.patch``) with the first stepping's engine scripts, outline
and pin files, from synthesis (36,232 cells against 34,849) to views. It
placed at 50.1% and routed at 53.4% of the core less the macros (5,457.8
um2 of cells and taps), against the plan's figure of about 55%, and the
detailed route ended without a violation after 1 h 59 min on four threads.
Its post-route stage ran before the repair above was merged, so it kept
the route as it stood. ``signoff run signoff/cme_engine_diffwtd.toml -j 4``
then passed every check but ``record``, which asks for the configuration's
first figures in ``runs/signoff.csv`` (a run with ``--record``)::

    PASS  frozen       4 of 4 items passed, 200 s
    PASS  electrical   13 of 13 items passed, 408 s
    PASS  slack        36 of 36 items passed, 409 s
    PASS  drc          3 of 3 items passed, 1127 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL cme_engine_diffwtd (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``frozen`` found 0 changes of ports, pins, pin order and outline against
the first stepping's routed engine. Setup is +45.0 ps at the slow corner,
hold +0.8 ps at the fast corner (on a filter tap register), the worst
transition 271.3 ps, the worst port register skew 31.2 ps, power 23.58 mW
(first stepping 23.33 mW) and the pair latency 135 cycles. The items are in
``runs/reports/cme_engine_diffwtd_signoff_sixth_pass.txt``.

``make diffwtd-engine`` then ran the post-route stage of 35dedf1 on it: no
net came within 10% of the transition limit, 36 hold buffers took hold to
the 8 ps margin, and every net was routed again (8,215 s on four threads,
iterations 8,392, 948, 474, 7, 1, 1 and 0, no router marker). ``signoff run
signoff/cme_engine_diffwtd.toml -j 8 --record`` on that database is the
first sign-off of the final drop::

    PASS  frozen       4 of 4 items passed, 198 s
    PASS  slack        36 of 36 items passed, 124 s
    PASS  drc          3 of 3 items passed, 737 s
    SIGNOFF PASS cme_engine_diffwtd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against the first stepping's signed-off engine:

.. list-table::
   :header-rows: 1

   * - Figure
     - first stepping
     - final drop
   * - cells at synthesis
     - 34,845
     - 36,228 (+4.0%)
   * - cell area at sign-off
     - 5,257.3 um2
     - 5,409.7 um2 (+2.9%)
   * - setup, slow corner
     - +27.8 ps
     - +46.0 ps
   * - hold, fast corner
     - +8.2 ps
     - +7.6 ps
   * - worst transition
     - 265.6 ps
     - 263.1 ps
   * - port register skew, slow corner
     - 40.1 ps
     - 30.8 ps
   * - power, typical corner
     - 23.33 mW
     - 23.58 mW
   * - pair rate and latency
     - 120 and 134 cycles
     - 120 and 135 cycles
   * - ports, pins, pin order, outline against the first stepping
     - 
     - 0 changes

The items are in
``runs/reports/cme_engine_diffwtd_signoff_sixth_pass_record.txt`` and the
figures in ``runs/signoff.csv``. The power figure is the sign-off's default
activity; the idle-over-full-load target with the mode bit on and off was
not measured for the final drop.

Top detailed route
------------------

The detailed route ran on eight threads from the trial's global routes
(``11_route.global.odb``), with the tail of the route stage (layers from
``set_routing_layers``, a report of each iteration's violations). It ended
clean after 16 iterations in 3 h 25 min (peak 26.5 GB), against the fifth
pass's top, which had not finished after five and a half hours:

.. list-table::
   :header-rows: 1

   * - Iteration
     - fifth pass (committed flow of c2e2489)
     - sixth pass
   * - first (0)
     - 17,874 (38 min)
     - 12,708 (45 min, machine shared)
   * - second (1)
     - 4,503 (75 min)
     - 2,489 (59 min)
   * - third to sixth
     - 3,957, 928, 556, 476
     - 1,891, 136, 37, 25
   * - last
     - 175 after about 5.5 h, stopped
     - 0 at the 16th

The violations were read by place from each iteration's report
(``scripts/drc_places.py``, excerpt in
``runs/reports/top_drc_places_iteration_1.txt``). After the second
iteration 2,470 of 2,489 lay in the strip, 1,766 of them between x = 200
and 300 um where the strip's cells are densest, and 1,321 within 1 um of an
M7 strap, against about a quarter if they were spread evenly between the
straps (8 um apart). From the sixth iteration on, all that was left (25,
then 4) were M3 shorts between signal wires and the supply nets at the
M2-to-M7 via stacks. The stacks are as wide as the M7 strap (0.544 um), so
under every strap the strip loses its M3 and M5 tracks, and the router
squeezes the strip's wires past the stacks' pads on M2 and M4. Placement
had put no repeater in the channels, so the channels carried almost no
violation (13 in the middle channel, 1 in a side channel).

A trial with stacks two cuts wide (``-max_columns 2`` on the M2-to-M7
connection, branch ``top-narrow-stacks``, four threads) reached the global
routes with the same timing (+7.5 ps setup, +21.2 / +5.9 ps hold after the
repairs). Its detailed route was stopped at the start to leave memory to
this build's 26 GB and run again afterwards on eight threads, for two
iterations. Its first iteration left 10,526 violations against 12,708,
with M3 shorts down from 985 to 309 and V3 cut spacing from 299 to 187, and
its second 1,639 against 2,489 (M3 shorts 100 against 559).
The trial was stopped there. Its drop at sign-off was not run, and the
stack is not in the flow.

The routed top has 508,389 um of wire (third pass 577,507 um), 86,276 um
of it on M7 (third pass 4,678 um).

Top sign-off
------------

``signoff run signoff/cme_top.toml -j 8 --record`` ran on the routed top
(its final stage, extraction, GDS and views by ``make top-gds
top-abstract`` after the databases above were taken into the build folder
under make's stamps). The top was built against the engine views of the
fourth pass (f638a92) and signed off with the views of the engine after its
post-route repair, whose pins and abstract are the same. Against the third
pass, the last whole top sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - third pass (b01f6fd)
     - sixth pass
   * - setup, slow corner
     - -57.0 ps, 147 endpoints
     - -10.9 ps, 4 of 10,208 endpoints (``cost_tag[4]_reg`` to ``u_rank.stage_1_key_q[12]_reg``)
   * - hold, fast corner
     - -9.1 ps, 18 endpoints
     - passes
   * - pins over the transition limit, slow / typical / fast
     - 343 at the slow corner, worst 496 ps
     - 81 / 34 / 10, worst 526 ps (``wire13898/A``)
   * - port register skew
     - 64.6 ps at the result data registers
     - 82.0 ps at ``fill_ready_q_reg`` (2 of 265)
   * - clock pin slew, typical corner
     - 114.9 ps, 18 of 4,209 pins
     - 104.5 ps, 1 of 4,217 pins
   * - IR drop, LVS, routing
     - pass
     - pass

The remaining misses have three causes:

- The ranking's first stage at the strip's center takes the costs of the
  outer engines from capture registers up to 180 um away (strip floorplan,
  closure finding 2).
- The repeaters at the ends of the M7 runs across the north engines (in the
  channel between the rows, ``wire13898`` at 235.7, 136.6 um, and at the
  strip's south edge) are fed from small buffers over about 125 um of M7
  and two via stacks. The slew repair on the global routes saw 3 of them
  (worst 370 ps), so its estimate of those wires is short of the
  extraction's.
- ``fill_ready_q_reg`` and the fill intake's other control registers have
  run on the free clock since 17f311b and are clocked 82 ps before the port
  registers' mean, which the flow's skew repairs do not move.

The run ended::

    PASS  drc          3 of 3 items passed, 3624 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN cme_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Hold is +1.8 ps at the fast corner (``u_dispatch.g_engine[3].hold_data[28]_reg``
to ``eng_pair_data[220]_reg``) and +14.6 ps at the slow corner. IR drop is
1.06% on VDD and 0.90% on VSS against 2%. ``levels`` passes now that the
engine does. The items are in ``runs/reports/cme_top_signoff_sixth_pass.txt``
and the figures in ``runs/signoff.csv``.

Open
----

- The top's 81 transition misses: the route stage's slew repair reads the
  M7 runs across the north engines as less than the extraction does
  (worst 370 ps on the global routes, 526 ps at sign-off on
  ``wire13898/A``). Not yet tried: a wider margin for those nets, larger
  drivers at the strip's edge, or a post-route repair of the top from its
  own extraction.
- The top's port skew at ``fill_ready_q_reg``: its free-clock leaf needs a
  delay toward the port registers' mean, which the skew repairs do not
  make for ungated registers.
- The top's setup at the ranking's first stage (strip floorplan, closure
  finding 2) and the clock slew on one pin of the fill intake's third stage.
- The final drop's top. ``make diffwtd-top-eco`` (four threads) built it to
  ``10_eco`` with the signed-off final drop engine's views: 33,966 cells,
  setup -13.6 ps at the slow corner on ``u_core_reset.stage_2_reg`` to
  ``u_cdc_config.core_request_sync_reg`` (first stepping +41.2 ps at the
  same stage), hold +31.9 / +13.9 ps. Its route stage was not run.
- The top's hold margin at the fast corner is 1.8 ps. Flat timing across
  the hierarchy (``make flat-checks``), the target checks and the
  simulations were not rerun on this pass's top.
- Which of the top's runs repeat exactly: the top's stages to the global
  routes ran on four threads and its detailed route on eight, while make
  runs every stage on eight.
