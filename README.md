# Leda-SLC

Leda-SLC is one slice of an SoC's 512 KB shared cache: 128 KB in 8 ways of 256 sets with 64-byte
lines, inclusive of four CPU cores' private caches and kept coherent with a write-allocate I/O port
through invalidation snoops. It has an I/O port, a CPU port, a snoop channel, a 256-bit memory port
and two 300-bit fabric links that cross it from north to south. It is built in ASAP7 for 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C) as a top level, slc, with two partition types below it: slc_tag
(tags, snoop filter and victim tracker, once) and slc_bank (data, four times). It holds 39 SRAM
macros.

![slc placed](runs/slc_place.png)

The picture is the whole slice after trial placement place-top-s3 (commit 9efe870, 426.33 x
304.56 um): the four banks along the north edge, u_tag in the south-east corner, the write-buffer
register files in the south-west, the hub in the spine, and the CPU and snoop port registers in rows
just below the banks that their pins stand over. The routed partitions are in
runs/slc_tag_route.png (route-5) and runs/slc_bank_route.png (route-3), drawn by flow/image.py.

## Targets

The design is **not signed off**. slc_tag is: its whole sign-off run of route-5 (commit 8c6be04's
flow and RTL, recorded in runs/signoff.csv) ended in SIGNOFF PASS. slc_bank's route-5 did not
converge in detailed routing and was stopped, so its last whole run is route-3's (commit 1518e65),
which failed on setup and slews. The top has RTL changes for its clock-gate enables, its north ports
and its hub queues (commits ad72a33, b8f45fc and 9efe870); trial placements of it ran in separate
builds on slc_tag's route-5 views and slc_bank's route-3 views, and it has no routed database yet.
runs/runs.rst gives each run's commit, and runs/top_route2.rst the top's changes.

| Target (specification) | Bound | Measured | Status | Run |
|---|---|---|---|---|
| Write interval, 64-byte I/O writes | at most 2.0 cycles | 2.00 | met | bench at 9efe870, route-5 sign-off run of slc_tag |
| Read-hit latency, farthest bank | at most 10 cycles | 10 | met | as above |
| Fabric link pass-through | exactly 2 cycles | 2, both links, bit order kept | met | as above |
| Setup at SS, 1.0 GHz | slack at least 0 | slc_tag +1.1 ps (sign-off); slc_bank -29.9 ps (route-3), -41.1 ps at route-5's global route; top -31.0 ps after placement (TNS -0.06 ns, place-top-s3; -50 ps allowed at that stage) | met in slc_tag | route-5, route-3, place-top-s3 |
| Hold at SS and FF | slack at least 0 | slc_tag +7.4 ps at FF (sign-off); slc_bank +3.9 ps at FF (route-3) | met in the partitions | route-5, route-3 |
| Slew, capacitance, fanout | 0.32 ns slew | slc_tag passes; slc_bank 189 pins up to 0.426 ns (route-3) | met in slc_tag | route-5, route-3 |
| Clock slew and port-register skew | 60 ps at TT; 50 ps from the mean | both partitions pass | met in the partitions | route-5, route-3 |
| SLVT share | at most 35% of cells | 8.7% in slc_bank (route-3), 8.7% at the top after placement (place-top-s3) | met so far | route-3, place-top-s3 |
| Static IR drop | at most 3% per rail (2.0% top, 1.0% partition) | partitions pass sign-off's ir check; top not run | open | route-5, route-3 |
| Partition budgets in context, flat timing | slack at least 0 flat | not run (scripts ready; they read the top's sign-off output) | open | |
| Bus plan | each bus with its worst flat slack | not generated (script ready) | open | |
| Placed cells | about 113,000 (estimate) | about 128,000 synthesized: 4 x 12,513 + 24,205 + 54,750, of which 9,720 are the top's buffers and ties | 13% over | synthesis at the landing commit |
| Synthesized size, top's own logic | at most 42,000 (1.5 x 28,000) | 45,030 without buffers and ties | over by 7.2% | top synthesis at the landing commit |
| Utilization, partitions | 53% banks, 54% slc_tag | 37.4% and 45.0% at floorplan | missed on purpose, see below | route-5 |
| Channels between partitions | at most 12 um | 11.57 um | met | top floorplan at 2457dce |

The top's planned size was 14,000 cells in the specification and 17,000 in the plan; its own logic
synthesizes to 45,030 cells (54,750 with buffers), because the write queue, the port stages,
the hub's queues and the link stages hold about 13,600 flip-flops. The changes of this pass for
timing after the clock tree added about 3,500 cells: registered queue heads and a per-bank line
compare in the hub (2,290) and head registers at both response ports (854, and about 700 more for
the multiplexers that hold them in place of a clock gate).

Neither partition routes at the specification's starting utilization. No signal can cross a
fakeram_256x128 horizontally, so the nets between logic areas on either side of a macro need strips
without macros: the bank's south strip (13.5 um), band (4.8 um) and north strip (1.62 um), and the
strips above and below the tag's macros. At 53% and 54% the global route overflowed by 7,127 (bank,
fp-1) and about 7,000 (tag, backend-1). The bank now starts at 37.4%, which also keeps the top's
channels within 12 um as the bank grew taller, and u_tag at 45%; both route
(runs/partition_routing.rst, runs/partition_route3.rst, runs/partition_route5.rst).

## What is closed and what is open

Closed: the full-size RTL of every unit; the testbench with nine runs (workload, latency, three
random seeds, reset, one-bank stride, 25 review and stress cases, 9 protocol-model cases), which
fails on the specification's bounds and not only prints them, and the reference model; the two
Murphi models (`make model`); the write-interval, latency and pass-through targets; the mutant checks
(at e978371: 29 of 30 overall and 16 of 20 in control logic at the top, within their bars) and
coverage; the four-state reset check; slc_tag signed off (route-5: SIGNOFF PASS, with DRC, LVS,
routing, the power grid, IR drop, equivalence, gate-level simulation, crossings, clocks, slack,
electrical limits, mutants, coverage and the constraint checks passing), and its scan shift through
all 6 chains of 964 flops on the final netlist; slc_bank's route-3 whole run, in which everything
but setup and slews passed, and its scan shift (4 chains of 835 to 836 flops); GDS and abstracts of
both partitions from make (LEF, and Liberty at SS, FF and TT, each from a session of its own); the
SLVT share; placement of every level.

Open, each listed in signoff/pending with its figure or reason:

- slc_bank: route-5 (the queue's beat gates now enabled from registers, the fanout limit and the
  protected tree) did not converge in detailed routing and was stopped at 875 violations after 24
  passes; route-3 took 7.
  Its global route read -41.1 ps (from the queue's read pointer into the SRAM write data, with the
  SRAMs clocked 42 ps before the pointer) and overflowed by 74, 60 of it on M2 in the south strip,
  where the router's violations also lie. The route-3 figures stand in signoff/pending until a new
  whole run replaces them.
- The top: the clock-gate enables now come from registers, and after the tree of trial
  cts-top-s2 none of the 300 worst endpoints is a gate enable (before: all 300; worst -152.6 ps
  before repair against -603.8 ps). Trial placement place-top-s2 read -100.7 ps (TNS -1.6 ns): the
  snp_rsp_ready register in the hub 300 um from its pin, and cpu_rsp_data through the CPU port's
  read-pointer multiplexer (-55.9 ps). With both changed (9efe870), place-top-s3 read -31.0 ps
  (TNS -0.06 ns), within the -50 ps that placement allows. Its tree (cts-top-s3) then read
  -237.9 ps before repair: cpu_rsp_ready, which arrives 500 ps into the cycle, reached the response
  ports' new head-register clock gates, whose clones are clocked early and need up to 170 ps of
  setup. After repair of every violating endpoint and 11,820 hold buffers, cts-top-s3 read -89.2
  ps (TNS -4.8 ns) and -24.5 / -27.2 ps of hold at SS and FF, against -271.9 ps (TNS -118.7 ns) in
  top route-1. The heads now hold their value through multiplexers (commit 13e25f5); that change
  has not been placed yet. The 144 other worst endpoints were the hub queues' head registers, at up to
  -150 ps before repair. The smaller
  via arrays under the M8 straps cut the global route's overflow on top route-1's database from 525
  to 21, and cts-top-s3's global route overflowed by 192 (131 on M6). The top has no routed database, GDS or whole sign-off run yet.
- Flat timing, boundary skew and the bus plan, which need the top's sign-off output.
- The top's own logic is 7.2% over its 42,000 bound (45,030 cells).
- Scan chains of 964 flops in slc_tag and about 1,360 at the top, against the plan's "about 800":
  about 32,700 scan flops cannot share 32 chains that way.
- Partition utilization below the specification's starting point, as explained above.
- The RTL is not frozen: the top has not yet been through its tree and routing on the current RTL.
- Surviving mutants at e978371: five in the top's draw, within its bars. For four, the bench has no
  legal stimulus that shows them at a port within a bound that the specification states; one needs
  a better test:

  - rtl/slc_front.sv:270, the I/O head's slot check: at most 31 requests can hold a write-buffer
    slot outside the two port heads, so the condition is never reached.
  - rtl/slc_bank.sv:137, land_group loaded every cycle: it is read only in the cycle after an
    access, and then holds the same value.
  - rtl/slc_clock_gate.sv:10, a clock gate's scan enable: visible only while scan_en is high, and
    the RTL has no scan function.
  - rtl/slc_hub_wq.sv:364, snp_beat_q held at 0 for line 0: a snoop response always claims the
    highest of at least two free lines, so its second beat never lands in line 0.
  - rtl/slc_hub_wq.sv:242, the free-line threshold held at its low value: it shows only when a
    request claims the last free line in the cycle of a memory write's last beat while snoop data
    waits. The case write_queue_full_snoop does not reach it. Needs a better test.

- The bench's reference model takes requests in the order that the ports accept them. Where the
  specification leaves the order free (an I/O write and a CPU read of one line that waits at the CPU
  port, Ordering, "Same line from both ports"), a legal outcome of the RTL can fail the bench. A
  draft of the case cpu_read_limit_banks met it; the committed case avoids it.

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
