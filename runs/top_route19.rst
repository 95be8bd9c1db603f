A stronger top grid, the port-register clamp, and a link fence of 40 um
=======================================================================

This record follows two layouts of the top on the current RTL (commit 8a40363) after signoff-top-3
(runs/top_signoff3.rst): place-top-18 with the flow of commit 5a86fcd (the top's M8 and M9 grid,
and the port registers' clamp mended), and place-top-19b with the flow of commit 0eb95dd, which adds
a link fence of 40 um in place of the tag's full height and a gentler placer step. Figures are at SS
unless a corner is named; each names its run.

What changed
------------

- Grid (commit 5a86fcd, flow/pdn_top.tcl): each bump column holds three 1.6 um M9 straps of its
  net, 4 um apart, in place of one, and the M8 straps are 2 um wide in place of 1.6 um. The
  experiments on signoff-top-2's database (runs/top_signoff3.rst) put the top's logic cells at about
  2.4% with that grid against 3.1%.
- Port registers (commit 5a86fcd, flow/ports_top.tcl): a register's target is clamped to leave room
  for its step, not its width, and targets that lie beyond the east or west edge of the rows are
  shifted inside as a whole, in their order. fab_n_out's 300 second stages then took 44 rows of
  the link fence in place of 60, with none held past its east edge.
- Link fence (commit e59fbac, flow/floorplan_top.tcl): place-top-18 left the fence's 6,240 um2
  (65 x 96 um, the tag's height) nearly empty: about 200 um2 of link cells, the port registers in
  its top rows, while the top's other logic stood packed west of it. The fence now holds the 148
  rows (40 um) below the corridor, 2,600 um2, and the 3,640 um2 below it go to the top's other
  logic.
- Placer step (commit 0eb95dd, flow/global_place_top.tcl): with the 40 um fence and the default
  step (max_phi_coef 1.05) the global placement stopped on GPL-0307 at iteration 305 and an overflow
  of 0.334 (place-top-19); at 1.03 it ran 620 iterations and stopped on the divergence check at
  0.202, as every earlier run did, and reverted to its best snapshot (place-top-19b).

Placement, clock tree and global route
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - place-top-16 (724c30b)
     - place-top-18 (5a86fcd)
     - place-top-19b (0eb95dd)
   * - Global placement: overflow at the revert
     - 0.194 (iteration 381)
     - 0.217 (iteration 369)
     - 0.202 (iteration 620)
   * - Placement stage: worst setup, total
     - -84.6 ps, -1.1 ns
     - -154.7 ps, -78.7 ns
     - -128.8 ps, -2.0 ns
   * - Clock tree: worst setup, total
     - -115.1 ps, -51.6 ns
     - -126.5 ps, -95.0 ns
     - -140.0 ps, -9.2 ns
   * - Global route before repair: worst setup, total
     - -188.6 ps, -209.8 ns
     - -283.5 ps, -582.8 ns
     - -231.7 ps, -120.9 ns
   * - Global route: congested gcells in the report
     - 138
     - 47
     - 24

place-top-18's placement was worse in timing than place-top-16's although its changes touch only
the grid and fab_n_out's registers: the global placement diverges at a different iteration on every
run and reverts to a snapshot of a different quality (after its global placement alone the
write queue's word select read -1,461.8 ps through the placer's virtual buffer tree). Its global
route was stopped during its repair, since place-top-19b had reached the same point with a fifth of
its total negative slack; it was not routed.

place-top-19b's worst paths at the clock tree are the snoop port's outputs (u_hub.u_snp_skid's
read_q to snp_req_addr[16], -140.0 ps) and at the global route before repair the write queue's
words. Its global route reported 24 congested gcells against place-top-16's 138, most at u_tag's
west edge in the corridor (x = 290 um).

Route and final stage of place-top-19b
--------------------------------------

route-top-19b ran flow/route_top.tcl on hold-top-19b's database, bounded to the router's passes 0
to 3, on 8 threads (23:24 to 00:59, 94 minutes):

.. list-table::
   :header-rows: 1

   * - Run
     - Violations after passes 0, 1, 2 and 3
   * - route-top-14 (density 0.6)
     - 69,677; 27,984; 25,438; 9,388
   * - route-top-16 (density 0.45, fence of the tag's height)
     - 58,042; 20,293; 17,889; 5,671
   * - route-top-19b (fence of 40 um)
     - 46,796; 13,966; 12,841; 3,260

route-top-19b's 3,260 by place: 1,983 in the corridor (y = 98.28 to 113.4 um), 1,024 in the link
fence (3,176 in route-top-16), 230 in the spine west of it, 2 below the fence and 21 elsewhere. By
type: end-of-line keep-out 1,203, shorts 975, metal spacing 531, end-of-line spacing 263, cut
spacing 194, recheck 59. Cut into 10 x 5 um windows, hold-top-19b had 37 windows whose cells fill
0.7 or more of their area (hold-top-16: 18), 11 of them at 0.9 or more, most in the fence's top rows
at x = 240 to 260 um, where fab_s_in's first stages, fab_n_out's second stages (shifted west of the
fence's east edge) and their port buffers stand.

final-top-19b (threshold-swap ECO and final stage of route-top-19b's database; no sign-off run):

.. list-table::
   :header-rows: 1

   * - Corner
     - final-top-16
     - final-top-19b
   * - SS setup
     - -241.1 ps, -190.0 ns
     - -202.9 ps, -74.4 ns
   * - SS hold
     - -19.2 ps
     - -7.2 ps
   * - FF setup
     - -23.6 ps
     - -116.2 ps, -0.3 ns
   * - FF hold
     - -19.5 ps
     - -8.4 ps

final-top-19b's worst paths are the snoop port's outputs: u_hub.u_snp_skid's registers to
snp_req_addr[17] and its neighbours, whose port buffers drive about 200 um of wire over u_bank3
(1,016 ps of slew at the pin in grt-top-19b's report), then mem_wr_ready to the write queue's snoop
ready register (-146.3 ps at the global route). The write queue's words from u_bank0, the worst
paths of final-top-16, are no longer among the worst.

A trial: the link registers' rows filled to a third (place-top-20, not landed)
------------------------------------------------------------------------------

place-top-20 (commit 5a27403 on place-top-19b's flow, not landed) gives fab_s_in's and fab_n_out's
register groups a fill of 0.33 in place of 0.5 (33 and 66 rows of the fence in place of 22 and 44),
since hold-top-19b's densest windows lie in those rows. Its global placement is the first of the
top's to reach the placer's own end: an overflow of 0.0998 at iteration 724, with no divergence.
Its timing was not better: -143.5 ps and -2.3 ns after the placement stage, -157.1 ps and -23.3 ns
after the clock tree, and -360.2 ps and -340.5 ns at the global route before repair, with 33
congested gcells (place-top-19b: -128.8 ps and -2.0 ns, -140.0 ps and -9.2 ns, -231.7 ps and
-120.9 ns, 24). It was taken to the global route on 6 threads beside route-top-19b and not routed.

Sign-off's timing of final-top-19b (signoff-top-4, partial)
-----------------------------------------------------------

``signoff run signoff/slc.toml -j 8 --only parasitics,slack,electrical,constrained,clocks`` at commit
407de5f (whose constraints add the case analysis of commit a0a0abd) on final-top-19b's database,
started at 01:14. parasitics passed; slack and electrical are open:

- setup at SS -122.6 ps on the registers (rst_n to u_hub.snp_out_ready; 2,419 of 32,633 endpoints,
  71.7 ns in all) and -201.8 ps at the outputs (u_hub.u_snp_skid to snp_req_addr[17]; 128 of 1,572
  outputs, 2.9 ns in all); output setup -145.6 ps at TT and -115.5 ps at FF on the same path; setup
  -11.4 ps at TT (fab_s_in[113]).
- hold -8.4 ps at SS (6 endpoints, cpu_req_data[230] to the CPU skid), -3.2 ps at TT and -8.4 ps at
  FF (32 endpoints, the I/O skid to a write-buffer register file's data).
- 471 pins over 0.32 ns of slew at SS (854 in signoff-top-3), the worst fab_s_in's port buffer
  input19860 at 0.939 ns; one capacitance miss, place16951 at 97.6 fF against 92.2 fF.

Its clocks and constrained checks were still running when this record was written; they are not
reported here.
