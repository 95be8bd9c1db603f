# Leda-SLC

Leda-SLC is one slice of an SoC's 512 KB shared cache: 128 KB in 8 ways of 256 sets with 64-byte
lines, inclusive of four CPU cores' private caches and kept coherent with a write-allocate I/O port
through invalidation snoops. It has an I/O port, a CPU port, a snoop channel, a 256-bit memory port
and two 300-bit fabric links that cross it from north to south. It is built in ASAP7 for 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C) as a top level, slc, with two partition types below it: slc_tag
(tags, snoop filter and victim tracker, once) and slc_bank (data, four times). It holds 39 SRAM
macros.

![slc placed](runs/slc_place.png)

The picture is the whole slice after placement place-top-13 (commit 4ebd5b8, 433.94 x 309.96 um),
drawn by flow/image.py: the four banks along the north edge, u_tag in the south-east corner, the
write-buffer register files in the south-west, the hub in the spine, the CPU and snoop port
registers in rows just below the banks that their pins stand over, and the incoming link's first
registers in the top rows of the link fence below u_bank2. The routed partitions are in
runs/slc_tag_route.png (route-12) and runs/slc_bank_route.png (route-13), drawn by flow/image.py.

## Targets

The design is **not signed off** as a whole: both partitions are, the top is not. Figures name
their runs, and runs/runs.rst gives each run's commit.

slc_bank and slc_tag have SIGNOFF PASS on their whole runs route-13d (commit 125c2ea, rebuilt from
the committed files on a new machine; the same figures as route-13, whose runs are recorded in
runs/signoff.csv):
slc_bank setup +14.8 ps and hold +8.8 ps, slc_tag setup +11.1 ps and hold +8.2 ps, with every check
passed. Their RTL is the frozen RTL; the top's testbench, which their benches share, changed after
those runs and passes on both in CI.

The top's RTL changed after the freeze (RTL freeze, below), so the top is laid out again on the
current commit. Its last whole sign-off run is signoff-top-1 (commit f95082a, an earlier RTL):
SIGNOFF FAIL with 13 checks open, each in signoff/pending. The top's route is what keeps it from
sign-off. route-top-m7h left 6,612 violations after the router's passes 0 to 3, 6,080 of them in
the 15 um corridor between the link fence and u_tag and the banks, below u_bank2's and u_bank3's
pins (runs/top_route8.rst). A lower global-route capacity there moved the overflow to M6 at u_tag's
west edge and is not used (runs/top_route9.rst). The current RTL (commit 8a40363, the snoop hold
per line) is laid out with the incoming link over the link fence and its first registers in the
fence's top rows: place-top-13 -50.5 ps with ideal clocks, and cts-top-13 -116.4 ps (TNS -18.4 ns)
after repair, worst from mem_wr_ready through the write queue's free-line select to the snoop port
registers; the fab_s_in wires, the worst paths of the earlier layout, read +272.7 ps on a global
route of that placement with ideal clocks (runs/top_route13.rst). Its global route (grt-top-13)
has no overflow and reads -267.5 ps at SS (TNS -114.8 ns) and -31.3 ps at FF after setup repair,
worst from u_bank3's outputs to the hub's return select; its hold stage (hold-top-13) left -8.6 /
-16.7 ps of hold. The fab_s_in wires meet setup but still read up to 770.9 ps of slew at their
port buffers. The detailed route of hold-top-13's database had not ended at this commit. In
grt-top-13 the two links shared M7 columns over u_bank2, and 91 of fab_s_in's wires detoured onto
M3 and M5. The committed flow (commit ab24883) therefore also puts fab_n_out's second stages in the
link fence's north-east rows; that layout read -45.7 ps at placement (place-top-14), -100.4 ps
after its tree (cts-top-14), -150.9 ps at SS and +73.7 ps at FF on its routed wires after setup
repair (grt-top-14, no overflow) and -139.3 ps (TNS -62.4 ns) with hold -8.2 / -11.5 ps after its
hold stage (hold-top-14). Its link wires still left M7 as often (100 of fab_s_in's), so the cause of
the detours is still open. Neither layout had been routed in detail at this commit.

| Target (specification) | Bound | Measured | Status | Run |
|---|---|---|---|---|
| Write interval, 64-byte I/O writes | at most 2.0 cycles | 2.00 | met | bench at 9efe870, route-5 sign-off run of slc_tag |
| Read-hit latency, farthest bank | at most 10 cycles | 10 | met | as above |
| Fabric link pass-through | exactly 2 cycles | 2, both links, bit order kept | met | as above |
| Setup at SS, 1.0 GHz | slack at least 0 | slc_bank +14.8 ps, slc_tag +11.1 ps (sign-off, route-13); top -56.2 ps after its tree (cts-top-m7, TNS -5.8 ns), -279.9 ps (TNS -14.6 ns) on its routed wires after setup repair (grt-top-m7e, repeated in grt-top-m7g), -277.6 ps (TNS -18.2 ns) after the hold stage (hold-top-m7g); on the RTL of commit e11f947 -71.1 ps after its tree (cts-top-11) and -304.2 ps (TNS -76.5 ns) on its routed wires after setup repair (grt-top-11); on the current RTL (8a40363) -116.4 ps after its tree (cts-top-13), -267.5 ps (TNS -114.8 ns) on its routed wires after setup repair (grt-top-13) and after the hold stage (hold-top-13); with the committed flow (commit ab24883) -150.9 ps on its routed wires (grt-top-14) and -139.3 ps (TNS -62.4 ns) after the hold stage (hold-top-14) | met in the partitions, an estimate on SRAM paths (see below) | route-13, cts-top-m7, grt-top-m7e, hold-top-m7g, cts-top-11, grt-top-11, cts-top-13, grt-top-13, hold-top-13, grt-top-14, hold-top-14 |
| Hold at SS and FF | slack at least 0 | slc_bank +8.8 ps, slc_tag +8.2 ps (sign-off, worst of all corners, route-13); top +14.1 / +5.8 ps after its tree (cts-top-m7), -43.9 ps at FF on its routed wires before the hold stage (grt-top-m7g), +3.7 ps at SS and -17.0 ps at FF (TNS -63.2 ps) after it (hold-top-m7g); on the RTL of commit e11f947 -17.4 / -12.2 ps after the hold stage (hold-top-11); on the current RTL (8a40363) +17.3 / -12.7 ps after its tree (cts-top-13), -18.5 / -55.1 ps on its routed wires before the hold stage (grt-top-13) and -8.6 / -16.7 ps after it (hold-top-13); with the committed flow -8.2 / -11.5 ps after the hold stage (hold-top-14) | met in the partitions, an estimate on SRAM paths (see below) | route-13, cts-top-m7, grt-top-m7g, hold-top-m7g, hold-top-11, cts-top-13, grt-top-13, hold-top-13, hold-top-14 |
| Slew, capacitance, fanout | 0.32 ns slew | none over the limit in either partition (route-13; slc_bank had 171 pins in route-7 and 35 in route-12); the top 774 pins over the slew limit on its routed wires (grt-top-13), the worst the fab_s_in port buffers at up to 770.9 ps, and one fanout and one capacitance miss | met in the partitions, open at the top | route-13, grt-top-13 |
| Clock slew and port-register skew | 60 ps at TT; 50 ps from the mean | both partitions pass (route-13) | met in the partitions | route-13 |
| SLVT share | at most 35% of cells | 8.2% of the slice's 182,013 cells (`make check-slvt`: the top 9.5% after its tree cts-top-m6, slc_bank 7.4% and slc_tag 7.0% on their final databases) | met so far | route-13, cts-top-m6 |
| Static IR drop | at most 3% per rail (2.0% top, 1.0% partition) | partitions pass sign-off's ir check (route-13); top not run | open | route-13 |
| Partition budgets in context, flat timing | slack at least 0 flat | not run (scripts ready; they read the top's sign-off output) | open | |
| Bus plan | each bus with its worst flat slack | not generated (script ready) | open | |
| Placed cells | about 113,000 (estimate) | about 134,400 synthesized: 4 x 12,836 + 24,205 + 58,869, of which 9,988 are the top's buffers and ties | 19% over | top synthesis at 8a40363 |
| Synthesized size, top's own logic | at most 42,000 (1.5 x 28,000) | 48,881 without buffers and ties | over by 16.4% | top synthesis at 8a40363 |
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
synthesizes to 48,881 cells (58,869 with buffers and ties, commit 8a40363), because the write queue, the port stages,
the hub's queues and the link stages hold about 13,600 flip-flops, and the hub keeps the line and
core of each CPU ack in 32 places (about 3,090 cells, commit 8a40363). Changes for timing after the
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
  - A snoop waits while a CPU ack of its bank was inside the slice, so that no snoop of a line met
    a core's write-back buffer after the write-back's ack was owed (writeback_ack_before_snoop);
    the next entry narrows that wait to the snoop's own line and cores.
  - A write-buffer beat that waits reads its register-file word again every cycle, since the
    macro's output is used only in the cycle after a read (write_buffer_bank_full, and the
    random runs with the register-file model that drives a pattern in every other cycle).
  - The registers behind the valid and ready outputs enter reset at the first edge that samples
    rst_n low (reset_entry).
- Commits 9ce1945 and e11f947, rtl/slc_hub_wq.sv: the snoop response ready takes the offered last
  flag, the memory write port's release, alloc_may and a beat 0's claim only in its last selects,
  and counts free lines from registers. Reason: the top's placement (place-top-10, -197.4 ps from
  snp_rsp_last) and clock tree (cts-top-10c, -79.1 ps, with the claim through the count among the
  worst paths, runs/top_route10.rst). The function is the same; the bench passes.
- Commit 8a40363, rtl/slc_hub.sv: a snoop waits only while a CPU ack of its own line to
  one of its cores is inside the slice, not while any CPU ack of its bank is. The hub keeps the line
  and core of each CPU ack in eight places per bank until the ack has left the CPU port. Reason: a
  steady stream of CPU write-backs to one bank held every snoop of the slice, and with it every I/O
  request to a core-held line, for as long as the stream lasted (snoop_during_writeback_stream and
  victim_snoop_during_writeback_stream, which fail on the earlier RTL); writeback_ack_before_snoop
  still passes.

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
random seeds, reset, one-bank stride, 39 review and stress cases, 9 protocol-model cases), which
fails on the specification's bounds and not only prints them, and the reference model; the two
Murphi models (`make model`); the write-interval, latency and pass-through targets; the mutant checks
(at the top on the RTL of commit 8a40363: 30 of 30 overall and 18 of 20 in control logic, within
their bars) and
coverage; the four-state reset check; both partitions signed off (SIGNOFF PASS, route-13 and route-13d), with
setup, hold and slew met at every corner and DRC, LVS, routing, the power grid, IR drop,
equivalence, gate-level simulation, crossings, clocks, mutants, coverage and the constraint checks
passing; the scan shift through every chain of both partitions (route-13 netlists); abstracts of
both partitions (LEF, and Liberty at SS, FF and TT, each from a session of its own); the SLVT
share; placement of every level; the RTL freeze (commit 6c32b07, above).

Open, each listed in signoff/pending with its figure or reason:

- The top: no routed layout of the current RTL yet, and no sign-off run of it. Its layout run is in
  runs/top_route13.rst, up to the hold stage (hold-top-14, -139.3 ps at SS). The route of the
  earlier RTL (route-top-m7h) left 6,612 violations, 6,080 of them in the corridor below u_bank2's
  and u_bank3's pins, where the wiring into the banks' pins crowds a 15 um channel whose cells fill
  under a fifth of it (runs/top_route8.rst); grt-top-13 has no overflow there, and its detailed
  route will show whether that is enough. Untried remedies: runs to u_bank3 on M6 over the banks,
  the banks' pins spread along their south edges (a partition rebuild), or a wider corridor.
  The fab_s_in wires now meet setup (their pins stand over the link fence and their first
  registers in its top rows), but from the port's BUFx4 over the whole bank they still read up to
  770.9 ps of slew at 78 port buffers in grt-top-13, whose wires the global route took off M7 (down
  the channel between u_bank1 and u_bank2 on M3); the second layout, which keeps each link in its
  own columns, still has 100 such wires and 74 port buffers over the limit (grt-top-14), so what
  closes M7 over the banks to them is still to be read. Repeating the wires needs islands of rows down the bank channel about 100 um apart (one
  island at the north end alone did not serve, runs/top_route11.rst).
  Not addressed: u_bank3's outputs to the hub's return select (-267.5 ps in grt-top-13), mem_wr_ready
  through the write queue's free-line select to the snoop port registers (-116.4 ps after the tree),
  rst_n to the port registers (-99.7 ps after the tree), and 396 scan-enable pins over the slew
  limit in the link fence. The
  top's last whole sign-off run (signoff-top-1, commit f95082a) failed with 13 checks open, each in
  signoff/pending. Since that run, and not yet run through sign-off: the top's ECO ties the clock
  cells' supply pins, signoff/slc.toml lists the interface's constant outputs and unread inputs and
  u_tag's two tied entry pins, and the hub's stations are packed arrays, which the rtl check's read
  needs.
- The hand-off: `make flow-handoff-slc` writes the views, the edge pin orders and their table, and
  doc/integration.rst describes them, but the top's views have not been written, since the top has
  no final database of the current commit; the targets ran on both partitions.
- Setup and hold on every path that starts or ends at an SRAM macro are estimates (Targets).
- Snoop responses: the interface allows at most seven responses begun and not finished, because each
  holds one of the write queue's eight lines until its beat 1 and snoop ids run to 15. That the
  snoop response port cannot deadlock with up to seven open is argued from the free-line rule and
  exercised by the random runs, which interleave answers up to that bound; it is not proven.
- Sign-off's DRC runs on 40 of the die's 200 windows. It and LVS passed both route-8 layouts, whose
  router reports listed 304 (slc_bank) and 53 (slc_tag) violations, 13 of slc_tag's being shorts.
  The flow's route and hold stages fail on any violation left by the router (commit 4db02f2), and
  route-12 and route-13 left none.
- Flat timing, boundary skew and the bus plan: not run on routed levels, since the current top has
  not been routed and signed off. The top's scan shift passed on the earlier RTL's final database
  (32 chains, runs/top_route8.rst) and has not run on the current one.
- The top's own logic is 16.4% over its 42,000 bound (48,881 cells in synthesis at 8a40363).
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

  On the RTL of commit 8a40363 the top's draw (signoff run --only design,bench,coverage,mutants,
  6 threads) caught 30 of 30 overall and 18 of 20 in control logic, within its bars. Its two
  survivors are listed above: the slot check (now rtl/slc_front.sv:273) and land_group
  (rtl/slc_bank.sv:137). In the draw of commit 352230b the case tracker_snoop_hit_entry14 caught
  rtl/slc_tag_tracker.sv:511, where tracker entry 14 drops its snoop write once its snoop step is
  sent: the I/O read of the snooped line then returns without the dwords that the core modified.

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
