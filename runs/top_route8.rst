Top: a bounded detailed route, the routed ECO and the final stage
==================================================================

This record follows the top from its hold stage to its final database. Figures are at SS unless
a corner is named; each names its run. The runs start from hold-top-m7g's database (the frozen RTL
of commit 6c32b07, the partitions' route-13 views) in the main build.

The bounded route (route-top-m7h)
---------------------------------

route-top-m7g, the top's unbounded first route, had not ended after its seventh pass (4,247
violations, each pass about 19 minutes and under a tenth fewer violations), and a router that is
stopped writes nothing. flow/route_top.tcl now ends the router after its pass 3
(-droute_end_iter 3, which runs passes 0 to 3) and goes on to its count, antenna check and fill.

route-top-m7h (14 threads, started 18:29) repeated route-top-m7g's passes exactly: 53,004,
19,941, 18,154 and 6,612 violations after passes 0 to 3. The routed database was written 148
minutes after the start, and the filled one a minute later. The antenna check found no net or pin
violation.

The 6,612 violations left, by type: end-of-line keep-out 2,499, shorts 2,325, metal spacing 738,
end-of-line spacing 552, cut spacing 325, recheck 107 and cut shorts 66. By layer: M2 2,589, M4
1,819, M3 1,316, M6 238, M5 236, V3 169, V4 145, V2 55, M1 18, V5 18, M7 5 and V6 4.

6,080 of them lie in the 15 um channel between the link fence and u_tag (top edge at y = 98.28 um)
and the banks (bottom edge at y = 113.4 um): 2,284 at x = 275 to 305 um, below u_bank2's signal
pins (203 of its M5 pins lie between x = 280 and 300 um), and 2,836 at x = 335 to 375 um, below
u_bank3's (155 pins between x = 340 and 370 um). The standard cells there fill only 15 to 19% of
the area (fillers and taps left out), so the cause is the wiring into the banks' pins across the
channel, not the placement. Remedies for a later run: spread the banks' pins along their south
edge, widen the channel, or give the global route a lower capacity there so that it spreads the
nets before the detailed route meets them.

Does the router go on from a database's wires?
----------------------------------------------

A trial on slc_tag's global-route database on one thread: a first detailed_route with
-droute_end_iter 1 ran passes 0 and 1 (11,023 and 1,874 violations) and wrote its database; a
second session read that database and ran detailed_route again. It went on from the stored wires: its first
pass started from them and left 1,634 violations, and its second left 1,634 as well. The first
session took 3 hours 13 minutes, the second 2 hours 17 minutes (one thread, both including the
reading of the database). So a bounded route can be continued in a later session from its
database, but a new call starts its passes' schedule afresh, and on slc_tag its second pass
gained nothing.

The routed ECO (eco-top-m7h)
----------------------------

The partitions' ECO (flow/eco.tcl, threshold swaps only) stopped at the top with STA-2204 in its
first slack query, where it looks a pin up by name. The top now has flow/eco_top.tcl: the same
choice of swaps, with every pin and cell taken from the timing paths' own objects, only standard
cells without dont_touch as candidates (the partitions, the macros and the clock cells lie on
many of the top's paths), and the swaps written to a list that flow/eco_swap.py makes in a
database session without the timer. Two mistakes on the way, both in the new script: slack
queries inside the loop over the paths freed the paths (an abort in the timer's vertex table),
and a partition's lowercase clock pin let the clock cells into the list (ODB-0368 on
clkbuf_partition_u_bank0). Both are fixed in the script as committed.

On the routed wires (flow/extract.tcl), before the swaps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - SS
     - -315.4
     - -279,126.2
     - -7.3
     - -15.3
   * - FF
     - -180.7
     - -1,294.2
     - -12.1
     - -144.8

The TNS at SS is 15 times the hold stage's (-18.2 ns). 3,599 of the 5,097 failing endpoints are
the hub's write-queue words (u_hub.u_wq ... word_q, -221.8 ns together). Their worst path runs
from u_bank0/rsp_data[158] through place18996 (BUFx2) and _64533_ (AO22x1), which drives 16.3 fF
of routed wire at 257 ps of slew and 266 ps of delay, and reads -178.5 ps: on the detoured wires
of the congested channel, single-strength cells drive loads that the global route's estimates did
not show. Threshold swaps cannot mend that; it wants a resize or a buffer on the routed database.
The worst path is still a held link port wire, fab_s_in[263] into u_link_s.stage[263] (-318.2 ps).

The ECO chose 2,799 cells for SLVT from the 1,000 worst setup endpoints (25 left for hold) and
144 cells one threshold slower on 276 hold endpoints: 2,943 swaps.

The final stage and the first whole sign-off run (signoff-top-1)
----------------------------------------------------------------

The final stage (flow/finish_top.tcl) read the ECO's database: SS setup -311.9 ps (TNS -110.9 ns),
SS hold -7.3 ps, FF setup -180.2 ps, FF hold -11.0 ps (TNS -61.6 ps), so the swaps took the SS
TNS from -279.1 to -110.9 ns. Its boundary report (ideal clocks) exceeded 36 of 53 budget groups,
the bank command inputs by up to 553 ps on the routed wires. flow/stream.py wrote the GDS with both
partitions merged (223 cells). The routed top with its cells is in runs/slc_route.png (drawn by
flow/image_shapes.py and flow/image.py from 6_final.odb; the picture shows cells, not wires).

`make check-scan-slc` on the final database: all 32 chains flush (10 of 1,358 flops, 16 of 835 or
836 in the banks, 6 of 964 in slc_tag; 32,736 scan flops, none off a chain), in 682 s.

`signoff run signoff/slc.toml -j 8 --out build/signoff_full/slc --record` (commit f95082a, started
22:35, 9,776 s): SIGNOFF FAIL. Passed: lock, design, bench, coverage, mutants, goals, and every
check whose pending row was stale (gatesim, equiv, placement, macros, antenna, power, corners,
parasitics, sdc, exceptions, levels, record: each failed only because its row no longer held, and
the rows are removed). Open, with the figures in signoff/pending: size (45,271 cells against
42,000), rtl (the check could not read the top's RTL), structure (21 constant outputs and 8 unread
inputs, all by the interface), crossings (two constant pins of u_tag taken as unclocked), grid
and ir (6,520 supply pins of dont_touch clock cells on no net), routing, drc and lvs (the route's
leftovers, 168 shorts), slack (setup -313.4 ps at SS, hold -11.0 ps at FF), clocks (TT clock slew
104.7 ps, FF port skew 51.2 ps), electrical (435 slew pins at SS) and constrained (12 endpoints).
The figures line went to runs/signoff.csv: power 321.18 mW, wire length 1.55 m, cell area 12,105
um2 of the top's own cells, 63,138 timed endpoints.

Changes since that run, not yet run through the flow or sign-off: flow/eco_swap.py ties the
clock cells' supply pins (6,520 on a trial on the routed database), and signoff/slc.toml lists
the interface's constant outputs and unread inputs and the static crossing of u_tag's two tied
pins. The flat timing, boundary skew and bus plan scripts were not run on this output.
