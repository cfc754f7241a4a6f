# SLVT share of the standard cells

import argparse
import pathlib
import random
import sys

import odb

SLVT_SUFFIX = "_ASAP7_75t_SL"
LVT_SUFFIX = "_ASAP7_75t_L"
ENGINE_MASTER = "cme_engine"
ENGINE_COUNT = 8

# At most 35% of the cells at each level and in the whole block
LIMIT_PCT = 35.0


def read_block(path):
    print(f"Reading {path}", flush=True)
    database = odb.dbDatabase.create()
    if not pathlib.Path(path).is_file() or odb.read_db(database, str(path)) is None or database.getChip() is None:
        return None
    return database.getChip().getBlock()


def count_cells(block):
    """Count standard cells by threshold voltage, leaving out fill, taps and macros."""
    counts = {"cells": 0, "slvt": 0, "fill": 0, "taps": 0, "macros": 0, "engines": 0, "other": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            counts["macros"] += 1
            if name == ENGINE_MASTER:
                counts["engines"] += 1
            continue
        if master.isFiller():
            counts["fill"] += 1
            continue
        if master.getType() == "CORE_WELLTAP":
            counts["taps"] += 1
            continue
        counts["cells"] += 1
        if name.endswith(SLVT_SUFFIX):
            counts["slvt"] += 1
        elif not name.endswith(LVT_SUFFIX):
            counts["other"].append(name)
    return counts


def judge(label, slvt, cells, limit):
    if cells == 0:
        print(f"FAIL  {label}: no standard cells found", flush=True)
        return False
    share = 100.0 * slvt / cells
    passed = share <= limit
    print(f"{'PASS' if passed else 'FAIL'}  {label}: {slvt} SLVT of {cells} cells, {share:.2f}%, limit {limit:.0f}%",
          flush=True)
    return passed


def check(engine, top, limit):
    verdicts = []
    engine_counts = count_cells(engine)
    top_counts = count_cells(top)
    for label, counts in (("cme_engine", engine_counts), ("cme_top own cells", top_counts)):
        print(f"      {label}: {counts['fill']} fill cells, {counts['taps']} taps and {counts['macros']} macros "
              "left out", flush=True)
        if counts["other"]:
            print(f"      {label}: {len(counts['other'])} cells of neither library, "
                  f"such as {counts['other'][0]}", flush=True)
            verdicts.append(False)
    verdicts.append(judge("cme_engine", engine_counts["slvt"], engine_counts["cells"], limit))
    verdicts.append(judge("cme_top own cells", top_counts["slvt"], top_counts["cells"], limit))

    # Count every engine that the top places
    engines = top_counts["engines"]
    if engines != ENGINE_COUNT:
        print(f"FAIL  the top places {engines} engines, not {ENGINE_COUNT}", flush=True)
        verdicts.append(False)
    verdicts.append(judge(f"whole block, top and {engines} engines",
                          top_counts["slvt"] + engines * engine_counts["slvt"],
                          top_counts["cells"] + engines * engine_counts["cells"], limit))
    return all(verdicts)


def make_slvt_heavy(block, share):
    """Swap a share of the LVT cells of a block to their SLVT twins, in memory only."""
    database = block.getDataBase()
    candidates = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.endswith(LVT_SUFFIX) and not inst.getMaster().isFiller() and inst.getMaster().getType() == "CORE":
            twin = database.findMaster(name[:-len(LVT_SUFFIX)] + SLVT_SUFFIX)
            if twin is not None:
                candidates.append((inst, twin))
    random.Random(1).shuffle(candidates)
    swapped = 0
    for inst, twin in candidates[:int(share * len(candidates))]:
        if inst.swapMaster(twin):
            swapped += 1
    return swapped


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells at each level and in the whole block")
    parser.add_argument("--engine", default="build/cme_engine/final.odb")
    parser.add_argument("--top", default="build/cme_top/final.odb")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="limit in percent of the cells")
    parser.add_argument("--self-test", action="store_true",
                        help="swap half of the engine's LVT cells to SLVT in memory and expect a failure")
    args = parser.parse_args()

    engine = read_block(args.engine)
    top = read_block(args.top)
    for block, path, name in ((engine, args.engine, "cme_engine"), (top, args.top, "cme_top")):
        if block is None or block.getName() != name:
            print(f"FAIL  cannot read {name} from {path}", flush=True)
            print("slvt_share: FAIL", flush=True)
            return 1

    # Doctor the engine and expect the check to fail
    if args.self_test:
        swapped = make_slvt_heavy(engine, 0.5)
        print(f"Self-test: swapped {swapped} engine cells to SLVT in memory", flush=True)
        passed = check(engine, top, args.limit)
        if passed:
            print("slvt_share self-test: FAIL, the check passed a doctored engine", flush=True)
            return 1
        print("slvt_share self-test: PASS, the check failed on the doctored engine", flush=True)
        return 0

    passed = check(engine, top, args.limit)
    print(f"slvt_share: {'PASS' if passed else 'FAIL'}", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
