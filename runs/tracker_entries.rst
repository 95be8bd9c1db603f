Tracker entries
===============

TRACKER_ENTRIES sizes the victim tracker and with it most of slc_tag's cells. The estimate for
slc_tag is 19,000 cells, and synthesis of the partition alone gave 16,549 mapped cells at 8 entries,
20,134 at 16 and 23,919 at 24, so a smaller count would come nearer the estimate. The count must
still keep the workload's write interval at 2.0.

Runs te-12 and te-14 copied commit 85c03ff, changed only TRACKER_ENTRIES in the package, and ran the
workload through ``signoff run signoff/slc.toml --only bench``. Run bench-2 is the commit itself.

.. list-table::
   :header-rows: 1

   * - Run
     - TRACKER_ENTRIES
     - write_interval_cycles
   * - te-12
     - 12
     - 2.42
   * - te-14
     - 14
     - 2.19
   * - bench-2
     - 16
     - 2.00

An entry lives from the decision until its eviction and write have left, about the snoop's
20 cycles plus 10 cycles of the tag's and the hub's own pipeline. At one write every 2 cycles that
needs 15 to 16 entries. TRACKER_ENTRIES stays at 16, the smallest count that meets the interval. It
meets it with no margin: a cluster that answers snoops later than 20 cycles lowers the rate.
