Kanjira-CME integration notes
=============================

Kanjira-CME is delivered as one hardened block, ``cme_top``, for one AV1
encoder pipe. It contains eight copies of the hardened engine ``cme_engine``
and is built in ASAP7 for a 1.1 GHz core clock. You place one block in each
pipe, with reference fetch on its west side, motion search and the register
ring on its north side, and mode decision on its east side. The ports and
their rules are given in the interface specification, and the floorplan,
clocking and budgets in the specification. These notes cover what you need to
place, connect, clock, reset and test the block on the chip.

Hand-off views
--------------

Both levels are handed off with the views below. The top's views are the
ones you place. The engine's views are given so that you can time the block
flat and check its layout across the partition boundary.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - ``cme_top``
     - ``cme_engine``
   * - GDS
     - Whole block, engines included
     - One engine
   * - LEF
     - Outline, pins and supply pins on M9
     - Outline, pins on the north edge, supply pins on M6
   * - Liberty
     - Timing model at each sign-off corner (SS at 0.63 V and 100 C, FF)
     - The same, as used inside the top
   * - Netlist
     - Routed netlist, engines as instances ``u_engine_0`` to ``u_engine_7``
     - Routed netlist of one engine
   * - SPEF
     - Parasitics of the top's own wires at each corner
     - Parasitics inside one engine at each corner
   * - SDC
     - ``constraints/cme_top.func.sdc`` and ``constraints/cme_top.shift.sdc``
     - ``constraints/cme_engine.func.sdc`` and ``constraints/cme_engine.shift.sdc``

The Makefile builds these views from each level's routed database. For a
flat timing run, read the top's netlist and link it, then read the top's SPEF
and each engine's SPEF with the engine's instance path.

The first stepping and the final drop share the outline and pin files, so
the two revisions are interchangeable on the chip.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Side
     - Ports
     - Faces
   * - West
     - ``fill_valid``, ``fill_data[127:0]``, ``fill_last``, ``fill_ready``
     - Reference fetch
   * - North
     - ``cand_valid``, ``cand_data[63:0]``, ``cand_last``, ``cand_ready``
     - Motion search
   * - North
     - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``, ``ring_out_data[7:0]``
     - Register ring
   * - North
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``test_mode``
     - Clock, reset and test control
   * - East
     - ``res_valid``, ``res_data[63:0]``, ``res_last``, ``res_ready``
     - Mode decision
   * - South
     - ``scan_in[17:0]``, ``scan_out[17:0]``
     - Test access

Each port meets a register inside the block within one or two gate levels.
The stream and ring handshakes are given in the interface specification,
sections Stream handshakes and Register ring.

Blocks are processed one at a time in stream order. A block's fill can be
sent before, during or after its candidates, and the next block's fill is
accepted once the current search has ended. A block is scored once its whole
fill and its whole candidate block have arrived. A block with 16 initial pairs
takes 1,909 cycles in the top bench workload, and the specification, section
Throughput and latency, derives that figure.

Supply
------

The block has one supply net and one ground net, ``VDD`` and ``VSS``. Its
supply pins are the M9 straps of its grid. Inside, M8 and M9 carry only
power, signals use M1 to M7, and the top's M7 straps feed each engine's M6
straps at a pitch of 20 um or less for each net. Connect your grid to the M9
straps, and keep chip signals off the block, since it uses every layer from
M1 to M9.

The block's static IR drop is held within 3% per rail, shared as 2% in the
top and 1% in each engine, and counted from the M9 pins. The drop in your grid
up to those pins is outside that figure. Each SRAM is taken at 3 mW in that
analysis.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Clock
     - Functional
     - Notes
   * - ``clk``
     - 1.1 GHz (0.909 ns)
     - Drives the top and the eight engines. Runs at 100 MHz in scan shift.
   * - ``ring_clk``
     - 100 MHz (10 ns)
     - Asynchronous to ``clk``, with no phase relation needed. Runs at 100 MHz in scan shift.

The block's timing targets include 25 ps of setup and 8 ps of hold
uncertainty on both clocks and 5% OCV. Jitter and skew of your clock beyond
those figures must be covered on your side. The port budgets in the specification, section Timing
targets, are the part of the cycle left to the chip. For an input it is the
time from the clock edge to the data at the pin, and for an output it is the
time from the pin to the capture register, setup included. They count from the
mean clock arrival at the block's registers, so balance the block's ``clk``
pin against the senders and receivers of its streams with the insertion delay
that the block's Liberty gives.

Keep both clocks running while the block is idle. The block gates its own
clocks, and a ring write made in idle reaches the core only while ``clk``
runs.

Reset
-----

The block has two active-low resets, ``rst_n`` for the core and
``ring_rst_n`` for the ring node. Both are asserted asynchronously and
synchronized inside. Each must stay low for at least its minimum length with
its clock running (8 ``clk`` cycles and 4 ``ring_clk`` cycles, from the
interface specification, section Clocks and resets). While a reset is low,
the block's ready and valid outputs in that domain are 0, so no transfer
completes.

Bring the block up as follows:

#. Start ``clk`` and ``ring_clk``.
#. Hold ``rst_n`` and ``ring_rst_n`` low for at least their minimum lengths.
#. Release ``ring_rst_n``, and ``rst_n`` with it or after it.
#. Program CTRL, LAMBDA_LO and LAMBDA_HI over the ring if you do not want the
   reset values.
#. Start the fill and candidate streams.

``fill_ready`` and ``cand_ready`` rise 1 to 2 ``clk`` cycles after the
synchronized release of ``rst_n``, and they do not wait for the configuration.
After ``rst_n`` the core requests the whole configuration from the ring side,
and it forms no block context until that has arrived. So you can start both
streams at once, but the core scores no block until ``ring_clk`` runs and
``ring_rst_n`` is released. The CONFIG_VALID bit of STATUS shows when the core
holds the configuration.
The interface specification, section Configuration in the core, gives how
long before a block's fill a ring write must leave the node to be certain to
apply to that block.

The fill carries no block identity, so the block cannot realign fill and
candidates after a reset of the core alone. Reference fetch and motion search
must drop their open blocks when ``rst_n`` is asserted and start again with
the first beat of one common block. The simplest way to meet this is to reset
their stream logic from the same ``rst_n``. A reset of the ring alone returns
the ring registers to their reset values, so you must program them again if
you had changed them. The node's reset synchronizer makes it ignore bytes on
the first two ``ring_clk`` edges after ``ring_rst_n`` rises, so the first byte
may come on the third edge. The node finds frame boundaries by counting valid
bytes from its reset, so the first valid byte that it takes must be a command
byte. The simplest way to meet this is to reset the ring
master and the ring's nodes together. The full rules for a reset of one domain
are in the interface specification, section Reset of one domain alone.

Ring addressing
---------------

Ring nodes are addressed by hop count, and the block has no node number
parameter. A request frame whose NODE field is 0 is answered by the first
node that it reaches, and every node decrements the field of the request
frames that it passes on. You address an evaluator by its position on the
ring, counted from the ring master, so the four evaluators of the chip are
identical builds with identical views.

Scan
----

The block has 18 scan chains. Chain 0 is the top's ``clk`` domain, chain 1
the top's ``ring_clk`` domain, and chain 2 + 2e + c is chain c of engine e.
Chains stay within one clock domain. The synchronizers are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Shift
     - Function
   * - ``scan_en``
     - 1
     - Shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - Bypasses the reset synchronizers, so the reset pins act directly
   * - ``clk``, ``ring_clk``
     - 100 MHz
     - Each on its own port
   * - ``scan_in``, ``scan_out``
     - 18 each
     - Chain inputs and outputs, south edge

Hold ``scan_en`` and ``test_mode`` at 0 in functional operation. Chains 2
to 17 reach the engines only while ``test_mode`` is 1, so their outputs read
0 in functional operation, and their pins are timed in the scan modes only.

Layout figures
--------------

The figures below come from the layout of the first stepping built from the
files of commit 925814a (run record Second pass). The block is not signed off yet,
and ``signoff/pending`` lists what is open.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``cme_top``
     - ``cme_engine``
   * - Outline
     - 491.088 um by 291.060 um
     - 112.320 um by 122.580 um
   * - ``clk`` insertion delay at the slow corner, from the timing view
     - 299.9 ps to 735.4 ps
     - 273.9 ps to 360.0 ps
   * - Supply pins
     - M9 straps
     - M6 straps

The final drop, which adds COMPOUND_DIFFWTD, is not yet delivered. In the
first stepping the CTRL bit COMPOUND_TYPE reads 0 and ignores writes.
