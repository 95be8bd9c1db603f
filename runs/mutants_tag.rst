Mutants of slc_tag
==================

The whole sign-off run of slc_tag on route-2 drew 30 mutants and 20 control mutants from the tag's
RTL and ran them through the top-level bench. It caught 22 of 30 (73.3%, against the bar of 85%)
and 18 of 20. Four directed cases, derived from the interface document, were added to the review
list. The draw is fixed by the RTL, which did not change. Run tag-mut-2
(`signoff run signoff/slc_tag.toml --only lock,design,bench,mutants`) then caught 29 of 30 (96.7%)
and 19 of 20 (95%), and the top's draw stayed at 28 of 30 and 18 of 20.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Case that catches it
   * - 3
     - pseudo-LRU row 29, bit 5 inverted
     - plru_victim_full_set (a wrong way is evicted and written to memory)
   * - 14, 15
     - bit 3 of cmd_cores stuck at 0 for entries 0 and 1
     - snoop_queued_core3 (a snoop queued by the tracker names no core)
   * - 20
     - entry 13's snoop write dropped
     - tracker_last_entries (I/O read data lacks the core's modified dwords)
   * - 22
     - late_first with '!seen' stuck at 0
     - tracker_entry_reuse, round 2 (an io_rsp with no outstanding request)
   * - 26
     - entry 12's destination stuck at the I/O port
     - tracker_last_entries (the CPU read's answer leaves on io_rsp)
   * - 29
     - bit 0 of the free-entry count stuck at 0
     - tracker_entry_reuse, round 1 (a write hit is not acknowledged)
   * - 90 (control)
     - pseudo-LRU row 113 written on every cycle
     - plru_victim_full_set, set 0x71

An earlier record called cmd_cores dead logic after the tc_cores port was removed. That was wrong:
cmd_cores loads the snoop unit's hold register, which drives ts_cores and so snp_req_cores, and
mutants 14 and 15 are caught at snp_req_cores.

Two mutants survive. Mutant 12 (above_last[14] stuck at 1) changes only which of two ready tracker
entries is served first. Two entries never hold the same set, so it reorders work on different
lines, which the specification leaves free, and every entry finishes in a bounded number of steps.
Control mutant 99 ('!res_valid' stuck at 1 in the tracker's update take) needs a snoop's dirty
update to arrive while an earlier one waits for a tag-array write; a sweep of 200 snoop timings and
the random runs did not reach that state, and it is listed, not covered.

Each added case was seen to fail with its mutant applied (the runner's mutated netlist, selected by
mutant number) and to pass without. The bench stays at nine runs; the cases run takes 1.1 s, and the
bench check passed in 37 s including its build.
