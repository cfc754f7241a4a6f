Third pass
==========

The second pass left the engine with three open sign-off groups and the top
with four (run record Second pass). This pass changed the flow at both
levels and the top's RTL, built the engine again from its clock tree and the
top again from synthesis, and ran the whole sign-off on both. Figures come
from the flow's own logs in ``build/<level>/logs`` and from ``signoff run``
where named.

Engine
------

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Miss in the second pass
     - Cause
     - Fix
   * - Port skew 46.8 ps against 45.45 at the port registers
     - the tree builder balances the ungated port branch against the gated
       branches on estimated wires; the port registers were 23.0 ps after
       the mean clock arrival placed, 22.8 ps on the global routes and
       46.8 ps at sign-off
     - ``10_eco`` cuts the branch's delay chain before repair, aiming at
       25 ps once routed with the 23.8 ps shift seen in the second pass:
       one of 13 delay buffers taken out (1706672)
   * - Clock pin slew 76.6 ps at the typical corner (two registers)
     - each bank hung on a register leaf and loaded it with about 25 um of
       wire
     - each bank gets a clock buffer of its own beside its clock pin, fed
       from the net above its leaf (1706672)
   * - Transition 335.7 ps against 320 on 16 loads of one net
     - the flow's extraction took every via as a short, and no slew repair
       ran after the tree or on the global routes
     - via resistances in extraction; ``repair_design -slew_margin 10``
       after the tree and on the global routes (2 nets repaired) (1706672)
   * - Hold -7.8 ps on three scan paths into ``reset_q_reg/SI``
     - ``reset_q_reg`` is a port register, clocked 47 ps late by the port
       branch
     - the port branch fix above

The engine was built again from ``9_cts`` with the files of 1706672 (the
netlist is the same as the second pass's, byte for byte; ``make
engine-final engine-abstract engine-gds``, eight threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, slow / fast (ps)
     - Cell area (um2)
     - Utilization
   * - ``9_cts``
     - +45.0
     - -69.6 / -55.1
     - 5,115.3
     - 50.1%
   * - ``10_eco``
     - +44.3
     - +24.0 / +6.0
     - 5,249.0
     - 51.4%
   * - ``11_route``, global routes
     - +1.1
     - +27.5 / +5.2
     - 5,249.6
     - 51.4%

``10_eco`` inserted 1,124 hold buffers in the functional mode, 712 in the
port pass and one in the shift mode. Detailed routing ended with no
violations after 63 minutes. In the slow view, the setup time of
``fill_valid`` moved from -112.9 ps to -148.8 ps (36 ps more room for the
top), and those of ``pair_valid`` and ``rst_n`` by 5 and 12 ps the other
way.

The whole ``signoff run signoff/cme_engine.toml --record`` on this engine:

The verdict is OPEN with 27 checks passed, and only ``slack`` open (run
record Engine sign-off holds the tool's lines)::

    OPEN  slack        34 of 36 items passed, 799 s
            fail hold/func/FF: -0.005524 ns (at least 0), pmv[18]_reg/QN to pair_data_q[11]_reg/SI; 2 of 10676 endpoints miss, by 0.008745 ns in all [open: see signoff/pending]
    SIGNOFF OPEN cme_engine (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks and electrical groups now pass and their pending rows are gone.
Hold misses by 5.5 ps on two scan paths into ``pair_data_q[11]_reg/SI``, in
both modes: the flow repairs hold with a 6 ps margin on placement
parasitics, and the routed chain wire came out shorter. The next engine
build should take a larger hold margin; it was not rebuilt again in this
pass, since the top was being routed against these views.

Top
---

The top's RTL changed for three misses of the second pass's sign-off, each
named in the commit message of 55e0528:

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Miss in the second pass
     - Cause
     - Change
   * - Setup -182.3 ps from ``bcast_data[88]_reg`` to ``u_engine_7/fill_data[88]``
     - one register drove the fill broadcast to all eight engines, and
       the placer put it at x = 61 um, over 400 um of channel wire from the
       south-east engines
     - ``fill_intake`` holds the last stage once for each engine column
       (4 x 139 registers, kept apart in synthesis by the keep attribute)
   * - Port skew 61.2 ps at the fill capture registers
     - the capture gate's enable came from the ``fill_valid`` port, missed
       setup, and the flow delayed the gate's clock by two buffers
     - the capture gate is enabled by the ready register alone; the capture
       register is read only in the cycle after a beat is accepted
   * - ``scan_out`` in func mode -111.6 ps (engine chains of the north row)
     - the engines' chain pins are on the south edge, up to 250 um from
       the north row, and were timed against the 300 ps pin budget in the
       functional mode
     - the engines' chains pass the top only while ``test_mode`` is 1, at
       both ends; the top bench checks that their outputs read 0 otherwise

The top bench passed every run on the changed RTL, with 100% of lines and
99.3% of branches covered and mutants at 90% and 80% (27 of 30 and 16 of
20). The flow changed as well:

- Clock leaves whose registers spread over more than 45 um (width plus
  height) are split into buffered parts at the tree stage; 99 leaf buffers
  were added. One leaf of the dispatcher had spanned 100 um and slewed
  99.7 ps at the typical corner.
- The skew repairs looked the gated registers up as one list, which
  matched only the names without escaped brackets (5 of 69 behind one
  gate), so the late launches were never found on the global routes. They
  now look up one name at a time (6d8b036). On the global routes of this
  top the step took back 11 gate delay buffers before five gates and
  moved setup from -79.0 ps to -20.4 ps.
- Hold is repaired on the global routes in both modes with a 6 ps margin,
  after the launch clocks are moved; the placed repair takes 14 ps (was
  6). repair_timing stopped with EST-0104 once buffers had been taken out of
  the database; estimating the parasitics from placement once before those
  of the global routes cleared it (b01f6fd). Taking the buffers out with
  ``remove_buffers`` instead crashed in the global router.

Trials on the second pass's engine views, up to global routing, showed the
fill paths to ``u_engine_7`` at +217.6 ps there (were the worst paths), and
the engine chains' ``scan_in`` paths in func mode at -219.7 ps, which the
gate at the inputs then took out of the functional mode.

The top was built from synthesis with the engine views above (``make
top-final top-gds``, eight threads, files of b01f6fd):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, slow / fast (ps)
     - Cell area (um2)
   * - ``1_synth``
     - 
     - 
     - 16,234 cells
   * - ``8_place``
     - +43.2
     - +12.3 / -46.2
     - 3,110.9
   * - ``9_cts``
     - -89.1
     - -91.9 / -65.0
     - 3,354.6
   * - ``10_eco``
     - +0.5
     - +28.0 / +13.7
     - 3,747.1
   * - ``11_route``, global routes
     - -87.2
     - -6.6 / -18.5
     - 
   * - after slew repair
     - -79.0
     - -6.6 / -18.5
     - 
   * - after the launch clocks moved
     - -20.4
     - -6.6 / -18.5
     - 
   * - after hold repair
     - -20.4
     - +23.9 / +5.9
     - 3,967.0

Global routing ended with no overflow (M2 20.2%, M4 26.7%, M7 3.6%). The
worst setup paths left on the global routes end at ``u_rank.stage_1_key_q``
(-20.4 ps). ``10_eco`` delayed the clock of ``u_result_out.u_gate_data``
by three buffers for its enable, which comes from the ``res_ready`` port.

Detailed routing started at 16:51 with 13,967 violations after its first
iteration (33 minutes) and came down to 2,755, 2,226, 276, 52, 38, 35 and
35. The first stubborn-tile iteration took 50 minutes at up to 32 GB and left
3 violations, and the next guide-tile iteration left 3 as well. Later
stubborn-tile iterations took one to three minutes each and came down to 2
and then, from the 21st iteration, 1 violation. Detailed routing reached 0
violations at its 32nd iteration (about 3 h 40 min in all), and the final
stage, extraction and GDS followed.

The whole sign-off ran next, in a checkout of b01f6fd so that the RTL, bench
and configuration it read are those this top was built from (``signoff run
signoff/cme_top.toml --record -j 10``, 58 minutes, run record Top sign-off).
It ended OPEN with 24 checks passed, and ``slack``, ``clocks``,
``electrical`` and ``levels`` open::

    OPEN  electrical   7 of 13 items passed, 590 s
            fail slew/func/SS: 343 pins over; worst wire7729/A 0.4964 ns (at most 0.32), u_engine_5/fill_data[56] 0.4905 ns (at most 0.32)
    OPEN  slack        34 of 39 items passed, 594 s
            fail output_setup/func/SS: -0.024045 ns (at least 0), rst_n to res_valid; 1 of 79 endpoints miss, by 0.02405 ns in all
            fail setup/func/SS: -0.057025 ns (at least 0), u_cand_intake.rst_n_reg/QN to u_engine_7/rst_n; 147 of 10194 endpoints miss, by 2.696 ns in all
            fail hold/func/FF: -0.009134 ns (at least 0), u_result_out.second_q[63]_reg/QN to res_data[63]_reg/D; 18 of 10187 endpoints miss, by 0.05895 ns in all
    OPEN  clocks       11 of 16 items passed, 822 s
            fail port_skew/func/SS/clk: 0.064567 ns (at most 0.04545), res_data[18]_reg/CLK at 0.7489, mean 0.6844; 64 of 265 port registers over
            fail slew/func/TT: 114.94 ps (at most 60), cost_tag[22]_reg/CLK; 18 of 4209 pins over
    PASS  drc          3 of 3 items passed, 3488 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN cme_top (not signed off): 24 passed; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, goals, faults, record

Against the second pass's sign-off: setup -57.0 ps (was -182.3 ps), hold
-9.1 ps (was -7.2 ps), port skew 64.6 ps now at the result data registers
(was 61.2 ps at the fill capture registers), clock pin slew 114.9 ps on 18
pins (was 99.7 ps on 20), 343 pins over the transition limit (was 145).
The shift mode gives the same misses. DRC, LVS, IR drop (1.10% on VDD,
0.97% on VSS), equivalence, crossings and the bench on the final netlist
pass.

Each miss was traced to its cause in the routed database:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Miss
     - Cause
     - Change for the next build
   * - Setup -57.0 ps into ``u_engine_7/rst_n`` (flat: -100.5 ps to
       ``u_engine_7/reset_q_reg``)
     - synthesis reduced the engines' reset vector to one bit and merged it
       with ``unit_rst_n``, so one register (named ``u_cand_intake.rst_n_reg``)
       drove all eight engines and the units, through six hold buffers
     - a register for each engine and one for the units, kept apart in
       synthesis (7e21d56)
   * - Fill inputs -37.9 ps into ``u_fill_intake.capture_data_q``, and hold
       -9.1 ps at the result outputs
     - the flow reads the port budgets from the register nearest the mean
       clock arrival when the SDC is read; the skew repairs then moved that
       register's clock 51 ps earlier at the fast corner
       (``eng_pair_data[209]_reg``, 438.5 ps at ``10_eco``, 387.8 ps routed),
       so the flow put up to 14 hold buffers on each fill input that
       sign-off, counting from the new mean, read 100 ps clear of hold, and
       saw the output holds 51 ps easier than sign-off did
     - the SDC is read again after each skew repair (a2f4459)
   * - Port skew 64.6 ps at the result data registers
     - ``10_eco`` delayed the result data gate by three buffers for its
       enable, which came from ``res_ready``
     - the enable no longer takes ``res_ready`` (c7bd991), and the skew
       repairs leave gates of port registers alone (a2f4459)
   * - Clock slew 114.9 ps at ``cost_tag[22]_reg/CLK``
     - the tree stage put the leaf's buffer 37 um east of its 16 registers,
       which spread over only 34 um, so the leaf was not split
     - the split counts the leaf's buffer in the span (a2f4459)
   * - 343 pins over 320 ps
     - nets of about 250 um from the strip to the south row, driven from
       one end (``scan_en``'s branch, 248 um to ``wire7729``)
     - repeaters at most every 100 um in the slew repairs (a2f4459)
   * - ``rst_n`` to ``res_valid`` -24.0 ps
     - 285 um from the north-edge ``rst_n`` pin to the east-edge
       ``res_valid`` pin with a ``NOR2x1`` driving 70 um
     - the repeaters above; not yet seen to close

The project's own checks ran on the same netlists and databases:

- ``make flat-checks`` (checkout of b01f6fd): FAIL. Flat timing in func
  mode -100.5 ps setup at the slow corner (148 endpoints, the engine reset
  above) and -9.1 ps hold at the fast corner (34 endpoints); shift mode
  -24.0 ps (``rst_n`` to ``res_valid``) at the slow corner, and the fast
  corner passes. Skew across the hierarchy passes: engine means within
  38.7 ps of the top's at the slow corner (limit 144.6), worst pair
  149.3 ps (limit 190).
- ``make sim-checks`` (checkout of b01f6fd): the engine's scan shift and both
  four-state reset checks pass; the top's scan shift FAILED in its trace, at
  the first gate of each engine chain, since the script followed chains
  only through buffers and inverters and the top now gates the engine
  chains with ``test_mode`` (55e0528). The script follows such gates since
  15ba200; run from that commit on the same netlists, all 18 top chains
  shift (4,195 scan flops of the top's own and 16 engine chains of 2,568
  flops, 690 s). A copy with one gate's ``test_mode`` input tied to 0
  fails on that chain's trace.
- ``make target-checks`` (checkout of b01f6fd): PASS. Engine utilization
  51.37% of the core less the macros; channels 10.092 to 10.320 um; every
  pin on its planned side; orientation and layers as planned. SLVT share
  0.36% in the engine, 0.48% in the top's own cells, 0.37% in all. Idle
  over full-load standard-cell power 13.26% at the slow corner and 7.14% at
  the typical corner (limit 15%).

Changes made after this top was started, for its next build:

- The result data gate of ``result_out`` no longer takes ``res_ready`` in
  its enable; the beat is held by a select (c7bd991). The second pass's
  sign-off read the enable 22.3 ps short of the gate's setup, and this
  top's ``10_eco`` delayed that gate's clock by three buffers for it,
  which moves the result port registers off the mean clock arrival. The
  top bench, coverage (100% of lines) and mutants (pass) ran on the change.
  The mutants check listed one new survivor, ``~last_q`` stuck at 1 in
  that enable, which only clocks the data register on the last beat with
  the value it already holds.
- The engine repairs hold with a 14 ps margin (f638a92).

The changes listed in the table above for the next build, and the engine's
14 ps hold margin, went into the fourth pass (run record Fourth pass).

Open after this pass:

- Engine hold -5.5 ps on two scan paths.
- The top's four open sign-off groups and the flat timing, with causes and
  changes in the table above.
- The top's detailed routing of this floorplan took over three hours in
  this pass (two hours in the second), most of it in stubborn-tile
  iterations with few violations.
