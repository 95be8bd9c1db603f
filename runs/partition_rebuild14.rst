The partitions rebuilt on a new machine, and a repeatable global route
=====================================================================

This record follows `make signoff` from a clean checkout of commit af3eb57, which stopped in
slc_tag's hold stage (``make: *** [mk/backend.mk:33: build/slc_tag/5_4_hold.odb] Error 1``) before
any sign-off run. It started on a new machine with an empty build folder. Figures are at SS unless a
corner is named; each names its run.

route-14: the partitions from an empty folder
---------------------------------------------

`make flow-final-LEVEL FLOW_THREADS=7` for both partitions side by side (commit d55de24, whose
partition flow is that of af3eb57 and of route-13), from 00:17:

- slc_bank reached its GDS at 01:33 and its abstracts at 01:49. Its whole sign-off run
  (signoff-bank-15, `signoff run signoff/slc_bank.toml -j 7`) passed, SIGNOFF PASS with 28 checks,
  with route-13's figures to the last digit: setup +14.8 ps, hold +8.8 ps, 2,948.1 um2 of cells,
  53.874 mW.
- slc_tag stopped in its hold stage, the fault that `make signoff` met. The stage inserted five delay
  cells (three before scan-in pins of u_lookup's s4 registers, two before s5 data pins); its
  detailed route stopped on a pin without an access point (DRT-1231) at two registers of the
  tracker, far from them (u_tracker.g_entry[4].entry_id[4] and g_entry[3].entry_victim_tag[7],
  pin D); the stage then removed all 32,020 signal wires and routed on the guides, which left 39
  violations: 12 Lef58EolKeepOut, 3 Lef58SpacingEndOfLine, 16 Metal Spacing and 8 Short.

The 39 lie in two groups. Twenty-five lie around the three repaired scan-in pins (x 109 to 122 um,
y 30 to 58 um): shorts and end-of-line spacing on M2, M3 and M5, on those pins' driver nets, which
also feed logic, and their neighbours. Fourteen are spacing markers on the clock tree's upper nets,
which carry a non-default rule, eleven of them against the rails, at x 17 to 70 um, away from any
change.

Probes on route-14's slc_tag database, each on 7 threads:

- hold-tag-14b, the hold stage with the retry that the committed flow now has (commit
  a0059a4): round 1 stopped on the same two pins, the wires of their nets (a_id[4] and net6939) were
  removed, and round 2 started at 111 violations and ended with the same 39.
- The detailed router alone on the routed database, with no change at all (an incremental global
  route with no edit, then `detailed_route`), once on 5_2_route.odb and once on 5_3_eco.odb: both
  stopped on DRT-1231 at the same two pins, with 14 violations by then. A second pass of the router
  over this database fails whatever the ECO changes. With `-no_pin_access` the router stopped on
  guides not connected to their nets (DRT-0218).

route-14t4: slc_tag at the make default of 4 threads
----------------------------------------------------

`make flow-final-slc_tag flow-abstract-slc_tag` (FLOW_THREADS 4, the default that `make signoff` used
at af3eb57) in a folder of its own: every database through the clock tree was the same file as
route-14's, the global route differed, and the hold stage inserted three delay cells and routed them
clean (setup +11.9 ps after routing). It ran twice, the second time with the retry, which it did not
need, with the same figures. Its whole sign-off run (signoff-tag-15, `signoff run
signoff/slc_tag.toml -j 6`) passed, SIGNOFF PASS with 28 checks, with route-13's figures: setup
+11.1 ps, hold +8.2 ps, 4,877 um2 of cells, 27.627 mW.

The global route stage does not repeat on several threads
---------------------------------------------------------

grt-tag-14r ran slc_tag's global route stage (flow/global_route.tcl) again from route-14's clock-tree
database, on 7 threads as before. The two runs printed the same lines up to the first setup repair,
which started from -209.917 ps in one and -209.918 ps in the other; they then repaired differently and
ended at -21.2 and -22.9 ps. The stage's output therefore depends on the run, not only on its inputs
and thread count, and so does everything that the routers do after it: a layout that passes on one
machine can stop in its hold stage on another, as route-14 did here at 7 threads while route-14t4
passed at 4, and as the clean checkout did elsewhere at 4.

grt-tag-s1a and grt-tag-s1b ran the same stage twice on one thread: the same log line for line, the
same timing report, and the same DEF and route guides (written from each database; the .odb files
differ in 184 bytes of the database's internal tables), -6.3 ps after repair. The stage took 48
minutes on one thread against 16 on seven.

grt-tag-s1c ran the stage of commit 6ae5833, which set one thread at its start but after
flow/load_corners.tcl had set THREADS (7): it parted from grt-tag-s1a at the slow-load buffering
after the first repair (one net over 280 ps against none, as on seven threads) and read -21.9 ps
after the route afresh against -18.1 ps; it was stopped there. The stage is now run with THREADS=1
from its start (mk/backend.mk), as grt-tag-s1a and grt-tag-s1b were, and stops when THREADS is
anything else (seen failing with THREADS=7).

What the flow does now
----------------------

- flow/global_route.tcl runs on one thread from its start: mk/backend.mk sets THREADS=1 for it, and
  it stops on any other count.
- A flow stage that fails prints the end of its console output (build/LEVEL/STAGE.out), where
  OpenROAD writes a Tcl error that its log does not hold. Before, that output went to /dev/null, so
  route-14's hold stage stopped with only make's "Error 1", its reason ("detailed routing left 39
  violations") written nowhere.
- The hold stage routes again after DRT-1231 with only the named pins' nets removed, for at most four
  rounds, and stops with the pins' names when they remain; it no longer removes every signal wire.
  It still stops on any violation that the router leaves.
- `make signoff` builds each partition with FLOW_THREADS 7 and the top with TOP_THREADS 8, the counts
  of the recorded layouts; it signs off each level whose flow ends, reports each level whose flow
  fails, runs the own checks, and fails at the end if anything failed.

route-15: the partitions on this flow
-------------------------------------

slc_tag's global route is grt-tag-s1a's database: the committed stage with THREADS=1 is the same
computation, so its output was copied into build/ and stamped for the committed inputs rather than
run a third time. The stages after it, and slc_bank's from its global route, run under
`make flow-final-LEVEL flow-abstract-LEVEL FLOW_THREADS=7` (commit 0f96917), from 04:52.

- slc_tag routed clean by 05:22 (-5.3 ps before the threshold ECO, which swapped 25 cells to SLVT).
  Its hold stage (+9.3 ps of setup and +4.1 ps of hold at FF before it) inserted four delay cells;
  its detailed route stopped on DRT-1231 at two tracker pins again, one of them the same as in
  route-14 (u_tracker.g_entry[4].entry_id[4] and g_entry[11].entry_snooped, pin D), and round 2, on
  their nets without wires, ended with 17 violations (13 Metal Spacing, 4 Short), so the stage
  stopped at 05:58, as route-14's did. The router's second pass over a routed slc_tag stops on these tracker pins in every run
  so far, whatever the global route gave; why their access points go missing has not been read.
- slc_bank finished its global route (one thread) at 05:38 and was in its detailed route.

Neither had a sign-off run when this record was written: slc_tag's flow stops in its hold stage,
and slc_bank's had not finished.
