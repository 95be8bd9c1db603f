# Leda-SLC

Leda-SLC is one slice of an SoC's 512 KB shared cache: 128 KB in 8 ways of 256 sets with 64-byte
lines, inclusive of four CPU cores' private caches and kept coherent with a write-allocate I/O port
through invalidation snoops. It has an I/O port, a CPU port, a snoop channel, a 256-bit memory port
and two 300-bit fabric links that cross it from north to south. It is built in ASAP7 for 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C) as a top level, slc, with two partition types below it: slc_tag
(tags, snoop filter and victim tracker, once) and slc_bank (data, four times). It holds 39 SRAM
macros.

![slc placed](runs/slc_place.png)

The picture is the whole slice after the top's fourth placement (run place-top-4): the four banks
along the north edge, u_tag in the south-east corner, the write-buffer register files in the
south-west, and the top's logic in the spine between them. The partitions have grown since (runs,
Partition floorplans that route), so the final outline is 419.58 x 299.70 um.

## Targets

The design is **not signed off**. No level has passed a whole sign-off run. Figures come from the
runs named in the last column, and runs/runs.rst gives each run's commit. The bench figures, the
mutants and coverage are those of commit 6a7b111, the synthesis figures those of e12d98c (RTL
unchanged since).

| Target (specification) | Bound | Measured | Status | Run |
|---|---|---|---|---|
| Write interval, 64-byte I/O writes | at most 2.0 cycles | 2.00 | met | bench at 6a7b111 |
| Read-hit latency, farthest bank | at most 10 cycles | 10 | met | bench at 6a7b111 |
| Fabric link pass-through | exactly 2 cycles | 2, both links, bit order kept | met | bench at 6a7b111 |
| Setup at SS, 1.0 GHz | slack at least 0 | slc_bank -33.4 ps and slc_tag -10.5 ps at global route; top -265.4 ps after placement (TNS -21.0 ns) | open | grt-1, place-top-4 |
| Hold at SS and FF | slack at least 0 | slc_bank +0.5 / +4.3 ps and slc_tag +10.8 / -2.4 ps at global route; top not run | open | grt-1 |
| SLVT share | at most 35% of cells | 10.6% at the top | met so far | place-top-4 |
| Static IR drop | at most 3% per rail (2.0% top, 1.0% partition) | not run | open | |
| Partition budgets in context, flat timing | slack at least 0 flat | not run (scripts ready) | open | |
| Bus plan | each bus with its worst flat slack | not generated (script ready) | open | |
| Placed cells | about 113,000 (estimate) | about 123,400 synthesized: 4 x 12,521 + 24,187 + 49,087, of which 8,636 are the top's buffers and ties | 9% over | synthesis at e12d98c |
| Synthesized size, top's own logic | at most 42,000 (1.5 x 28,000) | 40,451 without buffers | met | top synthesis at e12d98c |
| Utilization, partitions | 53% banks, 54% slc_tag | 43% and 45% at floorplan, 45.7% and 45.3% after placement | missed on purpose, see below | grt-1 |
| Channels between partitions | at most 12 um | 11.77 um | met | top floorplan at 55f8efb |

The top's planned size was 14,000 cells in the specification and 17,000 in the plan; its own logic
synthesizes to 40,451 cells (49,087 with buffers), because the write queue, the port stages, the
hub's queues and the link stages hold about 12,800 flip-flops.

Neither partition routes at the specification's starting utilization. No signal can cross a
fakeram_256x128 horizontally, so the nets between logic areas on either side of a macro need strips
without macros. At 53% and 54% the global route overflowed by 7,127 (bank, fp-1) and about 7,000
(tag, backend-1), and the tag still overflowed by 5,654 at 45% until the strips above and below its
macros were freed. The partitions now start at 43% and 45%, with the crossing strips kept free of
cells, and route globally with an overflow of 97 and 0 (runs/partition_floorplans.rst).

## What is closed and what is open

Closed: the full-size RTL of every unit; the testbench with nine runs (workload, latency, three
random seeds, reset, one-bank stride, 19 review and stress cases, 9 protocol-model cases, about
13 s of simulation), which fails on the specification's bounds and not only prints them, and the
reference model; the two Murphi models (`make model`, 5.5 million and 1.2 million states, under two
minutes); the write-interval, latency and pass-through targets; the mutant check (27 of 30 overall
and 17 of 20 in control logic); coverage (100% of lines, 99.83% of branches, the one branch left is
the last else of the hub's station load chain); the four-state reset check (at e12d98c); scan shift
through every chain of both partitions at their global routes (grt-1, 4 x 836 and 6 x 964 flops),
and of the top at its previous placement; the SLVT share; the top's size; placement of every level; global routes of both
partitions within 97 overflow; the bump feed points of the top grid.

Open, each listed in signoff/pending with its figure or reason:

- Detailed routing, GDS, abstracts and whole sign-off runs of the partitions, which were in
  progress when these figures were taken, and everything after placement at the top: its clock
  tree, routing, GDS, whole sign-off run and runs/signoff.csv. The top's back-end stages exist and
  ran only as trials on interim views.
- Setup at the top (runs/top_placement.rst). Every path worse than +12 ps starts at a
  snoop-response port, whose register sits about 300 um from its pins over u_bank3; a fence under
  the pins failed to legalize (place-top-5). The boundary report shows 12 of 41 partition port
  groups over budget, the worst the banks' rsp_valid into the hub's grant logic (918.9 ps used
  against 700).
- Flat timing, boundary skew, the bus plan and static IR drop, which need routed levels.
- Scan chains of 964 flops in slc_tag and about 1,276 at the top, against the plan's "about 800":
  31,918 scan flops cannot share 32 chains that way.
- Partition utilization below the specification's starting point, as explained above.
- The RTL is not frozen: the top's boundary paths above still call for RTL changes.
- Six mutants survive, and the draw passes its bars at 27 of 30 and 17 of 20. For each, the bench
  has no legal stimulus that shows it at a port within a bound that the specification states:

  - rtl/slc_hub.sv:1327, a parked bank's early grant lost: an I/O read hit on bank 1 takes 11 edges
    while a CPU read response is held at a stalled cpu_rsp port, and the specification bounds the
    read hit only without other traffic.
  - rtl/slc_hub_queue.sv:50, a bank queue's room seen short after a pop: tc_ready rises one cycle
    later, with order and content unchanged.
  - rtl/slc_front.sv:267, the I/O head's slot check: at most 31 requests can hold a write-buffer
    slot outside the two port heads, so the condition is never reached.
  - rtl/slc_bank.sv:137, land_group loaded every cycle: it is read only in the cycle after an
    access, and then holds the same value.
  - rtl/slc_hub.sv:1139, the snoop-conflict check ignoring a CPU read completion of entry 3: the
    snoop goes out one edge later, still after the read response, and no rule bounds snoop timing.
  - rtl/slc_clock_gate.sv:10, a clock gate's scan enable: visible only while scan_en is high, and
    the RTL has no scan function.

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
| `make flow-cts-slc` | The top's clock tree; `flow-grt-slc`, `flow-route-slc` and `flow-final-slc` follow, once the partitions' abstracts exist |
| `make check-scan-slc_bank`, `check-reset`, `check-slvt` | The project's own checks; `flat-timing`, `boundary-skew` and `bus-plan` wait for routed levels |
| `make signoff` | Every level from RTL to GDS, then the sign-off command and the own checks (hours, outside CI) |

Every stage keeps its database in build/ and reruns when the content of its inputs changes.

## Documents

doc/plan.rst is the specification with its floorplan, clocking, budgets and sizing.
doc/interface.rst specifies what is seen at the ports. doc/design_review.rst keeps the review table.
doc/models.rst describes the protocol models. runs/ holds the run table and the records of runs
that decided something.
