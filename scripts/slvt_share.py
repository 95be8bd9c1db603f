# Threshold flavour share of the slice

import os
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / os.environ.get("FLOW_BUILD", "build")
LEVELS = ("slc", "slc_bank", "slc_tag")
LIMIT = 0.35
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STAGE = re.compile(r"^(\d)_(?:(\d)_)?[a-z]+\.odb$")


def log(message):
    print(f"slvt_share: {message}", flush=True)


def latest(level):
    """Return the most advanced database of the level, else its synthesized netlist."""
    folder = BUILD / level
    staged = []
    for path in folder.glob("*.odb"):
        match = STAGE.match(path.name)
        if match:
            staged.append(((int(match.group(1)), int(match.group(2) or 0)), path))
    if staged:
        return max(staged)[1]
    netlist = folder / "1_synth.v"
    return netlist if netlist.exists() else None


def count_database(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    counts = {"SL": 0, "L": 0, "R": 0, "other": 0}
    instances = {}
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or master.getType() == "BLOCK":
            instances[name] = instances.get(name, 0) + 1
            continue
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") \
                or PHYSICAL.match(name):
            continue
        match = FLAVOUR.search(name)
        counts[match.group(1) if match else "other"] += 1
    odb.dbDatabase.destroy(database)
    return counts, instances


def count_netlist(path):
    counts = {"SL": 0, "L": 0, "R": 0, "other": 0}
    instances = {}
    cell = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = cell.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            name = match.group(1)
            flavour = FLAVOUR.search(name)
            if flavour:
                counts[flavour.group(1)] += 1
            elif not PHYSICAL.match(name):
                instances[name] = instances.get(name, 0) + 1
    return counts, instances


def share(counts):
    total = counts["SL"] + counts["L"] + counts["R"]
    return total, (counts["SL"] / total if total else 0.0)


def main():
    levels = {}
    for level in LEVELS:
        path = latest(level)
        if path is None:
            log(f"FAIL no database or netlist for {level} in {BUILD / level}")
            sys.exit(1)
        log(f"{level}: counting {path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}")
        counts, instances = count_database(path) if path.suffix == ".odb" else count_netlist(path)
        levels[level] = (counts, instances, path)
        total, fraction = share(counts)
        log(f"{level}: {total} cells, SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}, "
            f"SLVT share {100 * fraction:.1f}%")

    # Add each partition as many times as the top instantiates it
    slice_counts = dict(levels["slc"][0])
    for name, number in levels["slc"][1].items():
        if name in levels:
            log(f"slc: {number} x {name}")
            for key, value in levels[name][0].items():
                slice_counts[key] += number * value
    for level in LEVELS[1:]:
        if levels["slc"][1].get(level, 0) == 0:
            log(f"FAIL the top holds no instance of {level}")
            sys.exit(1)
    total, fraction = share(slice_counts)
    verdict = "PASS" if fraction <= LIMIT else "FAIL"
    log(f"slice: {total} cells, SLVT {slice_counts['SL']}, LVT {slice_counts['L']}, RVT {slice_counts['R']}")
    for level in LEVELS:
        level_total, level_fraction = share(levels[level][0])
        note = ", above the slice limit" if level_fraction > LIMIT else ""
        log(f"{level}: SLVT share {100 * level_fraction:.1f}% of {level_total} cells{note}")
    print(f"CHECK slvt_share {100 * fraction:.1f}% {verdict}", flush=True)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
