Partitions route-9 to route-12: the global route's repairs on fresh routes
=========================================================================

route-9 to route-12 change only the partitions' global-route stage (flow/global_route.tcl). Each
run went from the routed clock tree of route-8 to GDS and abstracts through make, with six threads
for slc_bank and five for slc_tag.

Cause
-----

route-9 (commit 4db02f2, far drivers' BUFx12f halfway to their slow loads) read -196.0 ps at
slc_bank's global route. The worst path was a BUFx2 port buffer that drove the halfway buffer
over about 120 um::

    1   54.0  335.7   66.8  967.5 ^ input1958/Y (BUFx2_ASAP7_75t_L)
    1   10.8   51.7  445.9 1413.4 ^ slew_drive7220/Y (BUFx12f_ASAP7_75t_R)

route-10 sized such buffers up to BUFx12f (commit 588d541, 26 of them in slc_bank) and read
-261.3 ps, on a port buffer whose net to eight queue flops 64 um away carried 56 fF of wire after
the last incremental route. Its guides ran 45 um west and back through the strip. The same
database routed afresh in one global route gave that net 15 fF and the stage -112.2 ps, with 19
slew violations against about 116. The incremental routes after each repair leave such detours,
as route-8's record already saw at 0.93 ns of slew on one port net.

Fix
---

After the repairs on incremental routes, the stage now routes every net afresh, repairs slew,
capacitance and fanout on those wires, then setup and hold, and routes afresh once more
(commits 6dc65c0 and dfd83fc). route-11 lacked the slew repair and ended at -90.4 ps on a port
buffer whose flops saw 0.70 ns of slew.

.. list-table::
   :header-rows: 1

   * - Global route, slc_bank, SS setup (ps)
     - route-9
     - route-10
     - route-11
     - route-12
   * - After the last repair
     - -196.0
     - -261.3
     - -90.4
     - -131.1
   * - Routed afresh, before its repair
     - 
     - 
     - -135.4
     - -135.4

route-12's global route still read -131.1 ps, on the queue's SRAM address net. Detailed routing
converged in both partitions, the hold stages needed no reroute, and the final reports read:

.. list-table::
   :header-rows: 1

   * - route-12
     - slc_bank
     - slc_tag
   * - Setup at SS, final report (ps)
     - +10.3
     - +11.9
   * - Hold at SS / FF, final report (ps)
     - +4.7 / +8.9
     - +20.5 / +8.2
   * - Setup / hold, sign-off (ps)
     - +8.5 / +3.3
     - +11.1 / +8.2
   * - Pins over 0.32 ns at SS, sign-off
     - 35, worst 0.589 ns (route-7: 171, 0.569 ns)
     - 0 (route-7: 1)
   * - Verdict (recorded)
     - OPEN: electrical, under its pending row
     - SIGNOFF PASS

Both runs are recorded in runs/signoff.csv. slc_tag's first run of route-12 failed only because
its pending slew row was no longer needed; with the row removed its second whole run gave SIGNOFF
PASS. Every other check passed in slc_bank, DRC on 40 of 200 windows as in every run.

What is left
------------

slc_bank's 35 slow pins are of three kinds: two input ports (cmd_data[239] and cmd_data[253]) that
drive a repair wire buffer 82 um away over 45 fF of routed wire (0.589 ns at its input), three port
nets whose buffer feeds eight queue flops each, and a few buffers near the south strip. All of them
take detours round the crowded pin strip. An ECO that buffers them on the routed database was
tried in route-8's hold stage and left router violations, so it is not part of the flow yet.

route-13: the slew repair in the hold stage
-------------------------------------------

route-13 takes route-12's routed databases through the hold stage again with a slew repair ahead of
the hold cells (commit b587d1b). On the extracted wires it finds the nets with a pin over 290 ps,
sizes a weak driver up (to BUFx6f or INVx3), and puts a BUFx6f a third of the way from the driver
to the far loads where the wire, not the driver, makes the slew. Setup through each changed driver
is judged with the new segments estimated at the old net's extracted capacitance per um, raised by
a quarter. After routing, the stage extracts its own wires and stops on any pin over 0.32 ns or on
negative SS setup; on the first version's database, which put the buffer halfway out, it stopped
with 3 pins over the limit and -77.8 ps.

.. list-table::
   :header-rows: 1

   * - slc_bank
     - route-12
     - route-13
   * - Slow nets mended
     - 
     - 19 (14 buffers, 16 drivers sized up)
   * - Pins over 0.32 ns at SS, sign-off
     - 35, worst 0.589 ns
     - 0
   * - Setup / hold, sign-off (ps)
     - +8.5 / +3.3
     - +14.8 / +8.8
   * - Router violations after the hold stage
     - 0
     - 0
   * - Verdict (recorded)
     - OPEN: electrical
     - SIGNOFF PASS

The hold stage took 28 minutes, 22 of them in detailed routing. slc_tag has no net over 290 ps, so
its hold stage is unchanged apart from the check after routing, and its route-13 whole run has
SIGNOFF PASS as well. Both route-13 runs are recorded in runs/signoff.csv, and the scan shift
flushed every chain of both netlists (make check-scan-slc_bank, check-scan-slc_tag).
