Write interval of the first integration
=======================================

Run bench-1 ran the top-level bench through ``signoff run signoff/slc.toml --only
lock,design,bench`` at commit b8b65cb. All eight runs passed, with these figures::

    figures: bench_write_interval_cycles=3 bench_read_hit_cycles=9 bench_passthrough_cycles=2
             bench_one_bank_interval_cycles=5.9

The read hit takes 9 edges against 10, and both links exactly 2. The write interval of 3.0 misses
the specification's 2.0.

Cause. In the workload every write is a full-line miss whose victim is held by a core and dirty,
so the tag partition sent three commands for it (snoop, eviction, write) over a command channel that
carries one a cycle. The channel was measured 99.4% busy. The bench also saw io_req_ready fall for
one or two cycles between the two beats of each write, which the front end must not do at full rate.

Fix. Snoop requests leave the tag partition on a channel of their own, and the eviction command
carries the new line's write, so that a write needs one command and one snoop. The front end keeps
io_req_ready high between beats. The next bench run records the result.

After the change (run bench-2, commit 85c03ff) the same runs gave::

    figures: bench_write_interval_cycles=2 bench_read_hit_cycles=9 bench_passthrough_cycles=2
             bench_one_bank_interval_cycles=4.1

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-1
     - bench-2
   * - write_interval_cycles
     - 3.00
     - 2.00
   * - read_hit_cycles
     - 9
     - 9
   * - one_bank_interval_cycles
     - 5.90
     - 4.10
