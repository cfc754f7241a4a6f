# Kanjira-CME

Kanjira-CME is the AV1 joint compound motion-vector pair evaluator of one
encoder pipe, built in ASAP7 for a 1.1 GHz core clock. For each 8x8 luma block
it takes both 64x64 reference windows and the source block on its fill port
and the list-0 and list-1 candidates on its candidate port. It scores every
candidate pair with AV1's dual filter, distance-weighted compound blend and
4x4 Hadamard SATD plus lambda times vector rate, refines the best pair by a
joint re-search from full-pel to eighth-pel, and returns one result record.
Configuration and status are on the chip's byte-wide register ring.

The design is one top level, `cme_top`, with eight hardened `cme_engine`
partitions (`u_engine_0` to `u_engine_7`) and four `fakeram_256x64` macros
in each engine, 32 in all.

## Status

This is the fifteenth pass (run records Fourteenth pass and Fifteenth
pass). **The first stepping is signed off at both levels on the present
RTL; the final drop's top is not.** The
top's `cdc_status` holds the ring side's STATUS at 0 while the core is in
reset (`c2b899d`), so that a read never shows a status older than the
interface specification allows (section Register ring). The top bench's run
`reset_status` fails on the RTL before that change and passes on it. Both
tops carry the module and no engine does.

Both engines are signed off. In this pass `make` built them again from an
empty build folder, with the router counts of the earlier rebuild in every
stage, and `signoff run signoff/cme_engine.toml` and `signoff run
signoff/cme_engine_diffwtd.toml` gave SIGNOFF PASS with 28 and 29 checks
passed and the figures of the table below.

The build folder of the earlier passes went with the machine that held it,
so both tops are being built again by `make` from an empty build folder
(run record Fifteenth pass). The first stepping's top is built to its GDS
and views at `7893479`: its hold stage now buffers groups of clock pins over
the limit (`c0f44d9`), and both repair stages route in detail in sessions of
their own (`flow/lib/eco_route.tcl`). Its own extraction reads setup
+5.6 ps at the slow corner and hold +5.0 ps at the fast corner.
`signoff run signoff/cme_top.toml` on it gave SIGNOFF PASS with 29 checks
passed (files of acf9612). `make sim-checks`, `make flat-checks` and `make
target-checks` pass on the same build, and `make top-handoff` wrote its
hand-off views. The final drop's top stopped
twice for memory in its route stage beside the first stepping's stages and
is to be routed with the machine to itself. The final drop's top has been
routed in earlier passes but has no sign-off on any RTL.

Before the STATUS change both levels of the first stepping were signed
off: `signoff run signoff/cme_top.toml` gave SIGNOFF PASS with 29 checks
passed on the eighth pass's top (files of a06f9bb), with the own checks
passed on it.

To take the long nets between the strip and the middle channel across the
north row, the rows beside the north engines are removed and the global
router is given M8 at no capacity, so that the post-route stage
(`flow/cme_top/route_eco.tcl`) can move them to M7 with strong drivers. The
strip's floorplan by data flow is not used. Its first trial cost 70 to
85 ps of placed setup, and of two new plans tried at placement the compact
one keeps every engine's capture registers within 29 um at the free
placement's setup but has not been routed (run record Tenth pass).

The final drop (COMPOUND_DIFFWTD) is specified, modelled and written as a
patch of the RTL and the benches (`eco/`). Its function checks pass at both
levels in CI (`signoff/cme_engine_diffwtd.toml`,
`signoff/cme_top_diffwtd.toml`). Its engine is built by `make
diffwtd-engine` in the first stepping's outline and pins and is signed off,
`frozen` among its checks (no change of ports, pins, pin order or outline
against the first stepping's engine).

![Routed top level](runs/images/cme_top_route.png)

![Routed engine](runs/images/cme_engine_route.png)

The top's layout figures below that name no later run are those at files of
a06f9bb, the RTL before the STATUS change.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Pair rate of an engine | at most 128 cycles | 120 cycles (`bench_pair_cycles`) | engine sign-off run, files of f638a92 |
| Pair latency, engine pins | at most 136 cycles | 134 cycles | engine sign-off run, files of f638a92 |
| Re-search loop | at most 8 cycles | 6 step to step, 8 from ranking to the first step | assertion in `cme_top`, top bench workload run |
| Block time | about 1,900 cycles | 1,909 cycles (`bench_block_cycles`) | top bench, dfdc960 |
| Engine cells | about 35,000 (corrected plan) | 34,845 at synthesis, `PIXELS = 2` | engine sign-off run, files of f638a92 |
| Top cells, own logic | about 16,000 (corrected plan) | 16,474 at synthesis, engines excluded | `make top-synth`, 441e197 |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | `signoff run signoff/cme_engine.toml --record`, sixth pass, post-route stage of 35dedf1 on files of f638a92; again with the same figures on the rebuilds from an empty build folder, run records Twelfth pass (4b916da) and Fifteenth pass (7893479) |
| Engine setup slack, sign-off, slow corner | met | +27.8 ps | same run |
| Engine hold slack, sign-off | met | +8.2 ps at the fast corner, +30.7 ps at the slow corner | same run |
| Engine standard-cell utilization | 51% | 51.37% routed (cells and taps), 51.9% in the fourth pass's flow log | `scripts/check_final.py`, files of 1706672 |
| Engine outline | rectangular | 112.32 um by 122.58 um (core 110.16 um by 118.26 um) | engine floorplan, files of 8153cae |
| Engine IR drop | at most 1% | pass, fed at the top's 154 VDD and 132 VSS M7 crossings | engine sign-off, sixth pass |
| Engine power, typical corner | | 23.3 mW | same run |
| Engine DRC and LVS | no marker beyond a stock block's | pass, pass | engine sign-off, sixth pass |
| Engine clock and pin slew | clock pins 60 ps, all pins 320 ps | clock pins up to 27.1 ps; all pins up to 265.6 ps | same run |
| Channels between engines | at most 12 um | 10.32 um across, 10.09 um between the rows | top floorplan log, files of 925814a |
| Top sign-off, present RTL | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `signoff run signoff/cme_top.toml --record`, build of 7893479, files of acf9612, run record Fifteenth pass |
| Top timing at that build | met; clock pins 60 ps, all pins 320 ps | setup +5.6 ps (slow), hold +5.0 ps (fast) by the hold stage's own extraction; every clock pin under 60 ps by sign-off's `clocks` | same build |
| Top sign-off, RTL before the STATUS change | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `signoff run signoff/cme_top.toml --record`, eighth pass, files of a06f9bb |
| Top setup and hold at sign-off | met | setup +6.1 ps (slow); hold +4.8 ps at the fast corner, +14.5 ps at the slow corner | same run |
| Top clock and pin slew | clock pins 60 ps, all pins 320 ps | clock pins up to 59.0 ps; all pins up to 316.1 ps | same run |
| Top port register skew | at most 45.45 ps | 21.0 ps | same run |
| Top IR drop, LVS, routing, DRC | see `signoff/cme_top.limits.toml` | IR 1.08% (VDD) and 0.90% (VSS) against 2%; LVS and routing pass; DRC pass | same run |
| SLVT share of cells | at most 35% | 0.36% in the engine, 3.91% in the top, 0.65% in all | `make target-checks`, eighth pass, files of a06f9bb |
| Idle power over full load | at most 15% | 13.64% slow, 7.28% typical, standard cells of the flat final netlists (SRAMs excluded) | `make target-checks`, eighth pass, files of a06f9bb |
| Layout targets (utilization, channels, pins, orientation, layers, supply pins) | as planned | 15 of 15 pass (engine 51.95%) | `make target-checks`, eighth pass, files of a06f9bb |
| Flat timing of the top with eight engines | met | pass: setup +6.1 ps (func, slow); hold +4.8 ps (fast) and +14.5 ps (slow) in both modes | `make flat-checks`, eighth pass, files of a06f9bb |
| Skew across the hierarchy | engine means within 144.6 ps, pairs within 190 ps | engine means within 55.3 ps, worst pair 104.9 ps (slow corner) | `make flat-checks`, eighth pass, files of a06f9bb |
| Scan shift and reset simulations | every chain shifts, no unknown control output | pass on both final netlists (2 and 18 chains) | `make sim-checks`, eighth pass, files of a06f9bb |
| Engine bench mutants | 85% and 70% | 28 of 30, 19 of 20 | `signoff run --only ...,mutants`, a8526b7 |
| Top bench mutants | 85% and 70% | 26 of 30, 17 of 20 (crossing survivors 19, 22, 102 open, run record Mutant runs) | `signoff run --only ...,mutants`, a6f85db |
| Bench coverage | 90% lines and branches | engine 100% and 100%; top 100% of lines, 99.3% of branches | `make ci` |
| Final drop: engine sign-off | SIGNOFF PASS, pins unmoved | SIGNOFF PASS, 29 checks passed, `frozen` 0 changes; setup +46.0 ps, hold +7.6 ps | `signoff run signoff/cme_engine_diffwtd.toml --record`, sixth pass; again with the same figures on the rebuilds, run records Twelfth pass (4b916da) and Fifteenth pass (7893479) |
| Final drop: added logic | about 8% | engine cells +4.0%, cell area +1.9%; top's own cells +0.9% | `make diffwtd-synth`, run record Final drop synthesis, d8db1a7 |
| Final drop: pair rate and latency | at most 128 and 136 cycles | 120 and 135 cycles | `signoff run signoff/cme_engine_diffwtd.toml --only ...`, 8aad9ad |
| Final drop: block time | about 1,900 cycles | 1,918 cycles | `signoff run signoff/cme_top_diffwtd.toml --only ...`, b0fed16 |
| Final drop: mutants | 85% and 70% | engine 28 of 30, 19 of 20; top 26 of 30, 18 of 20 | final drop function runs, engine 8aad9ad, top a6f85db |

RTL freeze is declared at commit dfdc960, the last RTL change (the top's
clock-gate test enables from a register of their own, for a 513 ps setup
miss in the top's first clock tree). From here an RTL change needs a reason
from a report, a review or a failing test. The third pass changed the top's
RTL at 55e0528 for three misses of the second pass's top sign-off, and the
result data gate's enable at c7bd991 for a fourth (run record Third pass).
The fourth pass gives each engine a reset register of its own at 7e21d56,
for the third pass's setup miss at `u_engine_7/rst_n` (run record Fourth
pass). The fifth pass runs the fill intake's control registers on the free
clock at 17f311b, since their gate's enable missed setup by 129.9 ps in the
strip floorplan's trial (run record Fifth pass).

Open at this pass: the final drop top's
route, repair stages, sign-off run, own checks and hand-off views. Not done are one `make signoff` from a clean checkout,
of which this pass's builds are the stages, and release 1.0. The strip
floorplan finding and the top's mutant survivors 19, 22 and 102 stay open
(run records Tenth pass and Mutant runs). The engine's 34,845 cells at
`PIXELS = 2` stand as the corrected planned size, about 35,000 an engine and
296,000 in all (see `runs/engine_sizing.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review table, integration notes |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog of the engine, the top and the wrappers |
| `eco/` | the final drop's RTL and bench patches and the scripts that write them |
| `tb/` | engine and top testbenches |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and the scripts of each level |
| `floorplan/` | outline and pin files of each level, generated from the first stepping by `scripts/write_pin_files.tcl` and read by both revisions' flows |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `scripts/` | the project's own checks |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs a level off. It also needs Yosys (with `read_slang`),
OpenROAD with OpenSTA (and the standalone `sta` for flat timing), Verilator 5,
Icarus Verilog for the four-state reset check, KLayout with its Python module
for the GDS, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Nothing of the kit is
copied into the repository.

## Use

    make engine-gds        # engine from RTL to its final database and GDS
    make engine-abstract   # engine LEF and Liberty, one corner per session
    make engine-feed-points # engine IR sources from the top's M7 straps, into signoff/cme_engine.toml
    make top-gds           # top level with the engine's final views
    make diffwtd-engine    # the final drop's engine in the same outline and pins, to GDS and views
    make diffwtd-top       # the final drop's top with that engine's views
    make diffwtd-handoff   # the final drop's hand-off views, in build/handoff/diffwtd
    make handoff           # GDS, LEF, Liberty and SPEF of each corner, netlist, routed database, standalone SDC of each mode, pin and outline files of both levels (first stepping)
    make diffwtd-sim-checks diffwtd-flat-checks diffwtd-target-checks # the own checks on the final drop
    make signoff           # all of the above for both revisions, signoff run on all four configurations, then the own checks
    make ci                # the landing checks

Every stage saves its database in `build/<level>/` and reruns only when the
content of an input changes. `make signoff` runs outside CI. Besides the
`signoff` command it runs the project's own checks: `sim-checks` (scan shift
simulation through every chain and a four-state reset check in Icarus),
`flat-checks` (flat timing of the top with its eight engine netlists, and
clock skew across the hierarchy) and `target-checks` (utilization, channels,
pin sides, macro orientation, routing layers, SLVT share and idle power).
The `diffwtd-` targets run the same checks on the final drop's netlists,
databases and patched benches, with their output in `build/diffwtd_checks/`.
There the engine is held to 55% utilization instead of 51%, and idle power is
measured twice on the same blocks, with COMPOUND_TYPE off
(`+compound_type=0`) and on (the bench's default). Each check has a
`-selftest` target that shows it failing on a doctored input.

The test command is `make ci`. It runs the model's self-check,
`signoff run --only lock,design,bench,coverage,mutants` on both levels and
on the final drop's patched copies of both (`make diffwtd-rtl diffwtd-bench`,
`signoff/cme_*_diffwtd.toml`), the
engine flow through global placement (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed engine and on the
synthesized top, and `scripts/check_floorplan.py` on the placed engine.
Build output goes to `build/`, which is not committed.
