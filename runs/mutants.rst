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

