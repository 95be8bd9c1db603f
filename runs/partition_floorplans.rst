Partition floorplans that route
===============================

The first clock trees and global routes of the partitions overflowed by about 6,400 (slc_bank) and
7,000 (slc_tag), and the first diagnosis blamed the density of the logic channels
(runs/partition_backend.rst). Trials on the bank and the tag at commits 5fb0aa2 to e12d98c (runs
fp-1 to fp-6 below, 3 to 5 threads each, judged at global route) found a different main cause: no
signal can cross a fakeram_256x128 horizontally. The macros block M1 to M4, and M5 is the only
layer above them, which runs vertically. Every net that joins two logic areas on either side of a
macro must therefore turn through a strip without macros, and where there was none the router
left the net across the macro, where the capacity is zero::

    violation type: Horizontal congestion
        srcs: net:net1639
        comment: capacity:0 usage:1 overflow:1

Sixty-one nets of the bank (the command queue's controls, the clock and the scan enable) and 191
nets of the tag (the tag words of u_tag_lo and u_tag_hi, which face the channel on the far side of
u_dirty and u_tag_lo, and their write data) had to cross in this way.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Overflow (M2 / M3 / M4 / M5)
   * - fp-1
     - slc_bank
     - 53%, south strip 8.1 um, band 2.4 um (the first floorplan, with the new clock balancing)
     - 7,127 (1,913 / 3,911 / 594 / 709)
   * - fp-2
     - slc_bank
     - 45%, channels 13.77 um
     - 1,100 (673 / 35 / 373 / 19)
   * - fp-3
     - slc_bank
     - 45%, band 4.8 um, 30 congestion iterations
     - 724 (426 / 81 / 126 / 91)
   * - fp-4
     - slc_bank
     - 45%, south strip 10.26 um, band 4.8 um without rows
     - 286 (90 / 88 / 55 / 53)
   * - fp-5
     - slc_bank
     - 43%, channels 13.50 um, as fp-4 otherwise
     - 74 (16 / 19 / 28 / 11)
   * - fp-6
     - slc_tag
     - 45%, channel between the tag arrays 24 um
     - 5,654 (4,019 / 455 / 1,121 / 59)
   * - fp-7
     - slc_tag
     - 45%, height 96.12 um, rows removed for 5.9 um above and below the macros
     - 0

The fix has two parts. First, the band between the bank's macro rows and the strips above and
below the tag's macros hold no rows, so they are left to the nets that cross. Second, the
utilization is lowered from the specification's starting point of 53% (banks) and 54% (tag) to 43%
and 45%, which widens the bank's channels from 11.83 to 13.50 um, as the plan first assumed (about
13 um). The tag grows from 90.18 to 96.12 um in height, and the top's die from 405.16 x 289.44 to
419.58 x 299.70 um, with bank channels of 11.77 um, still within 12 um.

A second finding concerns the clock. In fp-5 the global route clocked the bank's output registers
115 ps after the mean arrival, so the rsp_* outputs missed their budget by 64.6 ps after repair.
The upper branches of the tree crossed the macro rows, and one of them took a 200 ps detour::

    9   56.2   25.0   29.2  212.8 ^ clkbuf_4_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
    1    1.1   25.8  198.4  411.2 ^ cts_clkbal_2582439/Y (BUFx2_ASAP7_75t_L)

The clock tree stage now gives each of the bank's two channel columns a root buffer at its foot
and a tree of its own. With it, the spread of the leaf buffers' mean arrivals on the routed clock
wires fell from 335.6 to 442.7 ps (fp-5) to 357.5 to 394.9 ps, and the delay cells that
balance them at global route from 269 to 137. The bank's rsp_ready input then bound the repair,
with 350 ps left inside for the skid and credit counters, and its budget was cut to 450 ps, which
the top's placement meets with 84 ps to spare (it used 366).

The runs that the routing started from (grt-1, commit 55f8efb, 5 threads each):

.. list-table::
   :header-rows: 1

   * - Figure at global route after repair
     - slc_bank
     - slc_tag
   * - Overflow (M2 / M3 / M4 / M5)
     - 97
     - 0
   * - Setup WNS / TNS at SS (ps)
     - -33.4 / -703
     - -10.5 / -37
   * - Hold WNS at SS / FF (ps)
     - +0.5 / +4.3
     - +10.8 / -2.4
   * - Delay cells balancing the leaves, clock tree and global route
     - 118 and 137
     - 369 and 480
   * - Hold buffers, clock tree and global route
     - 2,666 and 54
     - 3,542 and 480

The bank's worst paths run from cmd_valid to the enables of the command queue's clock gates, the
tag's from hs_entry to the tracker's need flags.

Not checked here: none of these trials was routed in detail, and the figures come from the global
router's own estimate.
