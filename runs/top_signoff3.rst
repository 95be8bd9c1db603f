The density placement through sign-off, and how the drop analysis meets the partitions
=======================================================================================

This record takes the top's layout of commit 724c30b's flow (place-top-16 to final-top-16,
runs/top_route14.rst) through a whole sign-off run, drc included, and through the project's own
checks. It then reads how sign-off's drop analysis sees a hardened partition and its macros, and
adds a check of the top's own share of the drop. Figures are at SS unless a corner is named; each
names its run.

The sign-off run (signoff-top-3)
--------------------------------

``signoff run signoff/slc.toml -j 7 --record`` at commit 99fa786 (records only after 724c30b) on
final-top-16's database, every check run, 20:22 to 21:40: SIGNOFF FAIL, not a sign-off. 20 checks
passed (levels among them, with the partitions' runs signoff-bank-14 and signoff-tag-14), record
failed only because its pending row no longer held once --record had written runs/signoff.csv, and
size, routing, ir, drc, lvs, slack, clocks, electrical and constrained are open.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-top-3 (final-top-16)
     - signoff-top-2 (final-top-14)
   * - routing
     - 5,588 router violations (3,156 in the link fence, 2,149 in the corridor, 283 elsewhere); 1,481
       shorts in the trace
     - 9,178 router violations
   * - drc
     - 955 markers in 15 rules beyond the stock ones, on 273 of the die's 1,364 windows (M4 bends and
       spacing, M5 to M7 spacing, V3 to V6 spacing): 382 in the corridor, 282 in the link fence's
       north-east corner (x 265 to 288.7 um), 213 elsewhere in the fence, 78 in the spine
     - not run
   * - lvs
     - 253 shorts, VDD to VSS among them
     - 341 shorts
   * - slack, setup
     - -241.1 ps, u_bank0's rsp_data[194] to the write queue's words; 4,322 of 32,633 endpoints, 185.9
       ns in all; output setup -85.0 ps (mem_wr_data[171]); TT -67.9 ps, FF -23.9 ps (fab_s_in[153])
     - -183.5 ps
   * - slack, hold
     - -20.8 ps at SS (6 endpoints, cpu_req_strb[0] to the CPU skid), -19.5 ps at FF (149 endpoints,
       u_hub.data_spare_q to u_hub.data_q)
     - -14.8 ps at SS, -10.2 ps at FF
   * - electrical
     - 854 pins over 0.32 ns of slew at SS, the worst 1.033 ns at fab_s_in's port buffer input22119
     - 614 pins, 946.1 ps
   * - clocks
     - port skew 69.8 ps at u_link_n's registers (60 of 8,835 over 50 ps); clock slew at TT 143.4 ps
       at u_link_n's registers (25 pins over 60 ps)
     - clock slew at TT 93.8 ps
   * - ir
     - 11.71% on VDD (82 mV at u_bank0's node, 50.8, 210.6 um), 11.57% on VSS
     - 11.71%, 11.57%
   * - constrained
     - 12 endpoints, u_hub's entry_q[24] registers (as before)
     - 12
   * - power
     - 324.3 mW
     - 323.5 mW

The project's own checks on signoff-top-3's outputs and the partitions' route-13 runs:

- ``make flat-timing``: setup -226.9 ps at SS (func), the same at the partitions' boundaries; hold
  -19.5 ps at FF and -9.3 ps at SS (func), -7.5 ps at FF and -0.1 ps at SS in shift mode.
- ``make boundary-skew``: every partition over the 30 ps bound, 42.2 ps (u_tag) to 104.6 ps
  (u_bank3) at FF and 58.0 to 111.1 ps at SS.
- ``make bus-plan``: 12 of 17 buses fail in the flat timing (15 in signoff-top-2), u_bank0's return
  worst at -227 ps; doc/bus_plan.rst is regenerated from this database.
- ``make check-scan-slc``: all 32 chains flush (1,483 or 1,484 flops in the top's ten longest).

How the drop analysis sees a partition
--------------------------------------

The lowest node of signoff-top-2's and signoff-top-3's drop analysis is each bank's own node, at
the bank's centre. The analysis's current table (ir/VDD.current.csv) shows why: inside each bank
the current runs along every one of the bank's 18 M5 pin straps toward the strap's middle
(y = 210.6 um), and the segment next to the middle carries up to 3.06 mA through 5.56 um of a
0.12 um strap (0.463 ohm a square, 21.5 ohm, 66 mV). The analysis sets a hardened partition's whole
power on one node at the middle of each of its pin shapes. A partition's pins are its M5 straps, as
tall as the partition, so all of a bank's 77 mA enters the top's grid within a few um of its centre
row, and most of the reported 82 mV lies in the partition's own strap, which the partition's own
run already measures with its cells' current spread along it (1.0% allowed, passed). The top's
share in the plan (Leda-SLC plan, Power) ends at the partition pins.

The same analysis counts each macro at its Liberty power plus the limit's fixed figure: a
fakeram_256x128 at 2.82 + 3.0 = 5.82 mW and a fakeregfile_64x64 at 5.57 + 1.0 = 6.57 mW. The
specification counts them at 3 mW and 1 mW, 109 mW for the slice's macros (Leda-SLC plan, Power);
sign-off counts 230 mW. The slice's power in that analysis is 324 mW, against about 202 mW with the
macros at the specification's figures.

Grid experiments on signoff-top-2's database
--------------------------------------------

Sign-off's own drop session (its ir/VDD.tcl) was run again on signoff-top-2's database with the M8
and M9 straps widened in the session before the analysis (outside the repository; the database
was not changed). Worst drop of a logic cell (fillers, taps and end caps left out) and of the worst
partition node:

.. list-table::
   :header-rows: 1

   * - Straps (per net)
     - Logic cells
     - Partition node
   * - M9 1.6 um a column, M8 1.6 um (the layout)
     - 3.10%
     - 11.71%
   * - M9 6 um
     - 3.01% (all cells)
     - 10.49%
   * - M8 4 um
     - 2.69% (all cells)
     - 10.42%
   * - M9 4.8 um, M8 2.0 um
     - 2.42%
     - 10.24%
   * - M9 6 um, M8 4 um
     - 2.14% (all cells)
     - 9.20%
   * - M9 12 um, M8 4.4 um
     - 1.93%
     - 8.79%

The deck allows at most 2 um on M8 and M9 (M8.W.5, M9.W.5), so a wider strap must be several
straps. pdngen dropped every other M9 strap when they stood 2.6 or 3.0 um apart, and kept three
1.6 um straps 4 um apart; with 2 um M8 straps that is the fourth row above. Its worst logic cells lay in the corridor's west end
(x 0 to 20 um) and at fab_n_out's pile in the link fence's north-east corner.

The top's share (``make ir-top``)
---------------------------------

scripts/ir_top.py runs OpenROAD's drop analysis of the top with each partition's power spread evenly
over sink cells on its M5 straps where the top's via stacks land (360 a bank, 260 for u_tag), each
macro at the specification's figure, the other instances at sign-off's per-instance power
(power/instances.tsv), the flow's bump feed points, and the platform's resistances (setRC.tcl,
per um times the layer's minimum width; M8 and M9 at M7's). On signoff-top-3's database:

- VDD: the top's own cells 3.64% (output23587, fab_n_out's port buffer at 287.2, 92.1 um, in the
  pile at the link fence's east edge); the partition pins 2.15% (u_bank0, at its north-west
  corner), 1.44% (u_bank1, u_bank2), 1.89% (u_bank3), 1.72% (u_tag).
- VSS: the top's own cells 2.57% (a wire buffer in the corridor); the partition pins 0.83% to 1.46%.
- ``CHECK ir-top 3.64 FAIL`` against 2.0%.

``make ir-top-bad`` runs the same with the vias from M8 to M9 over u_bank2 removed in the session:
u_bank2's pins then read 3.65% on VDD and 2.74% on VSS against 1.44% and 0.94%, and the target
prints ``CHECK ir-top-bad 4.12 PASS`` (the check failed as it must). On signoff-top-2's database
the check read 3.46% for the top's cells.
