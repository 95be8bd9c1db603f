The RTL repairs, the partitions rebuilt, and the top laid out again
===================================================================

This record follows the session that repaired five faults of the top's RTL (README, RTL freeze)
and laid the top out again. It started on a new machine with an empty build folder. Figures are at
SS unless a corner is named; each names its run.

The partitions rebuilt (route-13d)
----------------------------------

`make flow-final-LEVEL flow-abstract-LEVEL FLOW_THREADS=7` for both partitions side by side (commit
c69883c, whose partition inputs are those of route-13) took 73 minutes from synthesis to slc_tag's
last abstract and 76 minutes to slc_bank's. The whole sign-off runs (`signoff run
signoff/LEVEL.toml -j 3 --out build/signoff_full/LEVEL`, commit 125c2ea, not recorded in
runs/signoff.csv, since route-13's runs are) passed with route-13's figures to the last digit:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup slack (ps)
     - Hold slack (ps)
     - Cell area (um2)
     - Power (mW)
     - Timed endpoints
   * - slc_bank
     - SIGNOFF PASS (28 checks)
     - +14.8
     - +8.8 (FF)
     - 2,948.1
     - 53.874
     - 17,320
   * - slc_tag
     - SIGNOFF PASS (28 checks)
     - +11.1
     - +8.2 (FF)
     - 4,877.0
     - 27.627
     - 26,196

These runs read the testbench of commit 125c2ea. The bench changed afterwards (new cases, a
register-file model that drives a pattern in every cycle without a read, interleaved snoop
answers); the partitions' benches pass with it in CI, and their whole runs were not repeated.

The top's placement
-------------------

The top's synthesis on the repaired RTL gave 55,457 cells (55,108 in synth-top-9). The placement
of commit f166fb5 (place-top-10) read -197.4 ps from the port snp_rsp_last to snp_rsp_ready and
-103.9 ps to the write queue's snp_ready_q, every other path better than -10 ps:

::

   500.0  500.0 v input external delay
   150.2  650.2 v snp_rsp_last (in)
    56.4  706.5 v input21384/Y (BUFx12f_ASAP7_75t_SL)
    45.1  751.7 v _92956_/Y (AO21x2_ASAP7_75t_SL)
   ...
    44.2 1140.5 v place11128/Y (BUFx6f_ASAP7_75t_SL)
         1143.2 v snp_rsp_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
   -197.4   slack (VIOLATED)

The repaired landing reads the offered beat's last flag, so that a beat 1 never waits for a free
line; with the flag registered instead, the workload's write interval had fallen to 2.17 cycles.
The flag, which arrives 500 ps into the cycle and crosses u_bank3 unbuffered, went through the whole
ready expression. Commit 9ce1945 works out both next-state values from registers and lets the flag
select between them last. Its placement (place-top-10b) read -112.7 ps on mem_wr_data outputs
(placement noise on a path that read -9.4 ps in place-top-10) and -60.6 ps on the flag's path: the
ready flop stood with the snoop port registers below u_bank3 (x = 420.7 um), but the select, which
it shares with snp_ready_q, lay near that flop's place in the spine (x = 260 um), so the flag crossed
160 um there and back. Its clock tree stage was stopped in its hold repair; its setup repair had
ended at -106.9 ps (cpu_rsp_data[7], TNS -11.3 ns).

Commit 905e87c places snp_ready_q with the snoop port registers as well (flow/settings/slc.json).
That placement was run beside the main build in a worktree of its own with three threads
(place-top-10c) and read -10.2 ps (mem_wr_ready to snp_rsp_ready, TNS -55.5 ps); no path from
snp_rsp_last is among the worst. Its databases were copied into the main build, whose stamps then
found them current, and the main build went on from there with 14 threads.

The clock tree (cts-top-10c)
----------------------------

The tree stage (14 threads) took 61 minutes, most of it in the hold repair:

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup WNS (ps)
     - SS setup TNS (ps)
     - Hold WNS (ps), SS / FF
   * - tree built
     - -341.0
     - -118,495.3
     - -84.7 / -61.5
   * - repaired
     - -79.1
     - -10,627.3
     - +16.5 / +0.9

cts-top-9 had ended at -29.3 ps (TNS -2.2 ns) on the RTL before the repairs. The worst endpoint
after repair is snp_rsp_ready. A timing session on the tree's database with placement estimates
(not the stage's own port-budget setup, so only its register-to-register paths are comparable)
shows the path: rsp_last_q, a port register below u_bank3, through the claim of a beat 0
(claim_line) into the count of free lines, a chain of XOR cells, then two_free and the last-flag
select to snp_rsp_ready, -38.8 ps. The ready flop's clock comes 85 ps before the launching
register's. The repaired landing counted the lines that stay free after this cycle's claim, so the
claim, which depends on the port register and the ready of the same cycle, fed the whole count.
The claimed line is always free and the line that the memory write port releases never is, so
commit e11f947 counts free_q alone and lets the claim, alloc_may and the release pick among the
count's thresholds. The bench passes with it. This run goes on with the RTL of commit 905e87c;
the next layout of the top starts from synthesis on e11f947.

The global route (grt-top-10c)
------------------------------

The global route stage on cts-top-10c's tree (14 threads, 67 minutes) left an overflow of 110
after its first route (M6 57, M4 24, M2 21), against 104 in grt-ab-none on the earlier RTL. The
stage's own figures:

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup WNS (ps)
     - SS setup TNS (ns)
     - FF setup WNS (ps)
     - Hold WNS (ps), SS / FF
   * - balanced on the routed wires
     - -308.9
     - -349.3
     - -193.0
     - -22.9 / -48.6
   * - setup repaired, rerouted
     - -333.4
     - -35.3
     - -208.7
     - -14.8 / -47.6

The setup repair took the SS total from -349.9 to -35.3 ns in 29 minutes. Its worst endpoint is a
south link register (u_link_s.stage[220]), on a held fab_s_in wire, as in grt-top-m7e (-279.9 ps).
A negative setup slack at FF (-208.7 ps) is new in this run and was not traced. The hold stage,
route, ECO and final stage did not run on this RTL: the global route's database was replaced by the
next run of the top, from synthesis on commit e11f947, which had reached its synthesis when this
record was written.
