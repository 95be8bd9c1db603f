First detailed routes and the first whole sign-off run of a partition
=====================================================================

Run route-1 took both partitions from their global routes of grt-1 (flow of 0bd7f4c) into detailed
routing, slc_bank on 8 threads and slc_tag on 6.

slc_tag routed clean in 76 minutes (0 violations after the sixth stubborn-tile pass, no antenna
violations), and the routed database, the fill, the extraction, the GDS and the abstracts (LEF and a
Liberty view for each of SS, FF and TT, each written in its own session) followed from make::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    final: ss setup worst slack -21.4 ps, total negative slack -263.0 ps
    final: ff hold worst slack -4.9 ps, total negative slack -8.0 ps

slc_bank did not converge. Its violations fell from 12,861 to 75 in ten passes and then stayed
between 42 and 64 for ten more, about 200 minutes in all, and the run was stopped. Most markers sat
in one cluster at the foot of the east logic channel, in the strip below the macros where the pins
enter (x 64, y 10 um). The cells there were packed to 80 to 92%, and global route had already shown
its overflow at the feet of both channels (capacity 14, usage 15 on many edges)::

    violation type: Short       srcs: net:head_row\[4\] net:net2339   (64.58, 10.37) on M2
    33 Short, 22 Lef58EolKeepOut, 11 Metal Spacing, 4 Lef58CutSpacingTable, 2 Cut Short (pass 10)

Fix, first try (grt-2). The bank's south strip grew from 10.26 to 13.5 um. To keep the top's plain
channels within the specification's 12 um at 1.40:1 the bank must then widen too, so it was solved
for 39.6% (96.07 x 187.38 um). Global route cleared the south strip but overflowed by 667, nearly all
on M2 at the top of the bank, where a few nets had capacity 0 and usage 1 over the upper macros::

    violation type: Horizontal congestion   srcs: net:net1271   capacity:0 usage:1 overflow:1
    net1271: u_sram_g1_k3/addr_in[7] u_sram_g1_k1/addr_in[7] u_sram_g0_k3/addr_in[7]
             u_sram_g0_k1/addr_in[7] place1271/Y (66, 182)

These are the SRAM address and enable nets. Each reaches the four macros of a row in both columns,
and repair had put their buffers at the top of a channel, where the macros reach the edge and no
track crosses.

Fix, second try (grt-3). A north strip of 1.62 um (six rows) gives those nets a way across, and the
bank is solved for 37.4% (96.82 x 189.00 um, channels of 14.42 um), which keeps the top's channels
at 11.57 um. Global route then overflowed by 3, and the bank went on to detailed routing (route-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-1
     - grt-2
     - grt-3
   * - South / north strip (um)
     - 10.26 / 0
     - 13.5 / 0
     - 13.5 / 1.62
   * - Outline (um), utilization
     - 94.99 x 184.14, 43%
     - 96.07 x 187.38, 39.6%
     - 96.82 x 189.00, 37.4%
   * - Global-route overflow
     - 97
     - 667
     - 3
   * - Setup WNS / TNS after repair at SS (ps)
     - -33.4 / -703
     - -59.8 / -662
     - -23.6 / -237
   * - Hold WNS after repair, SS / FF (ps)
     - +0.5 / +4.3
     - +7.1 / ``-``
     - -2.0 / -3.7

ECO stage
---------

flow/eco.tcl times the routed partition on its own extraction at SS, FF and TT and swaps cells
between thresholds only, which changes no wire. Every cell on a path within 8 ps of setup at SS goes
to SLVT, and one cell of each hold path within 6 ps at FF goes one threshold slower where every path
through it keeps 44 ps of setup. All swaps are chosen from one timing, because the timer's graph
does not survive a swap under extracted parasitics. On route-1's slc_tag:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Routed
     - After the ECO
   * - Setup WNS / TNS at SS
     - -21.4 / -263.0
     - +9.0 / 0
   * - Hold WNS at SS / FF
     - +2.3 / -4.9
     - +11.8 / -2.9
   * - Cells swapped
     - ``-``
     - 196 to SLVT, 4 slower

Three earlier forms of the stage failed and are not used: the resizer's repair on the stored guides
stopped with RSZ-0074, on extracted wires with EST-0104, and after a fresh global route the detailed
router crashed in its first pass. The hold misses left at FF are scan shift paths (Q to SI) whose
hold buffers are already RVT, so a swap cannot lengthen them.

First whole sign-off run of slc_tag
-----------------------------------

signoff run signoff/slc_tag.toml (all checks, both modes, every corner) on route-1's database before
the ECO gave SIGNOFF FAIL. Most failures were pending rows that no longer fail (gatesim, equiv, rtl,
crossings, placement, routing, antenna, power, drc, corners, parasitics, clocks). The real misses:

* grid, macros, lvs and ir: u_dirty and u_tag_lo had no supply connection. pdngen drops an M5 strap
  with no row below it as floating, and the tag's 5.94 um vertical halos had removed every row above
  and below those macro columns, so no strap crossed them and flow/macro_vias.tcl found nothing to
  join (0 vias, against 2,616 in the bank). The halo is now 5.4 um, which keeps two rows at each end
  of the columns; the power grid stage then drops 981 vias per rail onto the tag's macros.
* electrical: scan_en reached every scan flop unbuffered (slew 179 ns). Its case analysis holds it
  constant, so the timer gives it no slew and neither buffer_ports nor repair_design touched it. The
  placement stages now lift the case analysis while ports and limits are repaired.
* structure: tc_cores was a constant output that the hub never read; the port is removed.
  tc_entry[4] and ts_entry[4] (five bits for up to 24 tracker entries, 16 built) and lk_addr[4:0] (the byte offset
  within a 32-byte beat) are listed under [[allow]] with those reasons.
* mutants: 22 of 30 caught (73.3%, the bar is 85%).
* slack: -21.4 ps setup and -4.5 ps hold, as above.

Both partitions ran again from their floorplans with these fixes (route-2).

Second routes (route-2)
-----------------------

With the fixes above (slc_tag at 31e4e96, slc_bank at grt-3 of 2457dce), both partitions routed
clean and went through the ECO, the final extraction, the GDS and the abstracts from make. Detailed
routing took 35 minutes for slc_tag (6 threads) and 34 for slc_bank (7 threads), against 76 minutes
and no convergence in route-1::

    slc_tag  violations by pass: 11170 1704 1332 98 7 7 0
    slc_bank violations by pass: 8147 1504 1176 117 33 30 20 20 7 1 1 0
    [INFO ANT-0002] Found 0 net violations.   (both)

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - slc_tag
     - slc_bank
   * - Setup WNS / TNS at SS, routed
     - -5.6 / -19.0
     - -41.1 / -303.5
   * - ECO swaps, setup / hold
     - 88 to SLVT / 7 slower
     - 0 / 99 slower
   * - Setup WNS at SS after the ECO
     - +11.2
     - -41.1
   * - Hold WNS after the ECO, SS / FF
     - +3.2 / -11.1 (TNS -52.7)
     - +0.8 / -6.4 (TNS -9.6)

The bank's setup misses all run from cmd_valid (500 ps input budget) through three AND3 levels and a
135 ps wire up the channel to the command queue's clock-gate clones, whose clock arrives about 80 ps
before the registers' (265.8 against 344.9 ps); every cell on them is already SLVT, so no swap
helps. The hold misses left at FF are paths into u_dirty's write data and between neighbouring scan
flops, whose cells are already RVT, so they need delay cells and a local reroute. A trial of that on
slc_tag (33 hold cells by insert_buffer at the failing pins, the other cells locked, incremental
global route, then detailed route of the 66 changed nets) took 25 minutes in the router's first pass
and then stopped with "checkConnectivity break" on four nets (tc_mask[15], _07029_, _07032_ and
net2285), so it is not part of the flow.

A first ECO form wrote its database after extracting in the same session, which drops the router's
patches (thousands of M2 to M4 minimum-area and corner-spacing markers in the sign-off run's routing
check). Extraction now runs in a session of its own (flow/extract.tcl) before the ECO.

Whole sign-off runs of route-2
------------------------------

signoff run signoff/slc_bank.toml and signoff/slc_tag.toml (all checks, --record into
runs/signoff.csv) both end in SIGNOFF FAIL. Apart from pending rows that no longer fail, which are
now removed, the misses are the ones in signoff/pending: scan_en unbuffered at the clock-gate clones
that the tree stage adds (electrical), the slack figures above, port-register skew (clocks), and in
slc_tag the mutants (22 of 30). DRC, LVS, antennas, routing, the power grid, IR drop, equivalence,
gate-level simulation, crossings and the constraint checks pass at both levels::

    SIGNOFF FAIL slc_bank ... open: slack, clocks, electrical
    slc_bank  setup_slack_ns -0.040738  hold_slack_ns -0.006291  power_mw 52.50
    slc_tag   setup_slack_ns  0.011106  hold_slack_ns -0.011056  power_mw 27.55

.. image:: slc_bank_place.png
   :width: 30%

.. image:: slc_tag_place.png
   :width: 45%

The pictures are the placements of route-2 (slc_bank 96.82 x 189.00 um, slc_tag 143.05 x 96.12 um).
