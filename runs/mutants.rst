Mutant runs
===========

Both benches were run against the sign-off command's mutants by ``make ci``
in a clean clone of commit ``0d6f9a1`` (``build/ci/engine_function`` and
``build/ci/top_function``).

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``cme_engine``
     - 28 of 30 caught (bar 85%)
     - 18 of 20 caught (bar 70%)
   * - ``cme_top``
     - 27 of 30 caught
     - 16 of 20 caught

Both pass their bars. The survivors are weaknesses of the benches and stand
here until a better test catches them. None was removed by changing the
design.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - What it changes, and why no run sees it
   * - engine
     - 2: a list-0 store gate's test enable stuck at 1
     - The gate stays open. Only power changes, and the benches do not measure power.
   * - engine
     - 22: a list-0 store gate's clock inverted
     - The entry is written half a cycle early. The value is read many cycles later, so the costs do not change. No run checks the write timing of the store.
   * - engine
     - 92: ``cost_tag`` loaded when no cost is valid
     - ``cost_tag`` changes while ``cost_valid`` is 0. The interface specification does not say that it holds, so no run checks it.
   * - engine
     - 107: ``pair_ctrl`` group counter stepping while idle
     - Changes only the counter's value while the engine is idle. It is reloaded before the next pair.
   * - top
     - 8: ``~eng_idle`` inverted in an engine's root-gate enable
     - The other terms of the enable cover every busy cycle, so the gate opens and closes on the same edges in every run.
   * - top
     - 20, 23, 102: request and acknowledge of the configuration and status crossings
     - They start transfers early or resend the configuration. At 1.1 GHz against 100 MHz every transfer still lands within the specification's ten-cycle write rule, so no result changes.
   * - top
     - 91: an engine's list-0 store entry gate enabled for every group
     - Every list-1 beat rewrites the entries that it would corrupt before they are read.
   * - top
     - 105: ``no_pair_q`` inverted in the record write of ``result_out``
     - A NO_PAIR block's record is written a few cycles earlier or later with the same contents. The benches check the records and their order, not the cycle in which they leave.
   * - top
     - 109: an engine's group counter bit stuck at 0 while idle
     - As engine survivor 107.

.. note::

   The row of top survivor 8 is wrong about the edges. With ``~eng_idle``
   inverted the root gate also opens on every edge on which the engine is
   idle, so it does not open and close on the same edges as the design's
   gate. The extra edges load nothing that an output uses, and only idle
   power changes. The argument is given under survivor 9 in Survivors of the
   current draw below.

Fourth pass
-----------

The top's RTL change at 7e21d56 (a reset register for each engine) changed
the draw. ``signoff run signoff/cme_top.toml --only
lock,design,bench,coverage,mutants`` then caught 25 of 30 mutants of the
'all' draw (83.3%, FAIL) and 16 of 20 of the control draw. The new
survivors were ``g_engine_reset[5].engine_rst_n_e_q`` stuck at 1 (engine 5
never reset) and, as before, 105 (``no_pair_q`` inverted). The bench got
three checks at 346c3d4, each seen to fail on a copy of the RTL with the
mutation and to pass on the RTL:

- ``fill_ready`` and ``cand_ready`` must rise within the specified 16 ``clk``
  cycles of the release of ``rst_n`` (the bench had allowed 16 ``clk`` plus
  12 ``ring_clk`` cycles); with engine 5 never reset, the readies wait for
  it.
- A core reset while every engine holds two initial pairs, followed by a
  new block whose result is checked; with the mutation the readies fail and
  the run then stalls.
- A NO_PAIR record may not be valid sooner than 7 cycles after its block's
  last fill beat (three broadcast stages, the engine's input and ready
  registers, the top's capture and the result register); the RTL takes 11,
  and survivor 105 took 4.

The next run caught 26 of 30 (86.7%) and 16 of 20 (80%), and passed. Of the
remaining survivors, the result data gate's ``~last_q`` stuck at 1 only
reloads ``second_q`` into the register that already holds it, and 9 is the
root-gate survivor 8 of the table above; 20, 22 and 102 are the crossing
survivors above, applied by hand to a copy and run through all 11 bench
runs without a difference at the ports.

Survivors of the current draw
-----------------------------

``signoff run signoff/cme_top.toml --only mutants`` and the same run of
``signoff/cme_engine.toml`` were repeated at commit ``1097c28``. The top caught 26 of 30
mutants of the 'all' draw and 16 of 20 of the control draw, and the engine 28
of 30 and 18 of 20, so both levels pass. Every survivor was worked through
from the RTL against the interface specification. None of them can be caught
by a test written from the specification. Eight give the same outputs as the
design under every input sequence that the specification allows, and four
move a value or a time that the specification leaves open. The benches were
therefore not changed. As a cross-check, a scratch copy of the top bench that
prints every change of the output ports was built on the sign-off's mutated
netlist, and all 11 runs gave the same port trace with each top survivor
switched on as with none. The same was done for the engine bench's 8 runs:
survivors 2, 22 and 107 gave the design's trace, and 92 differed only in
``cost_tag`` between costs.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Verdict and argument
   * - top
     - 3: ``~last_q`` stuck at 1 in the enable of ``u_result_out.u_gate_data``
     - Equivalent. The enable differs only while the second beat is on offer
       (``valid_q`` and ``last_q`` both 1). That state is entered only by
       the advance from the first beat, which loads ``data_q`` with
       ``second_q``. ``second_q`` is written only by ``record_write``, which
       needs ``record_free``, so it cannot change while a beat is on offer.
       The extra edges reload the value that ``data_q`` already holds.
   * - top
     - 9: ``~eng_idle`` inverted in ``u_engine_7.core_enable``
     - Equivalent. ``eng_idle`` is 0 only after an edge that took a pair or
       had ``pair_count`` above 0, and after such an edge ``pair_count`` is
       above 0 or ``cost_valid`` is 1, since a pair's last quarter comes
       only while the pair is counted. The root gate therefore opens on
       every edge on which the design's opens. The extra edges come only
       when the engine is idle with no fill beat, pair or cost. Then every
       valid register of the pipeline is 0, every register that keeps a
       value for later (slots, rate, records, context, source, list-0
       store, rolling buffer, SATD columns and sum, cost port, ready, idle)
       is loaded only under a strobe that is 0 or behind a leaf gate with
       that enable, and the macros see chip enable 0. The free-running data
       registers that do move are read only beside the valid that travels
       with them, so later data overwrite them before use. At
       ``PIXELS = 2`` no free-running register is read across cycles (the
       aligner's carry exists only at 3). Only idle power changes.
   * - top
     - 91: group term stuck at 1 in the enable of ``u_engine_1``'s list-0
       store entry for row 5, group 0
     - Equivalent. The entry also takes the row-5 terms of groups 3, 2 and
       1. ``pair_ctrl`` steps the groups of a row from right to left, so
       every list-0 pass writes group 0's term into the entry last. The
       list-1 pass of the same pair reads it 60 steps later, and the next
       write comes from the next pair's list-0 pass. A reset drops the pair,
       and the next pair writes all four groups before its list-1 pass.
   * - top
     - 108: ``current_group[0]`` held at 0 while ``u_engine_5.u_pair_ctrl``
       is not active
     - Equivalent. The change acts only while ``active`` is 0, and every
       start of a pair loads ``LAST_GROUP`` on the edge that sets
       ``active``. While ``active`` is 0 the group reaches only the macro
       addresses under chip enable 0, the record strobes and records, which
       are qualified by ``active``, and the group fields that travel beside
       a ``step_valid`` of 0. Those fields reach storage only through gates
       enabled by their valid, and the SATD's quarter marks reach the cost
       only with ``quarter_valid``.
   * - top
     - 109: ``write_ref`` stuck at 1 in ``u_engine_2``'s list-1 write enable
     - Equivalent at the top's ports. The list-0 beats are also written
       into the list-1 banks. ``fill_intake`` numbers every block's beats
       from 0, so the list-1 beats that follow write all 256 addresses of
       both list-1 banks (beat *b* at address *b*) before the context beat,
       and pairs are sent only after the engine's ready, which rises after
       the context. A block dropped by a reset is followed by a whole fill.
   * - top
     - 20: ``~ring_acknowledge`` stuck at 1 in ``u_cdc_config.ring_start``
     - Open, not equivalent. A transfer may start before the acknowledge of
       the last one has fallen, so a write lands up to 2 ``ring_clk``
       cycles sooner, never later. Each request still lasts at least one
       ``ring_clk`` cycle (11 ``clk`` cycles) and the held data change only
       while it is low, so every transfer is taken whole. A block whose
       context is formed inside those cycles takes the new configuration
       instead of the old, which the specification allows, since it bounds
       the transfer only by the 10-cycle write rule.
   * - top
     - 22: ``u_cdc_config.u_sync_core_request`` stage 1 stuck at 1
     - Open, not equivalent. The ring side sends the configuration again
       and again. A write then lands up to 5 ``ring_clk`` cycles
       (one handshake less a cycle) later, as in the design when a write
       meets a transfer in flight, and well inside the 10-cycle rule. A context
       formed inside that time takes the old configuration, which the
       specification allows. Idle power rises.
   * - top
     - 102: ``core_acknowledge`` stuck at 0 in ``u_cdc_status.core_start``
     - Open, not equivalent. The core restarts the status transfer before
       the acknowledge has fallen, so the held status can change while the
       ring side takes it. In zero-delay simulation the ring side still
       takes a whole value a few cycles old, so STATUS is fresher, never
       older than the specified 40 ``clk`` plus 8 ``ring_clk`` cycles at the
       specified clock ratio of 11. The hazard is a torn capture in silicon,
       which no bench run shows.
   * - engine
     - 2: the root gate's test enable stuck at 1
     - Equivalent. The gate stays open, and the extra edges are those of
       top survivor 9.
   * - engine
     - 22: a list-0 store entry's gate (row 6, group 2) on the inverted
       clock
     - Equivalent in simulation. The entry takes the same value half a
       cycle earlier, on the falling edge. It is read by the list-1 pass of
       the same pair 60 steps later and next written by the next pair's
       list-0 pass, so no read falls between the two write times.
   * - engine
     - 92: ``cost_tag`` loaded on every edge
     - Open, not equivalent. With ``cost_valid`` the tag is the same, and
       between costs it follows the next record. The interface
       specification does not say that ``cost_tag`` holds between costs,
       so the engine bench does not demand it, and the top takes the tag
       only with ``cost_valid``.
   * - engine
     - 107: ``pair_ctrl`` group counter stepping while not active
     - Equivalent, as top survivor 108.

That the crossing survivors are not equivalent was seen on the same scratch
bench with an added sweep, which is not part of the benches. After a block's
fill, a CTRL write was posted and the candidates were released a varied
number of ``clk`` cycles after its address byte. The design took the new
filters from 12 cycles on, and survivor 22 at 28 cycles at the earliest and
60 at the latest, by the phase of its repeated transfers. After a second CTRL
write behind a first, the design took the new filters from 46 cycles and
survivor 20 from 22. With STATUS read back to back through a block, survivor
102 showed BUSY changing one read earlier at both ends. Every one of these
runs passed its checks.

The three crossing survivors can be caught only by a check of the handshake
inside ``cdc_config`` and ``cdc_status`` (request never raised while the
acknowledge is high), which a bench of the ports cannot make. Engine survivor
92 needs a statement in the interface specification that ``cost_data`` and
``cost_tag`` hold from one cost to the next before the engine bench may test
it.

The whole functional set was then run on the unchanged benches, ``signoff run
signoff/cme_top.toml --only lock,design,bench,coverage,mutants`` at commit
``d8db1a7``, whose RTL and benches are those of ``1097c28``. Every check
passed, with the same draw and the same eight survivors. ``make ci`` then
passed in a clean clone of ``edf1391``, with the same figures at both levels.
The top's functional set was run once more at ``64f36b9``, after the fill
intake's control registers moved to the free clock (``17f311b``). Every check
passed. The 'all' draw and its survivors were unchanged, and the control draw
lost the ``win_store`` survivor 109 to a caught mutant and now numbers the
``current_group`` survivor 109 (108 above), which leaves 17 of 20 caught.

.. list-table::
   :header-rows: 1

   * - Run
     - Top, all modules
     - Top, control logic
     - Engine, all modules
     - Engine, control logic
   * - Before, ``1097c28``
     - 26 of 30
     - 16 of 20
     - 28 of 30
     - 18 of 20
   * - After, ``d8db1a7`` and ``make ci`` at ``edf1391``
     - 26 of 30
     - 16 of 20
     - 28 of 30
     - 18 of 20
   * - Top at ``64f36b9``
     - 26 of 30
     - 17 of 20
     - not run
     - not run

The cost port and the crossing handshakes
-----------------------------------------

The four survivors left open above were taken up again. Engine survivor 92
now fails a bench check. The three crossing survivors break the handshake
rule of their crossing, but no bench that the sign-off accepts can check
that rule, so they stay open.

The interface specification now states, in section Engine partition, that
``cost_data`` and ``cost_tag`` keep the values of the last cost until the
next one and that only an assertion of ``rst_n`` may change them in between
(``84eb040``). The design loads both only on the edge that raises
``cost_valid``, except on the first edge after the one that samples ``rst_n``
low, where a pair in its last quarter loads them without a cost. The engine bench checks
the rule in every cycle of every run from ``a8526b7`` on. It takes the values
at each cost and stops checking while a reset is pending, until the next
cost. The check was seen to fail on a scratch copy of ``cost_out`` with
mutant 92 applied by hand, in all 8 runs and with no other error::

    ERROR workload cycle 711: cost_data/cost_tag changed to 891/1 between costs, last cost 891/0

Without the stop during a reset, run reset_mid failed on the unchanged RTL
(``cost_data/cost_tag changed to 2289/4 between costs, last cost 1659/3``),
which is why the specification names the reset.

The rule of the two crossings was written from the interface specification
(section Configuration in the core) and the specification (sections
Configuration and Clocks). A sender raises its request only while the
acknowledge that it has synchronized is low. It changes its held data only
on the edge that raises the request. The ring side starts a configuration
transfer only after a write of CTRL or LAMBDA_HI, a ring reset or a request
of the core. On a scratch copy of the top bench, a checker bound into
``cdc_config`` and ``cdc_status`` held the design to this rule, with the
third part as no transfer more than 16 ``ring_clk`` edges after its last
cause. With each survivor switched on by a plusarg in a scratch copy of the
crossing, the top bench itself passed every run, as before.

.. list-table::
   :header-rows: 1

   * - Crossing RTL
     - Runs passing the bench
     - Runs breaking the rule
     - Part of the rule broken
   * - Unchanged
     - 11 of 11
     - 0 of 11
     - none
   * - Top survivor 20
     - 11 of 11
     - 11 of 11
     - configuration request raised while the acknowledge is high
   * - Top survivor 22
     - 11 of 11
     - 11 of 11
     - configuration transfers 18 to 33 edges after the last cause
   * - Top survivor 102
     - 11 of 11
     - 11 of 11
     - status request raised while the acknowledge is high

The checker cannot go into the top bench. The sign-off's bench may not
reach inside ``dut``, and the mutant check does not simulate the RTL
hierarchy. It simulates one flattened ``cme_top`` written by Yosys, with no
instance of ``cdc_config`` or ``cdc_status``, in which the only name left of
either crossing is the held-data gate ``u_cdc_config.u_gate_held.u_icg``. A
bound checker would attach to nothing there, and a hierarchical reference
would not elaborate. The sign-off's crossings check does not judge data
stability either. An assertion of the rule inside the two crossing modules
would hold the design to it in every bench run on the RTL, but the mutant
runs leave assertions out, so it would not catch these mutants. Such an
assertion is an RTL change and is not part of this record.

At the ports, the specification gives only upper bounds, and the bench
already tests each at its limit. Where a block needs the new configuration,
its fill may start from 10 ``ring_clk`` cycles after the last write frame
left the node, or from 20 after a ring reset. STATUS is read at least 48 ``clk`` plus 9
``ring_clk`` cycles after the state that it must show, against 40 plus 8.
Survivor 22 lands a write at most about 5 ``ring_clk`` cycles later than the
design (60 ``clk`` cycles in the sweep above), inside the 10-cycle rule.
Survivors 20 and 102 make a transfer sooner, for which the specification
gives no bound. No port check written from the specification can therefore
fail on them. The bench's writes between blocks wait 200 cycles after the
last fill and candidate beats, not the 64 within which the specification
has the context formed, so that bound is not tested at its limit.

Both functional sets were then run at ``a8526b7``, with ``signoff run
signoff/cme_engine.toml --only lock,design,bench,coverage,mutants -j 3`` and
the same run of ``signoff/cme_top.toml``, each into a scratch folder of its
own. Every check passed. Both draws were those of the runs before, and the
only verdict that changed is engine mutant 92, now caught. The top's runs
took 18.1 s of simulation against its 25 s and the engine's 0.24 s against
its 2 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Top, all modules
     - Top, control logic
     - Engine, all modules
     - Engine, control logic
   * - Before, top at ``64f36b9``, engine at ``1097c28``
     - 26 of 30
     - 17 of 20
     - 28 of 30
     - 18 of 20
   * - After, both at ``a8526b7``
     - 26 of 30
     - 17 of 20
     - 28 of 30
     - 19 of 20

.. list-table::
   :header-rows: 1

   * - Survivor
     - Status
   * - top 20
     - Open, not equivalent. Breaks the handshake rule, which no sign-off bench can check.
   * - top 22
     - Open, not equivalent. Sends the configuration without a cause, which no sign-off bench can check. Idle power rises.
   * - top 102
     - Open, not equivalent. Breaks the handshake rule, and in silicon the ring side can take a torn status.
   * - engine 92
     - Caught by the cost port check (run maxcost in the sign-off draw).

The final drop's bench patch applies to the changed engine bench only with
an offset, which ``make diffwtd-bench`` rejects until the patch is
regenerated.

After the STATUS mend
---------------------

The ring side of ``cdc_status`` now follows the core reset (``c2b899d``),
and the top bench has the run ``reset_status`` (``7cc8ee4``). The top's
functional set was run on the worktree of ``a6f85db``, ``signoff run
signoff/cme_top.toml --only lock,design,bench,coverage,mutants -j 4``, and
the final drop's in the same way on its patched copies. Every check passed.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Lines, branches
   * - ``cme_top``
     - 26 of 30
     - 17 of 20
     - 100%, 99.34% (299 of 301)
   * - ``cme_top``, final drop
     - 26 of 30
     - 18 of 20
     - 100%, 99.36% (312 of 314)

The draw is renumbered by the added synchronizer. The configuration
crossing's survivor 20 above is now 19 in both revisions (``~ring_acknowledge``
stuck at 1 in ``u_cdc_config.ring_start``), and 22 keeps its number. The
status crossing's survivor 102 is 102 in the first stepping and 103 in the
final drop. The other survivors are those worked through above and in the
final drop's function record: first stepping 3, 9, 91 and 109, final drop
3, 9 and 92. No survivor lies in the new synchronizer.
The engine's draw was not run again, since its RTL and bench are unchanged.
