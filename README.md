# Leda-SLC

Leda-SLC is one slice of an SoC's 512 KB shared cache: 128 KB in 8 ways of 256 sets with 64-byte
lines, inclusive of four CPU cores' private caches and kept coherent with a write-allocate I/O port
through invalidation snoops. It has an I/O port, a CPU port, a snoop channel, a 256-bit memory port
and two 300-bit fabric links that cross it from north to south. It is built in ASAP7 for 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C) as a top level, slc, with two partition types below it: slc_tag
(tags, snoop filter and victim tracker, once) and slc_bank (data, four times). It holds 39 SRAM
macros.

![slc routed](runs/slc_route.png)

The picture is the whole slice after its detailed route, ECO and final stage, final-top-19b (the
flow of commit 0eb95dd, 433.94 x 309.96 um), drawn by flow/image_shapes.py and flow/image.py; it
shows cells, not wires: the four banks along the north edge, u_tag in the south-east corner, the
write-buffer register files in the south-west, the hub in the spine, the CPU and snoop port
registers in rows just below the banks that their pins stand over, and the link stages in the 40 um
fence below u_bank2, with the top's other logic in the rows below the fence.
runs/slc_place.png is the placement place-top-13 (commit 4ebd5b8). The routed partitions are in
runs/slc_tag_route.png (route-12) and runs/slc_bank_route.png (route-13), drawn by flow/image.py.

## Targets

The design is **not signed off** as a whole: both partitions' route-13 layouts are, the committed
flow's own layout of slc_tag is (route-16) and of slc_bank is not yet, and the top is not. Figures name
their runs, and runs/runs.rst gives each run's commit.

slc_bank and slc_tag have SIGNOFF PASS on their whole runs route-13d (commit 125c2ea, rebuilt from
the committed files on a new machine; the same figures as route-13, whose runs are recorded in
runs/signoff.csv), and again on the same layouts at commit bfc114b, after the top's RTL changed
(signoff-bank-14 and signoff-tag-14, every check passed, the same figures):
slc_bank setup +14.8 ps and hold +8.8 ps, slc_tag setup +11.1 ps and hold +8.2 ps. Their RTL is the
frozen RTL.

slc_bank's layout of the committed flow is not signed off yet (What is closed and what is open,
"The partitions on the committed flow").

The top's RTL changed after the freeze (RTL freeze, below), so the top was laid out again on the
current RTL (commit 8a40363). The layout of the committed flow (commit 724c30b: placement density
0.45, port registers' rows half filled) was routed, taken through its ECO and final stage
(final-top-16) and run through a whole sign-off run, drc included (signoff-top-3 at commit 99fa786,
runs/top_signoff3.rst): SIGNOFF FAIL, not a sign-off. Twenty checks passed, levels among them;
record failed only on its pending row, which --record made stale and which is now gone; size,
routing, ir, drc, lvs, slack, clocks, electrical and constrained are open in signoff/pending. The
route keeps the top from sign-off: the router's passes 0 to 3 left 5,588 violations, 3,156 of them in
the link fence, where fab_n_out's second stages pile against the fence's east edge below their pins,
and 2,149 in the corridor; drc finds 955 markers beyond the stock rules and lvs 253 shorts at them.
Setup is -241.1 ps at SS (u_bank0's return data to the write queue's words), hold -20.8 ps at SS and
-19.5 ps at FF. The earlier layout of commit 0913123's flow, at a density of 0.6, read -183.5 ps but
left 9,388 router violations (signoff-top-2, runs/top_route14.rst). The drop analysis fails at
11.7%, of which the check's model of a partition and the limit's macro power make most: the
project's own `make ir-top` measures the top's share as the plan defines it and reads 3.64%, still
over its 2.0% (Static IR drop, below).

The committed flow (commit a0a0abd) changes four things since then (runs/top_route19.rst): three M9
straps of a net under each bump column and 2 um M8 straps; the port registers' clamp mended, so that
none is held past the link fence's edge; a link fence of the 40 um of rows below the corridor in
place of the tag's full height, which gives 3,640 um2 of rows to the top's other logic; and a
gentler placer step. Its layout (place-top-19b, flow of commit 0eb95dd) routed with 3,260 violations
after the router's passes 0 to 3 (route-top-19b, against 5,671 in route-top-16), and its final stage
reads -202.9 ps of setup and -7.2 ps of hold at SS, -116.2 ps of setup and -8.4 ps of hold at FF
(final-top-19b); its worst paths are now the snoop port's outputs. A partial sign-off run of it
(signoff-top-4: slack and electrical) reads -122.6 ps of setup on the registers and -201.8 ps at the
snoop port's outputs at SS, -8.4 ps of hold at SS and FF, and 471 pins over the slew limit against
854; its clocks and constrained checks had not finished at this writing, and its other checks were
not run. The last commit, a0a0abd, only sets u_tag's constant tc_entry[4] by case analysis in the
top's constraints, after that layout was made.

| Target (specification) | Bound | Measured | Status | Run |
|---|---|---|---|---|
| Write interval, 64-byte I/O writes | at most 2.0 cycles | 2.00 | met | bench at 9efe870, route-5 sign-off run of slc_tag |
| Read-hit latency, farthest bank | at most 10 cycles | 10 | met | as above |
| Fabric link pass-through | exactly 2 cycles | 2, both links, bit order kept | met | as above |
| Setup at SS, 1.0 GHz | slack at least 0 | slc_bank +14.8 ps, slc_tag +11.1 ps (sign-off, route-13); the top -241.1 ps (signoff-top-3, 4,322 of 32,633 endpoints, 185.9 ns in all), -226.9 ps in the flat timing of the whole slice; the committed flow's layout -122.6 ps on the registers and -201.8 ps at the snoop port's outputs in sign-off's timing (signoff-top-4, partial; -202.9 ps after its final stage, final-top-19b) | met in the partitions, missed at the top; an estimate on SRAM paths (see below) | route-13, signoff-top-3, signoff-top-4 |
| Hold at SS and FF | slack at least 0 | slc_bank +8.8 ps, slc_tag +8.2 ps (sign-off, worst of all corners, route-13); the top -20.8 ps at SS and -19.5 ps at FF (signoff-top-3), -19.5 ps at FF in the flat timing; the committed flow's layout -8.4 ps at SS and at FF (signoff-top-4, partial) | met in the partitions, missed at the top; an estimate on SRAM paths (see below) | route-13, signoff-top-3, signoff-top-4 |
| Slew, capacitance, fanout | 0.32 ns slew | none over the limit in either partition (route-13); the top 854 pins over the slew limit at SS, the worst fab_s_in's port buffers at up to 1.033 ns (signoff-top-3); the committed flow's layout 471 pins, up to 0.939 ns, and one capacitance miss (signoff-top-4, partial) | met in the partitions, open at the top | route-13, signoff-top-3, signoff-top-4 |
| Clock slew and port-register skew | 60 ps at TT; 50 ps from the mean | both partitions pass (route-13); the top's clock slew 143.4 ps at TT and port skew 69.8 ps, both at u_link_n's registers (signoff-top-3); skew at the partitions' boundaries 42.2 to 111.1 ps against 30 ps (`make boundary-skew` on signoff-top-3) | met in the partitions, open at the top | route-13, signoff-top-3 |
| SLVT share | at most 35% of cells | 8.2% of the slice's 182,013 cells (`make check-slvt`: the top 9.5% after its tree cts-top-m6, slc_bank 7.4% and slc_tag 7.0% on their final databases) | met so far | route-13, cts-top-m6 |
| Static IR drop | at most 3% per rail (2.0% top, 1.0% partition) | partitions pass sign-off's ir check (route-13); the top 11.71% on VDD and 11.57% on VSS in sign-off's analysis, which puts each partition's power at the middle of its pin straps and counts the macros above the specification's figures; the top's share as the plan defines it 3.64% on VDD and 2.57% on VSS (`make ir-top`, signoff-top-3) | open | route-13, signoff-top-3 |
| Partition budgets in context, flat timing | slack at least 0 flat | setup -226.9 ps at SS, also at the partitions' boundaries; hold -19.5 ps at FF, -9.3 ps at SS (`make flat-timing` on signoff-top-3) | missed | signoff-top-3 |
| Bus plan | each bus with its worst flat slack | doc/bus_plan.rst, generated by scripts/bus_plan.py from signoff-top-3's database: 12 of 17 buses fail in the flat timing, u_bank0's return worst at -227 ps | written, buses missed | signoff-top-3 |
| Placed cells | about 113,000 (estimate) | about 134,400 synthesized: 4 x 12,836 + 24,205 + 58,869, of which 9,988 are the top's buffers and ties | 19% over | top synthesis at 8a40363 |
| Synthesized size, top's own logic | at most 42,000 (1.5 x 28,000) | 48,881 without buffers and ties | over by 16.4% | top synthesis at 8a40363 |
| Utilization, partitions | 53% banks, 54% slc_tag | 32.6% and 45.0% at floorplan | missed on purpose, see below | route-13 |
| Channels between partitions | at most 12 um | 11.66 um with the 98.7 x 194.4 um bank (die 433.94 x 309.96 um) | met | place-top-m6 |
| Scan chain length | at most about 800 flops | 964 in slc_tag, 1,483 or 1,484 at the top; all 32 chains flush (`make check-scan-slc`) | missed | signoff-top-3 |
| Hand-off views, pin orders, integration notes | built by make | built from signoff-top-2's database (`make flow-handoff-slc`), whose layout fails sign-off | built, not of a signed-off top | signoff-top-2 |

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
random seeds, reset, one-bank stride, 40 review and stress cases, 9 protocol-model cases), which
fails on the specification's bounds and not only prints them, and the reference model; the two
Murphi models (`make model`); the write-interval, latency and pass-through targets; the mutant checks
(at the top on the RTL of commit 8a40363: 30 of 30 overall and 18 of 20 in control logic, within
their bars) and
coverage; the four-state reset check; both partitions signed off (SIGNOFF PASS, route-13 and route-13d,
and slc_tag's layout of the committed flow, route-16), with
setup, hold and slew met at every corner and DRC, LVS, routing, the power grid, IR drop,
equivalence, gate-level simulation, crossings, clocks, mutants, coverage and the constraint checks
passing; the scan shift through every chain of both partitions (route-13 netlists); abstracts of
both partitions (LEF, and Liberty at SS, FF and TT, each from a session of its own); the SLVT
share; placement of every level; the RTL freeze (commit 6c32b07, above).

Open, each listed in signoff/pending with its figure or reason:

- The partitions on the committed flow. The signed-off partition layouts are route-13's, which the
  committed flow, whose global route stage runs on one thread, no longer builds. Its own slc_tag
  layout (route-16) is signed off (signoff-tag-16b, SIGNOFF PASS: setup +8.0 ps, hold +9.1 ps at
  FF, 4,873.1 um2, 27.629 mW). Its slc_bank layout (route-16) is not: its global
  route left one gcell over capacity beside the bottom right-hand corner of u_sram_g0_k2, where the
  macro's pins face the channel, and the hold stage's first routing round kept 5 violations
  there through the router's passes: on the committed hold stage it reached its 53rd pass after
  90 minutes, still with 5, and was stopped, so `make signoff` does not yet get through slc_bank's
  hold stage and signs off no slc_bank layout. The stage's next round would route the violations'
  neighbourhood afresh (a probe of that ended its 30 passes with 1 violation, in the same corner). A global route
  without overflow at that corner, and a bound on a round's passes, are the next steps: slc_bank's
  global route stage with the 18% layer adjustment that the router suggested, in place of 25%, ended
  without congestion at -7.4 ps after repair, against -123.2 ps (grt-bank-16a, a probe outside the
  flow; runs/partition_rebuild16.rst).
  The global route stage does not always repeat on one thread either: slc_tag's route-16 parted
  from route-15's at its first setup repair (1,264 violating endpoints against 1,262); two runs with
  address-space randomization off agreed with each other (grt-tag-16a and grt-tag-16b), and why runs
  part has not been found. The detailed router stops on a pin without an access point (DRT-1231) at
  slc_tag's u_tracker.g_entry[4].entry_id[4] whenever it routes a routed slc_tag again (route-14,
  route-15, route-16), which the hold stage's next round mends; why the access point goes missing
  has not been read. The top's global route stage still runs on TOP_THREADS; whether it repeats
  has not been tested, and the top has not been laid out on the committed partition flow. (No
  pending row: no sign-off run of these layouts has failed.)

- The top: signoff-top-3 (the layout of commit 724c30b, whole run) fails on size, routing, ir, drc,
  lvs, slack, clocks, electrical and constrained, each in signoff/pending (runs/top_signoff3.rst).
  The router's leftovers (5,588 after its passes 0 to 3) lie in the link fence (3,156), where
  fab_n_out's second stages pile against the fence's east edge below their pins and fab_s_in's first
  stages stand at its west corner, and in the corridor (2,149), where the CPU port's registers and
  the repairs after placement stand densest. At the density of 0.6 the corridor held most of them
  (9,388 in all, route-top-14); lowering the density to 0.45 cost 57 ps of setup (final-top-16
  against final-top-14, runs/top_route14.rst). The top's global placement never converges: each run
  stops on the placer's divergence check at an overflow of 0.15 to 0.22, and a gentler step, no
  timing-driven mode or going on past the check did not cure it. signoff-top-3's placement clamped
  a register's target to leave room for the register's width and not for its step, so 134 of
  fab_n_out's 300 registers were held past the fence's east edge during global placement; the
  committed flow mends that (commit 5a86fcd). Its layout with the 40 um fence (route-top-19b) left
  3,260 violations, 1,983 of them in the corridor and 1,024 in the fence's top rows, where the link
  registers and their port buffers stand densest (runs/top_route19.rst). With those rows filled to
  a third (place-top-20, not landed) the global placement converged for the first time, but its
  timing at the global route was worse.
  The fab_s_in wires meet setup at SS but read up to 1.033 ns of slew at their port buffers
  (signoff-top-3), because the global route takes about a third of them off M7 over u_bank2 and
  down the channel between u_bank1 and u_bank2 (runs/top_route13.rst); what closes M7 to them is
  still to be read. Repeating the wires needs islands of rows down the bank channel about 100 um
  apart (one island at the north end alone did not serve, runs/top_route11.rst).
  Not addressed: the snoop port's outputs (-202.9 ps in final-top-19b, whose port buffers drive
  about 200 um of wire over u_bank3), u_bank0's return data to the write queue's words (-241.1 ps in
  signoff-top-3), mem_wr_ready through
  the write queue's free-line select to the snoop port's registers (-183.5 ps in signoff-top-2), the
  clock slew and port skew at u_link_n's registers, and the 12 unconstrained entry_q[24] registers.
- Static IR drop: sign-off's analysis reads 11.71% (signoff-top-3), and two parts of that figure are
  not the design's (runs/top_signoff3.rst). It sets a partition's whole power on one node at the
  middle of each of its 0.12 um M5 pin straps, so a bank's 77 mA gathers at its centre row and up to
  66 mV falls in the last 5.6 um of the bank's own strap, which the partition's own run measures with
  its cells' current spread along it (and passes). And it counts each macro at its Liberty power plus
  the limit's macro_mw, 5.82 mW for a fakeram_256x128 and 6.57 mW for a fakeregfile_64x64, where the
  specification counts 3 mW and 1 mW: the limit misstates the specification there (230 mW of macros
  against 109 mW). `make ir-top` (scripts/ir_top.py) stands in for the top's share as the plan
  defines it: it spreads each partition's power over sink cells on its straps where the top's via
  stacks land and counts the macros at the specification's figures. On signoff-top-3's database it
  reads 3.64% on VDD at the top's own cells (fab_n_out's pile in the link fence) and 2.57% on VSS,
  with the partition pins at up to 2.15%, against 2.0%: the top's grid is too weak as well. `make
  ir-top-bad` shows the check failing on a grid without the vias from M8 to M9 over u_bank2. The
  committed flow's grid has three times the M9 and a quarter more M8 (runs/top_route19.rst); neither
  drop analysis has run on its layout, which has had no sign-off run.
- The hand-off: `make flow-handoff-slc` wrote the top's views, edge pin orders and table from
  signoff-top-2's database, and doc/integration.rst describes them; they are not the views of a
  signed-off top.
- Setup and hold on every path that starts or ends at an SRAM macro are estimates (Targets).
- Snoop responses: the interface allows at most seven responses begun and not finished, because each
  holds one of the write queue's eight lines until its beat 1 and snoop ids run to 15. That the
  snoop response port cannot deadlock with up to seven open is argued from the free-line rule and
  exercised by the random runs, which interleave answers up to that bound; it is not proven.
- Sign-off's DRC runs on 40 of the die's 200 windows. It and LVS passed both route-8 layouts, whose
  router reports listed 304 (slc_bank) and 53 (slc_tag) violations, 13 of slc_tag's being shorts.
  The flow's route and hold stages fail on any violation left by the router (commit 4db02f2), and
  route-12 and route-13 left none.
- Flat timing, boundary skew and the bus plan ran on signoff-top-3's output and fail (Targets
  table); the top's scan shift passes on the same database (32 chains).
- The top's own logic is 16.4% over its 42,000 bound (48,881 cells in synthesis at 8a40363).
- Scan chains of 964 flops in slc_tag and 1,483 or 1,484 at the top, against the plan's "about 800":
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

  The case fill_read_behind_full_station catches the inverted load condition of the hub's fill
  read registers (rtl/slc_hub.sv:1078, `if (!(fill_write_fire[b] && mrsp_beat_q))`), which loads
  them from the memory response at the head on every cycle but a fill's last beat: the read that
  answers a fill then waits a cycle for room in the bank station while the next read's response is
  at the head, and answers with that read's tag (the bench fails with a CPU response that has no
  outstanding request). It catches the mutant for a release of io_rsp_ready at any cycle from 40 to
  150; the bench and the top's mutant draw pass with it on the committed RTL.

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
| `make check-scan-slc_bank`, `check-reset`, `check-slvt` | The project's own checks; `flat-timing`, `boundary-skew`, `bus-plan` and `ir-top` (the top's share of the static drop; `ir-top-bad` runs it on a bad grid) wait for a sign-off run of the routed top |
| `make signoff` | Every level from RTL to GDS, then the sign-off command and the own checks (hours, outside CI). The partitions are built on 7 threads and the top on 8 (SIGNOFF_FLOW_THREADS, SIGNOFF_TOP_THREADS), the counts of the recorded layouts; each level whose flow ends gets its sign-off run, each level whose flow fails is named and gets none, and the target fails at the end if anything failed |

Every stage keeps its database in build/ and reruns when the content of its inputs changes. A stage
that fails prints the end of its console output (build/LEVEL/STAGE.out), where OpenROAD writes the
Tcl error that its log does not hold. The partitions' global route stage runs on one thread whatever
FLOW_THREADS is, since it does not repeat on several (nor always on one, as the open list says).
The partitions' hold stage routes each round in an OpenROAD session of its own
(build/LEVEL/5_4_hold_routeN.log): where the router stopped on a pin without an access point, the
next round routes that pin's net afresh, and where it ended with violations, the signal nets within
1.5 um of them, for at most four rounds.

## Documents

doc/plan.rst is the specification with its floorplan, clocking, budgets and sizing.
doc/interface.rst specifies what is seen at the ports. doc/design_review.rst keeps the review table.
doc/models.rst describes the protocol models. runs/ holds the run table and the records of runs
that decided something.
