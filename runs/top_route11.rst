The top on the repaired RTL, and a trial of a link island
=========================================================

This record follows the top's layout on the RTL of commit e11f947 from its placement to its global
route, and the change that the global route called for. Figures are at SS unless a corner is
named; each names its run. The runs use the partitions' route-13d views.

Clock tree and global route on commit e11f947
---------------------------------------------

The placement place-top-11 (14 threads) read -33.9 ps (TNS -183.8 ps), its worst paths from rst_n to
the snoop port registers below u_bank3. The clock tree stage cts-top-11 (14 threads, 63 minutes)
and the global route stage grt-top-11 (10 threads, 119 minutes, of which 81 in the setup repair):

.. list-table::
   :header-rows: 1

   * - Run and step
     - SS setup WNS (ps)
     - SS setup TNS (ns)
     - FF setup WNS (ps)
     - Hold WNS (ps), SS / FF
   * - cts-top-11, tree built
     - -478.3
     - -171.4
     - +69.1
     - -92.4 / -69.4
   * - cts-top-11, repaired
     - -71.1
     - -26.3
     - +76.2
     - +11.4 / +5.6
   * - grt-top-11, balanced on the routed wires
     - -310.1
     - -300.5
     - -189.2
     - -18.2 / -48.8
   * - grt-top-11, setup repaired
     - -304.2
     - -76.5
     - -179.9
     - -18.2 / -60.1

The first global route left an overflow of 139 (M6 80, M4 31, M2 18). The worst path after the
tree runs from mem_wr_ready through six gates of the write queue's free-line select in the hub,
near the south pins, and then 330 um to snp_ready_q below u_bank3 (-71.6 ps in a timing session on
the tree's database). Its capture clock is the registers' early arrival (528.9 ps against the
602.0 ps at which the port budget launches), which every input port path pays.

After the global route the worst paths are, in order:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack (ps)
     - Cause
   * - fab_s_in to u_link_s.stage
     - -304.2
     - The port's BUFx4 drives the held wire across u_bank2 to the link fence, 220 to 300 um
   * - rst_n to the snoop port registers (u_hub.snp_out_ready, snp_rsp_ready)
     - -233.0
     - The reset pin at the north edge's centre reaches the registers below u_bank3 through one
       BUFx12f hop of 257 ps
   * - u_bank3's rsp_last to u_hub.return_select_q
     - -157.8
     - u_bank3's clock pin at 454.2 ps against the capture register's 574.4 ps, and 540 ps of
       clock-to-output in the partition

The FF setup misses (-179.9 ps) are the same fab_s_in wires, whose delay is mostly wire and so
hardly faster at FF: fab_s_in[220] read 485.2 ps at FF against 518.3 ps at SS in grt-top-10c, with
1.47 ns of slew at its buffer's input at SS. This explains grt-top-10c's FF setup slack, which that
record left untraced.

The hold stage (hold-top-11, 14 threads, 3 minutes) put in 1,860 delay cells in three rounds and
took the hold slack from -18.2 / -56.9 ps to -17.4 / -12.2 ps (SS / FF, TNS -171.6 / -403.1 ps),
with the SS setup slack at -306.2 ps (TNS -74.3 ns). 353 endpoints stay under its 10 ps hold
margin, the worst on io_rsp_data registers whose setup slack is negative. The detailed route of
this database (route-top-11, passes 0 to 3, 14 threads) started at 06:33 and had not ended when
this record was written, so sign-off has not run on it.

A link island, tried
--------------------

No cell can stand over a bank, and the rows in the bank channels had been taken out for the
channels' wires, so nothing could repeat the fab_s_in wires before the corridor. For a trial the
floorplan kept 60 rows (16.2 um) at the north end of the channel east of u_bank2 as a link island
(settings: pins, links, island, with ports fab_s_in*, height_um 16.2 and driver
BUFx12f_ASAP7_75t_R, and fab_s_in* taken off the place stage's crossing ports). The fab_s_in pins
lie over u_bank2's east half, 0 to 50 um from it. Each bit got a BUFx12f there, five to a row,
placed by the floorplan script and locked, and the island's other sites got locked fillers. Its
wires in and out are held from repair, as the other port wires over the banks are. The scripts
keep this (commit dad65ac), and the committed settings name no island, so the flow builds
without it.

Three tries did not work, each seen in the placement stage's log:

- The island as an exclusive region, as the link fence is: check_placement stopped on a vector
  range error (1113 against a size of 474). Without the island's region the same database passed.
  The flow has no other check of legality, so the region was dropped.
- A hard placement blockage over the island: check_placement failed on every cell in it, the end
  caps of the island's rows first.
- A soft blockage: the legalizer put the four AND2x4 gates that drive snp_req_cores and their
  wire buffers in the island, 200 um from their loads (-198.1 ps on snp_req_cores[3]).

On the way, the island's buffers were first placed FIRM. The placement stage releases every FIRM
cell, since global placement holds the port registers that way, and the link buffer placement
then moved the island's buffers to their registers in the fence. They are now locked, and the link
buffer placement skips fixed cells.

The placement with the island (place-top-12)
--------------------------------------------

With the island buffers locked and the fillers in place, the placement (8 threads) read -58.9 ps
(TNS -225.0 ps), worst from mem_wr_ready to snp_rsp_ready and snp_ready_q (-58.9 and -51.8 ps). No
fab_s_in path is among the worst, and the island holds only its 300 buffers, 2,640 fillers and the
rows' 120 end caps. Each island buffer drives about 300 um to its first-stage register in the fence
unrepeated, which the placement estimate, with the platform's mean wire resistance, reads as 266 ps
and 802.8 ps of slew at the register (fab_s_in[18], +1.4 ps):

::

     1   11.5   54.2   31.0  531.0 ^ fab_s_in[18] (in)
     1   61.4   50.4   57.1  588.1 ^ link_island_281282/Y (BUFx12f_ASAP7_75t_R)
               802.8  266.0  854.1 ^ u_link_s.stage[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

A global route of that placement (the stage's layers and adjustments, no clock tree, 8 threads, a
session of its own) showed what the estimate hid. The island buffers' wires came out at up to
93 fF, and 208 of the 300 first-stage registers read over 320 ps of slew at SS, the worst
1.79 ns; fab_s_in[103] read -473.8 ps with ideal clocks:

::

  26.0  114.7   67.4  567.4 ^ fab_s_in[103] (in)
  93.1   35.2   64.3  631.7 ^ link_island_196197/Y (BUFx12f_ASAP7_75t_R)
       1788.9  596.8 1228.5 ^ u_link_s.stage[103]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

One island moves the unrepeated wire from the pin side to the fence side without shortening it,
so the committed settings leave the island out and the layout goes on without it. Repeating the
crossing needs an island about every 100 um down the channel, and the channel also carries u_bank2's
and u_bank3's wires. The corridor below u_bank2 and u_bank3, the rst_n paths and the u_bank3 return
path above are not addressed either.

RTL trials for the snoop ready, not kept
----------------------------------------

Two RTL changes to take mem_wr_ready off the path to snp_ready_q were tried in the bench and
not kept:

- Counting the line that the memory write port releases one cycle later, as the banks' lines are:
  the workload's write interval rose from 2.00 to 2.145 cycles and the bench failed.
- Working out both readies and letting mem_wr_ready select between them last: the bench passed, but
  its placement, which ran with the island buffers moved away by the FIRM release above, read
  -470.7 ps (snp_ready_q) after its first setup repair and -205.3 ps (snp_rsp_ready) after its
  second. That run mixed two changes and is no evidence either way. The RTL stays at commit
  e11f947.
