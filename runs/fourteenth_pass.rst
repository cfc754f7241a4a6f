Fourteenth pass
===============

This pass finishes the final drop's post-route stage, repairs the clock
pins that the thirteenth pass left over the limit in both tops, sizes the
final drop's top for the setup that its post-route route lost, and moves
the hold stage's detailed route into sessions of its own. Every run named
here was started by ``make``, ``signoff run`` or a scratch session at the
commit given, with the build folder of the thirteenth pass.

Final drop's post-route stage
-----------------------------

The run of ``build/cme_top_diffwtd/12_route_eco.odb`` at ``828913c`` (four
threads), which the thirteenth pass left in its third detailed route,
ended after the record's last commit, at 02:34 by the machine's clock. Its
summary (``reports/12_route_eco.summary.txt``): 111 nets moved to M7, 103
drivers resized, two port registers moved (98.6 and 98.2 ps before the mean
to 10.5 and 10.9 ps, five clock buffers each), one clock pin buffered
(``u_fill_intake.stage_3_beat_2_q[110]_reg/CLK``, 55.2 ps), 113 cells added,
470 nets routed again, three detailed routes in 14,453 s, and **948 router
markers** left. Its own extraction then read::

   func   slow     setup WNS  -21.1 ps  TNS  -50.1 ps   hold WNS  -6.2 ps
   func   fast     setup WNS  175.4 ps                  hold WNS  -8.4 ps
   shift  slow     setup WNS   51.0 ps                  hold WNS   9.5 ps

and no pin over its transition limit in either mode. Its repairs had read
+6.6 ps of setup before the route, with the nets that it routes again
timed without wires.

The markers: the third detailed route, in the same session as the two that
had stopped on ``DRT-1231``, began at 3,326 markers with 14.4 GB in use
(the first had begun at 2,318 and 3.8 GB, the second at 2,823 and 13.8 GB)
and held 948 from its sixth iteration to its 64th: 739 metal spacing on M1
and M2, 164 shorts on M2 and M3, the rest end-of-line and cut spacing, 542
of them naming VDD or VSS, most beside the root nets of the gated clocks
(``clknet_0_*``) in the middle channel. A scratch session (four threads)
that read the saved database and ran ``detailed_route`` again counted 0
markers at 10% of its first iteration, 41 at 20% and 102 at 30%, and was
stopped there. Those figures do not show whether the 948 are in the saved
wires; the hold stage below routes the final drop's top again in a new
session.

Clock pins
----------

A scratch session read each top's last routed database with its own
extraction at the typical corner (first stepping: ``final.odb`` of the
thirteenth pass's hold stage; final drop: ``12_route_eco.odb`` above) and
listed the clock pins over 50 ps with their nets, drivers and slacks
(setup and hold slack at any corner of the paths from and to each
register):

- First stepping, ``clknet_1_0__leaf_u_dispatch.g_engine[0].u_gate_capture.gated_clk``:
  a BUFx12 at (158.2, 266.9) um at 19.5 ps drives 16 loads at x = 125 to
  147 um; 11 read 53.6 to 65.8 ps. Its wire is 26.9 um of M2, 21.8 um of
  M3, 8.7 um of M4 and 2.7 um of M5 with 90 vias (in the route stage's
  database it was 35.5 um of M2 and 16.4 um of M3, 69 vias). Paths from
  these registers have 50.8 ps of setup slack or more.
- First stepping, ``leaf_wire_93_2_net``: a BUFx12 at x = 365.8 um at
  21.7 ps; ``g_engine_reset[3].engine_rst_n_e_q_reg`` 70 um east reads
  61.4 ps over 87.0 um of M2 (the route stage had 92.7 um of M4). Its
  paths have 404.8 ps of setup slack.
- Final drop, ``leaf_split_29_net``: a BUFx12 at x = 231.9 um at 35.2 ps
  drives five fill intake registers, two 67 to 73 um west and three 42 to
  46 um east, at 65.5 to 67.4 ps. The post-route stage took the driver's
  35.2 ps, over half the pins' slew, as the cause (``FLW-0141``); the
  wire's load gives that slew. Their paths have 229.7 ps of setup slack or
  more.
- Final drop, the capture net of ``u_dispatch.g_engine[5]``: 15 pins at
  40.4 to 50.0 ps, under the 54 ps that the repair aims at.

The global router takes a leaf clock net as a signal and routes it on M2
and up, so a leaf net that a repair routes again can come back lower than
the route stage put it. The hold stage now gives each leaf net with clock
pins over 54 ps (60 ps less 10%) at the typical corner a BUFx12 for each
group of those pins (pins within 20 um of the next along the longer side
of their box), on the line from the driver to the group's centre, back
from the centre by half the way for one pin, a quarter for two and so on
(``c0f44d9``). A group whose registers launch paths with under 20 ps of
setup slack, or a port register, is left with a warning.

Setup of the final drop's routed top
------------------------------------

The hold stage now reads the worst setup slack over all path groups on the
post-route stage's extraction and, when it is negative, sizes cells for
setup (``repair_timing -setup`` with buffering, buffer removal and gate
cloning off, so no new cell) before the hold repair (``c0f44d9``;
``bfa6ed8`` sorts the groups by slack, since the first run took the
asynchronous group's +710 ps as the worst and skipped the repair).

Detailed route in sessions of its own
-------------------------------------

The hold stage now writes its database after the global route and runs the
detailed route in a new session (``flow/lib/eco_route.tcl``), which saves
the stage; after a ``DRT-1231`` stop it names the cell, and the next new
session drops that cell's nets' wires before it routes (``c0f44d9``,
comment ``cef9ffe``). The post-route stage still retries in its own
session; it is not changed, because both tops' post-route databases would
then be out of date.

Hold stage runs
---------------

``make build/cme_top_diffwtd/13_hold_eco.odb`` ran at ``cef9ffe`` on four
threads. From its log, while it ran: the clock pin repair found one net,
``leaf_split_29_net``, and gave it two clock buffers, one for two pins at
(179.3, 265.8) um and one for three pins at (268.6, 265.1) um; the setup
repair took the worst setup slack from -21.1 ps to +8.5 ps on its estimate
(seven cells resized, one swapped to a faster threshold voltage); the hold
repair added three buffers. Its detailed route session counted 560, 243 and
238 markers after its first three iterations, at 20 to 35 minutes each.

The first stepping's hold stage at ``cef9ffe`` (eight threads) stopped
twice under ``make`` with heap corruption (``malloc_consolidate(): unaligned
fastbin chunk detected``, signal 6), each time right after its fourth fix of
a net across the north row and before it sized the next driver. The run of
``c0f44d9`` had passed the same point. A copy of the stage run under
``gdb`` with glibc's malloc checks, stopping after the same section, passed
with no error, so the cause was not found. The stage was then run from a
scratch folder under ``gdb``, on the same database and with the script of
``cef9ffe``: its clock pin repair put a clock buffer for 11 pins of
engine 0's capture net at (132.5, 266.4) um and one for the single pin of
``leaf_wire_93_2_net`` at (400.8, 263.4) um, and its detailed route session
reached 0 markers. Its extraction and reports had not ended when the session
stopped.

Neither run ended. The next session began on a new machine, with an empty
build folder, so the databases, logs and reports of both tops' post-route
and hold stages, and the thirteenth pass's signed-off engine builds, are
not there to read. The figures in this record were read from those logs
while the runs were going. Both revisions are being built again from a
clean checkout (run record Fifteenth pass).

Weaknesses
----------

- The heap corruption in the first stepping's hold stage is not explained.
  It was seen twice at the same point under ``make`` and not under ``gdb``.
- The post-route stage still retries its detailed route within one session
  after ``DRT-1231``, where the third attempt held 948 markers.
