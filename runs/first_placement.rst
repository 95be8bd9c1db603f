First placement of the partitions
=================================

Run place-1 took slc_bank and slc_tag through floorplan, power grid, scan swap, global placement,
chain stitching, repair and detailed placement at commit b8b65cb, on 4 threads each (about 2 and 3
minutes). Clocks are ideal at this stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - WNS (ps)
     - Chains
     - Worst path
   * - slc_bank
     - 91.64 x 179.82
     - 54.4%
     - -0.9
     - 4 x 836
     - rsp_ready (650 ps budget) to the return skid counter
   * - slc_tag
     - 127.98 x 90.18
     - 54.0%
     - +20.3
     - 6 x 940 to 941
     - u_queue.valid[0] to tc_valid

The outlines follow from 53% and 54% standard-cell utilization over the core left after macros and
halos. The bank came out narrower than the plan's 94 um because its logic is smaller than
estimated, and the tag partition wider than the plan's 95 um because it is larger.

The bank's worst path starts at rsp_ready, which the hub passes through from the response ports
without a register. The budget of 650 ps leaves the bank 320 ps. Registering the acceptance
condition in the hub removes the path (in progress with the top-level change).

The tag partition's chains hold 940 flip-flops against the plan's "about 800", because it has 5,645
flip-flops on six chains. This is listed as open.
