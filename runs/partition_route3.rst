Third routed runs of the partitions
===================================

Run route-3 rebuilt both partitions from the flow of commit 1518e65: slc_bank from its floorplan
(its constraints changed) and slc_tag from its clock tree. Four changes went in, each for a miss of
route-2.

- Every clock leaf is balanced. The tree builder splits the clock into a register tree
  (clkbuf_*_regs) and the gates' tree, and hangs some registers on buffers above the leaf level.
  The balancing step found leaves by the name clkbuf_leaf_*, so 195 of the bank's port registers
  were 110 ps early and one tag register had a 194 ps clock slew. Leaves are now found by their
  sinks, and registers on an upper-level buffer get a leaf buffer of their own.
- scan_en is freed from its case analysis around repair_design in the tree and route stages, so
  that the clock-gate clones' SE pins get buffers.
- The hold margin at global route is 15 ps, and the threshold ECO no longer speeds up a cell on a
  path with little hold slack.
- cmd_valid, cmd_write and cmd_last of slc_bank have a budget of 400 ps outside (Leda-SLC plan,
  Partition port budgets).

.. list-table::
   :header-rows: 1

   * - Figure
     - slc_tag route-2
     - slc_tag route-3
     - slc_bank route-2
     - slc_bank route-3
   * - Setup WNS at SS after the ECO (ps)
     - +11.2
     - +8.1 (sign-off +9.7)
     - -41.1
     - -29.2
   * - Hold WNS at FF (ps)
     - -11.1
     - -16.0
     - -6.4
     - +3.9
   * - Hold buffers reported at the tree / global route
     - ``-``
     - 3,897 / 2,661
     - ``-``
     - 2,662 / 29
   * - Cell area with macros after global route (um2)
     - ``-``
     - 9,046
     - ``-``
     - 14,094
   * - Detailed-route violations, final
     - 0
     - 0
     - 0
     - 0
   * - Insertion delay, SS / FF (ps)
     - 311.3 / 181.3
     - 273.5 / 167.0
     - 320.5 / 199.0
     - 297.7 / 193.0

slc_tag. The whole sign-off run (recorded in runs/signoff.csv) passes the port-register skew and
clock slew that failed in route-2, and the mutants (29 of 30). What is left::

    fail slew/func/SS: 65 pins over; worst u_tracker.g_entry[10].u_gate.u_icg_clone0/SE 0.3575 ns (at most 0.32)
    fail hold/func/FF: -0.016022 ns (at least 0), u_lookup.s4_dirty[114]$_DFF_P_/QN to u_lookup.s4_dirty[107]$_DFF_P_/SI; 6 of 12942 endpoints miss

The scan_en slews fell from 1.83 ns to 0.36 ns: repair_design buffered the net on the global-route
estimate, and the extracted wires are a little slower. The six hold misses are scan-in paths
between u_lookup.s4_dirty flops (and one SRAM write-data pin), where the capture flop's clock
arrives 78 ps after the launch flop's at FF but only about 40 ps after at SS. The leaves are
balanced at SS with HB delay cells, which speed up less than the tree's buffers at FF. Global
route's hold repair stopped on them (RSZ-0064), and their cells are at the slowest threshold.

slc_bank. The setup miss fell from -41.1 to -29.2 ps. It is still the path from cmd_valid to the
clock-gate enables of the command queue's entries: the gates are clocked about 90 ps before the
mean register, their setup time grows to 92 ps with the enable's 166 ps slew, and the enable fans
out to 30 to 60 gate clones across the bank::

    361.7  361.7   clock network delay (propagated)
    400.0  761.7 ^ input external delay
     89.7 1122.6 ^ wire2434/Y (BUFx16f_ASAP7_75t_SL)
     54.7 1177.3 ^ u_queue.g_entry[3].u_beat1_gate.u_icg_clone48/ENA (ICGx4_ASAP7_75t_R)
    270.2 1270.2   clock network delay (propagated)
    -92.1 1148.1   library setup time
    -29.2   slack (VIOLATED)

Detailed routing took longer than in route-2 (2,394 and 2,308 violations after the first two
passes, 0 after the seventh). The final database holds 4,849 hold buffers (the repair reported
2,662 at the tree stage and 29 at global route); 3,319 of them delay scan-in paths between flops
whose clocks now differ more, 646 feed D pins, and 1,256 stand in the 13.5 um strip along the south
edge, where the pins enter and the SRAM address nets turn.

Found on the way, not yet in the partitions' flow: global_route.tcl reads the constraints before the
clock wires have parasitics, so the register that the port budgets count from is picked on the
wrong arrivals. In the bank it stood 13 ps off the mean at global route, which made the input hold
repair add delay that setup then lost. The top's global route reads the constraints again after
routing; the partitions' stage will do the same in their next run.

Trial of the next route stage (route-4)
---------------------------------------

Run route-4 repeated both partitions from global route, in a separate build, with the constraints
read again after the clock wires are routed and balanced, and repair_design given a 25% slew
margin, followed by the hold stage (runs/hold_eco.rst).

slc_tag improved everywhere. Global route's repair ended at -7.1 ps (route-3: -23.9), the final
report read setup +9.0 ps and hold +8.3 ps at FF, and a whole sign-off run (not recorded in
runs/signoff.csv) passed every check but the electrical one; its slack and record items only
reported that the pending hold row and the recorded hold figure of route-3 no longer hold. Only
slews are left, and only at TT and FF::

    fail slew/func/TT: 14 pins over; worst _34702_/B 0.3249 ns (at most 0.32)
    fail slew/func/FF: 32 pins over; worst _34702_/B 0.3487 ns (at most 0.32)

slc_bank got worse and was stopped after global route, at -99.2 ps of setup (route-3: -18.6 ps at
the same stage): a cmd_data input net had been rerouted after repair into a wire of 428 ps to the
queue's data registers, which now stood 72 ps before the register that the budgets count from. Both
changes are therefore settings of the route stage (route reread_constraints and slew_margin_pct),
on for slc_tag and off for slc_bank until a run shows which of them hurt the bank.
