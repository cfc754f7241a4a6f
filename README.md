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

This is the first full pass of the first stepping: both levels are placed,
given clock trees, routed, filled and streamed to GDS in both modes, and
each level has had a whole `signoff run`. The design is **not signed off**.
The engine's run ended OPEN (25 checks passed; `slack`, `clocks` and `rtl`
open). The top's first run ended FAIL, with its timing, clock slew, IR drop,
crossing names and DRC open (21 checks passed). Every open item of either level stands in
`signoff/pending` with its cause. The run records are in `runs/`.

![Routed top level](runs/images/cme_top_route.png)

![Routed engine](runs/images/cme_engine_route.png)

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Pair rate of an engine | at most 128 cycles | 120 cycles (`bench_pair_cycles`) | engine sign-off run, 2adb00f |
| Pair latency, engine pins | at most 136 cycles | 134 cycles | engine sign-off run, 2adb00f |
| Re-search loop | at most 8 cycles | 6 step to step, 8 from ranking to the first step | assertion in `cme_top`, top bench workload run |
| Block time | about 1,900 cycles | 1,909 cycles (`bench_block_cycles`) | top bench, dfdc960 |
| Engine cells | about 26,000 (estimate) | 34,951 at synthesis, `PIXELS = 2` | engine sign-off run, 2adb00f |
| Top cells, own logic | about 14,000 (estimate) | 15,530 at synthesis, engines excluded | `make top-synth`, dfdc960 |
| Engine setup slack, sign-off, slow corner | met | +29.3 ps | engine sign-off run, 2adb00f |
| Engine hold slack, sign-off | met | -12.7 ps at the fast corner, 60 endpoints (open) | engine sign-off run, 2adb00f |
| Engine standard-cell utilization | 51% | 53.2% routed (cells and taps, 5,201.4 um2), 50.3% placed | final database, 2adb00f |
| Engine IR drop | at most 1% | 0.66% (VSS), 0.59% (VDD) | engine sign-off run, 2adb00f |
| Engine power, typical corner | | 23.2 mW with 11.9 mW in the SRAMs | engine sign-off run, 2adb00f |
| Engine DRC and LVS | no marker beyond a stock block's | pass, pass | engine sign-off run, 2adb00f |
| Channels between engines | at most 12 um | 10.32 um across, 10.11 um between the rows | top floorplan log |
| SLVT share of cells | at most 35% | 0.39% in the engine, 0.65% in the placed top, 0.40% in all | `make slvt-share`, run record Target checks |
| Engine bench mutants | 85% and 70% | 93.3% (28 of 30), 90% (18 of 20) | engine sign-off run, 2adb00f |
| Top bench mutants | 85% and 70% | 27 of 30, 16 of 20 | `make ci`, 0d6f9a1 |
| Bench coverage | 90% lines and branches | engine 100% and 100%; top 100% of lines, 99.3% of branches | `make ci` |
| Idle power over full load | at most 15% | 13.4% slow, 7.4% typical, standard cells of the flat final netlists with both levels' SPEF (SRAMs excluded) | `make idle-power`, run record Top sign-off |
| Top setup and hold at sign-off | met | setup -340.9 ps (slow), hold -135.2 ps (fast), before the top's post-route repair (open) | top sign-off run, 2adb00f |
| Top IR drop, LVS, routing | see `signoff/cme_top.limits.toml` | IR 2.02% against 2% (open); LVS and routing pass; DRC fails on V6 spacing in the grid's via arrays (open) | top sign-off run, 2adb00f |
| Scan shift and reset simulations | every chain shifts, no unknown control output | pass on both final netlists (2 and 18 chains) | `make sim-checks`, run record Top sign-off |
| Flat timing of the top with eight engines | met | func setup -340.8 ps slow, hold -138.4 ps fast; shift met (open) | `make flat-checks`, run record Top sign-off |

RTL freeze is declared at commit dfdc960, the last RTL change (the top's
clock-gate test enables from a register of their own, for a 513 ps setup
miss in the top's first clock tree). From here an RTL change needs a reason
from a report, a review or a failing test.

Open at this pass: the engine's fast-corner hold misses on its port
registers, since the post-route hold repair left router violations and was
set aside; one engine clock pin at 64.3 ps of slew against 60 ps; the
register matching of the `rtl` check on the engine; the top's timing, whose
post-route repair is not yet run, and the clock slew of the top's cost
capture registers; the south row of engines clocked about 100 ps after the
north row once routed; the top's DRC (V6 spacing between its M6 and M7 straps); the supply pins that the grid scripts
leave on the engine's M5 and the top's M7 and M8; and the engine's
utilization, 53.2% against 51%. The engine is 34% over its planned cell
count (see `runs/engine_sizing.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review table, integration notes |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog of the engine, the top and the wrappers |
| `tb/` | engine and top testbenches |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and the scripts of each level |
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
    make top-gds           # top level with the engine's final views
    make handoff           # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
    make signoff           # all of the above, signoff run on both levels, then the own checks
    make ci                # the landing checks

Every stage saves its database in `build/<level>/` and reruns only when the
content of an input changes. `make signoff` runs outside CI. Besides the
`signoff` command it runs the project's own checks: `sim-checks` (scan shift
simulation through every chain and a four-state reset check in Icarus),
`flat-checks` (flat timing of the top with its eight engine netlists, and
clock skew across the hierarchy) and `target-checks` (utilization, channels,
pin sides, macro orientation, routing layers, SLVT share and idle power).

The test command is `make ci`. It runs the model's self-check,
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
engine flow through global placement (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed engine and on the
synthesized top, and `scripts/check_floorplan.py` on the placed engine.
Build output goes to `build/`, which is not committed.
