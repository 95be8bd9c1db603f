# Leda-SLC

Leda-SLC is one slice of an SoC's 512 KB shared cache: 128 KB in 8 ways of 256 sets with 64-byte
lines, inclusive of four CPU cores' private caches and kept coherent with a write-allocate I/O port
through invalidation snoops. It has an I/O port, a CPU port, a snoop channel, a 256-bit memory port
and two 300-bit fabric links that cross it from north to south. It is built in ASAP7 for 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C) as a top level, slc, with two partition types below it: slc_tag
(tags, snoop filter and victim tracker, once) and slc_bank (data, four times). It holds 39 SRAM
macros.

![slc_bank placed](runs/slc_bank_place.png)

The picture is slc_bank after placement (run place-1): its eight data macros in two rows of facing
pairs, with the logic in the two channel columns and the pins along the south edge.

## Targets

Figures come from the runs named in the last column; runs/runs.rst lists them with their commits.
The design is **not signed off**: no level has had a whole sign-off run with SIGNOFF PASS.

| Target (specification) | Bound | Measured | Status | Run |
|---|---|---|---|---|
| Write interval, 64-byte I/O writes | at most 2.0 cycles | 2.00 | met | bench-2 |
| Read-hit latency, farthest bank | at most 10 cycles | 9 | met | bench-2 |
| Fabric link pass-through | exactly 2 cycles | 2 (both links, bit order kept) | met | bench-2 |
| Setup at SS, 1.0 GHz | slack at least 0 | placement only: slc_bank -0.9 ps, slc_tag +20.3 ps, ideal clocks | open | place-1 |
| Hold at SS and FF | slack at least 0 | not run yet | open | |
| SLVT share | at most 35% of cells | 10.9% (placed and clock-tree databases) | met so far | check-slvt |
| Static IR drop | at most 3% per rail (2.0% top, 1.0% partition) | not run yet | open | |
| Partition budgets in context, flat timing | slack at least 0 flat | not run yet | open | |
| Bus plan | each bus with its worst flat slack | not written yet | open | |
| Placed cells | about 113,000 (estimate) | about 112,000 synthesized: 4 x 12,506 + 22,421 + 45,048 | near | synth-1, later synthesis of the top |
| Synthesized size, top's own logic | at most 42,000 (1.5 x 28,000 locked) | 39,156 without buffers | met | runs/first_synthesis.rst |
| Utilization, partitions | 53% banks, 54% slc_tag | 54.4% and 54.0% after placement | met | place-1 |

## What is closed and what is open

Closed: the full-size RTL of every unit, the testbench with nine runs (workload, latency, three
random seeds, reset, one-bank stride, review cases, protocol-model cases), the reference model, the
two protocol models (`make model`), the write interval, latency and pass-through targets, the mutant
check (26 of 30 and 15 of 20 in control logic), coverage (100% of lines, 99.8% of branches), the
four-state reset check, scan shift through every chain of the placed partitions, the SLVT share, and
placement of slc_bank and slc_tag.

Open, each listed in signoff/pending with its figure where sign-off measures it: clock trees,
routing, GDS and abstracts of every level; the top's placement and global route; whole sign-off runs
at every level; flat timing, boundary skew and the bus plan; static IR drop; scan chains longer than
the plan's "about 800" flops (slc_tag 941, top about 1,149, because 30,500 scan flops share 32
chains); nine surviving mutants.

## Tools

The project needs these tools on the machine: `signoff` (the sign-off command; its verdict is the
only sign-off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog and KLayout,
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read where it lies.
`make model` installs Debian's rumur when it is missing.

## Use

| Command | What it does |
|---|---|
| `make test` | The checks of every landing (the CI test command): lock, design, bench, mutants and coverage at the top; the partitions' benches where they stand; slc_bank through global placement with its constraint, macro and supply checks; early sign-off runs of every level; the floorplan check on bad inputs |
| `make bench` | The top-level testbench on the RTL, through `signoff` |
| `make model` | The two Murphi models (outside CI) |
| `make flow-place-slc_bank` | slc_bank from RTL to placement; likewise `slc_tag` |
| `make check-scan-slc_bank`, `check-reset`, `check-slvt` | The project's own checks |

Every stage keeps its database in build/ and reruns when the content of its inputs changes.

## Documents

doc/plan.rst is the specification with its floorplan, clocking, budgets and sizing.
doc/interface.rst specifies what is seen at the ports. doc/design_review.rst keeps the review table.
doc/models.rst describes the protocol models. runs/ holds the run table and the records of runs
that decided something.

The figures above come from commit 6c26b40 and the runs that its records name.
