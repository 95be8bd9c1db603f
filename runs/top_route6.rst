Top: the first whole pass through routing
=========================================

The top's global-route stage of commit 647fb62 (grt-top-m7c) had not ended when the last record
was written. This record follows the stage from there to the top's first detailed route. Figures
are at SS unless a corner is named; each names its run.

The crash after the slew repair (grt-top-m7d)
---------------------------------------------

grt-top-m7d ran commit 647fb62's stage again from cts-top-m7's database (10 threads). It repeated
the same nine clock wires, balanced the leaves, aligned the partitions (five delay cells) and
repaired slew on placement estimates exactly as grt-top-m7c did, and then stopped in the
legalization that follows the slew repair, with a segmentation fault::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::setOrient(odb::dbOrientType)
    5# dpl::Opendp::updateDbInstLocations()

repair_design had put in 1,519 buffers while no incremental window of the router was open, so the
router never saw their nets; once the window was opened for the legalization, the first moved
buffer's net was looked up and not found. grt-top-m7c, which never wrote its database, most
likely stopped the same way. Fix (commit 2abba03): the window opens before limit_fanout and
repair_design, so that the router takes the new nets in, and the legalization and the
incremental route close it as before.

The same commit keeps the repaired database (5_1_grt_repaired.odb, in the build folder only)
before the full route at the end of the stage, lists flow/balance.tcl among the stage's inputs,
and gives the top a route stage of its own (flow/route_top.tcl), which writes the routed database
at once and counts what the router leaves rather than stopping on it, so that the top's whole flow
and sign-off run can be judged on a first pass.

Setup and hold repair on the routed wires (grt-top-m7e)
-------------------------------------------------------

With the fix the stage passed its slew repair and reroute (grt-top-m7e, 58 minutes to that
point). Before and after its routes, up to the setup repair:

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup (ps)
     - SS TNS (ns)
     - FF hold (ps)
   * - balanced and aligned
     - -285.0
     - -149.2
     - -35.3
   * - routed again after alignment
     - -276.2
     - -145.6
     - -40.3
   * - after slew repair and reroute (repair_timing's start)
     - -290.4
     - -195.1
     - ``-``
   * - after setup repair (300 iterations bound, 24 minutes)
     - -279.9
     - -14.6
     - -40.3 (1,842 endpoints, TNS -9.9 ns, both corners)

The setup repair resized 1,255 cells (1,035 of them by threshold), put in 42 buffers, removed 18
and cloned 5, and left 937 endpoints failing. The worst is still u_link_s.stage[244], whose held
port wire from the north pin cannot be repaired. The hold repair then took about 21 s an
iteration, because each buffer reroutes its nets over the whole grid: 70 of its 1,842 endpoints in
25 minutes, the worst from -40.3 to -36.4 ps (u_hub.u_wq.rsp_data_q, the write queue's response
data register, which the banks' return data reaches). At that pace its 600 iterations would have
taken over three hours, so the run was stopped, and the stage was given a bound of 40 iterations
for the hold repair (commit 2abba03).

The hold repair's bound does not hold (grt-top-m7f)
---------------------------------------------------

grt-top-m7f runs commit 2abba03's stage from cts-top-m7's database (10 threads, started 09:52). It
reached the same points as grt-top-m7e (balanced at 41 minutes, slew repair and reroute at 48,
setup repair at 70). Its hold repair did not stop at 40 iterations: repair_timing -hold
-max_iterations 40 went on past iteration 780 (the log at 12:06). From the same start of 1,842
endpoints it ran faster than in grt-top-m7e, about 6 s an iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Buffers
     - Worst hold (ps)
     - Hold TNS (ps)
   * - 0
     - 0
     - -40.3
     - -9,903.8
   * - 100
     - 99
     - -35.4
     - -6,247.3
   * - 200
     - 199
     - -31.9
     - -2,843.9
   * - 300
     - 38
     - -26.7
     - -596.6
   * - 770
     - 417
     - -26.7
     - -56.9

(The buffer column is the resizer's count since its last restore, as printed.) The worst
endpoint, u_hub.u_wq.rsp_data_q[35], stays at -26.7 ps from iteration 300 on. The stage was
still in this repair when this record was written (12:40); its repaired database, full route and
reports are not recorded, and the comment in flow/groute_top.tcl that calls the repair bounded
at 40 iterations is wrong: the bound that serves here is still to be found.

A trial of the top's detailed route
-----------------------------------

To learn what the top's detailed route costs, flow/route_top.tcl was run outside the flow on a
probe database: cts-top-m6b's tree, routed globally and balanced but not repaired (5 threads,
beside the stage above). Its first pass took 68 minutes and left 42,686 violations, its second
14 minutes more and left 11,406; peak memory was 29.4 GB. The probe was then stopped to leave the
machine to the stage. At this pace the real route needs about two hours on 10 threads or more,
and it cannot run beside a second route of the same size in 47 GB.

The partitions' whole sign-off runs again
-----------------------------------------

Beside the stage, both partitions' route-13 layouts went through `signoff run` again (2 threads
each, not recorded, since runs/signoff.csv already holds their rows), so that the flat timing has
their netlists and parasitics in the build folder: slc_bank and slc_tag both read SIGNOFF PASS
(28 passed each), in 41 (slc_bank) and 51 minutes (slc_tag).
