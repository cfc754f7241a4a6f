Kanjira-CME integration notes
=============================

Kanjira-CME is delivered as one hardened block, ``cme_top``, for one AV1
encoder pipe. It contains eight copies of the hardened engine ``cme_engine``
(``u_engine_0`` to ``u_engine_7``) and is built in ASAP7 for a 1.1 GHz core
clock. You place one block in each pipe, with reference fetch on its west
side, motion search and the register ring on its north side, and mode
decision on its east side. The ports and their rules are given in the
interface specification, and the floorplan, clocking and budgets in the
specification.

The block comes in two revisions. The first stepping scores every pair with
the distance-weighted average. The final drop adds the difference-weighted
mask mode (COMPOUND_DIFFWTD), selected by one bit on the register ring. Both
revisions have the same outline, pins and supply grid, so either one fits the
same place on the chip. The first stepping is signed off at both levels.
The final drop's engine is signed off. Its top is routed, but its post-route
and hold repair stages and its sign-off have not ended, so the final drop is
not signed off (see Sign-off status).

Hand-off views
--------------

``make handoff`` copies the views of both levels from their routed builds
into ``build/handoff/cme_top/`` and ``build/handoff/cme_engine/``. If a
level's build is out of date, it runs that level's layout flow first, which
takes hours. The top's views are the ones you place. The engine's views let
you time the block flat and check its layout across the partition boundary.

The first stepping's views come from its signed-off levels. The top's were
built by ``make top-handoff`` from the signed-off top of the eighth pass
(files of a06f9bb), the same files that its sign-off read, and the engine's
from the signed-off engine of the sixth pass (run record Hand-off views,
sections Sixth pass and Eighth pass). Every written SDC of both levels
passed its check. The final drop's engine views were built by ``make
diffwtd-engine-handoff`` from its signed-off engine (run record Hand-off
views, section Ninth pass). Its top's views have not been built, because
its top has no signed-off database.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - ``cme_top``
     - ``cme_engine``
   * - GDS
     - ``cme_top.gds``, the whole block with its eight engines
     - ``cme_engine.gds``, one engine
   * - LEF
     - ``cme_top.lef``, outline, signal pins, supply pins on M9 and obstructions on every layer it uses
     - ``cme_engine.lef``, outline, signal pins on the north edge, supply pins on M6
   * - Liberty
     - ``cme_top_slow.lib``, ``cme_top_typical.lib`` and ``cme_top_fast.lib``, the SS, TT and FF corners
     - ``cme_engine_slow.lib``, ``cme_engine_typical.lib`` and ``cme_engine_fast.lib``
   * - Netlist
     - ``cme_top.v``, the routed netlist with the engines as instances of ``cme_engine``
     - ``cme_engine.v``, the routed netlist of one engine
   * - SPEF
     - ``cme_top.spef``, the top's own nets up to the engine pins, and a copy for each corner (``cme_top_slow.spef``, ``cme_top_typical.spef``, ``cme_top_fast.spef``)
     - ``cme_engine.spef``, the nets inside one engine, and a copy for each corner
   * - SDC
     - ``cme_top_func.sdc`` and ``cme_top_shift.sdc``, which read alone, and the source files in ``constraints/``
     - ``cme_engine_func.sdc`` and ``cme_engine_shift.sdc``, and the source files in ``constraints/``
   * - Database
     - ``cme_top.odb`` and ``cme_top.def``, the final routed and filled database
     - ``cme_engine.odb`` and ``cme_engine.def``
   * - Pins and outline
     - ``cme_top.pins`` and ``cme_top.outline``, the files that both revisions are built from
     - ``cme_engine.pins`` and ``cme_engine.outline``

Note the following before you use them:

* The Liberty views are timing models of the functional mode only. They
  carry the clock tree paths of the level (see Clocks) and a transition limit
  on every input pin (see Pins). The shift mode can be timed only from the
  netlist, the SPEF and the shift SDC.
* The SPEF is one extraction with the kit's single rule set, used at every
  corner. The corner files are copies of it, so wire variation between
  corners is not modelled (run record Hand-off views, section SPEF).
* The kit has no layout of the ``fakeram_256x64`` macro, so its 32 instances
  (four in each engine) are empty cells in both GDS files. You must merge the
  macro's layout, or keep it as a black box, in your own stream-out.
* The kit gives the macro one typical timing view, which the engine's SDC
  widens by 10% at every corner. Paths that touch the SRAMs are therefore
  estimates.
* The port delays of each written SDC count from the clock pin of one
  register of that level's netlist, the one nearest the mean clock arrival
  at all three corners, so the file fits only the build it came from. The
  top's func SDC counts from ``center_cost[7]_reg`` on ``clk`` and from
  ``ring_lambda[13]_reg`` on ``ring_clk``. The rule writes each file with
  ``write_sdc`` and then checks in a fresh session that it times the
  hand-off netlist exactly as the source constraints do (run record Hand-off
  views, sections Written constraints, Comparison and Eighth pass). The
  source files need the sign-off installation's ``/opt/signoff/sdc.tcl``,
  which is not among the hand-off files, and are included for their
  comments.
* The shift SDCs count the port delays of ``clk`` from an ungated register
  (``config_lambda[12]_reg`` at the top). In the shift mode
  ``test_mode`` holds the SE pin of every clock gate at 1, OpenSTA then passes
  no clock through the gates, and the hand-off sessions do not hold those
  pins at 0. Sign-off and ``make flat-checks`` count from the same registers
  as in the functional mode. With the ungated reference, the flat check read
  -24.9 ps of hold from ``fill_valid`` on the seventh pass's top at the slow
  corner, where sign-off's shift mode passed (run record Eighth pass, section
  Flat check's shift mode). Allow for this when you time scan shift with the
  hand-off SDC.
* Take the top's views and the engine's views from the same hand-off. The
  top's clock tree is sized from the engine view (see Clocks), so a top built
  against one engine does not fit another. The signed-off top was built
  against the views of the fourth pass's engine and was signed off and timed
  flat with the views of the same engine after its post-route repair, whose
  pins and abstract are unchanged (run record Sixth pass, section Top
  sign-off).

To time the block flat, link ``cme_top.v`` with ``cme_engine.v`` for all
eight instances, read the top's SPEF and then the engine's SPEF once for each
instance with its instance path. The run record Flat timing across the
hierarchy, section Setup of the flat session, gives what else a flat session
needs: the SPEF files must be read again after the SDC, and the SRAM derate
of the engine's SDC must be set by hand, because the top's SDC has none. If
you read the source SDC instead of the written one, its mean clock arrival
must be taken over the top's own registers only. In the shift mode, hold the SE pin of every clock gate at 0 before you read the
SDC, or the gated registers, the SRAMs among them, are not timed (run record
Eighth pass, section Flat check's shift mode). ``make flat-checks`` does all
of this.

Pins
----

Every signal pin of the top is on the side that faces its partner. The pin
counts are those of the routed top (run record Target checks on the final
layouts), and the budgets are the part of the cycle left to you
(specification, section Timing targets).

.. list-table::
   :header-rows: 1
   :widths: 9 40 7 17 27

   * - Side
     - Ports
     - Pins
     - Faces
     - Budget outside the block
   * - West
     - ``fill_valid``, ``fill_data[127:0]``, ``fill_last``, ``fill_ready``
     - 131
     - Reference fetch
     - 450 ps
   * - North
     - ``cand_valid``, ``cand_data[63:0]``, ``cand_last``, ``cand_ready``
     - 67
     - Motion search
     - 360 ps
   * - North
     - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``, ``ring_out_data[7:0]``
     - 18
     - Register ring
     - 4 ns on ``ring_clk``
   * - North
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``test_mode``
     - 6
     - Clock, reset and test control
     - see Clocks and Resets
   * - East
     - ``res_valid``, ``res_data[63:0]``, ``res_last``, ``res_ready``
     - 67
     - Mode decision
     - 410 ps
   * - South
     - ``scan_in[17:0]``, ``scan_out[17:0]``
     - 36
     - Test access
     - 300 ps in functional mode, 3 ns in scan shift (``constraints/cme_top.func.sdc``, ``constraints/cme_top.shift.sdc``)

The signal pins are placed on M4 on the west and east edges and on M5 on the
north and south edges. The LEF gives the position of each.

An interface's budget applies to every port of the interface in both
directions, so the ready of a stream is held to the same figure as its data.
For an input it is the time from the clock edge to the data at the pin, and
for an output the time from the pin to your capture register, setup included.
Both count from the mean clock arrival at the block's registers. The block
meets hold with 0 ps outside it at every budgeted port. Each port meets a
register inside the block within one or two gate levels. The SDC drives each
input from a ``BUFx4_ASAP7_75t_R`` and loads each output with 4 fF, and you
must keep the transition at every input within the 320 ps that the Liberty
views give each input pin (run record Second pass).

The stream handshakes, the beat layouts and the result record are given in
the interface specification, section Stream handshakes.
Blocks are processed one at a time in stream order. A block's fill can be
sent before, during or after its candidates, and the next block's fill is
accepted as the interface specification, section Window and source fill,
states.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - Functional
     - Scan shift
     - Drives
   * - ``clk``
     - 1.1 GHz (0.909 ns)
     - 100 MHz
     - The top and the clock pins of the eight engines
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - The ring node and the ring side of the two crossings

The two clocks are asynchronous, and no phase relation between them is
needed. The block's timing includes 25 ps of setup and 8 ps of hold
uncertainty on both clocks and 5% OCV (specification, section Timing
targets). Jitter and skew of your clocks beyond those figures must be covered
on your side.

Inside the block, ``clk`` reaches the eight engine clock pins and the top's
own registers. Each engine's registers lie behind its clock pin by the
engine's clock tree, which the engine's Liberty gives as its minimum and
maximum clock tree paths. The top clocks its own registers at the mean of the
engines' register arrivals and reaches that mean through a line of delay
buffers at the root of its own branch. Its flow sizes that line from the two
clock tree paths of the engine view. The first five figures below are those
of the specification, section Clock insertion at the top. They come from the
routed engine of the fourth pass, before its post-route repair, and from a
top built with that engine's views, at its post-tree repair stage
(``10_eco``). No run record gives them for the signed-off engine and top.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Engine clock tree paths, rising edge at the slow corner, routed engine of the fourth pass
     - 272.4 ps and 357.9 ps
   * - Engines' mean register arrival behind their clock pins, from those paths
     - 315.2 ps
   * - Clock at the engine pins, top at ``10_eco`` with the fourth pass's engine views
     - 263 ps to 365 ps
   * - Engines' mean register arrival from the top's ``clk`` pin, same top
     - 654 ps
   * - Delay line before the top's own registers, same top
     - 18 buffers, 448 ps from the clock port
   * - Mean register arrival behind the clock pin of the signed-off engine, slow, typical and fast corners (run record Engine sign-off, section Sixth pass, port skew lines)
     - 334.8 ps, 244.0 ps and 193.6 ps
   * - Each engine's mean register arrival against the top's, signed-off top at the slow corner (run record Eighth pass, section Own checks after the hold repair stage)
     - -27.6 ps to +27.7 ps

The port budgets count from the mean arrival at the top's registers, so
your registers at the stream ports must be clocked together with the block's
registers, not with its ``clk`` pin. Treat the ``clk`` pin as one sink whose
insertion delay is the top Liberty's clock tree path, and let your clock tree
reach it earlier than your own registers by that amount. In the signed-off
top (eighth pass, files of a06f9bb) the mean clock arrival at the registers,
from which the port budgets count, is 667.4 ps at the slow corner, 498.2 ps
at the typical corner and 402.6 ps at the fast corner on ``clk``, and
151.9 ps, 109.9 ps and 86.9 ps on ``ring_clk``. Every port register is
within 21.0 ps of it (port skew lines of the sign-off in run record Eighth
pass, section Sign-off after the hold repair stage). No run record states
the clock tree paths of the signed-off top's Liberty, so read them from the
views that you receive.

Keep both clocks running while the block is idle. The block gates its own
clocks, and a ring write made in idle reaches the core only while ``clk``
runs.

Resets
------

The block has two active-low resets, which are asserted asynchronously and
released through a synchronizer inside the block. Each must stay low for at
least its minimum length with its clock running (interface specification,
section Clocks and resets). While a reset is low, the ready and valid outputs
of its domain are held at 0, so no transfer completes from the cycle of the
assertion.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 48

   * - Reset
     - Domain
     - Minimum length
     - Outputs held at 0
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - ``fill_ready``, ``cand_ready`` and ``res_valid``
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles
     - ``ring_out_valid``, and ring input bytes are ignored

Bring the block up as follows:

#. Start ``clk`` and ``ring_clk``.
#. Hold ``rst_n`` and ``ring_rst_n`` low for at least their minimum lengths.
#. Release both, in either order.
#. Send the first ring byte on the third ``ring_clk`` edge after
   ``ring_rst_n`` rises or later, and make the first valid byte a command
   byte. Count from the first edge that follows the release by at least a
   flop's recovery time. If the release can come closer to an edge than
   that, send the first byte one edge later.
#. Program CTRL, LAMBDA_LO and LAMBDA_HI if you do not want their reset
   values. In the final drop, CTRL also selects the compound mode.
#. Start the fill and candidate streams.

``fill_ready`` and ``cand_ready`` rise within 16 ``clk`` cycles of the
release of ``rst_n`` and do not wait for the configuration. After ``rst_n``
the core requests the whole configuration from the ring side and forms no
block context until it has arrived, within 16 ``clk`` cycles plus 12
``ring_clk`` cycles of the release, provided that ``ring_clk`` runs and
``ring_rst_n`` has been released. You can therefore start both streams at
once. The CONFIG_VALID bit of STATUS shows when the core holds the
configuration. For your settings to apply to the first block, hold back its
fill until your last write is in effect by the rule in Mode bit.

Register ring
-------------

Ring nodes are addressed by hop count, and the block has no node number
parameter. A request frame whose NODE field is 0 is answered by the first
node that it reaches, and every node decrements the field of the request
frames that it passes on. You address an evaluator by its position on the
ring, counted from the ring master, so the four evaluators of the chip are
identical builds with identical views. A frame is three valid bytes, which
need not be consecutive, and the ring has no back-pressure. The frame format
is given in the interface specification, section Register ring.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 10 52

   * - Address
     - Register
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - read
     - 0x4B
     - Block identifier, the same in both revisions
   * - 0x01
     - CTRL
     - read and write
     - 0x00
     - 1:0 FILTER_X, 3:2 FILTER_Y, 4 COMPOUND_TYPE (final drop only), 7:5 read 0
   * - 0x02
     - LAMBDA_LO
     - read and write
     - 0x10
     - Low byte of lambda, staged until the next write of LAMBDA_HI
   * - 0x03
     - LAMBDA_HI
     - read and write
     - 0x00
     - High byte of lambda, which applies the staged low byte with it
   * - 0x04
     - STATUS
     - read
     -
     - 0 BUSY, 1 CONFIG_VALID, 2 FILL_ERROR, 3 CAND_ERROR, 7:4 read 0

Mode bit
~~~~~~~~

COMPOUND_TYPE selects the blend of every pair of a block: 0 for the
distance-weighted average and 1 for the difference-weighted mask. Its reset
value is 0. In the first stepping the bit is reserved, reads 0 and ignores
writes, so every block is scored with the distance-weighted average whatever
you write. In the final drop it is read and written like the rest of CTRL.
Since ID is the same in both revisions, software can tell them apart by
writing COMPOUND_TYPE as 1 and reading CTRL back.

The ring side sends the whole configuration to the core after every write of
CTRL or LAMBDA_HI. The core samples its copy when it forms a block's context
and holds it for the whole block, so the pairs of one block are never scored
with two modes. The rules below are those of the interface specification,
sections Configuration in the core and Reset of one domain alone.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Event
     - COMPOUND_TYPE in CTRL
     - Blocks scored with the new value
   * - Write of CTRL
     - The written value
     - Every block whose context is formed after the transfer. A write whose frame leaves the node at least 10 ``ring_clk`` cycles before a block's first fill beat is accepted is in effect for that block. A write made after a block's context has been formed takes effect from the next block.
   * - ``ring_rst_n`` alone
     - Returns to 0, with the filters and lambda at their reset values
     - Every block whose first fill beat is accepted at least 20 ``ring_clk`` cycles after the release. Blocks whose context was already formed keep the values that they sampled.
   * - ``rst_n`` alone
     - Keeps its value
     - Every block after the release, since the core receives the programmed configuration again before it forms the next context. You need not write it again.

To make a write apply to exactly the next block, write it during the current
block's search. While CONFIG_VALID is 1 and the previous block's record has
been sent, a block's context is formed within 64 ``clk`` cycles after its
last fill beat and its last candidate beat have been accepted. A write whose
frame enters the node after that time, and leaves it in time for the next
block by the rule in the table, is in effect from exactly the next block.

Reset of the ring alone
~~~~~~~~~~~~~~~~~~~~~~~

After ``ring_rst_n`` alone you must program again every register that you
had changed. The ring master must also meet step 4 of the bring-up, because
the node ignores the bytes of the first two edges after the release and
finds frame boundaries by counting valid bytes from its reset. The simplest
way to meet this is to reset the ring master and the ring's nodes together.
STATUS reads 0 until the first status transfer after the reset, within 8
``ring_clk`` cycles plus 40 ``clk`` cycles (interface specification, section
Register ring).

After a reset of the core alone
-------------------------------

``rst_n`` alone clears the whole core domain: the fill and candidate
framing, both candidate buffers, every engine with its pairs in flight, the
search, a result not yet sent and the sticky error flags. A block that was
partly received is dropped, and no record is sent for a block whose record
had not left the block. The ring registers, COMPOUND_TYPE included, keep
their values.

The fill carries no block identity, so the block cannot realign fill and
candidates after a reset of the core alone. The senders therefore have these
duties:

* Reference fetch and motion search must drop their open blocks when
  ``rst_n`` is asserted and start again with the first beat of one common
  block. The simplest way to meet this is to reset their stream logic from
  the same ``rst_n``.
* Mode decision must expect no record for the blocks that the reset dropped,
  and must drop a record whose second beat had not been transferred. Match
  the records that follow by their BLOCK_ID.
* No ring write is needed, since the programmed configuration is sent to the
  core again. The first block after the release is scored once CONFIG_VALID
  is 1 again.

Supply
------

The block has one supply net and one ground net, ``VDD`` and ``VSS``. Its
supply pins are the M9 straps of its grid, at a pitch of 20 um (specification,
section Power grid). Connect your grid to them. Inside, M8 and M9 carry only
power, signals use M1 to M7, and the top's M7 straps feed each engine's M6
straps at a pitch of 20 um or less for each net. Keep your signals off the
block, since it uses every layer from M1 to M9.

Static IR drop is held within 3% per rail, shared as 2% in the top and 1% in
each engine, with each SRAM taken at 3 mW (specification, section Power grid).
The drop in your grid up to the M9 pins is outside that figure.

.. list-table::
   :header-rows: 1
   :widths: 18 18 26 10 28

   * - Level
     - Supply pins
     - Fed at, in the drop analysis
     - Share
     - Measured, first stepping
   * - ``cme_top``
     - M9 straps
     - Its M9 pins
     - 2%
     - 1.08% on VDD and 0.90% on VSS (run record Eighth pass, section Sign-off after the hold repair stage)
   * - ``cme_engine``
     - M6 straps
     - The top's M7 crossings, 154 for VDD and 132 for VSS (run record Second pass)
     - 1%
     - Passes, and the run record gives no figure (run record Engine sign-off, section Sixth pass)

The final drop keeps the same grid at both levels. Its engine passes the
drop check of its sign-off (run record Sixth pass, section Final drop's
engine). The drop of its top has not been analyzed, because the top is not
routed yet.

Scan
----

The block has 18 scan chains. Chain 0 is the top's ``clk`` domain, chain 1
the top's ``ring_clk`` domain, and chain 2 + 2e + c is chain c of engine e.
Chains stay within one clock domain, and the synchronizers are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Port
     - In scan shift
     - Function
   * - ``scan_en``
     - 1
     - Shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - Bypasses the reset synchronizers, so the reset pins act directly
   * - ``clk``, ``ring_clk``
     - Running, see Clocks
     - Each on its own port
   * - ``scan_in``, ``scan_out``
     - 18 each
     - Chain inputs and outputs, on the south edge

Hold ``scan_en`` and ``test_mode`` at 0 in functional operation. Chains 2
to 17 reach the engines only while ``test_mode`` is 1, so their outputs read
0 in functional operation. In the signed-off netlists each engine chain
holds 2,568 flops, and all 18 chains shift (run record Eighth pass, section
Own checks after the hold repair stage). That record gives no count for the
top's own two chains, which held 4,203 flops together in the seventh pass's
top (run record Seventh pass, section Own checks on the repaired top). The
final drop adds flops at both levels, so its chains are longer. No run
record gives their lengths.

Revisions
---------

The final drop is the first stepping's RTL with a patch applied, built with
the same floorplan, outline and pin scripts (specification, section
Revisions). Nothing moves at the pins of either level, and the top's ports
are the same ports. Its sign-off configurations hold ports, pins, pin order
and outline to the first stepping's routed databases. The engine's check
passed with 0 changes (run record Sixth pass, section Final drop's engine).
The top's has not run, because the final drop's top has no final database
yet.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - First stepping
     - Final drop
   * - Top ports, pin positions and outline
     - As in Pins and Layout figures
     - The same
   * - Engine pin ``ctx_diffwtd``
     - Tied to 0 by a tie cell of its own for each engine (run record Second pass), and ignored by the engine
     - Driven by the top with the block's COMPOUND_TYPE in the cycle of the context beat, and registered by the engine like its other inputs
   * - CTRL bit 4
     - Reserved, reads 0
     - COMPOUND_TYPE
   * - ``pair_latency`` at the engine pins
     - 134 cycles
     - 135 cycles
   * - ``block_cycles`` of the top bench workload
     - 1,909 cycles
     - 1,918 cycles
   * - Cells at synthesis, engine and the top's own
     - 34,849 and 16,474
     - 36,232 and 16,630
   * - Layout
     - Routed to GDS and signed off at both levels
     - Engine routed to GDS and signed off, top not routed

The cycle counts come from the run record Final drop function checks, and
the cell counts from the run record Final drop synthesis. In the final drop
``ctx_diffwtd`` is a timed path from the top's broadcast stage to each
engine's port register, with the same 500 ps budget as every other engine
input (specification, section Engine port budgets). For a flat timing run
of the final drop you therefore need its own engine views, and the first
stepping's engine views cannot stand in for them.

Layout figures
--------------

The figures below are those of the first stepping. The final drop's engine
has the same outline and pins. Its top is not routed, so none of the top's
figures has been measured for the final drop.

.. list-table::
   :header-rows: 1
   :widths: 26 28 28 18

   * - Figure
     - ``cme_top``
     - ``cme_engine``
     - Run record
   * - Outline
     - 491.088 um by 291.060 um
     - 112.32 um by 122.58 um, core 110.16 um by 118.26 um
     - Second pass, with the same die areas in Top sign-off and Engine sign-off
   * - Signal pins
     - 325, each on its side
     - 246, on the north edge
     - Target checks on the final layouts
   * - Supply pin layer
     - M9 only
     - M6 only
     - Target checks on the final layouts, section Second pass
   * - Channels between engines
     - 10.092 um to 10.320 um
     -
     - Seventh pass, section Own checks on the repaired top
   * - Skew across the hierarchy, slow corner
     - Engine means within 27.7 ps of the top's and 55.3 ps of each other (limit 144.6 ps from the top's), worst register pair 104.9 ps (limit 190 ps)
     -
     - Eighth pass, section Own checks after the hold repair stage

Sign-off status
---------------

Both revisions' engines are signed off, and neither revision's top is
signed off on the present RTL. The top's ``cdc_status`` now clears the ring
side's STATUS while the core is in reset (interface specification, section
Register ring), a change to the RTL of both tops and of no engine. The
first stepping's top gave SIGNOFF PASS on the RTL before that change (files
of a06f9bb), and the project's own checks passed on it; the hand-off views
are of that top. Both engines gave SIGNOFF PASS again after each of two
rebuilds from an empty build folder, with the figures below (run records
Twelfth pass and Fifteenth pass). The last sign-off run of the first
stepping's top with the change left one item open, the clock pins'
transition (run record Thirteenth pass). That build was lost with the
machine that held it. The first stepping's top, built again from an empty
build folder with a hold stage that buffers such clock pins, gave SIGNOFF
PASS with 29 checks passed (files of acf9612), and the project's own checks
pass on it. The final drop's top is still to be routed (run record
Fifteenth pass).

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Level
     - Run
     - Result
   * - ``cme_engine``, first stepping
     - ``signoff run signoff/cme_engine.toml --record``, files of f638a92 with the post-route stage of 35dedf1 (run record Engine sign-off, section Sixth pass)
     - SIGNOFF PASS, 28 checks passed. Setup +27.8 ps at the slow corner, hold +8.2 ps at the fast corner, worst transition 265.6 ps, port skew 40.1 ps against 45.45 ps, 23.33 mW.
   * - ``cme_top``, first stepping, RTL before the STATUS change
     - ``signoff run signoff/cme_top.toml --record``, files of a06f9bb with the engine above (run record Eighth pass, section Sign-off after the hold repair stage)
     - SIGNOFF PASS, 29 checks passed. Setup +6.1 ps at the slow corner, hold +4.8 ps at the fast corner and +14.5 ps at the slow corner, no pin over 320 ps (worst 316.1 ps), clock pins up to 59.0 ps against 60 ps, port skew 21.0 ps, IR drop 1.08% on VDD and 0.90% on VSS, 193.5 mW.
   * - ``cme_top``, first stepping, with the STATUS change
     - ``signoff run signoff/cme_top.toml --record`` with the files of acf9612 on the build of 7893479 from an empty build folder, with the engine above (run record Fifteenth pass)
     - SIGNOFF PASS, 29 checks passed. Setup +5.6 ps at the slow corner, hold +5.0 ps at the fast corner, every register clock pin under 60 ps, 193.8 mW.
   * - ``cme_top``, first stepping, with the STATUS change, own checks
     - ``make sim-checks``, ``make flat-checks`` and ``make target-checks`` on the same build (run record Fifteenth pass)
     - All pass.
   * - ``cme_top``, first stepping, RTL before the STATUS change, own checks
     - ``make flat-checks``, ``make sim-checks`` and ``make target-checks``, files of a06f9bb (run record Eighth pass, section Own checks after the hold repair stage)
     - All pass. Flat timing gives setup +6.1 ps at the slow corner and hold +4.8 ps at the fast corner. Engine means are within 55.3 ps of each other, and the worst register pair is 104.9 ps apart.
   * - ``cme_engine``, final drop
     - ``signoff run signoff/cme_engine_diffwtd.toml --record`` (run record Sixth pass, section Final drop's engine)
     - SIGNOFF PASS, 29 checks passed, ``frozen`` among them with 0 changes of ports, pins, pin order and outline. Setup +46.0 ps, hold +7.6 ps.
   * - ``cme_top``, final drop
     - ``signoff run --only lock,design,bench,coverage,mutants`` at b0fed16 (run record Final drop function checks)
     - These checks pass. The top is routed (run record Tenth pass) but has no sign-off.

The following remains open:

* The final drop's top is not signed off with the STATUS change. The
  first stepping's top is, and ``make top-handoff`` writes its views from
  that build.
* The final drop's top is not signed off. Its hand-off views have not been
  built, so the top views you receive are the first stepping's. No run
  record gives the
  project's own checks on the final drop, and its idle power with
  COMPOUND_TYPE on and off has not been measured (run record Sixth pass,
  section Final drop's engine).
* ``make signoff`` has not been run from a clean checkout to its end. The
  fifteenth pass runs its stages target by target from an empty build
  folder: both engines are built and signed off, and both tops are being
  built.
* Release 1.0 has not been made.
* The hand-off shift SDC counts the port delays of ``clk`` from an ungated
  register, unlike sign-off (see Hand-off views and run record Hand-off
  views, section Eighth pass).
* The top's mutant survivors 19, 22 and 102 (103 in the final drop), in the
  ring's configuration and status crossings, stay open. They break the crossings' handshake rule,
  which no bench that sign-off accepts can check (run record Mutant runs,
  section The cost port and the crossing handshakes).
* The function checks of the final drop cannot see a mode lost in the first
  configuration transfer after ``rst_n``, because the core receives the
  configuration twice after each core reset and the second transfer restores
  it (run record Final drop function checks, section Open items).
