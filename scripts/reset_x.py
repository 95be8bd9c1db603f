#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import BUILD, ROOT, cell_models

PARTITIONS = ("slc_bank", "slc_tag")
CHECK_NAME = "reset"


def log(message):
    print(f"reset_x: {message}", flush=True)


def fail(message, figure="none"):
    print(f"reset_x: FAIL {message}", flush=True)
    print(f"CHECK {CHECK_NAME} {figure} FAIL", flush=True)
    sys.exit(1)


def design_files(path):
    with open(ROOT / path) as handle:
        return [ROOT / name for name in json.load(handle)["files"]]


def icarus(sources, top, output, log_path, timeout=600):
    command = ["iverilog", "-g2012", "-o", str(output), "-s", top] + [str(path) for path in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"iverilog timed out on {top} after {timeout} s")
    Path(log_path).write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.search(r"error|syntax|assert", line, re.IGNORECASE)]
    return result.returncode == 0, errors


def unique(paths):
    seen = []
    for path in paths:
        if path not in seen:
            seen.append(path)
    return seen


def netlist_of(level, errors):
    netlist = BUILD / level / "1_synth.v"
    if not netlist.exists():
        fail(f"Icarus cannot read the RTL of {level} and {netlist} does not exist")
    reason = errors[0].replace(str(ROOT) + "/", "") if errors else "see its log"
    written = time.strftime("%Y-%m-%d %H:%M", time.localtime(netlist.stat().st_mtime))
    log(f"{level}: Icarus cannot read its RTL ({reason})")
    log(f"{level}: using {netlist.relative_to(ROOT)}, written {written}")
    return [netlist]


def drop_reset(work, spec):
    """Copy a module with one register's reset assignment removed."""
    module, register = spec.split(":")
    source = ROOT / "rtl" / f"{module}.sv"
    if not source.exists():
        fail(f"no RTL file {source}")
    lines = source.read_text().splitlines(keepends=True)
    assignment = re.compile(rf"^\s*{re.escape(register)}\s*<=")
    in_reset = False
    for number, line in enumerate(lines):
        if re.search(r"\bif\s*\(\s*!\s*rst_n", line):
            in_reset = True
        elif in_reset and re.search(r"\bend\s+else\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            copy = work / source.name
            copy.write_text("".join(lines[:number] + lines[number + 1:]))
            log(f"removed the reset of {register} from {module} (line {number + 1}), copy in {copy}")
            return source, copy
    fail(f"no reset assignment of {register} in {source}")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--drop-reset", metavar="MODULE:REGISTER",
                        help="simulate a copy of MODULE whose REGISTER has no reset")
    parser.add_argument("--timeout", type=int, default=900, help="limit of the simulation, s")
    args = parser.parse_args()
    start = time.time()
    global CHECK_NAME
    if args.drop_reset:
        CHECK_NAME = "reset-dropped"

    work = BUILD / "slc" / ("reset_bad" if args.drop_reset else "reset")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    log(f"work folder {work}")
    models = cell_models(work)
    macros = [ROOT / "tb" / "reset" / "fakeram_256x128.v", ROOT / "tb" / "models" / "fakeregfile_64x64.sv"]

    # Use each level's RTL where Icarus reads it, else its synthesized netlist
    package = ROOT / "rtl" / "slc_pkg.sv"
    top_rtl = [path for path in design_files("design.json")
               if not any(path.name.startswith(partition) for partition in PARTITIONS)]
    chosen = {}
    for partition in PARTITIONS:
        rtl = design_files(f"designs/{partition}.json")
        log(f"{partition}: reading its RTL with Icarus")
        readable, errors = icarus(rtl + [models] + macros, partition, work / f"{partition}_rtl.vvp",
                                  work / f"{partition}_rtl.log")
        if readable:
            log(f"{partition}: RTL")
        chosen[partition] = rtl if readable else netlist_of(partition, errors)
    partition_sources = [path for partition in PARTITIONS for path in chosen[partition]]
    log("slc: reading its RTL with Icarus")
    readable, errors = icarus(unique(top_rtl + partition_sources) + [models] + macros, "slc",
                              work / "slc_rtl.vvp", work / "slc_rtl.log")
    if readable:
        log("slc: RTL")
    top_sources = top_rtl if readable else netlist_of("slc", errors)
    sources = unique([package] + top_sources + partition_sources)

    if args.drop_reset:
        original, copy = drop_reset(work, args.drop_reset)
        if original not in sources:
            fail(f"{original.name} is not simulated from RTL")
        sources = [copy if path == original else path for path in sources]

    # Build and run the bench
    bench = ROOT / "tb" / "reset" / "reset_x_tb.sv"
    ok, errors = icarus(sources + [models] + macros + [bench], "reset_x_tb", work / "reset_x.vvp",
                        work / "compile.log")
    if not ok:
        for line in errors[:10]:
            print(f"    {line}")
        fail(f"the bench does not compile (log {work / 'compile.log'})")
    log(f"compiled in {time.time() - start:.0f} s")
    try:
        result = subprocess.run(["vvp", "-n", str(work / "reset_x.vvp")], capture_output=True, text=True,
                                timeout=args.timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout} s")
    (work / "sim.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if "$finish called" not in line:
            log(line)
    verdict = [line for line in lines if line.startswith("RESET ")]
    elapsed = time.time() - start
    unknown = sum(1 for line in lines if re.match(r"^\w+ unknown at \d+ edges", line))
    if result.returncode != 0 or not verdict or not verdict[-1].startswith("RESET PASS"):
        fail(f"{unknown} control outputs unknown after reset ({elapsed:.0f} s, log {work / 'sim.log'})",
             f"{unknown}-unknown")
    log(f"PASS ({elapsed:.0f} s)")
    print(f"CHECK {CHECK_NAME} 0-unknown PASS", flush=True)


if __name__ == "__main__":
    main()
