# Leda-SLC

Leda-SLC is one slice of an SoC's 512 KB shared cache: 128 KB in 8 ways of 256 sets with 64-byte
lines, inclusive of four CPU cores' private caches and kept coherent with a write-allocate I/O port
through invalidation snoops. It has an I/O port, a CPU port, a snoop channel, a 256-bit memory port
and two 300-bit fabric links that cross it from north to south. It is built in ASAP7 for 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C) as a top level, slc, with two partition types below it: slc_tag
(tags, snoop filter and victim tracker, once) and slc_bank (data, four times). It holds 39 SRAM
macros.

![slc placed](runs/slc_place.png)

The picture is the whole slice after the top's twelfth placement (run place-top-12, 426.33 x
304.56 um): the four banks along the north edge, u_tag in the south-east corner, the write-buffer
register files in the south-west, the hub in the spine, and the CPU and snoop port registers in rows
just below the banks that their pins stand over. The routed partitions are in
runs/slc_bank_route.png and runs/slc_tag_route.png (route-3, drawn by flow/image.py).

## Targets

The design is **not signed off**. Both partitions are routed and have whole sign-off runs (route-3,
recorded in runs/signoff.csv), which fail on the items below. The top is placed and has its first
clock tree (top route-1); its first global route overflowed by 525, and it is not routed in detail. Figures come from the runs named in the last column,
and runs/runs.rst gives each run's commit. The partitions' figures are those of commit 1518e65's
flow; the hold stage of commit 4c38b75 ran on copies of their route-3 databases (hold-eco-1).

| Target (specification) | Bound | Measured | Status | Run |
|---|---|---|---|---|
| Write interval, 64-byte I/O writes | at most 2.0 cycles | 2.00 | met | bench, route-3 sign-off runs |
| Read-hit latency, farthest bank | at most 10 cycles | 10 | met | bench, route-3 sign-off runs |
| Fabric link pass-through | exactly 2 cycles | 2, both links, bit order kept | met | bench, route-3 sign-off runs |
| Setup at SS, 1.0 GHz | slack at least 0 | slc_tag +9.7 ps and slc_bank -29.9 ps routed and extracted; top -90.8 ps after placement (TNS -0.17 ns), -271.9 ps after its tree (TNS -119 ns) | open | route-3, place-top-12, top route-1 |
| Hold at SS and FF | slack at least 0 | slc_tag -16.0 ps at FF (+7.6 ps after the hold stage), slc_bank +3.9 ps at FF (+8.8 ps after it); top -61.4 ps at SS and -48.8 ps at FF after its tree | open | route-3, hold-eco-1, top route-1 |
| Clock slew and port-register skew | 60 ps at TT; 50 ps from the mean | both partitions pass | met in the partitions | route-3 |
| SLVT share | at most 35% of cells | 8.7% in slc_bank, 6.5% in slc_tag, 11.3% at the top after placement; 9.2% over the slice | met so far | route-3, place-top-11 |
| Static IR drop | at most 3% per rail (2.0% top, 1.0% partition) | partitions pass sign-off's ir check; top not run | open | route-3 |
| Partition budgets in context, flat timing | slack at least 0 flat | not run (scripts ready; they read the top's sign-off output) | open | |
| Bus plan | each bus with its worst flat slack | not generated (script ready) | open | |
| Placed cells | about 113,000 (estimate) | about 125,000 synthesized: 4 x 12,513 + 24,205 + 50,800, of which about 8,700 are the top's buffers and ties | 11% over | synthesis at ce62e83 |
| Synthesized size, top's own logic | at most 42,000 (1.5 x 28,000) | 42,139 without buffers and ties | over by 0.3% | top synthesis at ce62e83 |
| Utilization, partitions | 53% banks, 54% slc_tag | 37.4% and 45.0% at floorplan | missed on purpose, see below | route-3 |
| Channels between partitions | at most 12 um | 11.57 um | met | top floorplan at 2457dce |

The top's planned size was 14,000 cells in the specification and 17,000 in the plan; its own logic
synthesizes to 42,139 cells (50,800 with buffers), because the write queue, the port stages, the
hub's queues and the link stages hold about 12,800 flip-flops. The CPU response port's head
register, which drives the north pins straight from flops, added 1,227 cells and took the count
over 42,000.

Neither partition routes at the specification's starting utilization. No signal can cross a
fakeram_256x128 horizontally, so the nets between logic areas on either side of a macro need strips
without macros: the bank's south strip (13.5 um), band (4.8 um) and north strip (1.62 um), and the
strips above and below the tag's macros. At 53% and 54% the global route overflowed by 7,127 (bank,
fp-1) and about 7,000 (tag, backend-1). The bank now starts at 37.4%, which also keeps the top's
channels within 12 um as the bank grew taller, and u_tag at 45%; both route clean
(runs/partition_routing.rst, runs/partition_route3.rst).

## What is closed and what is open

Closed: the full-size RTL of every unit; the testbench with nine runs (workload, latency, three
random seeds, reset, one-bank stride, 23 review and stress cases, 9 protocol-model cases), which
fails on the specification's bounds and not only prints them, and the reference model; the two
Murphi models (`make model`); the write-interval, latency and pass-through targets; the mutant checks
of the top (28 of 30 overall and 18 of 20 in control logic), of slc_bank and of slc_tag (29 of 30
and 19 of 20 after four directed cases, runs/mutants_tag.rst); coverage; the four-state reset check
(at e12d98c); scan shift through every chain of both routed partitions (route-3: 4 chains of 835 to
836 flops in slc_bank, 6 of 964 in slc_tag); detailed routing, fill, the threshold ECO, extraction,
GDS and abstracts (LEF, and Liberty at SS, FF and TT, each from a session of its own) of both
partitions from make; whole sign-off runs of both partitions, recorded in runs/signoff.csv, in which
DRC, LVS, antennas, routing, the power grid, IR drop, equivalence, gate-level simulation, crossings,
the clocks (tree, clock slew and port-register skew), mutants, coverage and the constraint checks
pass; the SLVT share; placement of every level.

Open, each listed in signoff/pending with its figure or reason:

- slc_bank setup: -29.9 ps at SS, from cmd_valid to the command queue's clock-gate enables. The
  gates are clocked about 90 ps before the register that the input budgets count from, and their
  setup time reaches 92 ps with the enable's slew; every cell on the path is SLVT.
- slc_tag hold at FF: -16.0 ps on six scan-in paths in route-3. The new hold stage fixed them on
  that database (hold-eco-1, +7.6 ps, and +8.8 ps on slc_bank's); the recorded runs predate it.
- Slews on scan_en and one bank net, up to 0.36 ns (tag) and 0.43 ns (bank) against 0.32 ns: they
  were buffered on the global route's estimate and the extracted wires are slower. slc_tag's route
  stage now reads the constraints again after the clock is routed and repairs with a 25% slew
  margin; in a trial build (route-4) with the hold stage its whole sign-off run passed every check
  but this one, with 14 pins at TT (0.325 ns) and 32 at FF (0.349 ns) left. The same settings made slc_bank worse at global
  route (-99.2 ps), so they are off there (runs/partition_route3.rst).
- The top: setup after placement (-90.8 ps against the -50 ps allowed at this stage,
  place-top-12), with the snoop and CPU ports' north pins 200 to 300 um from the hub's logic, and
  the clock-gate enables, which lose a gate delay once the tree is built (about 3,000 endpoints
  missed in the tree trial, runs/top_backend.rst). These call for RTL changes in the hub and the
  front end. After its tree (top route-1) the top reads -271.9 ps of setup, -61.4 ps of hold and a
  register skew of 126.6 ps (42.3 ps once the tree is kept from repair, trial cts-top-x5), and its global route overflowed by 525 in the spine west of u_tag and
  under the link crossing; its detailed route, GDS and whole sign-off run are not done.
- Flat timing, boundary skew and the bus plan, which need the top's sign-off output.
- The top's own logic is 139 cells over its 42,000 bound.
- Scan chains of 964 flops in slc_tag and about 1,276 at the top, against the plan's "about 800":
  31,918 scan flops cannot share 32 chains that way.
- Partition utilization below the specification's starting point, as explained above.
- The RTL is not frozen: the top's clock-gate enables and north-port paths still call for RTL
  changes.
- Surviving mutants: one in slc_tag (above_last[14] only reorders two ready tracker entries, which
  the specification leaves free) and four at the top, whose draw passes its bars at 28 of 30 and
  18 of 20. For each of the top's, the bench has no legal stimulus that shows it at a port within a
  bound that the specification states:

  - rtl/slc_hub_queue.sv:50, a bank queue's room seen short after a pop: tc_ready rises one cycle
    later, with order and content unchanged.
  - rtl/slc_front.sv:270, the I/O head's slot check: at most 31 requests can hold a write-buffer
    slot outside the two port heads, so the condition is never reached.
  - rtl/slc_bank.sv:137, land_group loaded every cycle: it is read only in the cycle after an
    access, and then holds the same value.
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
| `make flow-grt-slc_bank` | The partition's clock tree and global route; `flow-route-`, `flow-eco-`, `flow-hold-`, `flow-final-` and `flow-abstract-` follow |
| `make flow-cts-slc` | The top's clock tree; `flow-grt-slc`, `flow-route-slc`, `flow-eco-slc` and `flow-final-slc` follow, once the partitions' abstracts exist |
| `make check-scan-slc_bank`, `check-reset`, `check-slvt` | The project's own checks; `flat-timing`, `boundary-skew` and `bus-plan` wait for routed levels |
| `make signoff` | Every level from RTL to GDS, then the sign-off command and the own checks (hours, outside CI) |

Every stage keeps its database in build/ and reruns when the content of its inputs changes.

## Documents

doc/plan.rst is the specification with its floorplan, clocking, budgets and sizing.
doc/interface.rst specifies what is seen at the ports. doc/design_review.rst keeps the review table.
doc/models.rst describes the protocol models. runs/ holds the run table and the records of runs
that decided something.
