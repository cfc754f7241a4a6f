Kanjira-CME specification
=========================

Kanjira-CME finds the best compound motion-vector pair for each 8x8 luma
block of one AV1 encoder pipe. It sits between single-reference motion search
and mode decision. Reference fetch sends it both 64x64 reference windows and
the source block, and motion search sends it up to four list-0 and four list-1
candidate vectors. The block pairs the candidates, scores each pair, refines
the best one by a joint re-search from full-pel down to eighth-pel and hands
one result record to mode decision. Its configuration and status are reached
over the chip's byte-wide register ring.

The block is built in ASAP7 for a 1.1 GHz core clock. It is one top level
with eight copies of one hardened engine partition. An engine scores one
vector pair at a time, and the top holds the interfaces, the pairing, the
ranking and the search. The ports, fields, registers, arithmetic and search
rules are given in the interface specification, and you should read it first.
This document describes how the block is built to meet it.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level and module
     - ``cme_top``
   * - Engine partition and module
     - ``cme_engine``, instances ``u_engine_0`` to ``u_engine_7``
   * - Core clock
     - ``clk``, 0.909 ns
   * - Ring clock
     - ``ring_clk``, 10 ns, asynchronous to ``clk``
   * - Resets
     - ``rst_n`` (core) and ``ring_rst_n`` (ring), active low, asserted asynchronously
   * - Timing modes
     - ``func`` and ``shift``
   * - Test ports
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - Engine sizing parameter
     - ``PIXELS``, interpolated pixels per cycle, 1 to 3, default 2
   * - Sign-off configurations
     - ``signoff/cme_engine.toml`` and ``signoff/cme_top.toml``

The top instantiates its engines with no parameter override, so if you
change ``PIXELS`` you change it in ``cme_engine`` itself. In ``func`` both
``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and both clocks run at 10 ns on
their own ports.

Engine
------

Pipeline
~~~~~~~~

An engine runs a pair through thirteen stages, E0 to E12. Each stage is one
register stage at the core clock.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Stage
     - Unit
     - Work
   * - E0
     - ``pair_ctrl``
     - Sequencer state of the pair in its slot. The row and word addresses go from this state straight to the macro pins, and the vector rate is formed beside it.
   * - E1
     - ``win_align``
     - SRAM read, the aligner of each reference and the reference select
   * - E2
     - ``interp_h``
     - Tap products of the horizontal 8-tap filter on ``PIXELS`` lanes
   * - E3
     - ``interp_h``
     - Sum and rounding of the products into the rolling buffer
   * - E4
     - ``interp_v``
     - Read of the rolling buffer
   * - E5
     - ``interp_v``
     - Tap products of the vertical 8-tap filter
   * - E6
     - ``interp_v`` and ``comp_blend``
     - Final vertical sum, with the list-0 store and the source read beside it
   * - E7
     - ``comp_blend``
     - Blend, clip and residual
   * - E8
     - ``satd_4x4``
     - Column accumulation of the vertical transform as the rows arrive
   * - E9, E10
     - ``satd_4x4``
     - Two butterfly stages of the row transform
   * - E11
     - ``satd_4x4``
     - Sum of the coefficient magnitudes
   * - E12
     - ``cost_out``
     - SATD plus lambda times rate, in the cost port register

The SATD has one stage more than the plan gave it, which was needed for
timing. To keep the latency, a pair that is written into a free slot starts
in the same cycle instead of waiting for the slot register.

Beside the pipeline, ``win_store`` decodes the broadcast fill and writes the
SRAMs, ``src_store`` holds the 64 source bytes from four beats in registers,
and ``ctx_regs`` holds the block context. Both filters use ``filter_taps``,
which holds the tap table, and ``interp_tap``, the multiplier of one tap.
These two modules were added beside the units of the plan. SRAMs and clock
gates are reached only through their wrappers.

The two references of a pair are interpolated in turn. An 8x8 prediction
with fractional vectors needs 15 rows of horizontal output per reference, and
a row takes ``ceil(8 / PIXELS)`` cycles, so a pair occupies the filter lanes
for ``2 * 15 * ceil(8 / PIXELS)`` cycles. A pair that follows another enters
E0 without a gap.

Filter and blend arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The results are those of the interface specification, section Scoring a pair.
The engine reaches them by a few rearrangements that you should know when you
read the RTL or compare its internal values with the model.

Every coefficient of the AV1 8-tap filters is even, so the taps are stored as
half values. The rounding shifts are then 2 bits after the horizontal filter
and 6 bits after the vertical filter, one less than in the standard.

The rolling buffer is a shift register of eight rows for each column group.
A group shifts when its next intermediate row arrives, so the vertical taps
always read the same eight positions.

The halved taps do not change the scale of the result. The sums of the
halved products are exactly half of the standard's sums, and each shift is
one less, so the intermediate rows and the predictions P0 and P1 are the
standard's values bit for bit. A prediction is therefore 16 times a pixel
for a whole-pel vector, as in the standard for 8-bit compound prediction
(InterPostRound of 4). Note this when you implement the difference-weighted
mask of the final drop: its difference is rounded by 4 bits, not by 3.

The list-0 store holds FwdWeight x P0 + 128 in 19 bits, so the list-1 step
adds a single product. The source is folded into the blend sum as 256 x S
before the shift of 8. The shift then gives Q - S directly whenever Q needs
no clipping, and the clipped cases take 0 - S or 255 - S.

Banks and addressing
~~~~~~~~~~~~~~~~~~~~

Each engine holds both windows in four ``fakeram_256x64`` macros, two
column-interleaved banks per reference. The instances are
``u_win_store.u_ram_refR_bankB``, with R the reference and B the bank. A
window row of 64 pixels is eight 64-bit words. Even words are held in bank 0
and odd words in bank 1, at address ``row * 4 + word / 2``. A reference
therefore takes 64 rows of four addresses, which is the 256 words of one macro
per bank. A fill beat carries two adjacent words of one row, so it writes both
banks of its reference at the same address in one cycle, and 256 beats fill a
reference. The beat layout is given in the interface specification, section
Engine partition.

Only the two banks of the reference being read or written are enabled in a
cycle. The macro registers its read data, which is valid in the cycle after
the read, and a write also reads. Fill beats are sent only to idle engines,
so a window write cannot meet a read on one macro.

Window aligner
~~~~~~~~~~~~~~

For ``PIXELS`` horizontal outputs the 8-tap filter needs ``PIXELS + 7``
consecutive pixels of one row. Such a span lies within two adjacent words when
it starts at word offset 6 or less, and two adjacent words are always in
different banks. When the first word is even both banks are read at the same
address. When it is odd, bank 0 is read at the next address. Each reference
has an aligner beside its two banks, which rotates the 16 bytes read
by the start offset and keeps ``PIXELS + 7`` of them. A 2:1 select after the
two aligners feeds the filter lanes. The footprint rule of the interface
specification, section Vectors and the window, keeps each span inside
columns 0 to 63, so a read cannot run past the end of a row.

At ``PIXELS = 2`` the span is 9 pixels and always fits in two words, and the
same holds at ``PIXELS = 1``. At ``PIXELS = 3`` a span that starts at word
offset 7 needs 10 bytes, one more than its two words hold. The missing byte is
carried from the span before. The column groups of a row are read from right
to left, so the span registered in the cycle before is the group to its right
in the same row, and its byte 6 is the last byte that the new span needs. The
rightmost group of a row has no such neighbor, but at offset 7 it needs only 9
bytes, because its third lane (column 8) is unused. The carry adds no cycle
and nothing to the SRAM read cycle.

The aligner sits in the SRAM read cycle together with the macro's large
clock-to-output delay. The estimate for that cycle at the slow corner
is about 540 ps of the 909 ps, with a 10% derate on the macro's typical-only
timing view. This is an estimate, and it is the path where the SLVT cap is
expected to bind.

Pair record
~~~~~~~~~~~

Consecutive pairs, and the two references of one pair, overlap in the
pipeline. A record for each pair and reference therefore travels down the
stages with its data. It holds the pair tag, the vector rate, and the filter
type and phase in each direction. It is kept two records deep, because at
most two pair-and-reference units overlap in the pipeline. No per-pair value
is held in a register shared by the whole engine, so a pair that enters E0
cannot change the rate, tag or phase used for the pair still in E12.

Engine ports
~~~~~~~~~~~~

The engine ports, the context beat, ``eng_ready``, ``eng_idle`` and the pair
credits are given in the interface specification, section Engine partition.
Each engine port is registered inside the engine, and the top drives and
captures it from a register of its own. The pair port therefore runs on
credits instead of a ready, because a same-cycle valid and ready cannot work
with a register on each side. The slot and credit counts are given in the same
section.

Top
---

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Work
   * - ``fill_intake``
     - Fill port, beat count and framing, ``fill_ready``, and three pipeline stages of the broadcast along the top strip, the last held once for each engine column
   * - ``cand_intake``
     - Candidate port, header decode, window check of each candidate, and buffers for the current block and the next
   * - ``pair_gen``
     - Pairs each list-0 candidate with each list-1 candidate (at most 4 by 4) that passed the window check
   * - ``rank``
     - Ranks the returned costs of the initial pairs
   * - ``search_ctrl``
     - Runs the joint re-search
   * - ``dispatch``
     - One pair port, one cost port and two credits for each engine
   * - ``result_out``
     - One-record buffer and the result port
   * - ``ring_node``
     - Ring protocol and register file in the ``ring_clk`` domain
   * - ``cdc_*``
     - Configuration into the core domain and status out of it, by request and acknowledge with held data

Block sequence
~~~~~~~~~~~~~~

A block's fill is broadcast to all eight engines as its windows and source
first, then one context beat formed from the block's candidates and the
configuration. The context beat is formed only once the whole candidate block
has arrived, not just its header. It goes last so that the fill does not wait
for the candidates. Each engine drops ``eng_ready`` on the first window beat
and raises it once the context beat is written. The top clears its copy of
each engine's ready when a block ends and sets it again only on a new rising
edge, so the pairs of the next block cannot run on the old windows.

``cand_intake`` applies the footprint check of the interface specification
to each candidate as it is stored, the same check that ``search_ctrl``
applies to each neighbor, and ``pair_gen`` pairs only the candidates that
pass. The initial pairs, at most 16, go to the engines with at most two to
each engine back to back, and ``rank`` takes the best by the rule in the
interface specification, section Pairing and ranking.

A block with no pair inside the window is not searched and gets a NO_PAIR
record. Its fill and context beat are still sent, and its record waits until
every engine reports ready. Otherwise an engine's late ready edge for this
block could be counted for the next one.

The fill of the next block is accepted only when the current block's search
has ended and every engine is idle, because each engine holds one block's
windows. Candidates of the next block are accepted during the search. The
exact acceptance rules are in the interface specification, sections Window
and source fill and Candidates.

Re-search loop
~~~~~~~~~~~~~~

A search step sends the eight neighbors of the moving vector, with the other
vector held, to the eight engines at once, one neighbor each, and takes the
best of the nine costs. There are eight steps per block. From a cost leaving
an engine's pins to the next pair entering an engine's pins the loop may take
8 cycles. Between two search steps it takes 6.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Cycle
     - Register
     - Work
   * - 1
     - Cost capture
     - Captures each engine's cost pins in ``dispatch``
   * - 2, 3
     - Minimum
     - Nine-way minimum in two stages of three-way minima, with the tie order of the interface specification
   * - 4
     - Launch
     - Held vector from the winner, and the next step's neighbors with their window check
   * - 5
     - Hold
     - Pair register for each engine in ``dispatch``
   * - 6
     - Wire
     - Register that drives the engine's pair pins

The next step moves the other vector, so its neighbors do not depend on the
step being scored. They are formed while that step runs, and only the held
vector waits for the winner.

The first search step takes 8 cycles from the last initial cost to its first
pair, exactly the limit. Each initial cost is first folded into its engine's
best, and the search takes one setup cycle before its first launch. The top
bench cannot see engine pins, so assertions in ``cme_top`` hold both cases to
8 cycles, and every top bench run checks them.

Configuration
~~~~~~~~~~~~~

The core samples the configuration when it forms each block's context beat
and holds it for the whole block. The ring side sends the whole configuration
after every write of CTRL or LAMBDA_HI and after ``ring_rst_n``. After
``rst_n`` the core raises a level request and holds it until the whole
configuration has arrived, and it sets its CONFIG_VALID flag only then. It
forms no block context while the flag is 0. ``fill_ready`` and ``cand_ready``
do not wait for the flag. They rise just after the fifth rising ``clk`` edge
that follows the release of ``rst_n``, so the sixth edge is the first that can
take a beat, and the fill and candidates of the first block can be taken
while the configuration is still on its way. Its context beat waits for
the flag. The resulting rules are given in the interface specification,
sections Configuration in the core and Reset of one domain alone.

Clocks, reset, test and power
-----------------------------

Clocks
~~~~~~

``clk`` drives the top and the clock pins of the eight engines. ``ring_clk``
drives only the ring node and the ring side of the crossings. The two are
asynchronous. Configuration and status pass between them by the ``cdc_*``
handshakes, with ``sync_2ff`` on the receiving side of each request and
acknowledge. The ring side of the status crossing also takes the core reset
through a ``sync_2ff`` of its own and holds STATUS at 0 while it sees that
reset low.

Clock insertion at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

An engine's registers sit behind its ``clk`` pin by the engine's own
insertion delay, which its timing view gives as the minimum and maximum clock
tree paths. The routed engine of the fourth pass reads 272.4 ps and 357.9 ps
(rising, slow corner). The pair, cost and fill paths between the strip and
the engines have one cycle each way, so the top's registers are clocked at
the mean of the engines' register arrivals, which is the arrival at the
engine pins plus 315.2 ps. In the top built from this flow the engine pins
see the clock at 263 to 365 ps and the engines' registers at 654 ps on
average. The top's own registers are only a few buffer levels from the root,
so their branch starts behind a line of delay buffers that brings them to the
same mean arrival (18 buffers of about 24 ps, 448 ps from the clock port). The tree
stage reads the two clock tree paths from the view and sizes the line from
them, so that a rebuilt engine moves the line with it.

A clock gate whose enable arrives late is first fixed in the RTL: the gate is
placed beside its registers, its enable is taken from an earlier register, or
registers that hold their values anyway run on the free clock, as the fill
intake's control registers do. Only then may the flow move a gate's clock,
and it logs each move with the slack that called for it. Port registers are
never moved by more than the port skew allows.

Clock gating
~~~~~~~~~~~~

Every clock gate is the ``clock_gate`` wrapper. Its test enable is
``scan_en`` or the synchronized reset, so the synchronized reset forces every
gate open and a register behind a closed gate is still cleared.

In an engine the port input registers hang on an ungated branch of the clock,
behind leaf gates enabled straight from the valid pins. ``fill_valid`` gates
the fill input registers and ``pair_valid`` the pair input registers. These
leaf gates are clocked near the leaves, so the enable path from the pin has a
full cycle less the register overheads. The root gate of the rest of the
engine opens from the registered valids, one cycle later, and closes one edge
after the pipeline, the cost port and the status port have settled. This keeps
``cost_valid`` from sticking at 1 and lets ``eng_idle`` rise. Fine gates sit on
register banks where the enable is natural: each column group of the rolling
buffer, each entry of the list-0 store, the pair slots, the tap registers and
the context registers. The engine registers its ``rst_n`` pin once more on the
ungated branch.

In the top each unit has a gate, enabled while the unit has work. The fill
intake's control registers (beat count, handshake and stage valids) run on
the free clock instead, since they hold their values whenever the unit is
idle and their gate's enable came from the strip's center. The core side of the ring crossings stays on an ungated branch, so that a ring
write during idle still reaches the core. The reset synchronizers also sit on
ungated branches. In idle (no candidates and no fill, with the ring running)
only the ungated branches, the ring domain and leakage draw power.

Reset
~~~~~

Each of ``rst_n`` and ``ring_rst_n`` enters through a ``reset_sync`` of its own,
built of asynchronously cleared flops that are not scanned and that
``test_mode`` bypasses. Only control registers are reset, synchronously, by the
synchronized reset. Data path registers are not reset. Every ready and valid
output is also forced low by its domain's raw reset through one gate, so no
transfer completes once a reset is asserted. That path is constrained as an
asynchronous input. The engines receive ``rst_n`` from the top's synchronizer
through one top register.

The ring node's synchronizer releases it on the second ``ring_clk`` edge after
``ring_rst_n`` rises, so the node ignores bytes on those first two edges, and
the first byte may come on the third.

The minimum reset lengths are given in the interface specification, section
Clocks and resets. They are derived from the stages that a reset must pass
before the last register is cleared.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - ``rst_n`` (``clk`` cycles)
     - ``ring_rst_n`` (``ring_clk`` cycles)
   * - Reset synchronizer
     - 2
     - 2
   * - Clock-gate latch, forced open
     - 1
     - 1
   * - Register pair from the top to an engine
     - 2
     - none
   * - Clearing edge
     - 1
     - 1
   * - Sum
     - 6
     - 4
   * - Margin
     - 2
     - 0
   * - Minimum length
     - 8
     - 4

What a reset of one domain alone does, and the duty of the senders after a
core reset, are given in the interface specification, section Reset of one
domain alone.

Scan
~~~~

Every flop except the synchronizers is scanned. Chains stay within one clock
domain, never end on a synchronizer stage, and are about equal in length.
Each engine has two chains, stitched in the engine flow, with its scan ports
declared in its RTL. The top has one chain for ``clk`` and one for
``ring_clk``. The engine chains are wired straight from the top's scan pins to
the engines' scan pins, which gives 18 chains in all.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Top scan bit
     - Chain
   * - 0
     - Top, ``clk`` domain
   * - 1
     - Top, ``ring_clk`` domain
   * - 2 + 2e + c
     - Chain c (0 or 1) of engine e (0 to 7)

Threshold voltage
~~~~~~~~~~~~~~~~~

Flops and clock buffers are LVT. SLVT is used only on paths that need it,
chiefly the aligner in the SRAM read cycle, and is held to at most 35% of the
cells at each level and in the whole block. The reason is idle power, which is
mostly leakage. In the kit's slow-corner Liberty a DFFHQNx1, averaged over
its states, leaks about 21 nW as LVT and about 137 nW as SLVT, more than six
times as much.

Floorplan
---------

Engine floorplan
~~~~~~~~~~~~~~~~

The engine outline is rectangular. The flow sizes it from the synthesized
area at 51% standard-cell utilization over the core less the macros (see
Engine area below), and the outline joins the locked limits at RTL freeze. The
engine is placed in R0 with all its signal pins on its north edge.

The four macros (16.72 um by 42 um each) stand in one row along the south
edge of the core as two facing pairs. Each pair holds both banks of one
reference. The macro's pins are on its west edge, so the left macro of each
pair is mirrored (MY) and its pins face its partner's across a channel. The
two pairs stand back to back in the middle. Each channel holds its
reference's aligner, its SRAM write path and the hold buffers of the macro
inputs. A macro input needs 50 ps of hold, which is about five buffers. The
filter lanes, the blend and the SATD fill the area north of the row, placed in
the order of the pipeline toward the pins.

In the plan's outline of about 112 um square (an estimate), channels of about
20 um give a row of 4 x 16.72 + 2 x 20 = 107 um of the width and 42 um of the
height, which leaves 70 um north of the row.

Top floorplan
~~~~~~~~~~~~~

The engines stand in two rows of four under a top strip along the north edge,
with channels between engines of at most 12 um. The plan gives 10 um channels
and a strip of 30 um, both estimates. The strip holds the top's logic from
west to east in the order of the data flow: fill intake at the west end beside the fill pins, then the
candidate intake, pairing, ranking and search control at the center under the
candidate pins, and result output at the east end beside the result pins. The
ring node sits under the ring pins. The ranking point is at the strip's
center, so the pair and cost wires are about equal for the engines of each
row.

The north row of engines meets the strip directly. The south row is reached
on M7 across the north row, with vias down in the channel between the rows.
Global placement keeps the top's own logic in the strip. The channels beside
the north row have no cell rows, so that no repeater stands there and the
global router takes the south row's nets over the north engines. The
global router is given M8 at no capacity for this, since it otherwise
blocks M7 over every macro that obstructs M6. Repeaters, tie cells and
clock buffers of the south row are placed in the channel between the rows.
The clock reaches the south row's clock pins along a spine in that channel,
which is fed from the strip down the middle channel by one unbuffered wire
of about 130 um.
The top's pin sides are fill on the west, candidates, ring, clocks, resets and
test control on the north, results on the east, and the scan chains on the
south.

Layers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Engine
     - Top
   * - M1, M2
     - Rails and signals
     - Rails and signals
   * - M3, M4
     - Signals
     - Signals
   * - M5
     - Signals and power straps
     - Signals
   * - M6
     - Signals and power straps, which are the engine's supply pins
     - Signals
   * - M7
     - Not used
     - Signals and power straps joined to the engines' M6 straps
   * - M8, M9
     - Not used
     - Power only, the M9 straps are the top's supply pins

Power grid
~~~~~~~~~~

The engine has standard-cell rails on M1 and M2, straps on M5 and M6, and its
supply pins on the M6 straps. The top's M7 straps cross each engine at a pitch
of 20 um or less for each net and are joined to the engine's M6 straps at the
crossings. Above them the top has M8 straps and M9 straps at a pitch of
20 um, and the M9 straps are its supply pins.

Static IR drop is held within 3% per rail in total, shared as 1% in the
engine and 2% in the top. The engine's drop is computed fed at the top's M7
crossing points on its M6 straps (``power.sources``), so that the drop along
M6 between two crossings counts at the engine level. The top's drop is
computed fed at its M9 pins. Each SRAM is taken at 3 mW. Its Liberty view
already gives about 3 mW at a clock every cycle (1.345 pJ on each edge, twice
per 0.909 ns cycle), so ``power.macro_mw`` is left out and only what a
workload with a stopped macro clock leaves out of 3 mW is added.

The crossing pitch follows from the drop along an M6 strap fed at both ends.
A 0.288 um strap has 1.32 ohm/um, and over an SRAM it carries about 26 uA per
um of strap. Its worst drop midway between feeds L apart is
i r L\ :sup:`2` / 8, which is 1.7 mV at L = 20 um, about 0.27% of 0.63 V.
At 40 um it is four times as much and would take the whole of the engine's
1%. The 20 um pitch keeps that part to about a quarter of it.

Sizes and margins
-----------------

The planned figures in this section are estimates from the planned cell
counts and the kit's Liberty, and they are marked as such. The cell counts
come from the first synthesis, and the port budget's wire delays from an
OpenSTA run on a repeated wire. The derivations are kept as the method for
resizing.

Engine area
~~~~~~~~~~~

The plan estimated the engine at about 26,000 cells of about 0.16 um2, or
4,160 um2. The four macros take 4 x 16.72 x 42 = 2,809 um2. Without buffers the
core would be 4,160 / 0.51 + 2,809 = 10,966 um2, about 105 um square. A 112 um
square core is 12,544 um2, which leaves 9,735 um2 beside the macros, and at 51%
standard-cell utilization that holds about 4,965 um2 of cells. The difference
of about 800 um2 (about 19%) was held for scan, clock tree and repair
buffers. Note that the 51% counts standard cells and taps over the core less
the macros, while the sign-off command's ``utilisation_pct`` counts the macros
too.

The first synthesis (``yosys stat`` with the flow's recipe) gives these cell
counts for each setting of ``PIXELS``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``PIXELS``
     - Cells at first synthesis
   * - 1
     - 28,130
   * - 2
     - 34,954
   * - 3
     - 42,580

``PIXELS = 1`` is nearest the planned 26,000 cells, but it scores a pair in
240 cycles against the goal of at most 128 (see Throughput and latency).
``PIXELS = 2`` is therefore the setting, as the nearest value that meets the
pair-rate goal. The flow sizes the engine outline from the synthesized area at
51% standard-cell utilization, so the planned 112 um square remains an
estimate.

The first routed engine held 5,201 um2 of standard cells and taps, 53.2% of
a core of 110.16 um by 114.21 um (423 rows) less the macros. The core was
then given 438 rows, 110.16 um by 118.26 um, which leaves 10,218 um2 beside
the macros, so the same cells stand at 50.9%. With the margins for the edge
vias the engine's outline is 112.32 um by 122.58 um.

The final drop adds about 8% more logic in the same outline, so it starts at
about 51% x 1.08 = 55% utilization.

The 246 signal pins of an engine (see the interface specification, section
Engine partition) share its north edge. On the planned 112 um edge that is
about one pin per 0.45 um (an estimate).

Top and die
~~~~~~~~~~~

These figures are the plan's estimates, made with the planned 112 um engine.
Two rows of four engines with 10 um channels span 4 x 112 + 3 x 10 = 478 um
in width and 112 + 10 + 112 = 234 um in height. With the 30 um strip and a
core margin of about 6 to 8 um on each side, the die is about 490 um by
280 um. The top's logic, about 14,000 cells of 0.16 um2 (2,240 um2), fills
about 16% of the strip, which leaves room for the repeaters of the 128-bit
broadcast and of the pair and cost wires.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

The top drives and captures each engine pin from a top register. The
longest such wire runs from the ranking point at the center of the strip to
the far end of an outer engine's north edge in the south row. In the planned
floorplan that is about 239 um along the strip and about 137 um down to the
south row (15 + 112 + 10), or about 380 um, taken as up to 400 um. The engine
constraints give 500 ps as the external input and output delay at every
engine signal pin.

The wire delays below come from an OpenSTA estimate of a top register driving
400 um of repeated wire at the slow corner with the 5% derate, clock-to-output
included. They are not taken from the layout, which is not routed yet.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the 909 ps cycle
     - Slow corner
   * - Top register and 400 um of wire on M7 (OpenSTA estimate)
     - about 210 ps
   * - Top register and 400 um of wire at the flow's average wire RC, BUFx12f every 100 um (OpenSTA estimate)
     - about 310 ps
   * - Left of the top's 500 ps for detours and skew
     - 190 to 290 ps
   * - Setup uncertainty
     - 25 ps
   * - Left inside the engine (909 - 500 - 25)
     - 384 ps
   * - Engine pin to leaf-gate enable: two buffers, about 60 um of wire, ICGx1 enable setup (estimate)
     - about 135 ps

The engine keeps its 384 ps for its own pin-to-register paths. In the other
direction an engine output register and its pin buffer take about 100 ps of
the 384 ps (an estimate), and the top gets the 500 ps for the same wire and
its own setup.

Timing targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Target
   * - ``clk``
     - 0.909 ns (1.1 GHz) in ``func``, 10 ns in ``shift``
   * - ``ring_clk``
     - 10 ns in both modes, asynchronous to ``clk``
   * - Corners
     - Setup and hold at SS (0.63 V, 100 C), and hold also at FF
   * - Uncertainty
     - 25 ps for setup, 8 ps for hold
   * - OCV
     - 5%
   * - Top fill ports (``fill_*``)
     - 450 ps input and output delay
   * - Top candidate ports (``cand_*``)
     - 360 ps
   * - Top result ports (``res_*``)
     - 410 ps
   * - Top ring ports (``ring_in_*``, ``ring_out_*``)
     - 4 ns, on ``ring_clk``
   * - Engine pins
     - 500 ps input and output delay
   * - Minimum delay at a budgeted port
     - 0 ps

Each interface's budget applies to every port of that interface in both
directions, so the ready of a stream is held to the same figure as its data.
A budget counts from the mean clock arrival at the registers. Each top port
meets a register within one or two gate levels.

Throughput and latency
----------------------

The cycles an engine takes for one pair follow from the row count and the
lane count.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``PIXELS``
     - Cycles a row, ``ceil(8 / PIXELS)``
     - ``pair_cycles``, ``2 * 15 * ceil(8 / PIXELS)``
   * - 1
     - 8
     - 240
   * - 2
     - 4
     - 120
   * - 3
     - 3
     - 90

The goal for ``pair_cycles`` is at most 128, so it is met at ``PIXELS`` of 2
or 3 and missed at 1. ``pair_latency`` runs from the pair's valid at the
engine's pins to its cost's valid at the engine's pins, and its limit in the
interface specification is 136 cycles. It is made of the 120 read cycles of
the pair and the pipeline behind its last read.

The engine bench measures both figures in its workload run, which the
sign-off bench check runs.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Figure
     - Measured
     - Limit
     - Run
   * - ``pair_cycles``
     - 120
     - at most 128
     - engine bench, workload
   * - ``pair_latency``
     - 134
     - at most 136
     - engine bench, workload
   * - Loop, search cost to next step's pair
     - 6
     - at most 8
     - assertion in ``cme_top``
   * - Loop, last initial cost to first search pair
     - 8
     - at most 8
     - assertion in ``cme_top``
   * - ``block_cycles``
     - 1,909
     - about 1,900
     - top bench, workload

``block_cycles`` is the time from a block's first fill beat to its result,
for a block with 16 initial pairs and every neighbor inside the window. It
follows from the parts below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Cycles
   * - Fill, one beat a cycle
     - 516
   * - Context broadcast and ready status (estimate)
     - about 10
   * - Two initial pairs an engine (120 + 134)
     - 254
   * - Last initial cost to first search pair
     - 8
   * - Eight search steps, each one pair latency, with one loop between steps (8 x 134 + 7 x 6)
     - 1,114
   * - Sum
     - about 1,902

The sum leaves out the last step's minimum and the result record, and the top
bench workload measures 1,909 cycles.

Because the next block's fill waits for the current search to end, one
evaluator completes about 1.1 GHz / 1,909, or about 576,000 blocks per second,
when the senders keep up.

Revisions
---------

The first stepping ships without COMPOUND_DIFFWTD, the difference-weighted
mask mode. It already has the pins and bits that the final drop needs: the
engine pin ``ctx_diffwtd``, which the top ties to 0, and the CTRL bit
COMPOUND_TYPE, which is reserved, reads 0 and ignores writes.

The final drop adds the per-pixel mask from the difference of the two
predictions, its blend beside the distance-weighted average, and the mode bit
on the ring. That is about 8% more logic. It is kept as a patch in ``eco/``
that make applies to a copy of the RTL, and it is implemented with the same
floorplan, outline and pin files. A sign-off configuration of its own holds
pins, pin order and outline frozen against the first stepping's routed
database. It starts near 55% engine utilization, as derived above.

Mode bit
~~~~~~~~

COMPOUND_TYPE is bit 4 of CTRL (ring address 0x01), with reset value 0. The
ring side sends it to the core with the rest of the configuration, and the
core samples it with the filters and lambda when it forms a block's context.
The top keeps the sampled bit with the block and drives it on every engine's
``ctx_diffwtd`` pin in the cycle in which the context beat reaches the
engine pins, through the same three broadcast stages as the beat, so the
pin and the beat cannot part. The engine registers the pin with its other
port inputs and writes it into ``ctx_regs`` with the context beat. Like the
rest of the context it is not reset, because no pair is taken before the
context beat is written. A write in the middle of a block reaches the core's
copy only, and is sampled for the next block. After ``rst_n`` alone the ring
register keeps its value and is sent to the core again before the next
context. After ``ring_rst_n`` alone it returns to 0 and the reset
configuration is sent to the core.

Mask and blend in the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arithmetic is given in the interface specification, section
Difference-weighted blend. In the first stepping the blend of E7 closes with
23.7 ps of setup slack at sign-off, on the path from the weight register
through the product, the sum, the clip and the source subtraction. The mask
adds a subtraction, an absolute value, a rounding add and a limit ahead of a
7-bit by 15-bit product, so it cannot share that stage. The final drop
therefore puts one stage between E6 and the blend.

.. list-table:: Pipeline of the final drop, from E6 on
   :header-rows: 1
   :widths: 12 24 64

   * - Stage
     - Unit
     - Work
   * - E6
     - ``interp_v`` and ``comp_blend``
     - Final vertical sum, with the list-0 store and the source read beside it, as before
   * - E7
     - ``comp_blend``
     - Mask stage: P0 - P1 and the mask M for a difference-weighted block, 64 x P1 + 512 - 1024 x S beside them. A distance-weighted block passes through.
   * - E8
     - ``comp_blend``
     - Blend, clip and residual, by the weights or by the mask
   * - E9 to E13
     - ``satd_4x4`` and ``cost_out``
     - E8 to E12 of the first stepping

For a difference-weighted block the list-0 store holds P0 itself instead of
FwdWeight x P0 + 128. P0 has 15 bits, so the 19-bit entries need no change.
The mode is constant while the engine holds a pair, so the store and the
blend never see two modes at once.

The mask stage forms the difference, its magnitude plus 8, bits 13:8
of that, the sum with 38 and the limit at 64. The blend stage then adds one
product, M x (P0 - P1), to the term formed beside the mask, shifts by 10 and
clips. Its product has a 7-bit factor where the distance path has a 4-bit
one, so this stage has to be timed on its own. The sum and the clip limits
follow the widths in the interface specification.

Both modes go through the added stage, so that the pipeline has one length.
``pair_cycles`` stays at 120, because the read rate of the filter lanes does
not change. ``pair_latency`` grows by one cycle in both modes, from 134 to 135
of the 136 allowed, which leaves one cycle of margin. The re-search loop is
outside the engine and keeps its 6 and 8 cycles. ``block_cycles`` grows by
one cycle for each pair latency on its path, nine in all, to about 1,918.
