First placement of the top
==========================

Run place-top-1 placed the top (commit 6c26b40 RTL, with the tag's snoop channel) around interim
views of the partitions, made at the slow corner from their placed databases with estimated
parasitics, so every figure here is an estimate. The die is 405.16 x 289.44 um (1.400:1); the top's
own area of 36,614 um2 is 28.1% used after placement. The 1,200 link flip-flops sit in a fence under
the fabric crossing over u_bank2, and the fab pins keep their bit order at a 0.128 um pitch on both
edges.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ns)
   * - After global placement
     - -387.3
     - ``-``
   * - After repair, before legalization
     - -290.8
     - -1,028.6
   * - After legalization
     - -631.8
     - -2,172.6

Global route was stopped after 32 minutes without a result, so the corridor load (R8, R16, R20) is
still unmeasured.

Diagnosis. The misses are in the RTL of the hub, not in placement. Lines from the boundary
report::

    u_bank0 cmd_* in   u_bank0/cmd_rtag[2]  974.7  600.0  -374.7  u_hub.g_queue[0].u_queue.read_q[0] -> u_bank0/cmd_rtag[2]
    u_bank3 rsp_* out  u_bank3/rsp_valid   1311.8  700.0  -611.8  u_bank3/rsp_valid -> u_bank3/cmd_valid
    u_bank3 rsp_* in   u_bank3/rsp_ready    912.8  650.0  -262.8  u_hub.u_mrsp_skid.read_q[0] -> u_bank3/rsp_ready
    u_tag tc_* out     u_tag/tc_valid       934.3  770.0  -164.3  u_tag/tc_valid -> u_bank3/cmd_valid

About 830 ps of hub logic (memory-response skid, fill and queue-head arbitration) drives the banks'
command pins, a bank's outputs reach another bank's inputs through the hub in the same cycle, the
snoop response input fans out unregistered, and the raw rst_n crosses the die to every partition.
Legalization then cost 340 ps more, because port and repair buffers landed over the banks.

Fix. A command register for each bank in the hub, using the cycle that the plan kept in reserve for
a station (the read hit goes from 9 to 10 edges, the specification's bound), rsp_ready from
registers, every wide input registered at the port, and one shared reset stage at the top feeding
the partitions. The next placement records the result.
