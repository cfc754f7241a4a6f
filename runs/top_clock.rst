Top clock tree
==============

The top's registers must be clocked together with the engines' registers,
which lie behind each engine's clock pin by the insertion delay in its view
(309.1 to 374.7 ps at the slow corner in the views from the engine's
``10_eco`` stage). These trials ran in scratch folders from a placed top of
commit dfdc960 with those views, four threads each. Latencies are the
placement estimate at the slow corner with clock wires on M5.

First design
------------

The stock builder, with the engines on the clock net, put the top's 53 clock
gates on one macro tree with the engines and clocked the top's registers 820
to 1,070 ps after the edge (previous record of the top's clock stage). The
clock stage now takes the engines off the net, builds the register trees,
builds a buffered engine branch along the strip north of the array, and adds
delay to whichever side is earlier.

With the builder's own latency balancing, the top's register groups (one
group for each first clock gate upstream) spread from 434.6 to 795.8 ps.
The gates of the dispatch unit sit by the engines and their gated subtrees
had 60 to 100 ps wires, which the builder did not see. The path from the
reset synchronizer to the gates' SE pins missed setup by 513 ps, which led to
the RTL change in dfdc960.

Changes and result
------------------

=================================================  ==================  ==================
Tree                                               Groups, slow (ps)   Spread (ps)
=================================================  ==================  ==================
stock options                                      434.6 to 795.8      361
``-repair_clock_nets``                             529.2 to 662.5      133
``-repair_clock_nets``, then gate clock padding    546.5 to 675.5      129 (group means 556 to 631)
=================================================  ==================  ==================

``-delay_buffer_derate 0`` gave the same tree as ``-repair_clock_nets``
alone. The padding step measures each gate group and adds buffers in front of
the earlier gates' clock pins, three rounds. Within a group the dispatch
unit's per-engine gates still spread by about 90 ps, since each engine's gate
sits by that engine.

After the post-tree repair (``flow/cme_top/eco.tcl`` with ``repair_design``
added and clock wires estimated on M5 as in the tree stage), the trial top
had a setup WNS of -49.6 ps at one endpoint (the fill port's clock gate
enable, ``u_fill_intake.u_gate_capture.u_icg/ENA``) and met hold at both
corners, with 2,635 hold buffers in the functional mode and 719 in the shift
mode. Before the estimate was moved to M5, the same repair stopped at the
buffer limit (RSZ-0060) with 1,229 hold misses, because the platform's
average clock wire made the long branches about three times slower than the
tree stage had balanced them.

Global route
------------

A trial global route had no overflow on any layer, but timing from the
global routes read -1,635.6 ps of setup and -687.2 ps of hold. The wire from
the clock port to the root of the register trees was bare and took 345 ps,
and the fill bus reached the south row of engines with a 3.8 ns slew once
its routes turned through the channels. The clock stage now buffers each
far root's wire every 100 um, and the top's routing script repairs design
rules, setup and hold from the global routes before detailed routing.

Synthesis of dfdc960 keeps one of the two reset flops of that change,
``gate_reset_q_reg``, and derives the units' reset from it through an
inverter, since the second flop is its exact inverse. The gates' test
enables and the units' resets therefore still share a driver. The paths to
the gates' SE pins met setup after the post-tree repair of the trial top.

Full run
--------

``make top-gds`` at 2adb00f (views of the final engine, THREADS = 8) gave
gate groups of 502.7 to 623.7 ps after padding and a clock offset of
+11.1 ps between the top's and the engines' mean register arrival after
three delay buffers. The post-tree repair left a setup WNS of -50.6 ps at
the slow corner and met hold at both corners. The global route had no
overflow on any layer (M2 22.1%, M4 25.9% of capacity), and read -598.8 ps
of setup and -193.8 ps of hold; after ``repair_design`` on the global
routes (351 buffers on 247 nets) it read -404.8 ps and -197.6 ps.
