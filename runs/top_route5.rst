Top: the link port buffers, the slow clock wires and the balancing on routed wires
==================================================================================

The top's global route of cts-top-m6b's tree read -445.3 ps at SS (TNS -225.4 ns) as soon as every
net was routed, against -82.8 ps (TNS -15.0 ns) on the tree stage's estimates. Two probes outside
the flow, each a route of that tree database with -critical_nets_percentage 0 (8 and 4 threads),
found the two causes below. Figures are at SS unless a corner is named.

The link port buffers
---------------------

The eight worst paths all ran from fab_s_in to the link's first register. fab_s_in[213]::

    500.0  855.2 v input external delay
    553.3 1408.5 v fab_s_in[213] (in)                 77.1 fF, at FF
    148.1 1556.6 v input20113/Y (BUFx6f_ASAP7_75t_SL)
     18.5 1575.1 v u_link_s.stage[213]$_DFF_P_/D     slack -314.9 ps at FF

The port buffer stood at y = 4 um, at the south edge of the link fence, and its register at
y = 75 um: the wire ran 306 um from the north pin down to the buffer and back up to the register.
In the routed guides it left the pin westward along the die's 2 um north margin, came down the
channel west of u_bank2 on M3 and ran east on M2 to the buffer; 37 of fab_s_in's 300 nets did not
cross the bank on M7. Placement put the port buffers of the north pins at the bank's south edge,
outside the fence, and legalization then dropped 170 of the 300 into the fence's south rows.

Fix (commit 6c74046): each link port buffer starts at the register that it feeds or that feeds it
before each legalization of the placement stage, so that it lands beside it (1,178 buffers moved;
the second legalization's largest move is 4.2 um). With it the placement read -0.1 ps (TNS -0.1 ps,
place-top-m7, against -2.2 ps) and the tree stage -56.2 ps (TNS -5.8 ns, cts-top-m7, against
-82.8 ps and -15.0 ns), with hold met (+14.1 ps at SS, +5.8 ps at FF) and the FF setup slack up from
+28.9 to +86.4 ps.

The link bits' two registers stand in order along their way for all but six of the 600 bits
(counted on place-top-m6b's placement), but many bits have both registers in the fence's south
rows, although the fence is far from full: its 2,722 cells take 605 um2 of its 6,241 um2 of rows
(9.7%, place-top-m7). Every order of a bit's two registers between its pins gives the same wire
length, so global placement has no reason to put the first register near the north pin; placing
the first stages at the fence's north edge and the second at its south edge is not yet tried.

The slow clock wires
--------------------

The second probe timed every clock net's wire from its driver to each sink on the tree stage's
estimates and on the routed wires. Most registers were clocked 10 to 30 ps earlier on the routed
wires (mean -11.8 ps over 14,812 clock pins), but 462 were clocked 30 to 166 ps later, 54 of them
over 110 ps. The wires that gained the most from a driver to one sink were on seven nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Sinks
     - Half-perimeter (um)
     - Slowest sink, estimate (ps)
     - Slowest sink, routed (ps)
   * - clknet_5_31__leaf_clk_regs
     - 4
     - 137
     - 18.4
     - 96.8
   * - clknet_5_15__leaf_clk
     - 10
     - 176
     - 27.5
     - 98.7
   * - net23766 (to u_bank3's pin buffer)
     - 3
     - 163
     - 39.7
     - 105.2
   * - clknet_leaf_216_clk
     - 4
     - 165
     - 9.8
     - 72.7
   * - net23763
     - 2
     - 144
     - 35.6
     - 79.0
   * - net23765
     - 2
     - 147
     - 15.7
     - 57.1
   * - net23761
     - 1
     - 122
     - 22.0
     - 55.4

Each is a long net of the tree's upper levels along the bus corridor, whose horizontal tracks the
buses fill. The router took clknet_5_31__leaf_clk_regs from the corridor down over u_tag on M7 to
y = 17 um and back up on M7 and M6, about three times its half-perimeter. Balancing every other leaf
up to these (grt-top-m6b) added 1,920 delay cells and about 100 ps to the registers' arrival while
the partitions' pins stayed where they were.

Fix (global route stage): each clock net's sinks whose routed wire reads more than 20 ps over its
estimate get a BUFx12f halfway between the driver and their centre. On cts-top-m6b's tree this
repeated the seven nets above and took the total negative slack from -225.3 to -107.0 ns before
any balancing; the leaves' mean arrivals then spread from 571.2 to 686.5 ps.

The balancing on routed wires
-----------------------------

The same trial measured the delay cells' gains on the routed wires: HB2xp67 gave 45.7 ps on
average against its table's 45.0 ps, but 31.5 to 76.9 ps from leaf to leaf. The stage's balancing
picked the longest cell up to 6 ps over each leaf's deficit from the first round on, so such a
spread overshoots; with the first round filling half of each deficit, its second round still took
the latest leaf from 686.5 to 710.4 ps. The stage now fills half of each deficit in the first
round and at most the deficit, by the measured mean gains, in later rounds, and it aligns the
partitions' pins with the registers' new mean arrival afterwards, as the tree stage does.

The stage also routes without the timing-driven net order (-critical_nets_percentage 0): that
route of cts-top-m6b's tree took 10.5 min on 4 threads against 18.5 min on 10 with the default.

grt-top-m7, the first global route of cts-top-m7
------------------------------------------------

The stage (commit 08359aa's flow, except for its repair, see below) repeated nine clock wires,
the slowest 64.2 ps over its estimate, and then read::

    grt: repeated: ss setup worst slack -235.4 ps, total negative slack -109514.5 ps
    grt: repeated: ss hold worst slack -70.2 ps, total negative slack -15955.9 ps
    grt: repeated: ff setup worst slack -115.8 ps, total negative slack -593.2 ps
    grt: repeated: ff hold worst slack -72.9 ps, total negative slack -19355.2 ps

Its balance rounds, each on the routed wires::

    grt: balance round 0, 604 leaves, mean arrivals 572.2 to 668.7 ps, target 668.7 ps
    grt: balance round 1, 604 leaves, mean arrivals 600.3 to 668.7 ps, target 668.7 ps
    grt: balance round 2, 604 leaves, mean arrivals 641.1 to 677.2 ps, target 668.7 ps
    grt: balance round 3, 604 leaves, mean arrivals 647.7 to 680.0 ps, target 668.7 ps
    grt: balance round 4, 604 leaves, mean arrivals 648.7 to 680.0 ps, target 668.7 ps
    grt: 1300 delay cells ahead of leaf buffers

The leaves ended within 31.3 ps of each other and 11.3 ps over the target, against 76.3 ps and
67.5 ps in grt-top-m6b, with 1,300 delay cells against 1,920. The alignment of the partitions
started from registers at 657.1 ps and the banks' registers at 605.5 to 625.3 ps.

repair_design then ran on the routed wires for over five minutes. Four stacks sampled in it all
stood in RepairDesign::makeRepeater, Resizer::resizeToTargetSlew,
EstimateParasitics::ensureWireParasitic, GlobalRouter::updateDirtyRoutes and FastRouteCore::run, in
the router's passes over the whole grid (check2DEdgesUsage, getOverflow3D,
updateCongestionHistory): each repeater reran the router, as each delay cell had before commit
c970ffe. The stage was stopped there and changed: repair_design works on placement estimates and
split_slow_loads buffers what the routed wires leave over 280 ps; setup repair stops after 300
iterations and hold repair after 600, on the routed wires. It was started again from the same tree
database as grt-top-m7b.

grt-top-m7b
-----------

The restarted stage repeated the same nine clock wires and balanced the leaves exactly as
grt-top-m7 had (equal figures, 1,300 delay cells). The alignment of the partitions then put in no
cell::

    grt: alignment round 0, registers at 657.1 ps, u_bank0's registers at 605.5 ps
    grt: alignment round 0, registers at 657.1 ps, u_bank1's registers at 625.3 ps
    grt: alignment round 0, registers at 657.1 ps, u_bank2's registers at 619.8 ps
    grt: alignment round 0, registers at 657.1 ps, u_bank3's registers at 603.0 ps
    grt: alignment round 0, registers at 657.1 ps, u_tag's registers at 622.4 ps
    grt: 0 delay cells ahead of the partitions' pin buffers

Its first round filled half of each deficit (15.9 to 27.1 ps), and the shortest cell's table
delay is 32 ps, so nothing fitted and the rounds ended. After the balancing::

    grt: balanced: ss setup worst slack -285.0 ps, total negative slack -115135.2 ps
    grt: balanced: ss hold worst slack -14.3 ps, total negative slack -174.6 ps
    grt: balanced: ff setup worst slack -156.1 ps, total negative slack -867.1 ps
    grt: balanced: ff hold worst slack -35.3 ps, total negative slack -8249.4 ps

The balancing took the hold misses at SS from -70.2 ps (TNS -16.0 ns) to -14.3 ps (TNS -0.17 ns)
and at FF from -72.9 ps (TNS -19.4 ns) to -35.3 ps (TNS -8.2 ns), but setup at SS from -235.4 to
-285.0 ps; which paths moved is not yet read.

repair_design on placement estimates found 28 slew violations and put in 8 buffers in seconds.
split_slow_loads then read 12,692 pins over 280 ps on the routed wires (10,270 over 320 ps) and the
stage stopped: it looks each pin up by name as a pattern, and u_bank3/cmd_data[255] matched none.
The pins over the limit, by kind:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Worst slew (ns)
   * - Scan enables of the hub's and front end's registers, behind fanout buffers
     - 10,322
     - 0.37
   * - The banks' and u_tag's input pins (u_bank3: 291, u_bank2: 218, u_bank1: 122, u_bank0: 81, u_tag: 78)
     - 790
     - 1.36 (u_bank3/cmd_data[255])
   * - Port buffers' inputs on the held port wires (212 of the 237 port buffers' names that the
       report lists are on fab_s_in, 13 on cpu_req_data)
     - 234
     - 1.36 (input20237/A)
   * - Other pins (fanout and port-register buffers, gates)
     - 1,346
     - 0.84

The slow clock wires come from routes that leave the congested bus corridor (seen in their
guides); that the banks' slow input pins do too is likely but was not checked.
The held port wires of fab_s_in now run from the north pin to the register's row in the link fence,
since the port buffers stand beside their registers; before, 170 of them ran even farther, to the
fence's south rows.

The stage was changed again (commit 647fb62): the partitions' pins are aligned up to each deficit,
and repair_design runs on placement estimates with a 20% slew margin and wire lengths up to 120 um
in place of split_slow_loads. It was started again from cts-top-m7's database as grt-top-m7c.

grt-top-m7c, on commit 647fb62 (still running at the record)
-------------------------------------------------------------

The stage repeated the same nine clock wires and balanced the leaves as grt-top-m7b did. The
alignment now put one delay cell ahead of each partition's pin buffer::

    grt: alignment round 0, registers at 657.1 ps, u_bank0's registers at 605.5 ps
    grt: alignment round 0, registers at 657.1 ps, u_bank3's registers at 603.0 ps
    grt: alignment round 0, registers at 657.1 ps, u_tag's registers at 620.2 ps
    grt: alignment round 1, registers at 657.2 ps, u_bank0's registers at 662.9 ps
    grt: alignment round 1, registers at 657.2 ps, u_bank1's registers at 652.3 ps
    grt: alignment round 1, registers at 657.2 ps, u_bank2's registers at 640.9 ps
    grt: alignment round 1, registers at 657.2 ps, u_bank3's registers at 662.3 ps
    grt: alignment round 1, registers at 657.2 ps, u_tag's registers at 639.0 ps
    grt: 5 delay cells ahead of the partitions' pin buffers
    grt: balanced: ss setup worst slack -285.0 ps, total negative slack -149186.4 ps
    grt: balanced: ss hold worst slack -14.3 ps, total negative slack -174.6 ps
    grt: balanced: ff setup worst slack -156.1 ps, total negative slack -867.1 ps
    grt: balanced: ff hold worst slack -35.3 ps, total negative slack -8260.2 ps

The partitions' registers came within 18.2 ps of the top's, but the total negative slack at SS went
from -115.1 ns (grt-top-m7b, partitions 31.8 to 54.1 ps early) to -149.2 ns: more of the failing
paths start in the partitions than end there, so their early clock had helped. Which paths these
are is not yet read. repair_design on estimates, with its 20% slew margin and 120 um bound, found
448 violations, resized 299 cells and put in 1,519 buffers on 1,038 nets in two minutes. The stage's repair, reroutes and reports had not ended when this was written.
