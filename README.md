# Leda-SLC

Leda-SLC is one slice of an SoC's 512 KB shared cache: 128 KB in 8 ways of 256 sets with 64-byte
lines, inclusive of four CPU cores' private caches and kept coherent with a write-allocate I/O port
through invalidation snoops. It has an I/O port, a CPU port, a snoop channel, a 256-bit memory port
and two 300-bit fabric links that cross it from north to south. It is built in ASAP7 for 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C) as a top level, slc, with two partition types below it: slc_tag
(tags, snoop filter and victim tracker, once) and slc_bank (data, four times). It holds 39 SRAM
macros.

![slc placed](runs/slc_place.png)

The picture is the whole slice after the top's third placement (run place-top-3): the four banks
along the north edge, u_tag in the south-east corner, the write-buffer register files in the
south-west, and the top's logic in the spine between them.

## Targets

The design is **not signed off**. No level has had a whole sign-off run, and no level is routed
yet. Figures come from the runs named in the last column; runs/runs.rst gives each run's commit,
and the figures of the bench and the own checks are those of commit 6cd0840 (RTL unchanged since).

| Target (specification) | Bound | Measured | Status | Run |
|---|---|---|---|---|
| Write interval, 64-byte I/O writes | at most 2.0 cycles | 2.00 | met | bench at 6cd0840 |
| Read-hit latency, farthest bank | at most 10 cycles | 10 | met | bench at 6cd0840 |
| Fabric link pass-through | exactly 2 cycles | 2, both links, bit order kept | met | bench at 6cd0840 |
| Setup at SS, 1.0 GHz | slack at least 0 | slc_bank -2.1 ps after the clock tree, slc_tag -162.5 ps after the clock tree, top -350.3 ps after placement (TNS -206 ns) | open | backend-2, backend-1, place-top-3 |
| Hold at SS and FF | slack at least 0 | after the clock tree: slc_bank +10.8 / +6.2 ps, slc_tag +21.4 / +6.3 ps; top not run | open until routed | backend-2, backend-1 |
| SLVT share | at most 35% of cells | 10.9% | met so far | check-slvt on the placed databases |
| Static IR drop | at most 3% per rail (2.0% top, 1.0% partition) | not run | open | |
| Partition budgets in context, flat timing | slack at least 0 flat | not run (scripts ready) | open | |
| Bus plan | each bus with its worst flat slack | not generated (script ready) | open | |
| Placed cells | about 113,000 (estimate) | about 122,000 synthesized: 4 x 12,521 + 23,505 + 48,478, of which 9,434 are the top's buffers and ties | 8% over | synthesis at 6cd0840 |
| Synthesized size, top's own logic | at most 42,000 (1.5 x 28,000) | 39,044 without buffers | met | top synthesis at 6cd0840 |
| Utilization, partitions | 53% banks, 54% slc_tag | 54.4% and 54.0% after placement | met | place-1 |
| Channels between partitions | at most 12 um | 11.43 um | met | place-top-1 |

The top's planned size was 14,000 cells in the specification and 17,000 in the plan; its own logic
synthesizes to 39,044 cells (48,478 with buffers), because the write queue, the port stages, the
hub's queues and the link stages hold 11,500 flip-flops.

## What is closed and what is open

Closed: the full-size RTL of every unit; the testbench with nine runs (workload, latency, three
random seeds, reset, one-bank stride, 19 review and stress cases, 9 protocol-model cases, about 11 s in all) and the
reference model; the two Murphi models (`make model`, 5.5 million and 1.2 million states, under two
minutes); the write-interval, latency and pass-through targets; the mutant check (28 of 30 overall
and 18 of 20 in control logic at 6cd0840); coverage (100% of lines, 99.8% of branches at 6cd0840); the
four-state reset check; scan shift through every chain of the placed partitions and the placed top
(32 chains); the SLVT share; the top's size; placement of every level; the bump feed points of the
top grid.

Open, each listed in signoff/pending with its figure or reason:

- Routing of every level. The partitions' global routes overflow in their logic channels
  (runs/partition_backend.rst), so the floorplans need wider channels. There is no GDS, no
  abstract, no whole sign-off run and no runs/signoff.csv yet, and the 30 ps boundary skew is not
  met inside either partition (167 ps and 86 ps after their clock trees).
- Setup timing at slc_tag and at the top (runs/top_placement.rst). The top went from -631.8 ps
  (TNS -2,173 ns) to -350.3 ps (TNS -206 ns) once the hub's command ports and rsp_ready were
  registered; its worst paths are now the snoop-response inputs, which need a port register near
  the pins, and the bank return beats through the shared return mux.
- Flat timing, boundary skew, the bus plan and static IR drop, which need routed levels.
- Scan chains of 941 flops in slc_tag and about 1,149 at the top, against the plan's "about 800":
  30,500 scan flops cannot share 32 chains that way.
- The RTL is not frozen: the timing work above still calls for RTL changes.
- Six mutants survive the draw at 6cd0840, which passes its bars at 28 of 30 and 18 of 20: two
  that the mutant record shows cannot reach a port, one in the hub's snoop-conflict check that
  only delays a snoop by one edge, the write queue's two-free-lines flag, a clock gate's scan pin
  that shows only in shift mode, and one more in the hub's snoop-conflict check. Each still needs
  a better test.

## Tools

The project needs these tools on the machine: `signoff` (the sign-off command; only its SIGNOFF PASS
is sign-off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog and KLayout,
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read where it lies.
`make model` installs Debian's rumur when it is missing.

## Use

| Command | What it does |
|---|---|
| `make test` | The checks of every landing (the CI test command): lock, design, bench, mutants and coverage at the top; the partitions' benches where they stand; slc_bank through global placement with its constraint, macro and supply checks; early sign-off runs of every level; the floorplan check on bad inputs |
| `make bench` | The top-level testbench on the RTL, through `signoff` |
| `make model` | The two Murphi models (outside CI) |
| `make flow-place-slc_bank` | slc_bank from RTL to placement; likewise `slc_tag`, and `slc` for the top |
| `make flow-grt-slc_bank` | The partition's clock tree and global route; `flow-route-`, `flow-final-` and `flow-abstract-` follow |
| `make check-scan-slc_bank`, `check-reset`, `check-slvt` | The project's own checks; `flat-timing`, `boundary-skew` and `bus-plan` wait for routed levels |
| `make signoff` | Every level from RTL to GDS, then the sign-off command and the own checks (hours, outside CI) |

Every stage keeps its database in build/ and reruns when the content of its inputs changes.

## Documents

doc/plan.rst is the specification with its floorplan, clocking, budgets and sizing.
doc/interface.rst specifies what is seen at the ports. doc/design_review.rst keeps the review table.
doc/models.rst describes the protocol models. runs/ holds the run table and the records of runs
that decided something.
