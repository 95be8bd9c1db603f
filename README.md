# Leda-SLC

Leda-SLC is one slice of an SoC's 512 KB shared cache: 128 KB in 8 ways of 256 sets with 64-byte
lines, inclusive of four CPU cores' private caches and kept coherent with a write-allocate I/O port
through invalidation snoops. It has an I/O port, a CPU port, a snoop channel, a 256-bit memory port
and two 300-bit fabric links that cross it from north to south. It is built in ASAP7 for 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C) as a top level, slc, with two partition types below it: slc_tag
(tags, snoop filter and victim tracker, once) and slc_bank (data, four times). It holds 39 SRAM
macros.

![slc placed](runs/slc_place.png)

The picture is the whole slice after the top's ninth placement (run place-top-9, 426.33 x
304.56 um): the four banks along the north edge, u_tag in the south-east corner, the write-buffer
register files in the south-west, the hub in the spine, and the CPU and snoop port registers in rows
just below the banks that their pins stand over.

## Targets

The design is **not signed off**. Both partitions are routed and have had whole sign-off runs
(route-2, recorded in runs/signoff.csv), which fail on the items below; the top is placed only.
Figures come from the runs named in the last column, and runs/runs.rst gives each run's commit. The
bench, mutant and coverage figures of the top are those of commit ce62e83.

| Target (specification) | Bound | Measured | Status | Run |
|---|---|---|---|---|
| Write interval, 64-byte I/O writes | at most 2.0 cycles | 2.00 | met | bench at ce62e83 |
| Read-hit latency, farthest bank | at most 10 cycles | 10 | met | bench at ce62e83 |
| Fabric link pass-through | exactly 2 cycles | 2, both links, bit order kept | met | bench at ce62e83 |
| Setup at SS, 1.0 GHz | slack at least 0 | slc_tag +11.1 ps, slc_bank -40.7 ps routed and extracted; top -78.4 ps after placement (TNS -1.2 ns, interim views) | open | route-2, place-top-9 |
| Hold at SS and FF | slack at least 0 | slc_tag -11.1 ps and slc_bank -6.3 ps at FF, routed; top not run | open | route-2 |
| SLVT share | at most 35% of cells | 11.1% in slc_bank, 7.0% in slc_tag and 10.6% at the top after placement | met so far | route-2, place-top-9 |
| Static IR drop | at most 3% per rail (2.0% top, 1.0% partition) | partitions pass sign-off's ir check; top not run | open | route-2 |
| Partition budgets in context, flat timing | slack at least 0 flat | not run (scripts ready, the top is not routed) | open | |
| Bus plan | each bus with its worst flat slack | not generated (script ready) | open | |
| Placed cells | about 113,000 (estimate) | about 125,000 synthesized: 4 x 12,513 + 24,205 + 50,800, of which about 8,700 are the top's buffers and ties | 11% over | synthesis at ce62e83 |
| Synthesized size, top's own logic | at most 42,000 (1.5 x 28,000) | 42,139 without buffers and ties | over by 0.3% | top synthesis at ce62e83 |
| Utilization, partitions | 53% banks, 54% slc_tag | 37.4% and 45.0% at floorplan | missed on purpose, see below | route-2 |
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
channels within 12 um as the bank grew taller, and u_tag at 45%; both route clean in about 35
minutes (runs/partition_routing.rst).

## What is closed and what is open

Closed: the full-size RTL of every unit; the testbench with nine runs (workload, latency, three
random seeds, reset, one-bank stride, 19 review and stress cases, 9 protocol-model cases), which
fails on the specification's bounds and not only prints them, and the reference model; the two
Murphi models (`make model`); the write-interval, latency and pass-through targets; the mutant check
of the top (28 of 30 overall and 18 of 20 in control logic at ce62e83), of slc_bank and of slc_tag
(29 of 30 and 19 of 20 after four directed cases, runs/mutants_tag.rst); coverage;
the four-state reset check (at e12d98c); scan shift through every chain of both partitions at grt-1;
detailed routing, fill, the threshold ECO, extraction, GDS and abstracts (LEF, and Liberty at SS, FF
and TT, each from a session of its own) of both partitions from make (route-2); whole sign-off runs
of both partitions, recorded in runs/signoff.csv, in which DRC, LVS, antennas, routing, the power
grid, IR drop, equivalence, gate-level simulation, crossings and the constraint checks pass; the
SLVT share; placement of every level.

Open, each listed in signoff/pending with its figure or reason:

- scan_en reaches the clock-gate clones that the clock tree stage adds without buffers (slews up to
  1.9 ns at their SE pins in both partitions). Placement buffers it for the flops; the tree and
  route stages must do the same.
- slc_bank setup (-40.7 ps, cmd_valid to the command queue's gate clones, which are clocked about
  80 ps early) and its port-register skew (110.6 ps against 50); slc_tag hold at FF (-11.1 ps into
  u_dirty's write data and between scan neighbours, cells already RVT, so the threshold ECO cannot
  lengthen them) and one port register's skew (62.9 ps). A trial hold ECO with delay cells and an
  incremental reroute stopped in the detailed router on broken nets and is not in the flow.
- The top: setup after placement (-78.4 ps against the -50 ps allowed at this stage, place-top-9;
  the CPU response pins, cpu_rsp_ready and the snoop readies), and everything after placement (clock tree,
  routing, GDS, whole sign-off run). The back-end stages exist and ran only as trials on interim
  views.
- Flat timing, boundary skew and the bus plan, which need a routed top.
- The top's own logic is 139 cells over its 42,000 bound.
- Scan chains of 964 flops in slc_tag and about 1,276 at the top, against the plan's "about 800":
  31,918 scan flops cannot share 32 chains that way.
- Partition utilization below the specification's starting point, as explained above.
- The RTL is not frozen: the top's boundary paths still call for RTL changes.
- Four mutants of the top survive, and the draw passes its bars at 28 of 30 and 18 of 20. For each,
  the bench has no legal stimulus that shows it at a port within a bound that the specification
  states:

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
| `make flow-grt-slc_bank` | The partition's clock tree and global route; `flow-route-`, `flow-eco-`, `flow-final-` and `flow-abstract-` follow |
| `make flow-cts-slc` | The top's clock tree; `flow-grt-slc`, `flow-route-slc` and `flow-final-slc` follow, once the partitions' abstracts exist |
| `make check-scan-slc_bank`, `check-reset`, `check-slvt` | The project's own checks; `flat-timing`, `boundary-skew` and `bus-plan` wait for routed levels |
| `make signoff` | Every level from RTL to GDS, then the sign-off command and the own checks (hours, outside CI) |

Every stage keeps its database in build/ and reruns when the content of its inputs changes.

## Documents

doc/plan.rst is the specification with its floorplan, clocking, budgets and sizing.
doc/interface.rst specifies what is seen at the ports. doc/design_review.rst keeps the review table.
doc/models.rst describes the protocol models. runs/ holds the run table and the records of runs
that decided something.
