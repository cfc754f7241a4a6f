Hand-off views
==============

``make handoff`` now fills ``build/handoff/<level>/`` of each level with
the files below. The SDC of each mode is no longer a copy of the source
constraints, which source ``/opt/signoff/sdc.tcl`` of the sign-off
installation and so read nowhere else. ``flow/lib/handoff_sdc.tcl`` writes
it with ``write_sdc -no_timestamp`` from a session that reads the source
SDC, and a second, fresh session must then time the hand-off netlist with
the written file exactly as the first one did with the source.

==========================================================  =============================================
File                                                        Contents
==========================================================  =============================================
``<level>.gds``                                             layout, SRAMs as empty cells (as before)
``<level>.lef``                                             abstract (as before)
``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``       timing views, functional mode (as before)
``<level>.v``                                               final netlist (as before)
``<level>.spef``                                            the one extraction (as before)
``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``    copies of ``<level>.spef`` (see SPEF below)
``<level>_func.sdc``, ``<level>_shift.sdc``                 written constraints, read without other files
``constraints/``                                            the source SDC files with their comments
``<level>.odb``, ``<level>.def``                            final routed and filled database
``<level>.pins``, ``<level>.outline``                       the level's files from ``floorplan/``
==========================================================  =============================================

Run
---

The rule ran for the engine only. The top's final files in the build
folder belong to an older engine and a top run was in progress there. The
engine was the fourth pass's (files of f638a92), the same ``final.odb`` that
its sign-off run read. Its final files and views were copied to a scratch
build folder, and make ran from a work tree of this branch with every
prerequisite of the stamp marked old, so that no stage could run::

   make BUILD=<scratch>/build THREADS=2 -o <engine>/final.gds -o <engine>/views/cme_engine.lef \
     -o <engine>/final.v -o <engine>/final.def -o <engine>/final.spef -o <engine>/final.odb engine-handoff

::

   Port delays of clk count from pmv[39]_reg/CLK
   5829 of 128298 pins lie on no timed path
   PASS: .../cme_engine_func.sdc times cme_engine exactly as func mode's source constraints do (128560 figures)
   Port delays of clk count from pair_valid_q_reg/CLK
   121870 of 128298 pins lie on no timed path
   PASS: .../cme_engine_shift.sdc times cme_engine exactly as shift mode's source constraints do (128560 figures)

The four sessions took 7 min 42 s with two threads. The hand-off folder of
the engine holds 425 MB, of which the four SPEF files are 223 MB.

Written constraints
-------------------

Both sessions load the slow, typical and fast Liberty, read the hand-off
netlist and LEF (the engine's views for the top) and each corner's
hand-off SPEF. The source SDC is read with the tree taken as built, between
two reads of the SPEF, as sign-off does. Its ``at_mean_arrival`` then picks
the register nearest the mean clock arrival at all three corners, and the
written file names that register's clock pin on every port delay.

===============================  ===============================  ===============================
Command                          ``cme_engine_func.sdc``          ``cme_engine_shift.sdc``
===============================  ===============================  ===============================
``create_clock``                 clk, 909 ps                      clk, 10,000 ps
``set_case_analysis``            scan_en 0, test_mode 0           scan_en 1, test_mode 1
``-reference_pin``               ``pmv[39]_reg/CLK``              ``pair_valid_q_reg/CLK``
``set_input_delay``              426 (213 ports, -min and -max)   426
``set_output_delay``             60                               60
``set_driving_cell``             216, every input with clk        216
``set_load``                     30, 4 fF                         30
``set_timing_derate``            8                                8
===============================  ===============================  ===============================

Each file also sets the clock uncertainty (25 ps setup, 8 ps hold) and
``set_propagated_clock``. Values are in ps and fF without ``set_units``, as
in the source, so they take the kit's Liberty units. The cell and net
derates of 0.95 and 1.05 are written as one ``set_timing_derate -early``
and one ``-late``. The SRAM's derate of 0.90 and 1.10 is written three
times, once for each corner's copy of the ``fakeram_256x64`` library. The
written files carry none of the source's comments.

Comparison
----------

The check session reads the written file with ``source`` refused, fails on
any warning while reading it, and fails if the sign-off's clock arrival
procedures were loaded. Both sessions then record the clocks, every case
value on a port or pin, the count of constant pins, the worst slack and
TNS for setup and hold at each corner, and the worst setup and hold slack
through every port and every pin over the corners. The check fails on any
figure that differs. For both modes the two figure files (128,560 lines)
and the worst path reports of each corner were byte-identical.

=========  =========  ==============  ===============  ==============  ===============
Mode       Corner     Setup, source   Setup, written   Hold, source    Hold, written
=========  =========  ==============  ===============  ==============  ===============
func       slow       22.07           22.07            15.38           15.38
func       typical    173.39          173.39           6.94            6.94
func       fast       227.88          227.88           -1.31           -1.31
shift      slow       5789.91         5789.91          44.06           44.06
shift      typical    5848.18         5848.18          25.56           25.56
shift      fast       5879.73         5879.73          16.35           16.35
=========  =========  ==============  ===============  ==============  ===============

Slack in ps. One clock and two case values in each mode in both files.

Sign-off reads the source SDC in one session for each corner, where
``at_mean_arrival`` picks a register for that corner alone. Read the same
way, the source func SDC picked the same registers as sign-off's effective
constraints (``u_satd_4x4.butterfly[2][13]_reg``, ``butterfly[3][29]_reg``
and ``u_interp_h.term[0][5]_reg``) and gave sign-off's slacks as sign-off
rounds them (0.001 ps). The written func SDC, read the same way, differs
only in setup at two corners:

=========  =======================  =======================  ==============
Corner     Setup, source alone      Setup, written alone     Hold, both
=========  =======================  =======================  ==============
slow       22.07                    22.07                    15.38
typical    173.79                   173.39                   6.94
fast       228.47                   227.88                   -1.31
=========  =======================  =======================  ==============

``pmv[39]_reg/CLK`` arrives within 0.07 ps of the mean of all registers at
every corner, and the port paths move by up to 0.6 ps.

Shift mode
----------

In shift mode ``test_mode`` holds the SE pin of every ``ICGx1`` at 1, and
OpenSTA then passes no clock through the gates (see ``signoff help
closing``, asap7). The registers behind them are unclocked in these
sessions, so 121,870 of 128,298 pins and 238 of 246 ports lie on no timed
path. The source SDC's mean arrival is then taken over the ungated
registers only, and both the source and the written shift SDC count from
``pair_valid_q_reg/CLK``. Measured in func mode over all registers, that
pin arrives 24.9 ps (slow), 21.4 ps (typical) and 19.5 ps (fast) after the
mean. Sign-off times the gated registers and took the same registers as
in func mode for reference. Its shift slacks are therefore
different (setup 5743.77, 5817.53 and 5859.35 ps, hold 15.38, 6.94 and
-1.31 ps).

The shift comparison therefore covers only the ungated part of the engine.
A trial that held every gate's SE pin at 0 after reading the written shift
SDC left 5,887 pins untimed. That timing is not sign-off's (its worst
shift hold at the slow corner read -27.9 ps against sign-off's 15.38 ps),
so it was not added to the check.

SPEF
----

The kit's ``rcx_patterns.rules`` holds one model (``DensityRate 1 0`` and a
single ``DensityModel 0``). Extraction with ``-ext_model_index 1`` stopped
with ``RCX-0223 Cannot find model index 1`` and wrote nothing. The flow's
``final.spef`` of this engine equals sign-off's ``parasitics/SS.spef`` but
for the ``*DATE`` line, and sign-off's ``SS.spef``, ``TT.spef`` and
``FF.spef`` are byte-identical. Sign-off's extraction loads no Liberty, so
the slow corner that ``flow/lib/extract.tcl`` loads does not change the
result. There is one nominal RC extraction, and sign-off times SS, TT and
FF with it. The corner SPEF files are copies of it on that ground. There is
no maximum or minimum RC model for ASAP7, so wire variation between
corners is not modelled in any of them.

Checks seen to fail
-------------------

The check step ran on bad inputs with the func figures of the good run.
Each session exited with status 1. In the make rule such a failure stops
the build and removes the written file.

==============================================================  ==========================================================================
Input                                                           Result
==============================================================  ==========================================================================
written func SDC without ``set_load`` on ``cost_valid``         FAIL, the port and 8 pins on its path (199.49/76.09 to 212.11/70.57 ps)
written func SDC without ``set_case_analysis 0`` on scan_en     FAIL, the case value, 5,353 constant pins to 0, scan_en's slack
written func SDC without the SRAM's ``-late 1.10`` (3 copies)   FAIL, 1,163 pins on SRAM read paths, up to 10.9 ps more setup slack
source ``constraints/cme_engine.func.sdc``                      FAIL, FLW-0140, it sources ``cme_engine.common.sdc``
==============================================================  ==========================================================================

No worst slack changed in the first three cases. An earlier version of the
check, which compared only the worst slack of ports and endpoints, passed
the file without the SRAM derate, because no endpoint's worst path runs
through an SRAM. The check now compares every pin. A change that moves no
path that is the worst through some pin still passes.

Open
----

  ``write_sdc`` was seen to write ``set_max_delay -ignore_clock_latency``
  and ``set_false_path -hold`` between ports and clocks on a trial file.
* Each written SDC names a register pin of its netlist and fits only the
  build it came from.
* The shift SDC's reference register is chosen among ungated registers
  only (see Shift mode). Taking it from all registers needs a change to
  the constraints or the flow.
* ``make ci`` does not run the rule, since it needs routed levels.

Sixth pass
----------

``make engine-handoff`` and ``make top-handoff`` (four threads) ran on the
sixth pass's levels: the engine after its post-route repair (signed off)
and the routed top (sign-off OPEN, run record Sixth pass). Both written
SDCs of each level passed their check in a fresh session::

    PASS: .../cme_engine_func.sdc times cme_engine exactly as func mode's source constraints do (128572 figures)
    PASS: .../cme_engine_shift.sdc times cme_engine exactly as shift mode's source constraints do (128572 figures)
    PASS: .../cme_top_func.sdc times cme_top exactly as func mode's source constraints do (82091 figures)
    PASS: .../cme_top_shift.sdc times cme_top exactly as shift mode's source constraints do (82091 figures)

The top's func SDC counts its port delays from ``center_cost[7]_reg`` on
``clk`` and ``ring_lambda[13]_reg`` on ``ring_clk``. The top's sessions read
the engine's views from the engine's build folder, the same files as the
engine's hand-off copy. The final drop's rules (``make diffwtd-handoff``)
were not run.


Seventh pass
------------

``make top-handoff`` (four threads) ran again on the top after its
post-route stage (sign-off OPEN, run record Seventh pass). Both written
SDCs passed their check in a fresh session::

    PASS: .../cme_top_func.sdc times cme_top exactly as func mode's source constraints do (82199 figures)
    PASS: .../cme_top_shift.sdc times cme_top exactly as shift mode's source constraints do (82199 figures)

The engine's hand-off views are those of the sixth pass, since the engine
did not change. The final drop's rules were not run, since its top has no
routed database.


Eighth pass
-----------

``make THREADS=4 top-handoff`` ran on the signed-off top of the eighth pass
(the hold repair stage's top, files of a06f9bb, the same ``final.gds``,
``final.v``, ``final.spef`` and views that its sign-off run read; run record
Eighth pass) at 98596d0, whose flow files are those of a06f9bb. The four
sessions took 8 min. Both written SDCs passed their check in a fresh
session::

    Port delays of clk count from center_cost[7]_reg/CLK
    Port delays of ring_clk count from ring_lambda[13]_reg/CLK
    5440 of 81915 pins lie on no timed path
    PASS: .../cme_top_func.sdc times cme_top exactly as func mode's source constraints do (82257 figures)
    Port delays of ring_clk count from u_cdc_config.ring_pending_q_reg/CLK
    Port delays of clk count from config_lambda[12]_reg/CLK
    73889 of 81915 pins lie on no timed path
    PASS: .../cme_top_shift.sdc times cme_top exactly as shift mode's source constraints do (82257 figures)

The top's hand-off folder (662 MB) now holds the signed-off top. The
engine's hand-off views are still those of the sixth pass, built from the
signed-off engine, which has not changed; ``make engine-handoff`` found
nothing to do. The shift SDC still counts ``clk``'s port delays from an
ungated register (``config_lambda[12]_reg``), since the hand-off sessions
read the shift SDC without holding the clock gates' SE pins at 0, unlike
``make flat-checks`` since the eighth pass (see Shift mode and Open above).
The final drop's rules were not run: its top has no routed database.


Ninth pass
----------

``make THREADS=4 diffwtd-engine-handoff`` ran at a86029d on the final
drop's signed-off engine (run record Sixth pass, section Final drop's
engine). The four sessions took 9 min. Both written SDCs passed their check
in a fresh session::

    Port delays of clk count from u_interp_v.g_lane[0].g_tap[7].u_tap.data[10]_reg/CLK
    5937 of 132796 pins lie on no timed path
    PASS: .../cme_engine_func.sdc times cme_engine exactly as func mode's source constraints do (133058 figures)
    Port delays of clk count from fill_valid_q_reg/CLK
    126217 of 132796 pins lie on no timed path
    PASS: .../cme_engine_shift.sdc times cme_engine exactly as shift mode's source constraints do (133058 figures)

The final drop top's rule was not run, since that top has no routed
database from the current flow.
