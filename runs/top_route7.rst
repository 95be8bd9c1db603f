Top: hold repair in a stage of its own, and the first detailed route
=====================================================================

This record follows the top from its global route to its detailed route. Figures are at SS
unless a corner is named; each names its run. All runs start from cts-top-m7's database (the
frozen RTL of commit 6c32b07 with the partitions' route-13 views) in the main build.

The global route without its hold repair (grt-top-m7g)
------------------------------------------------------

repair_timing -hold keeps no bound on this build. In grt-top-m7f it went past iteration 1,100 at
about 6 s an iteration with -max_iterations 40. A trial on slc_tag's global-route database with
a 60 ps margin, -max_passes 3 and -max_iterations 20 went past iteration 890 as well, so neither
option bounds it. The global route stage of commit d42ab2d therefore keeps its setup repair only,
and hold moves to a stage of its own (below).

grt-top-m7g (10 threads, started 12:58) repeated grt-top-m7e up to its setup repair exactly: the
repair ended at -279.9 ps (TNS -14.6 ns, 937 endpoints) on u_link_s.stage[244], after 65
minutes. The incremental route of the repair's changes then passed without a fault, and the
repaired database was written. The stage's last step routes every net afresh, as on the
partitions, where it removed the detours of incremental routes. At the top it did harm:

.. list-table::
   :header-rows: 1

   * - Database of grt-top-m7g
     - SS setup WNS / TNS
     - FF setup WNS
     - SS hold WNS
     - FF hold WNS / TNS
   * - repaired, incremental routes (5_1_grt_repaired.odb, as the hold stage reads it)
     - -277.6 / -18,225.7
     - -160.3
     - -18.1
     - -43.9 / -11,641.0
   * - routed afresh (5_1_grt.odb)
     - -337.7 / -65,889.3
     - -210.2
     - -32.0
     - -71.8 / -13,393.9

After the route afresh the setup skew from cmd_group[2]'s register to u_bank2's clock pin read
504.2 ps at SS: the new clock routes undid the balance that the stage had made on the first
routes. The fresh route also left an overflow of about 100 at the global route (the first route's
was 100: M6 66, M2 14, M4 14). The hold stage of commit 4843a28 therefore reads the repaired
database. The route afresh stays in the stage until the stage runs again, since removing it now
would make the flow rebuild the global route under the runs recorded here.

The hold stage (hold-top-m7g)
-----------------------------

flow/hold_top.tcl repairs hold in rounds with one timing update each. Every endpoint whose hold
slack at either corner is under the 10 ps margin gets one delay cell (HB1 to HB4 of the regular
threshold) ahead of its pin, sized by what it lacks, unless its setup slack cannot pay three times
the cell's FF figure plus a 10 ps margin. The cells go in through the database, so that no
insertion brings on a timing update; they are legalized together, and their nets routed by the
router's incremental mode, after each round. insert_buffer was tried first: it legalizes each new
cell on its own (about one cell a second on slc_tag), and without a legalization before it in
the session it stopped on a division by zero in dpl::Opendp::pointOffMacro.

hold-top-m7g (commit 4843a28, 14 threads) took five minutes:

.. list-table::
   :header-rows: 1

   * - Round
     - Endpoints under the margin
     - Cells put in
     - Left for setup
     - SS hold WNS
     - FF hold WNS / TNS
     - SS setup TNS
   * - before
     - 1,905
     - ``-``
     - ``-``
     - -18.1
     - -43.9 / -11,641.0
     - -18,225.7
   * - 1
     - 1,905
     - 1,541
     - 364
     - -0.8
     - -17.0 / -78.2
     - -18,229.6
   * - 2
     - 617
     - 248
     - 369
     - +3.7
     - -17.0 / -63.2
     - -18,229.6
   * - 3
     - 369
     - 0
     - 369
     - +3.7
     - -17.0 / -63.2
     - -18,229.6

The cells made up, at their endpoints' worse corner: HB1 18.6 ps on average (1,132 endpoints),
HB2 30.8 (132), HB3 35.5 (9), HB4 42.3 (268) in round 1, and HB1 13.8 ps (248) in round 2. The
setup check is conservative: SS setup TNS moved by 3.9 ps for 1,789 cells, while 369 endpoints
stay under the margin because their setup slack is under three times a cell's FF figure plus the
margin. 15 of them miss hold outright; the worst is cmd_strb[19] at -17.0 ps at FF with 40.7 ps
of setup slack. The SS cost of each cell is not measured by the stage; measuring it per round
would let more endpoints take a cell.

The worst setup paths are unchanged: fab_s_in[102] into u_link_s.stage[102] and seven more held
port wires of the same link read -337.7 to -206.5 ps on the fresh routes and -277.6 ps on the
repaired ones. The first link stages are not yet placed at the fence's north edge.

The first detailed route of the top (route-top-m7g)
---------------------------------------------------

route-top-m7g runs flow/route_top.tcl of commit 4843a28 on hold-top-m7g's database (14 threads,
started 14:45). Pin access took 6 minutes (38,471 access groups) and the guides one more
(1,062,129 guides). The router's passes (the log gives each pass's elapsed time, not the clock):

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes
     - Violations after it
     - Peak memory (GB)
   * - 0
     - 36.3
     - 53,004
     - 31.8
   * - 1
     - 46.7
     - 19,941
     - 33.6
   * - 2
     - 25.8
     - 18,154
     - 33.6
   * - 3
     - 33.5
     - 6,612
     - 33.6
   * - 4
     - 19.0
     - 5,085
     - 33.6

After pass 0 the violations were mostly on M2 to M4: end-of-line keep-out 11,979 on M2, 2,939 on
M3 and 3,971 on M4; shorts 5,257 on M2, 2,378 on M3 and 2,883 on M4; metal spacing 1,259, 1,719
and 1,359. Early in pass 3, at 16:47, the stage ran on one thread for about a quarter of an hour:
a stack of the one running worker stood in drt::FlexGCWorker::Impl::checkMetalEndOfLine under
FlexDRWorker::route_queue, so one routing box held the pass.

At this pace the route does not end inside one working session together with the extraction,
the ECO, the final stage and a sign-off run, and a stop ends the run without a database, since
the router writes nothing until its last pass. The route stage is therefore to be split: a first
call bounded by -droute_end_iter that writes its database, and calls after it that go on from the
routed wires. Whether the router goes on from a database's wires or starts afresh was tried on
slc_tag (below).
