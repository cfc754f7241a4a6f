Eighth pass
===========

This pass repairs the sixth pass's routed top again from its routed stage
(``11_route``), with the second version of the top's post-route stage and a
new hold repair stage after it, corrects the shift mode of the flat check
and of the post-route stage, and routes the final drop's top again. Figures
come from the flow's logs and reports unless a ``signoff run`` is named.
Every run named here was started by ``make`` from main at the commit given.

Flat check's shift mode
-----------------------

The seventh pass's flat check failed hold in the shift mode (-24.9 ps at
the slow corner, -9.3 ps at the fast corner, ``fill_valid`` to the two port
registers that the post-route stage had clocked later), while sign-off's
shift mode passed hold on the same top. The two count the port budgets from
different registers. The top's SDC takes its reference register from the
clock arrivals at the top's registers as it is read (``at_mean_arrival``).
Sign-off's timing of the shift mode counted from the same registers as its
functional mode (``u_result_out.second_q[2]_reg`` at SS,
``u_search_ctrl.near_y_q[0]_reg`` at FF, read from its ``timing/shift``
tables), but the flat check's from ``config_lambda[12]_reg`` (slow) and
``u_fill_intake.count_q[9]_reg`` (fast). In the shift mode ``test_mode``
holds every clock gate's SE pin at 1, and OpenSTA passes no clock through
a gate whose SE is constant, so the flat check saw no clock at any gated
register: its mean was that of the ungated registers only, and the gated
registers, the SRAMs among them, were not timed in the shift mode at all
(the derate check sampled 287 arcs at the slow corner, against 634 now).

The flat check now holds the gates' SE pins at 0 in the shift mode before
it reads the SDC (``scripts/flat_setup.tcl``, commit 568b535), as the flow's
post-route stages already did after reading it. The top's post-route stage
held them only after reading the SDC, so its shift mode had chosen the same
wrong register; it now holds them before (same commit).

Run on the seventh pass's top (its ``final.v`` and ``final.spef``), with
``flat_timing.tcl`` started as ``make flat-checks`` starts it, in the shift
mode at each corner (the functional mode's path through the script is
unchanged, and its seventh-pass figures stand):

.. list-table::
   :header-rows: 1

   * - Shift mode
     - Reference register (clk)
     - Hold WNS
     - Setup WNS
     - Derated arcs checked
   * - slow, before
     - ``config_lambda[12]_reg``
     - -24.9 ps (2 endpoints)
     - 78.0 ps
     - 287
   * - slow, now
     - ``u_result_out.second_q[2]_reg``
     - +14.5 ps
     - 78.0 ps
     - 634
   * - fast, before
     - ``u_fill_intake.count_q[9]_reg``
     - -9.3 ps (2 endpoints)
     - 255.9 ps
     - 324
   * - fast, now
     - ``u_search_ctrl.near_y_q[0]_reg``
     - +5.7 ps
     - 255.9 ps
     - 574

Both now pass, and their hold figures equal sign-off's shift mode on the
same top (+14.5 ps at SS, +5.7 ps at FF). The engines' worst hold inside
the flat shift mode fell from 44.2 to 31.9 ps (slow) and from 16.4 to
8.2 ps (fast), since their gated registers are now timed.

Post-route stage, second version
--------------------------------

The seventh pass left two causes in the top's post-route stage
(``flow/cme_top/route_eco.tcl``): its transition repair sized
``cost_data[33]_reg`` for a slew of 318.9 ps, under the limit, and the
flop's input net from ``cost_tag[9]_reg/QN``, which lies on the worst setup
path, was routed again over 89 um instead of 63 um (setup -10.9 to
-20.3 ps); and six nets stayed on M3 because the gcells at the closed
regions' edges straddled the regions' bounds. The second version (merged
in 03aa478, with e36c5e5 and 43ba6cd):

- closes each region 1.2 um into the engines beside it, where M2 to M6 are
  blocked anyway, so that the edge gcells close;
- repairs a net that does not cross the north row only over 98% of its
  limit, and one that crosses from 90%, as before;
- drives a crossing net from an engine pin or a flop by a BUFx12f beside
  the driver, and sizes any other crossing driver to at least that drive;
- sizes a flop on a net that does not cross only when every path through
  the drivers of its input nets has 30 ps of setup slack; otherwise it puts
  the weakest buffer strong enough beside it, when its outputs have 30 ps;
- holds the clock gates' SE pins at 0 before it reads the shift mode's
  constraints (see Flat check's shift mode);
- extracts its own routed database and times it in both modes before it
  ends (``reports/12_route_eco.routed.*``).

Two starts of this version were stopped before the detailed route, each
after reading its log at the transition repair: the first left
``initial_data[5]_reg``'s 331.5 ps unrepaired (flops were never sized), and
the second sized ``cost_data[33]_reg`` again, since it judged a flop's room
by the paths into it, not through its input nets' drivers. The third is the
run below.

``make THREADS=7 top-route-eco`` (files of 43ba6cd,
run from the routed top of the sixth pass, with the final drop's route on
eight threads beside it):

- 103 nets moved to M7 across the north row (as in the seventh pass);
- 81 drivers sized (``Resized`` lines in the log), among them
  ``initial_data[5]_reg`` (SDFHx1 to SDFHx2; 331.5 ps, the paths through
  its input nets' drivers had room), and 27 nets buffered after their
  driver: 26 engine-driven crossing nets by a BUFx12f and ``_02205_`` after
  ``cost_data[33]_reg`` by a BUFx2 (318.9 ps; 10.8 ps of setup slack
  through its input nets' drivers, 143.7 ps at its outputs), so the flop
  on the worst path's net was not moved;
- the same two port registers clocked later by four clock buffers each
  (82.0 and 81.6 ps before the mean, then 14.4 and 14.7 ps) and the same
  clock pin split (``u_fill_intake.stage_3_beat_2_q[137]_reg/CLK``,
  104.5 ps at the typical corner);
- setup by sizing (5 endpoints), hold by 45 buffers;
- 81 cells added, 167 added or changed, 4,007.8 to 4,032.9 um2;
- on the global routes of the changed nets and the routed extraction of
  the rest: setup +6.4 ps at the slow corner (seventh pass +6.4 ps), hold
  +6.0 ps at the fast corner;
- 332 nets routed again; detailed route 1,481, 505, 471, 21, 16, 16, 2 and
  0 violations over nine iterations (seventh pass 2,759 to 0), 9,997 s on
  seven threads, peak 17.2 GB, 0 router markers;
- the stage's own extraction of the routed patch (``12_route_eco.routed``):
  setup +6.6 ps at the slow corner, hold +14.5 ps slow and -1.7 ps at the
  fast corner (2 endpoints, both into
  ``u_fill_intake.stage_3_beat_2_q[137]_reg``), 0 pins over the transition
  limit in either mode;
- wire: 508,919 um in all, 98,407 um on M7 (seventh pass 509,266 um).

The summary file's count of sized drivers (86) counts each engine and
buffered flop once by instance name, not each buffered net; the log's
``Resized`` and ``Buffered`` lines are the counts given above.

The hold miss is at the register whose clock pin the stage buffered
(``clock_pin_buffer15161``). Its capture clock arrives through that buffer
at 509.9 ps at the fast corner, the launch at 383.8 ps, and the path from
``u_fill_intake.stage_2_beat_q[137]_reg`` takes 117.8 ps. The stage's hold
repair, before the route, saw the buffer's output net without its wire.

Sign-off of the repaired top
----------------------------

``make THREADS=8 top-gds top-abstract`` built the final database, its
extraction, GDS and views from this stage's database (files of 43ba6cd),
and ``signoff run signoff/cme_top.toml -j 8 --record`` checked it, with the
engine's sixth-pass sign-off run linked beside its output folder for
``levels``. It ended SIGNOFF FAIL with 27 checks passed: ``electrical``
failed only because its pending row still stood while every pin met the
limit, and ``slack`` is open on the hold miss above. Excerpt in
``runs/reports/cme_top_signoff_eighth_pass_route_eco.txt``; figures in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Item
     - seventh pass
     - eighth pass, post-route stage
   * - setup, slow corner
     - -20.3 ps, 15 endpoints
     - +6.6 ps (``cost_tag[29]_reg`` to ``u_rank.stage_1_key_q[58]_reg``)
   * - hold, fast corner
     - +5.7 ps
     - -1.7 ps, 2 endpoints in both modes (open)
   * - pins over 320 ps
     - 12 / 7 / 3 (slow / typical / fast), worst 409 ps
     - none; worst ``place6621/A`` 316.3 ps at the slow corner
   * - clock pin slew, typical corner
     - 55.8 ps
     - 59.0 ps at ``u_fill_intake.stage_3_beat_2_q[137]_reg/CLK`` (limit 60)
   * - port skew, slow corner
     - 20.8 ps
     - 21.1 ps
   * - IR drop, VDD / VSS
     - 1.08% / 0.90%
     - 1.08% / 0.90%
   * - power, typical corner
     - 193.5 mW
     - 193.5 mW
   * - checks passed
     - 27, OPEN
     - 27, FAIL (electrical's stale row; slack open)

The ``cme_top:electrical`` row is removed from ``signoff/pending``, and the
``cme_top:slack`` row now names the hold miss.

``make flat-checks`` on the same top: FAIL on the same hold miss (func and
shift, fast corner, -1.7 ps on 2 endpoints); setup +6.6 ps (func, slow)
and +77.5 ps (shift, slow); hold +14.5 ps at the slow corner in both
modes; both modes now count port budgets from the same registers
(``u_cand_intake.current_pmv_q[33]_reg`` slow, ``context_data[109]_reg``
fast). Hierarchy skew passes: engine mean arrivals within 55.3 ps of each
other (-27.7 to +27.6 ps from the top's mean), worst pair 104.9 ps at the
slow corner. The flat rows of ``signoff/pending`` name the two fast-corner
hold misses; the slow functional setup row is removed.

Final drop's top
----------------

``make THREADS=8 build/cme_top_diffwtd/11_route.odb`` (files of 256d250 for
its inputs; the later commits of this pass change no input of the route
stage) ran the final drop's route stage again, beside the first stepping's
post-route stage on seven threads. Its detailed route repeated the seventh
pass's attempt exactly: 14,301, 2,972, 2,363, 213, 41, 35, 33 and 33
violations over eight iterations, 2 h 53 min, peak 15.5 GB. At the start of
its ninth iteration, the first stubborn-tiles iteration, which had grown
past 30 GB in the seventh pass, the process was stopped (SIGSTOP) so that
the first stepping's post-route stage could finish its own detailed route
without both running out of memory, and it stayed stopped through that
top's views, sign-off and hold repair stage. Since it could not finish its
last iterations (about an hour with the machine to itself) before the end
of the session, it was ended at 08:16, and the final drop's top again has
no routed database. Its next run needs the machine without another
detailed route beside it for the whole of its last hour.

Hold repair stage
-----------------

The top's new hold repair stage (``flow/cme_top/hold_eco.tcl``, d605c34 and
0c039c6) runs as ``13_hold_eco`` after the post-route stage. It reads the
post-route stage's own extraction at the slow, typical and fast corners,
repairs hold alone in both modes (to 4 ps, keeping 5 ps of setup), and
routes only the nets of the cells it adds or changes, keeping every other
wire; with no hold miss it changes nothing. The top's final stage now starts
from it, through ``flow/cme_top/final.tcl``, a copy of the shared final
script that differs only in the stage it loads, so that the shared script,
an input of the signed-off engines' final stages, stays as it is.

``make THREADS=8 top-hold-eco`` (files of 0c039c6) on the post-route
stage's database:

- 2 failing hold endpoints in each mode before (-1.7 ps at the fast corner);
- 2 hold buffers (``hold15207``, ``hold15208``, BUFx2), 4 nets routed again;
- detailed route 235, 229, ..., 0 violations over 20 iterations, 7,570 s on
  eight threads, 0 router markers. The router reads the whole routed top
  back, and its last violations moved about the M2-to-M7 via stacks at
  x = 219.5 um in the strip, as in the sixth pass's route, for eleven
  stubborn-tiles iterations before it ended clean;
- its own extraction of the result (``13_hold_eco.routed``): hold +4.8 ps
  at the fast corner and +14.5 ps at the slow corner in both modes, setup
  +6.1 ps at the slow corner, no failing hold endpoint.

Own checks after the hold repair stage
--------------------------------------

On the final database built from ``13_hold_eco`` (files of a06f9bb; no
flow file changed after it in this pass):

- ``make flat-checks``: PASS. Flat timing passes in both modes at both
  corners: setup +6.1 ps (func, slow), +77.5 ps (shift, slow); hold
  +14.5 ps (slow) and +4.8 ps (fast) in both modes. Hierarchy skew passes:
  engine mean arrivals from -27.6 to +27.7 ps of the top's mean (55.3 ps
  apart), worst pair 104.9 ps at the slow corner. Excerpt in
  ``runs/reports/flat_checks_eighth_pass.txt``. The flat rows of
  ``signoff/pending`` are removed.
- ``make sim-checks``: SIM CHECKS PASS. Both engine chains (2,568 flops
  each) and the top's 18 chains shift; no control output of either level
  is unknown after reset in Icarus.
- ``make target-checks``: PASS. Utilization, channels, pins, layers and
  SLVT pass (engine 51.95%, SLVT 0.36% of the engine's cells, 3.91% of the
  top's own, 0.65% of the whole block); idle over full-load power of the
  standard cells 13.64% at the slow corner (10.475 over 76.813 mW) and
  7.28% at the typical corner (6.439 over 88.466 mW), limit 15%.

The top's layout picture ``runs/images/cme_top_route.png`` is now this
top's routed database before fill (``make top-picture``, from
``13_hold_eco``).

Sign-off after the hold repair stage
------------------------------------

``make THREADS=8 top-gds top-abstract`` built the final database, its
extraction, GDS and views from ``13_hold_eco`` (files of a06f9bb, where the
``cme_top:slack`` row had been removed from ``signoff/pending`` before the
run, so that sign-off itself decides), and ``signoff run
signoff/cme_top.toml -j 8 --record`` checked it, with the engine's
sixth-pass sign-off run linked beside its output folder for ``levels``:
SIGNOFF PASS, 29 checks passed (not applicable: frozen, antenna, rebuilt,
faults, record), 3,708 s for its DRC. Excerpt in
``runs/reports/cme_top_signoff_eighth_pass.txt``; figures in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Item
     - seventh pass
     - eighth pass, after the hold repair stage
   * - setup, slow corner
     - -20.3 ps, 15 endpoints
     - +6.1 ps
   * - hold, fast / slow corner
     - +5.7 / +14.5 ps
     - +4.8 / +14.5 ps
   * - pins over 320 ps
     - 12 / 7 / 3, worst 409 ps
     - none; worst ``place6621/A`` 316.1 ps at the slow corner
   * - clock pin slew, typical corner
     - 55.8 ps
     - 59.0 ps (limit 60)
   * - port skew, slow corner
     - 20.8 ps
     - 21.0 ps
   * - IR drop, VDD / VSS
     - 1.08% / 0.90%
     - 1.08% / 0.90%
   * - power, typical corner
     - 193.5 mW
     - 193.5 mW
   * - wire
     - 509,266 um
     - 508,957 um
   * - checks passed
     - 27, OPEN
     - 29, PASS

Together with the engine's SIGNOFF PASS of the sixth pass, both levels of
the first stepping are signed off. This is not yet one ``make signoff``
from a clean checkout: the top was built stage by stage from the
sixth pass's routed database, and the final drop's top is not routed.

Not run in this pass: ``make top-handoff`` on this top (run afterwards, see
the run record Hand-off views, section Eighth pass), ``make signoff`` from a
clean checkout, and any run of the final drop's top past its eighth
detailed-route iteration.
