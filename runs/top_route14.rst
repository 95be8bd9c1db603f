The top routed on the current RTL, its sign-off run, and the cell density under the router's leftovers
======================================================================================================

This record follows the top's two layouts of the RTL of commit 8a40363 (runs/top_route13.rst) from
their hold stages through the detailed route, and the committed layout (place-top-14, flow of
commit ab24883) through its ECO, final stage and a sign-off run. It then reads where the router's
leftover violations lie and takes the placement that the next route needs to the hold stage.
Figures are at SS unless a corner is named; each names its run.

The detailed routes (route-top-13, route-top-14)
-----------------------------------------------

Both routes ran flow/route_top.tcl, bounded to the router's passes 0 to 3, on 8 threads each.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Violations after passes 0, 1, 2 and 3
     - Time
   * - route-top-13
     - hold-top-13 (flow of commit 4ebd5b8)
     - 80,027; 34,525; 33,097; 11,199
     - 149 minutes (10:54 to 13:24)
   * - route-top-14
     - hold-top-14 (flow of commit ab24883, the committed layout)
     - 69,677; 27,984; 25,438; 9,388
     - 122 minutes (14:08 to 16:10)

route-top-14's 9,388, by type: end-of-line keep-out 3,822, shorts 2,773, metal spacing 1,019,
end-of-line spacing 849, cut spacing 591, recheck 212, cut shorts 122. By layer: M2 3,035, M4 2,407,
M3 2,338, M5 521, V3 343, M6 308, V4 229, V2 86, M7 40, V6 33, M1 26, V5 22. By place: 6,138 in the
corridor (y = 98.28 to 113.4 um), 2,631 in the link fence, 607 in the spine west of the fence, 12
over u_tag and none over the banks. The worst 10 x 5 um windows lie in the corridor's band at
y = 105 to 110 um below u_bank1 (x = 120 to 180 um: 743, 680, 539, 432, 381 and 364), in the link
fence's north-east rows (x = 270 to 290 um, y = 80 to 95 um: 687, 515, 392, 375) and below
u_bank3 (x = 340 to 360 um: 565, 183).

route-top-13's 11,199 lie in the same kinds of places: the fence's top west corner (x = 220 to
240 um, y = 85 to 98 um: 2,416, where fab_s_in's first-stage registers and their scan-enable nets
stand at 62% of the window's area in cells), the fence's north-east rows (x = 270 to 288 um: 84%),
below u_bank3 (x = 340 to 370 um, 1,561, among u_bank3's pins and the snoop port's skid entries)
and below u_bank1 (x = 160 to 180 um, 766, at 88%).

A third session that took route-top-13's routed database on to further passes was killed by the
kernel for want of memory at its guide set-up (26.1 GB resident), beside route-top-14 (about 25
GB): two detailed routes of the top do not fit in the machine's 48 GB side by side.

Cell density under the leftovers
--------------------------------

hold-top-14's database, cut into 10 x 5 um windows, each window's cell area (fillers and taps
left out) against its count of route-top-14's violations (a script over the database and the
router's report, outside the repository):

.. list-table::
   :header-rows: 1

   * - Cell area in the window
     - Windows
     - Violations
     - Per window
   * - under 0.3
     - 207
     - 1,362
     - 6.6
   * - 0.3 to 0.5
     - 68
     - 538
     - 7.9
   * - 0.5 to 0.6
     - 70
     - 236
     - 3.4
   * - 0.6 to 0.7
     - 111
     - 1,038
     - 9.4
   * - 0.7 to 0.8
     - 107
     - 2,186
     - 20.4
   * - 0.8 to 0.9
     - 16
     - 630
     - 39.4
   * - 0.9 and over
     - 13
     - 3,398
     - 261.4

Thirteen windows at 0.9 or more hold over a third of the leftovers. The top's cells, taps and
macros take only 28% of its own area at placement (40,844 um2, place-top-14), and the placement
itself had one window over 0.72 (0.84, in the fence's north-east rows). The dense windows come
from two sources:

- The port registers. place_port_registers put each group of port registers abutting in a few
  rows: 899 of the CPU port's in 10 rows below u_bank0 and u_bank1, 367 of the snoop port's in 12
  rows below u_bank3, fab_s_in's 300 in 11 rows and fab_n_out's 300 in 30 rows of the link fence's
  top. The corridor's band at y = 105 to 110 um and the fence's top rows are those rows.
- The stages after placement. The corridor's cell area grew from 2,145 um2 (33%) at placement to
  2,462 um2 after the tree stage (172 um2 of hold cells), 2,683 um2 after the global route (wire
  repeaters from 99 to 280 um2) and 2,755 um2 (42%) after the hold stage, and the repair's cells are
  legalized next to their drivers, into the windows that are already full.

The ECO and the final stage of the committed layout (eco-top-14, final-top-14)
-----------------------------------------------------------------------------

`make flow-eco-slc flow-final-slc` (8 threads) took route-top-14's database on from 16:11: the
extraction, the threshold-swap ECO and the final stage with its GDS ended at 16:22. On the routed
wires before the swaps: SS setup -209.0 ps (TNS -332.1 ns), SS hold -29.2 ps, FF setup +6.1 ps, FF
hold -10.2 ps (TNS -421.5 ps). The ECO put 2,263 cells on setup paths to SLVT (32 kept for hold)
and 167 cells on hold paths one threshold slower, and flow/eco_swap.py tied 5,978 supply pins of
the clock cells to VDD or VSS. The final stage then read SS setup -183.8 ps (TNS -183.8 ns), SS
hold -15.2 ps (TNS -75.3 ps), FF setup +13.5 ps and FF hold -10.2 ps (TNS -217.7 ps); its boundary
report, with ideal clocks, exceeded 36 of 53 budget groups. flow/stream.py merged both partitions
into the GDS (227 cells). The routed top with its cells is in runs/slc_route.png (flow/image_shapes.py
and flow/image.py on final-top-14's database; the picture shows cells, not wires).

The sign-off run of the committed layout (signoff-top-2)
-------------------------------------------------------

`signoff run signoff/slc.toml -j 8 --only` every block check but drc `--out
build/signoff_full/slc`, in the committed layout's build (commit 0913123, whose flow and RTL are
those of commits ab24883 and 8a40363), started 16:23 and ended after 4,456 s: SIGNOFF FAIL, and no
sign-off, since drc was left out. drc was left out because the router's 9,388 leftovers fail it
for certain and it is most of a sign-off run's time at the top (signoff-top-1 ran 9,776 s with
it); it was not run on this layout.

- Passed (15): lock, design, bench, coverage, mutants (survivors rtl/slc_front.sv:273 and
  rtl/slc_bank.sv:137, as listed in the README), gatesim (18 of 18), equiv, placement, macros,
  antenna, parasitics, power (323.47 mW), corners, sdc, goals.
- Failed only on their pending rows, which no longer hold: rtl (the top's RTL is now read and
  matched), structure (the constant outputs and unread inputs are listed), crossings (the static
  entry for u_tag's two tied pins serves) and grid (the ECO ties the clock cells' supply pins).
- levels: both partitions' reports say PASS, but the top's RTL (rtl/slc.sv, rtl/slc_front.sv,
  rtl/slc_front_rsp.sv, rtl/slc_hub.sv, rtl/slc_hub_wq.sv) changed since their runs, so both
  partitions' sign-off runs were repeated on the current commit (below).
- record: runs/signoff.csv holds signoff-top-1's figures (cell area 12,105 um2, setup -0.313 ns,
  55,110 synthesized cells, 63,138 timed endpoints, 1.55 m of wire), and this run's differ (12,949
  um2, -0.1835 ns, 58,869, 68,410, 1.66 m). This run was made without --record.
- Open, each in signoff/pending: size (48,881 cells against 42,000); routing (36 of 40 rule items
  fail on the router's leftovers, among them 1,290 end-of-line keep-outs on M2 and 857 on M3);
  lvs (341 shorts, VDD to VSS among them, at the same leftovers); slack (setup -183.5 ps at SS,
  mem_wr_ready to snp_rsp_ready, 4,606 of 32,633 endpoints, 177 ns in all; output setup -95.5 ps,
  u_bank0's scan_out[3] to scan_out[13]; hold -14.8 ps at SS, cpu_req_strb[3] to the CPU skid,
  and -10.2 ps at FF, 104 endpoints, u_hub.data_spare_q to u_hub.data_q; setup -30.1 ps at TT on
  fab_s_in[152]); electrical (614 pins over 0.32 ns of slew at SS, the worst fab_s_in's port
  buffers at 946.1 ps, and one capacitance miss of 46.77 fF against 46.08 at
  u_hub.u_wq.hs_valid_n_q); clocks (clock slew 93.8 ps at TT on lk_addr[0], 43 of 14,834 pins
  over 60 ps); constrained (12 endpoints, u_hub's queue entry_q[24], fed by u_tag's tied entry
  pin); ir (11.71% on VDD and 11.57% on VSS against 2%, 82 mV at u_bank0 (50.8, 210.6 um), with
  the clock cells' current now counted).

The project's own checks on this output (same build, 17:20 to 17:37):

- `make check-scan-slc`: all 32 chains flush (the top's ten hold 1,483 or 1,484 flops each, the
  banks' 835 or 836, slc_tag's 964), 224 s.
- `make flat-timing`: setup -201.0 ps at SS (func), -149.3 ps at u_bank0's inputs and -142.6 ps
  at u_bank3's outputs; hold -10.2 ps at FF (func), -9.4 ps at u_bank0's inputs and -7.4 ps at
  u_tag's; hold -2.6 ps at SS (func); shift mode: setup +5.26 ns, hold +1.4 ps at SS and -7.4 ps
  at FF.
- `make boundary-skew`: every partition over the bound, 50.3 to 98.5 ps at FF and 52.7 to 103.1
  ps at SS (u_bank3 the worst).
- `make bus-plan`: 15 of the 17 buses fail in the flat timing, the memory port worst (setup
  -201 ps); doc/bus_plan.rst is written from this run's database.
- `make flow-handoff-slc`: the top's GDS, LEF, Liberty at SS, FF and TT, netlists, SPEF,
  constraints and edge pin orders written to build/slc/handoff.

runs/slc_route.png now shows final-top-14's database, in place of signoff-top-1's.

Where the static drop lies: in the ir check's voltage file for VDD (signoff-top-2), the lowest
nodes are the partitions' single nodes at their centres (u_bank0 0.618 V at (50.8, 210.6) um,
u_bank3 0.622 V, u_bank1 0.627 V, u_bank2 0.627 V, u_tag 0.662 V) and the write-buffer macros
(0.662 to 0.669 V); the top's own cells reach about 0.676 V (3.5%) at the die's south edge. How
the partitions' current enters the top's grid in that analysis, and why their nodes sit on M1,
is not yet read.

The partitions again (signoff-bank-14, signoff-tag-14)
-----------------------------------------------------

The partitions' layouts are route-13d's; only the top's RTL changed. `signoff run
signoff/slc_bank.toml -j 7` and `signoff run signoff/slc_tag.toml -j 7`, side by side at commit
bfc114b from 17:36, both ended SIGNOFF PASS with every check passed (drc in 487 and 594 s, the
record within its bounds): slc_bank setup +14.8 ps and hold +8.8 ps, slc_tag +11.1 ps and +8.2 ps.
The top's levels check reads these reports.

Placement for the router (place-top-15, place-top-16)
-----------------------------------------------------

Two changes against the dense windows, each judged first at placement, in a third build (7
threads) while the routes and the sign-off run went on:

- place-top-15 (commit e950411): place_port_registers gives each port register its width divided
  by place.port_register_fill (0.5) of its row, instead of packing the registers abutting, and the
  row limit grows by the same factor (24 rows below a partition, 60 in a fence). The placement
  read -37.0 ps (place-top-14: -45.7 ps), but the link fence's top band grew denser: the fence's
  cell area in 2 um bands at y = 90 to 96 um rose from 0.41, 0.51 and 0.76 to 0.64, 0.86 and 0.77,
  since the global placer, whose target applies to the area left between fixed cells, filled the
  gaps between the registers with other cells. The run was stopped in its tree stage.
- place-top-16 (commit 724c30b, with e950411): the top's placement density from 0.6 to 0.45,
  since the top's cells fill only 28% of its own area. The placement read -84.6 ps (TNS -1,117.2
  ps, against -108.9 ps), with five 10 x 5 um windows over 0.72 (0.84 the highest, in the fence's
  north-east rows) and the corridor's bands at 0.30 to 0.43.

place-top-16 went on through the tree, the global route and the hold stage:

.. list-table::
   :header-rows: 1

   * - Run
     - SS setup WNS (ps)
     - SS setup TNS (ns)
     - FF setup WNS (ps)
     - Hold WNS (ps), SS / FF
   * - cts-top-16, repaired (15:42 to 16:07)
     - -115.1
     - -51.6
     - +76.9
     - +19.5 / +5.1
   * - grt-top-16, repaired (16:08 to 17:10)
     - -207.6
     - -114.1
     - +20.7
     - -37.6 / -30.3
   * - hold-top-16 (3,128 delay cells)
     - -207.6
     - -115.5
     - +54.5
     - -4.5 / -18.8
   * - hold-top-14, for comparison
     - -139.3
     - -62.4
     - +77.0
     - -8.2 / -11.5

The global route's first pass overflowed on 102 edges (76 in grt-top-14) and none after the
repair. grt-top-16's worst paths run from u_bank0's outputs to the write queue's data words
(u_hub.u_wq word_q, -207.6 ps): with the hub spread wider, the return from the westmost bank
is longer. In hold-top-16's database the 10 x 5 um windows by cell area are:

.. list-table::
   :header-rows: 1

   * - Cell area in the window
     - hold-top-14
     - hold-top-16
   * - under 0.5
     - 275
     - 377
   * - 0.5 to 0.7
     - 181
     - 257
   * - 0.7 to 0.8
     - 107
     - 10
   * - 0.8 to 0.9
     - 16
     - 5
   * - 0.9 and over
     - 13
     - 3

Weighted by route-top-14's violations per window of each class, hold-top-16's windows would leave
about 5,200 violations against 9,388: an estimate, not a route. Its densest windows are the link
fence's north-east rows (1.03 and 0.93, fab_n_out's second stages, which their pins east of the
fence pull against its east edge) and the corridor below u_bank1 (0.86 to 0.91, the CPU port's
registers). hold-top-16's database is the committed flow's. Its detailed route (route-top-16, 6 threads,
17:40 to 19:47) left 58,042, 20,293, 17,889 and 5,671 violations after passes 0 to 3, against
route-top-14's 9,388: 2,165 in the corridor (6,138 in route-top-14), 3,176 in the link fence (2,631)
and 322 in the spine west of it (607). The fence is now the worst: 735 in the window at x = 270 um,
y = 85 um and 333, 286, 203 and 156 around it, where fab_n_out's second stages stand, and 452, 272,
172, 155 and 149 at x = 220 to 240 um, y = 85 to 100 um, where fab_s_in's first stages do. Below
u_bank3 (x = 340 to 360 um) 579, 253 and 121 remain, among its pins. By type: end-of-line
keep-out 2,353, shorts 1,609, metal spacing 625, end-of-line spacing 495, cut spacing 450, recheck
77, cut shorts 62.

`make flow-eco-slc flow-final-slc` on route-top-16's database (12 threads, from 19:47): before the
swaps SS setup -303.1 ps (TNS -321.7 ns), SS hold -32.7 ps, FF setup -31.6 ps, FF hold -19.5 ps; the
ECO put 2,120 cells to SLVT (56 kept for hold) and 211 one threshold slower and tied 5,932 supply
pins; the final stage (final-top-16) read SS setup -241.1 ps (TNS -190.0 ns), SS hold -19.2 ps, FF
setup -23.6 ps and FF hold -19.5 ps (TNS -698.1 ps), against final-top-14's -183.8, -15.2, +13.5
and -10.2 ps. The lower density costs about 57 ps of setup at SS and 9 ps of hold at FF here;
no sign-off run was made of it. Spreading fab_n_out's second stages
over the fence's width, and the CPU port's registers over more of the corridor, are the next
steps for the windows left.

A weakness of the committed flow's port-register placement: where a group's targets lie beyond
the box's edge, as fab_n_out's do (its pins run 23 um east of the link fence), the target is
clamped to leave room for a register's width, but a row takes a register only if its step (the
width divided by the fill) fits, so with a fill under 1 no row takes one there, and the fallback
row places it at or past the edge. In place-top-16's global-placement database 134 of fab_n_out's
300 registers are held east of the fence (x = 287.7 to 295 um, over u_tag's west edge) until they
are released to the legalizer.

A third placement (place-top-17, on a branch of its own, not in the committed flow) mended that
(the clamp leaves room for the step, and a group's targets beyond the edge are shifted inside as a
whole, keeping their order) and gave the CPU port's registers rows filled to a third and
fab_n_out's second stages to a quarter: all 300 of fab_n_out's registers then stood inside the
fence, in 80 rows. But its placement stage's timing repair started at -3,863.7 ps with 10,555
failing endpoints (bank_cpu_slot the worst), against -553.3 ps and 2,757 in place-top-16, after a
slew repair that had added 6.5% of area; the cause was not read, and the run was stopped in that
stage. The committed flow stays at place-top-16's.

The global placement does not converge
--------------------------------------

Every global placement of the top in these runs stopped on the placer's divergence check and
reverted to its snapshot of least wire length at an overflow of 0.15 to 0.21, where the placer's
own end is 0.1: place-top-13 at 0.148 (iteration 352), place-top-14 at 0.151 (368), place-top-16 at
0.194 (381). The detailed placer then legalizes cells that still overlap, and the dense windows
above are partly that. Three trials on place-top-16's input in scratch sessions (4 to 8 threads,
outside the flow), each judged by the placer's log:

- without -timing_driven: the same divergence, reverted at 0.205 (iteration 371); the main
  region's overflow fell smoothly to 0.192 at iteration 370 and rose to 0.229 with 10% more wire
  length by 380;
- with -max_phi_coef 1.03 (the step's growth, 1.05 by default): it ran longer and diverged at
  0.193 (iteration 690), worst slack -138.0 ps against -146.2 ps;
- with -disable_revert_if_diverge: the placer stopped with GPL-0307 (overflow low and rising, wire
  length much worse) and wrote no database.

So the divergence is not the timing-driven mode's, and neither a gentler step nor going on past the
check cures it. What makes the main region's overflow turn at about 0.19 (the fixed port registers,
the fence's region, the partitions' halos) is the next thing to read.

