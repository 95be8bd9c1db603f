Top on the current RTL and views: the port wires over the banks
===============================================================

The top was placed again in the main build on the RTL of 6c32b07 and the partitions' route-12
views (run place-top-m5, flow of commit 447568a), after a trial build (s5) on the route-8 views had
shown what held it back. Both take the die of 433.94 x 309.96 um.

Cause
-----

In trial s4 the ports that cross the banks from the north edge missed by up to 210 ps at global
route, and the paths showed why: no cell can stand over a bank, so every buffer that a repair put
on those wires was legalized at the bank's south edge, or into the north end of a channel between
two banks. fab_s_in[157] went through four stacked wire buffers, and snp_rsp_data[243] through two
wire buffers and a hold buffer that drove 45 fF at 374 ps of slew. Trial s5 found the same in
placement: the timing-driven global placement keeps its wire buffers (2,792 long wires), and one of
them sat at the north end of the channel west of u_bank3::

    1   52.1   53.0  281.8  390.4 v wire12218/Y (BUFx16f_ASAP7_75t_SL)
    1    4.0   45.2  274.7  665.1 v wire26095/Y (BUFx16f_ASAP7_75t_SL)
              339.3  112.3  811.2 v snp_rsp_ready (out)      slack -341.2 ps

With that fixed, global placement still pulled the AND gate that drives snp_req_cores into the
same channel end, 200 um from its skid registers (-169.9 ps), and the snoop request skid's count
and ready registers stood in the hub, 200 um from snp_req_ready (-193.3 ps).

Fix
---

- The nets of the crossing ports (cpu_*, snp_*, fab_s_in, fab_n_out) are held (dont_touch) through
  global placement and again after the port buffers go in, so that each wire over a bank stays
  whole; the port buffers start at the bank's south edge below their pin, and outputs are driven
  by a BUFx12f (commits 6dab6b5, 0200ee4, c21b38e, 36057df, c920195).
- The bank channels have no rows and no taps, so no cell stands in them; placement blockages there
  made global placement diverge (GPL-0307) (commits 36be8c0, 447568a).
- The snoop request skid and its ready register stand with the snoop port registers below
  u_bank3 (commit 9469222).

.. list-table::
   :header-rows: 1

   * - Placement of the top
     - place-top-s4
     - trial s5 (first)
     - trial s5 (last)
     - place-top-m5
   * - Views
     - route-5 / route-3
     - route-8
     - route-8
     - route-12
   * - Worst slack at SS (ps)
     - -41.2
     - -312.8
     - -193.3
     - -10.0
   * - TNS (ps)
     - -1,040
     - -378
     - -1,458
     - -10
   * - Standard cells
     - 
     - 
     - 
     - 59,078 (43.7% LVT, 45.8% RVT, 10.6% SLVT)

place-top-m5's only failing endpoint is fab_s_in[296] at -10.0 ps, and the memory write strobes
that led s4 are no longer among the worst after the hub changes of commit 6c32b07.

Trial s5 after its tree
-----------------------

Trial s5 took its placement at -193.3 ps through the tree: -253.4 ps after repair (TNS -13.0 ns),
hold +9.9 ps at SS and -3.6 ps at FF, register skew 71.5 ps at SS. Two causes matter for the main
build. The link stages' first registers are clocked about 80 ps before the mean arrival that the
port budgets count from, most of it the 5% early derate on a 470 ps tree, and fab_s_in's port
still drives about 59 fF down to the link fence below the corridor (-114 ps). Setup repair also
strung 41 single-load rebuffer cells in series on side paths; taking them out moved its total
negative slack by 0.14 ns only, so they stay.

Tree in the main build
----------------------

cts-top-m5 built the tree on place-top-m5 at -230.2 ps and, after repair, read::

    cts: repaired: ss setup worst slack -93.4 ps, total negative slack -14557.2 ps
    cts: repaired: ss hold worst slack 12.9 ps, total negative slack 0.0 ps
    cts: repaired: ff setup worst slack 22.1 ps, total negative slack 0.0 ps
    cts: repaired: ff hold worst slack 7.9 ps, total negative slack 0.0 ps
    cts: repaired: ss registers' clock arrival mean 572.3 ps, 549.0 to 611.4 ps, skew 62.4 ps

Its global route (stage as of commit 45d01f4) read -446.8 ps setup at SS and -98.6 ps hold at FF
as soon as the nets were routed, before any repair. The tree had been balanced on placement
estimates: on the routed clock wires the leaves' mean arrivals spread from 537.1 to 679.8 ps. The
stage now balances the leaves again on the routed wires before repair, as the partitions' stage
does (commit 480a404). A first try stopped because the tree stage leaves the clock nets dont_touch
(RSZ-3017); the tree is now released for the delay cells and kept again after them.

The partitions' views changed with route-13 after this tree was built, so the main build will
place the top again from its floorplan. The global route with the balancing runs in a separate
build on these route-12 views; its result was not in when this record was written.

Clean rebuild at commit 363e7b0
-------------------------------

The build folder was empty on a new machine, so make rebuilt every level from the committed files
(10 threads for the top, 7 for each partition). Both partitions came back with route-13's figures:
the final reports read +8.8 ps (slc_bank) and +8.2 ps (slc_tag) of hold at FF, and a whole sign-off
run of slc_bank (route-13b, not recorded, since route-13 is) gave::

    SIGNOFF PASS slc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    setup_slack_ns=0.014814 hold_slack_ns=0.008838 cell_area_um2=2948.1

The top on the route-13 views, place-top-m6, read -2.2 ps (TNS -4.9 ps) with 59,296 standard cells
(43.8% LVT, 45.6% RVT, 10.6% SLVT). Its tree, cts-top-m6::

    cts: built: ss setup worst slack -352.7 ps, total negative slack -139125.2 ps
    cts: built: ss hold worst slack -82.6 ps, total negative slack -96563.3 ps
    cts: built: ff hold worst slack -59.0 ps, total negative slack -88385.7 ps
    cts: repaired: ss setup worst slack -82.8 ps, total negative slack -15020.3 ps
    cts: repaired: ss hold worst slack 14.1 ps, total negative slack 0.0 ps
    cts: repaired: ff setup worst slack 28.9 ps, total negative slack 0.0 ps
    cts: repaired: ff hold worst slack 5.7 ps, total negative slack 0.0 ps
    cts: repaired: ss registers' clock arrival mean 597.8 ps, 579.6 to 638.6 ps, skew 59.1 ps
    cts: repaired: ff registers' clock arrival mean 372.1 ps, 362.4 to 407.2 ps, skew 44.8 ps

The partitions' clock pins are reached at 197 to 203 ps at FF, their registers at 389 to 395 ps.

Second clean rebuild at commit 557715f
--------------------------------------

The machine was new again and the build folder empty, so make rebuilt every level from the
committed files, with the same thread counts (7 for each partition, 10 for the top). Every figure
repeated: the partitions' final reports read setup +14.8 ps and hold +8.8 ps at FF (slc_bank) and
setup +11.9 ps and hold +8.2 ps at FF (slc_tag); the top's placement read -2.2 ps (place-top-m6b)
and its tree (cts-top-m6b)::

    cts: repaired: ss setup worst slack -82.8 ps, total negative slack -15018.9 ps
    cts: repaired: ss hold worst slack 14.1 ps, total negative slack 0.0 ps
    cts: repaired: ff setup worst slack 28.9 ps, total negative slack 0.0 ps
    cts: repaired: ff hold worst slack 5.7 ps, total negative slack 0.0 ps
    cts: repaired: ss registers' clock arrival mean 597.8 ps, 579.6 to 638.6 ps, skew 59.1 ps

The total negative slack differs from cts-top-m6's -15,020.3 ps by 1.4 ps; the worst slacks,
hold and the arrivals are equal. The scan shift (check-scan-slc_bank 4 of 4 chains, check-scan-slc_tag
6 of 6), its bad-input check (3 of 4 chains with one link cut) and the four-state reset check
passed on this build.

Time of each step, from the stamps' times (wall clock, one machine, 15 cores):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Both partitions, synthesis to their three Liberty views, side by side
     - 2 h (slc_bank: route 47 min, hold stage 41 min)
   * - The top's synthesis
     - 1 min
   * - The top's floorplan, power grid and scan swap
     - under 1 min
   * - The top's global placement
     - 30 min
   * - The top's detailed placement and repair
     - 15 min
   * - The top's tree stage
     - 80 min, most of it hold repair (about 10,500 iterations)
   * - The top's global route: pin access
     - 8.6 min
   * - The top's global route: first route of every net
     - 18.5 min
   * - The top's global route: leaf buffers split, legalized and rerouted
     - 12.4 min

A stack sampled three times during the first route stood twice in the router's slack update
(FastRouteCore::CalculatePartialSlack calling the timer's Sta::slack), so the timing-driven net
order may take a large share of each route. A separate route of the same tree database with
-critical_nets_percentage 0 (4 threads, outside the flow) measures that share; its figures are
below where it finished.

The first balance round had not ended 25 minutes after it began. Two stacks sampled in it stood in
insert_buffer, whose parasitics guard (est::IncrementalParasiticsGuard) called
GlobalRouter::updateDirtyRoutes: with the global route's parasitics loaded and the incremental
route open, every one of the round's delay cells (about 600) rerouted the dirty nets at once, and
the split of the mixed leaves before it (12.4 min with its legalization) put its buffers in the
same way. The stage was stopped there.
The stage now puts the delay cells in on placement estimates and lets the open incremental route
take their nets up once, when the round is legalized; the arrivals that decide the cells are still
read on the routed wires before they go in. The stage was started again from the tree's database
as grt-top-m6b.

grt-top-m6b, on the fix (still running at the record)
-----------------------------------------------------

Progress of the stage (5_1_grt.progress, wall clock):

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes from the stage's start
   * - Pin access
     - 8
   * - First route of every net
     - 27
   * - Leaf split (no leaf needed one), legalized and rerouted
     - 37
   * - Balance rounds 0 to 4, each legalized and rerouted
     - 40, 44, 47, 49, 50
   * - Balanced
     - 51
   * - repair_design on the routed wires
     - 107 (56 minutes)

The balance rounds, each on the routed wires::

    grt: balance round 0, 605 leaves, mean arrivals 572.3 to 715.0 ps, target 715.0 ps
    grt: balance round 1, 605 leaves, mean arrivals 641.5 to 782.5 ps, target 715.0 ps
    grt: balance round 2, 605 leaves, mean arrivals 687.3 to 782.5 ps, target 715.0 ps
    grt: balance round 3, 605 leaves, mean arrivals 697.0 to 782.5 ps, target 715.0 ps
    grt: balance round 4, 605 leaves, mean arrivals 706.2 to 782.5 ps, target 715.0 ps

The spread of the leaves' mean arrivals fell from 142.7 to 76.3 ps, but round 0 overshot: some
leaf ended 67.5 ps after the target, and later rounds can only add delay. The balancing therefore
does not yet meet its aim of leaves within a few picoseconds of the latest. The stage's setup and
hold repair and its final route had not run when the session ended, so grt-top-m6b has no slack
figure.

A probe outside the flow repeated round 0 on the same tree database (route with
-critical_nets_percentage 0, 5 threads) to record each delay cell's planned and real gain and its
displacement: its round-0 arrivals were 572.1 to 724.8 ps and it placed 603 cells, but the process
stopped after their legalization without writing its records, and its log gives no cause. Which of
the delay cells' gain on routed wires, their displacement in legalization, or the rerouting of the
tree's upper nets made the overshoot is therefore not established.
