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
(counted on place-top-m6b's placement); the fence is full, so many bits have both registers in its
south rows. That is left as it is.

The slow clock wires
--------------------

The second probe timed every clock net's wire from its driver to each sink on the tree stage's
estimates and on the routed wires. Most registers were clocked 10 to 30 ps earlier on the routed
wires (mean -11.8 ps over 14,812 clock pins), but 100 were clocked 40 to 166 ps later, all behind
seven nets:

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
