First synthesis
===============

Run synth-1 synthesized each level with the project's script at commit b8b65cb (ASAP7 slow corner,
delay-mapped ABC, LVT, RVT and SLVT cells, the partitions kept as black boxes at the top).
TRACKER_ENTRIES was 16.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Estimate
     - Sign-off size bound (1.5 x planned)
   * - slc_bank
     - 12,506
     - 3,344
     - 20,000
     - 60,000
   * - slc_tag
     - 22,421
     - 5,645
     - 19,000
     - 57,000
   * - slc (own logic)
     - 62,687
     - 12,172
     - 14,000 (plan 17,000)
     - 42,000

The bank is about 40% under its estimate. Every register in it serves the command queue, the
return skid or the output stage, so nothing was added. The tag partition is 18% over. Its own
synthesis at 8, 16 and 24 tracker entries gave 16,549, 20,134 and 23,919 mapped cells, so the
estimate of 19,000 lies between 8 and 16 entries. The entry count is chosen once the throughput
change below is in, at the smallest count that keeps the write interval at 2.0.

The top is the miss. 57,000 of its cells are logic, not buffers, against a bound of 42,000 in the
sign-off size check. The largest parts were the write queue (about 18,000 generic cells, 5,600
flip-flops), the hub's control (19,500, with 1,500 flip-flops in the per-bank command queues) and
the front end (8,800). Most AO21 cells (10,205) are hold multiplexers of flip-flops with an enable.
The fix in progress puts wide register groups behind clock gates and shares the data input paths
of the write-queue lines.
