# Leda-SLC

Leda-SLC is one slice of an SoC's 512 KB shared cache: 128 KB in 8 ways of 256 sets with 64-byte
lines, inclusive of four CPU cores' private caches and kept coherent with a write-allocate I/O port
through invalidation snoops. It has an I/O port, a CPU port, a snoop channel, a 256-bit memory port
and two 300-bit fabric links that cross it from north to south. It is built in ASAP7 for 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C) as a top level, slc, with two partition types below it: slc_tag
(tags, snoop filter and victim tracker, once) and slc_bank (data, four times). It holds 39 SRAM
macros.

![slc placed](runs/slc_place.png)

The picture is the whole slice after placement place-top-m7 (commit 6c74046, 433.94 x 309.96 um):
the four banks along the north edge, u_tag in the south-east corner, the write-buffer register
files in the south-west, the hub in the spine, and the CPU and snoop port registers in rows
just below the banks that their pins stand over. The routed partitions are in
runs/slc_tag_route.png (route-12) and runs/slc_bank_route.png (route-13), drawn by flow/image.py.

## Targets

The design is **not signed off** as a whole: both partitions are, the top is not. slc_bank and
slc_tag have SIGNOFF PASS on their route-13 whole runs (recorded in runs/signoff.csv): slc_bank
setup +14.8 ps and hold +8.8 ps, slc_tag setup +11.1 ps and hold +8.2 ps at sign-off, with no slew
over the limit and every check passed. route-13 is route-12 (the flow of commit dfd83fc, whose global
route routes every net afresh after its incremental repairs) with a slew repair in the hold stage
(commit b587d1b), which took slc_bank's last 35 slow pins to none (runs/partition_route12.rst). The
top is placed on the frozen RTL in the main build. Since commit 6c74046 each link port buffer
stands beside its register (place-top-m7: -0.1 ps; its tree cts-top-m7: -56.2 ps, TNS -5.8 ns, hold
met, against -82.8 ps and -15.0 ns in cts-top-m6 and m6b); before, 170 of fab_s_in's buffers lay in
the link fence's south rows, and fab_s_in[213] read -445.3 ps on the routed wires. The global route
(runs/top_route5.rst) now repeats the clock wires that the route makes slow (nine nets along the
bus corridor, the slowest 64.2 ps over its estimate) and balances the leaves again on the routed
wires: in grt-top-m7b the leaves ended within 31.3 ps of each other with 1,300 delay cells, and the
stage read -285.0 ps at SS (TNS -115.1 ns) and -35.3 ps of hold at FF before repair. Its repair
stopped: the routed wires left 12,692 pins over 280 ps, most of them scan enables, the partitions'
input pins and the held port wires, while repair_design on placement estimates saw 28 violations.
The stage was changed (commit 647fb62): its partition alignment brings the partitions' registers
within 18.2 ps of the top's, which took the TNS before repair to -149.2 ns, and it repairs slew on
estimates (1,519 buffers in two minutes). That version stopped with a segmentation fault in the
router (grt-top-m7d), because repair_design ran outside the router's incremental window; with the
window opened first (commit 2abba03) the stage's setup repair on the routed wires took the SS TNS
from -195.1 to -14.6 ns in 24 minutes, leaving 937 endpoints and a worst of -279.9 ps on a held
link port wire (grt-top-m7e). Its hold repair ignored its iteration and pass bounds, so hold now has a stage of its own
(commit d42ab2d): delay cells put in at the endpoints through the database in timed rounds. On
grt-top-m7g's repaired database (SS -277.6 ps, TNS -18.2 ns) it took FF hold from -43.9 ps (TNS
-11.6 ns) to -17.0 ps (TNS -63.2 ps) and SS hold from -18.1 to +3.7 ps with 1,789 cells in five
minutes, for 3.9 ps of SS setup TNS (hold-top-m7g). The global route's last step, which routes
every net afresh as on the partitions, undid the top's clock balance (setup skew 504.2 ps, SS
-337.7 ps), so the hold stage reads the repaired database (commit 4843a28). The first detailed
route of the top (route-top-m7g) left 53,004 violations after its first pass (36 minutes) and
5,085 after its fifth, about three hours after it started, and was still running when these
figures were written (runs/top_route7.rst); it ended with the session after its seventh pass
(4,247 violations) without a database. The route stage is now bounded to the router's passes 0 to
3 (commit f95082a): route-top-m7h left 6,612 violations in 148 minutes, 6,080 of them in the
channel between the link fence and u_tag and the banks, below u_bank2's and u_bank3's pins. The
top's own ECO (flow/eco_top.tcl, flow/eco_swap.py) took SS TNS from -279.1 to -110.9 ns, and the
final stage wrote the top's first routed database and GDS. The top's first whole sign-off run
(signoff-top-1, commit f95082a) is SIGNOFF FAIL with 13 checks open: setup -313.4 ps at SS, hold
-11.0 ps at FF, the route's leftovers in routing, DRC and LVS (168 shorts), 6,520 supply pins of
dont_touch clock cells on no net (grid, ir), size, rtl, structure, crossings, clocks, electrical
and constrained (runs/top_route8.rst, signoff/pending). runs/runs.rst gives each run's commit.

Since then (runs/top_route9.rst): on a new machine with an empty build folder, `make` rebuilt both
partitions from the committed files (commit f4ccec0), and their whole sign-off runs passed again
with route-13's figures to the last digit (SIGNOFF PASS; slc_bank +14.8 / +8.8 ps, slc_tag +11.1 /
+8.2 ps). The hub's stations are packed arrays (commit 89962fc), so that the read that the rtl
check makes leaves no memory cell; the top's bench passes unchanged. The top was rebuilt on that
commit up to its clock tree: placement -1.3 ps (place-top-9), clock tree -29.3 ps with TNS -2.2 ns
and hold met at both corners (cts-top-9). A share of M2 to M4 kept free in the corridor's east end
at the global route (flow/corridor_top.tcl), meant for the corridor where route-top-m7h left most
of its violations, raised the first route's overflow from 104 to 308 or 451 (M6 at u_tag's west
edge), so it is not used; the global route also no longer routes every net afresh after its
repairs. The top's stages restart from the floorplan without the share; the top has not been
routed on these commits.

| Target (specification) | Bound | Measured | Status | Run |
|---|---|---|---|---|
| Write interval, 64-byte I/O writes | at most 2.0 cycles | 2.00 | met | bench at 9efe870, route-5 sign-off run of slc_tag |
| Read-hit latency, farthest bank | at most 10 cycles | 10 | met | as above |
| Fabric link pass-through | exactly 2 cycles | 2, both links, bit order kept | met | as above |
| Setup at SS, 1.0 GHz | slack at least 0 | slc_bank +14.8 ps, slc_tag +11.1 ps (sign-off, route-13); top -56.2 ps after its tree (cts-top-m7, TNS -5.8 ns), -279.9 ps (TNS -14.6 ns) on its routed wires after setup repair (grt-top-m7e, repeated in grt-top-m7g), -277.6 ps (TNS -18.2 ns) after the hold stage (hold-top-m7g) | met in the partitions, an estimate on SRAM paths (see below) | route-13, cts-top-m7, grt-top-m7e, hold-top-m7g |
| Hold at SS and FF | slack at least 0 | slc_bank +8.8 ps, slc_tag +8.2 ps (sign-off, worst of all corners, route-13); top +14.1 / +5.8 ps after its tree (cts-top-m7), -43.9 ps at FF on its routed wires before the hold stage (grt-top-m7g), +3.7 ps at SS and -17.0 ps at FF (TNS -63.2 ps) after it (hold-top-m7g) | met in the partitions, an estimate on SRAM paths (see below) | route-13, cts-top-m7, grt-top-m7g, hold-top-m7g |
| Slew, capacitance, fanout | 0.32 ns slew | none over the limit in either partition (route-13; slc_bank had 171 pins in route-7 and 35 in route-12) | met in the partitions | route-13 |
| Clock slew and port-register skew | 60 ps at TT; 50 ps from the mean | both partitions pass (route-13) | met in the partitions | route-13 |
| SLVT share | at most 35% of cells | 8.2% of the slice's 182,013 cells (`make check-slvt`: the top 9.5% after its tree cts-top-m6, slc_bank 7.4% and slc_tag 7.0% on their final databases) | met so far | route-13, cts-top-m6 |
| Static IR drop | at most 3% per rail (2.0% top, 1.0% partition) | partitions pass sign-off's ir check (route-13); top not run | open | route-13 |
| Partition budgets in context, flat timing | slack at least 0 flat | not run (scripts ready; they read the top's sign-off output) | open | |
| Bus plan | each bus with its worst flat slack | not generated (script ready) | open | |
| Placed cells | about 113,000 (estimate) | about 131,000 synthesized: 4 x 12,836 + 24,205 + 55,119, of which 9,839 are the top's buffers and ties | 16% over | synthesis at 6c32b07 |
| Synthesized size, top's own logic | at most 42,000 (1.5 x 28,000) | 45,280 without buffers and ties | over by 7.8% | top synthesis at 6c32b07 |
| Utilization, partitions | 53% banks, 54% slc_tag | 32.6% and 45.0% at floorplan | missed on purpose, see below | route-13 |
| Channels between partitions | at most 12 um | 11.66 um with the 98.7 x 194.4 um bank (die 433.94 x 309.96 um) | met | place-top-m6 |
| Scan chain length | at most about 800 flops | 964 in slc_tag, 1,358 at the top | missed | signoff-top-1 |
| Hand-off views, pin orders, integration notes | built by make | not built | open | |

Setup and hold on every path that starts or ends at an SRAM macro are estimates.
fakeram_256x128 and fakeregfile_64x64 have only a typical Liberty view (0.7 V, 25 C), and their
cell delays are timed at every corner with a 10% derate in place of the 5% OCV. That margin is
chosen, not measured. The kit's standard cells are about 1.4 times slower at SS than at TT (BUFx4
RVT: 33.5 ps against 23.8 ps at the smallest slew and load of the kit's Liberty), and the same
factor on fakeram_256x128's 218 ps read arc would come to about 67 ps beyond the 240 ps that is
timed, which is more than either partition's worst setup slack.

The top's planned size was 14,000 cells in the specification and 17,000 in the plan; its own logic
synthesizes to 45,280 cells (55,119 with buffers), because the write queue, the port stages,
the hub's queues and the link stages hold about 13,600 flip-flops. Changes for timing after the
clock tree added about 3,750 cells: registered queue heads and a per-bank line compare in the hub
(2,290), head registers at both response ports (854, and about 700 more for the multiplexers that
hold them in place of a clock gate), and the multiplexer that holds the hub's write-data register
(about 250).

Neither partition routes at the specification's starting utilization. No signal can cross a
fakeram_256x128 horizontally, so the nets between logic areas on either side of a macro need strips
without macros: the bank's south strip, band (4.8 um) and north strip (1.62 um), and the strips
above and below the tag's macros. At 53% and 54% the global route overflowed by 7,127 (bank, fp-1)
and about 7,000 (tag, backend-1). With a 13.5 um south strip the bank's router stalled twice in one
5 um box where the strip meets the east channel (route-5, and a trial of route-6's other changes),
so the strip is now 18.9 um. The bank grew 5.4 um taller, which widens the top by 7.6 um at 1.4:1;
the bank is therefore set at 32.6%, which makes it 98.7 x 194.4 um and keeps the top's bank
channels at 11.66 um. u_tag stays at 45% (runs/partition_routing.rst, runs/partition_route6.rst).

## RTL freeze

The RTL is frozen at commit 6c32b07, its last change (the hub's write-data head and the memory
write strobes). The partitions signed off on it (route-13, rebuilt from a clean build at commit
363e7b0 with the same hold slack, +8.8 ps in slc_bank and +8.2 ps in slc_tag at FF), and the top
placed on it at -2.2 ps. From here an RTL change needs a reason from a report, a review or a failing
test, and the README names it.

RTL changes since the freeze, each with its reason:

- Commit 89962fc, rtl/slc_hub.sv: the hub's bank stations out_q and spare_q are packed arrays of
  station_t instead of unpacked ones. Reason: the rtl check of the top's first whole sign-off run
  (signoff-top-1) could not read the top's RTL. Read without --no-implicit-memories, each array
  became a memory with four write ports on four gated clocks, which Yosys's memory pass leaves as
  $mem_v2; read packed, Yosys (read_slang, proc, memory) leaves no memory cell of them. The
  logic is the same; the top's bench passes unchanged (lock, design, bench).
- Commits a3545c9 and 52fca70, rtl/slc.sv, slc_front.sv, slc_front_rsp.sv, slc_hub.sv and
  slc_hub_wq.sv. Reason: five faults seen at the slice's ports, each now shown by a bench case
  that fails on the earlier RTL (listed in parentheses):
  - Snoop response beats land by their own id and last flag, so interleaved responses keep their
    own write-queue lines (snoop_beats_interleaved, snoop_beats_alternate, snoop_beats_victim).
  - A memory write of a line waits while an older read of that line waits at mem_rd
    (uncached_read_before_write, uncached_read_before_byte).
  - A snoop waits while a CPU ack of its bank is inside the slice, so no snoop of a line meets a
    core's write-back buffer after the write-back's ack is owed (writeback_ack_before_snoop).
  - A write-buffer beat that waits reads its register-file word again every cycle, since the
    macro's output is used only in the cycle after a read (write_buffer_bank_full, and the
    random runs with the register-file model that drives a pattern in every other cycle).
  - The registers behind the valid and ready outputs enter reset at the first edge that samples
    rst_n low (reset_entry).

| Level | Synthesized cells | Synthesized std-cell area | Placed std-cell area | Routed std-cell area | Macros |
|---|---|---|---|---|---|
| slc_bank (x4) | 12,844 | 1,852.0 um2 | 2,267 um2 | 3,029 um2 | 8 fakeram_256x128 |
| slc_tag | 24,208 | 3,378.6 um2 | 3,860 um2 | 4,929 um2 | 3 fakeram_256x128 |
| slc, own logic | 55,119 | 7,901.5 um2 | 9,813 um2 (59,296 cells and 3,995 tap cells; the area includes the taps) | not routed | 4 fakeregfile_64x64 |

Synthesized areas are Liberty areas from synthesis without the macros; placed and routed areas are
the design areas of the placement and final databases less the macros' outlines (1,404.5 um2 for a
fakeram_256x128, 234.1 um2 for a fakeregfile_64x64), all from the main build at commit 363e7b0.

The outline that the specification's utilizations give, from the floorplan stage run with 53% and
54% on the frozen netlists: slc_bank 85.81 x 194.40 um (16,681 um2, 52.9%), slc_tag 128.25 x 96.12 um
(12,327 um2, 53.9%), and the top 433.94 x 309.96 um (134,504 um2, 1.40:1). The top's height is the
bank's height, the 15 um corridor and the tag's height, and the width follows from 1.4:1, so the
outline does not depend on the banks' width; but with 85.81 um banks the bank channels would be
28.79 um wide, over the 12 um limit. The banks are therefore drawn at 32.6% (98.7 x 194.4 um), which
makes the channels 11.66 um in the same outline, and slc_tag at 45% (143.05 x 96.12 um).

## What is closed and what is open

Closed: the full-size RTL of every unit; the testbench with nine runs (workload, latency, three
random seeds, reset, one-bank stride, 37 review and stress cases, 9 protocol-model cases), which
fails on the specification's bounds and not only prints them, and the reference model; the two
Murphi models (`make model`); the write-interval, latency and pass-through targets; the mutant checks
(at 6c32b07: 29 of 30 overall and 17 of 20 in control logic at the top; on the RTL of commit
352230b: 29 of 30 and 19 of 20, within their bars) and
coverage; the four-state reset check; both partitions signed off (SIGNOFF PASS, route-13), with
setup, hold and slew met at every corner and DRC, LVS, routing, the power grid, IR drop,
equivalence, gate-level simulation, crossings, clocks, mutants, coverage and the constraint checks
passing; the scan shift through every chain of both partitions (route-13 netlists); abstracts of
both partitions (LEF, and Liberty at SS, FF and TT, each from a session of its own); the SLVT
share; placement of every level; the RTL freeze (commit 6c32b07, above).

Open, each listed in signoff/pending with its figure or reason:

- The top (runs/top_route4.rst, runs/top_route5.rst): the ports that cross the banks from the north
  edge keep their wires whole, the bank channels hold no cells, and the snoop request skid stands
  with its ports. Since commit 6c74046 each link port buffer starts at its register before
  legalization (place-top-m7 -0.1 ps, cts-top-m7 -56.2 ps with TNS -5.8 ns and hold met). On the
  routed wires three things cost the most: a few long clock nets of the tree's upper levels that
  the router takes round the full bus corridor (now repeated halfway by the global route stage; on
  cts-top-m6b's tree that took the routed total negative slack from -225.3 to -107.0 ns), the
  balancing of 604 leaves on routed wires whose legalization and reroute move the other leaves by
  up to about 20 ps a round (grt-top-m7b: leaves within 31.3 ps, 11.3 ps over the target), and
  12,692 pins over 280 ps of slew that the estimates do not show (grt-top-m7b: 10,322 scan
  enables, 790 partition input pins up to 1.36 ns, 234 held port wires). The held port wires of
  fab_s_in run from the north pin to their register in the link fence and cannot be buffered;
  whether the port buffers should stand at the fence's north edge instead is not yet tried. Every
  repair move on the routed wires reruns the router (about 1.5 s a move), so the stage repairs
  slew on estimates with a margin and bounds its setup repair (grt-top-m7e: SS TNS -14.6 ns,
  worst -279.9 ps on a held link port wire, 937 endpoints). repair_timing -hold keeps no bound on
  this build, so hold is repaired by the top's own hold stage (hold-top-m7g: FF -17.0 ps, TNS -63.2
  ps, with 369 endpoints under the 10 ps margin that its conservative setup check holds back). The
  global route's final route afresh, which undid the clock balance, is removed (commit 89962fc). The route is bounded to the router's passes 0 to 3 (route-top-m7h, 6,612
  violations, nearly all in the channel below u_bank2's and u_bank3's pins, where the wiring into
  the banks' pins crowds a 15 um channel; the cells there fill under a fifth of it). A later
  detailed_route goes on from a stored database's wires (a trial on slc_tag), so the route can be
  continued across sessions. The top's first whole sign-off run (signoff-top-1, commit f95082a)
  failed with 13 checks open, each in signoff/pending with its figure (runs/top_route8.rst). Since
  that run, and not yet run: the top's ECO ties the clock cells' supply pins, and signoff/slc.toml
  lists the interface's constant outputs and unread inputs and u_tag's two tied entry pins. The
  rtl check could not read the top's RTL (u_hub.out_q and u_hub.spare_q stayed memories in its
  read, each with four write ports on four gated clocks); commit 89962fc packs both arrays, after
  which Yosys's read_slang, proc and memory leave no memory cell, but the rtl check needs the top's
  final database and has not run on that commit.
- Sign-off's DRC runs on 40 of the die's 200 windows. It and LVS passed both route-8 layouts, whose
  router reports listed 304 (slc_bank) and 53 (slc_tag) violations, 13 of slc_tag's being shorts.
  The flow's route and hold stages fail on any violation left by the router (commit 4db02f2), and
  route-12 and route-13 left none.
- Flat timing, boundary skew and the bus plan: the top's sign-off output now exists (signoff-top-1), but the
  scripts were not run on it. The top's scan shift passes on its final database (32 chains, runs/top_route8.rst).
- The top's own logic is 7.8% over its 42,000 bound (45,280 cells).
- Scan chains of 964 flops in slc_tag and about 1,360 at the top, against the plan's "about 800":
  about 32,700 scan flops cannot share 32 chains that way.
- Partition utilization below the specification's starting point, as explained above.
- Surviving mutants at 6c32b07: four in the top's draw, within its bars. For each, the bench has no
  legal stimulus that shows it at a port within a bound that the specification states:

  - rtl/slc_front.sv:270, the I/O head's slot check: at most 31 requests can hold a write-buffer
    slot outside the two port heads, so the condition is never reached.
  - rtl/slc_bank.sv:137, land_group loaded every cycle: it is read only in the cycle after an
    access, and then holds the same value.
  - rtl/slc_clock_gate.sv:10, a clock gate's scan enable: visible only while scan_en is high, and
    the RTL has no scan function.
  - rtl/slc_hub_wq.sv:368, snp_beat_q held at 0 for line 0: a snoop response always claims the
    highest of at least two free lines, so its second beat never lands in line 0.

  On the RTL of commit 352230b the top's draw left three survivors. The case
  tracker_snoop_hit_entry14 catches rtl/slc_tag_tracker.sv:511, where tracker entry 14 drops its
  snoop write once its snoop step is sent: the I/O read of the snooped line then returns without the
  dwords that the core modified. The slot check above (now rtl/slc_front.sv:273) still survives, and
  so does one mutant in the hub's count of CPU acks per bank:

  - rtl/slc_hub.sv:685, tc_respond stuck at 1 where cpu_ack_take counts a command: the count takes
    only acks, writes, memory writes and evictions that carry their write, and all of these have
    respond set. Only an eviction without its write and a fill under a write have it clear, and the
    count leaves both out, so the term never changes the count. An induction proof over the tag's
    command queue, with the tracker's rule for respond as its assumption, found no queued command
    of the counted kinds with respond clear.

  In the partitions' own draws (route-12 and route-13) one survivor each is left, and neither can be seen at a
  port of the slice: in slc_tag, tracker.sv:367 (above_last[14] stuck at 1) changes only the
  round-robin order in which tracker entries send their next step, and the specification fixes no
  order between lines (Ordering) and bounds latency only without other traffic (Performance); in
  slc_bank, slc_bank_return.sv:97 (g_skid[0].beat stuck at 1) reaches only rsp_beat, which the hub
  never reads, since it routes return beats by command order. The cases snoop_waiting_lowest_entry
  and snoop_update_during_writes catch slc_tag's other two survivors of route-7.

  The free-line threshold mutant of slc_hub_wq.sv is now caught by the case
  write_queue_release_snoop, which is cycle-exact: moving its memory-ready burst at cycle 109 by one
  cycle still catches the mutant, by two does not, so a change of the write queue's timing may need
  the case retuned.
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
| `make flow-cts-slc` | The top's clock tree; `flow-grt-slc`, `flow-hold-slc`, `flow-route-slc`, `flow-eco-slc` and `flow-final-slc` follow, once the partitions' abstracts exist |
| `make flow-handoff-slc` | The slice's hand-off views in build/slc/handoff/ (Leda-SLC integration): GDS, LEF, Liberty and insertion delay at SS, FF and TT, the netlist with and without supply pins, SPEF, both SDC modes and the pin order of each edge; `flow-handoff-slc_bank` and `flow-handoff-slc_tag` do the same for the partitions, `flow-abstract-slc` writes the top's abstracts alone, and `check-pins-bad` runs the pin order on bad inputs |
| `make check-scan-slc_bank`, `check-reset`, `check-slvt` | The project's own checks; `flat-timing`, `boundary-skew` and `bus-plan` wait for routed levels |
| `make signoff` | Every level from RTL to GDS, then the sign-off command and the own checks (hours, outside CI) |

Every stage keeps its database in build/ and reruns when the content of its inputs changes.

## Documents

doc/plan.rst is the specification with its floorplan, clocking, budgets and sizing.
doc/interface.rst specifies what is seen at the ports. doc/design_review.rst keeps the review table.
doc/models.rst describes the protocol models. runs/ holds the run table and the records of runs
that decided something.
