slc_bank's south strip and hold cells (route-6 and route-7)
===========================================================

route-5 of slc_bank had stalled in detailed routing. Its router passes took 10 to 41 minutes each
with one thread busy, and 240 of the 313 violations after the twentieth pass lay in one 5 um box
(x 65 to 70 um, y 10 to 15 um), where the south strip meets the east channel. The strip is the only
horizontal path past the SRAM columns, and all east-half pins and the SRAM address nets turn there.
That run also held 4,774 hold buffers, all BUFx2, because the platform's list of cells not to use
bars every name with "xp" in it, the delay cells HB1xp67 to HB4xp67 among them.

Two changes went into route-6 (commit 9a252cd):

- The south strip grows from 13.5 to 18.9 um, so that the macro rows start on the 2.16 um grid
  where rows and M4 tracks meet.
- Hold repair may take the delay cells in slc_bank and the top (route hold_delay_cells in their
  settings). It runs after setup repair and releases the cells for that call only, so that setup
  repair and repair_design never take them as drivers. slc_tag keeps its single repair call.

A second build held the strip at 13.5 um with only the delay cells changed, to separate the two
effects.

Results
-------

.. list-table::
   :header-rows: 1

   * - slc_bank
     - route-5
     - 13.5 um strip, delay cells
     - route-6: 18.9 um strip, delay cells
   * - Global route overflow
     - 74 (60 on M2)
     - 21
     - 0
   * - Setup after global-route repair (ps)
     - -41.1
     - -12.3
     - -55.5
   * - Hold cells at global route
     - 4,774 BUFx2
     - not counted
     - 3,592, all but 6 HB4xp67
   * - Detailed routing
     - 875 violations after 24 passes, stopped
     - 62 after 16 passes, 73 after 20, stopped
     - 0 after 8 passes (22 minutes)
   * - Setup / hold at FF, final report (ps)
     - none
     - none
     - +12.5 / +7.1

With the 13.5 um strip the router again spent its later passes on one worker: after the tenth pass,
123 of its 135 violations lay in the same 5 um box. The strip, not the hold cells, decided the
routing. The delay cells cut the hold cells by a quarter, since 2,891 of them delay scan-in paths
and each such path takes one cell either way.

route-6's whole sign-off run failed only on slews and on a pending row that its slack no longer
needed::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 210 pins over; worst u_return.g_skid[1].u_skid_gate.u_icg_clone45/SE 0.4213 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row slc_bank:slack: remove the row
    SIGNOFF FAIL slc_bank (not signed off): 25 passed; failed: slack; open: electrical

Of the 210 pins, 54 are test enables of clock-gate clones. The BUFx16f that drove 15 of them
(wire2747) stood in the west channel at x 28 um, and the clones in the east channel at x 67 to
73 um: repair_design buffers along the Steiner estimate, which crosses the SRAMs, while the routed
net runs round them through the strip (0.49 ns at global route). The rest are up to 0.35 ns.

The taller bank would have widened the top: at 1.4:1 the die grows by 7.6 um, and at 37.4% the bank
also narrowed to 94.3 um, so the top's bank channels grew from 11.57 to 17.42 um, over the
specification's 12 um. The bank's floorplan utilization therefore falls to 32.6%, which makes it
98.7 x 194.4 um and the top's bank channels 11.7 um.

route-7
-------

route-7 rebuilt both partitions from make on the flow of commits ffac7be to 7f0cec9: slc_bank at
32.6% with the 18.9 um strip, and at global route each net's loads that stay over the slew limit,
after repair_design and again after hold repair, get a BUFx4f at their centre (split_slow_loads in
flow/rc.tcl). slc_tag takes the same global-route and hold steps as slc_bank. Three faults of the
tools were met on the way. insert_buffer stops on a floating-point exception while the global
route's parasitics are loaded, so the buffers go in on placement estimates. An incremental global
route opened after the balancing had inserted its delay cells stopped in detailed placement
(segmentation fault in the router's callback), so the balancing and the new buffers now open the
session first. The hold stage of slc_bank stopped once more on a pin without an access point
(DRT-1231) and routed every signal net again, as designed.

.. list-table::
   :header-rows: 1

   * - route-7
     - slc_bank
     - slc_tag
   * - Setup after global-route repair (ps)
     - -27.8
     - -33.4
   * - Detailed routing
     - 0 after 8 passes
     - 0
   * - Setup / hold at SS / hold at FF, sign-off (ps)
     - +12.9 / +6.8 / +8.3
     - +8.0 / +10.3 / +8.2
   * - Pins over 0.32 ns at SS, sign-off
     - 171, worst 0.569 ns
     - 1, at 0.3207 ns
   * - Verdict (recorded)
     - FAIL: electrical, and a pending slack row no longer needed
     - FAIL: electrical

Everything else passed in both runs, mutants, gate-level simulation, DRC, LVS and IR drop among
them. The slews that remain show the limit of the load buffers: slc_bank's worst five are their
own inputs, each fed by a BUFx2 port buffer 100 to 240 um away (slew_split7158 from input1972,
237 um of wire), and about 150 pins read 0.32 to 0.40 ns once extracted where the global route's
estimate had them under the limit. slc_tag's one pin is of the first kind.

route-8
-------

route-8 gives a driver that stands more than 40 um from its slow loads a BUFx12f beside it, and
finds the violators against 280 ps. Its first try (commit 242bc68) read -715.4 ps at global route:
after a split with insert_buffer -net, the net object named the loads' side, so the driver's buffer
went in behind the load buffer at the driver's place, and the second call split the same nets
again, so that each port net crossed the channel six times. With the driver's buffer put in first
and buffered nets left alone (commit 99fd6fc), slc_bank's global route read -173.0 ps, on one
port net whose BUFx2 drove eight flops 100 um up the channel at 0.93 ns of slew after the last
incremental route; its detailed routing converged in seven passes. A hold stage that also buffered
the loads over 290 ps on the extracted wires (commit 7b1beef) buffered 26 nets of slc_bank, 24 with
a BUFx12f beside a port buffer in the south strip, met a pin without access (DRT-1231), and its
full reroute stayed at 1,304 to 1,314 violations for 20 passes, most of them shorts on those port
nets in the strip. It was stopped and taken out (commit b025eee), and both partitions' hold stages
were run again from their routed databases. Both stopped on a pin without access again, and
their full reroutes ended after 64 passes with violations left: 304 in slc_bank, in the south strip
at x 35 to 55 um where the new BUFx12f stand beside the port buffers, and 53 in slc_tag. The stages
after them took those databases on without a word. Their final reports read:

.. list-table::
   :header-rows: 1

   * - route-8, final report
     - slc_bank
     - slc_tag
   * - Setup at SS (ps)
     - -11.0 (TNS -56.1)
     - +8.1
   * - Hold at SS / FF (ps)
     - +6.1 / +7.4
     - +8.9 / +9.5
   * - Router violations left
     - 304
     - 53

Whole sign-off runs of route-8, not recorded, read: slc_bank 95 pins over the slew limit (worst
0.681 ns on a port net's flops), setup -9.2 ps, and 16 port registers up to 53.6 ps from the mean
clock arrival (limit 50 ps); slc_tag failed only on its pending slew row, since no slew failed any
more. Both runs passed DRC, LVS and routing, although the router's own reports list the violations
above, 13 of them shorts in slc_tag: sign-off's DRC ran on 40 of 200 windows, and its LVS did not
report the shorts. route-8 is therefore no candidate for sign-off, and route-7 stays the recorded
run of both partitions. Commit 4db02f2 puts the far driver's buffer halfway to its loads, away from the pins,
and makes the route and hold stages fail when the router's final report lists a violation; the
check failed on route-8's hold report of slc_bank and passed on its clean route report.
