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

Second placement (run place-top-2, commit b1ee6a4), with the hub's command stations, the registered
snoop-response landing and the shared reset stage, on the same views::

    worst slack max -321.2
    tns max -602681.9

.. list-table::
   :header-rows: 1

   * - Figure
     - place-top-1
     - place-top-2
   * - WNS after global placement (ps)
     - -387.3
     - -384.3
   * - WNS after placement (ps)
     - -631.8
     - -321.2
   * - Partition port groups over budget
     - 28 of 41
     - 14 of 41
   * - u_bank cmd_* in, worst (ps used of 600)
     - 1,054.0
     - 495.2
   * - rst_n into the partitions, worst (ps used of 700)
     - 808.5
     - 329.2

What is left: the banks' return beats reach the write-queue words through the hub's landing logic
(rsp_valid to u_hub.u_wq word registers, 1,083 to 1,271 ps against 700), rsp_ready still came from
hub logic (820 to 867 ps against 650), the snoop-response strobes go from the port straight to the
snoop masks (the worst path, -321.2 ps), and lk_ready steers the write buffer's write data (841
against 770). The next change drives rsp_ready from a grant register.

Third placement (run place-top-3, commit 6cd0840), with rsp_ready from the hub's grant register::

    worst slack max -350.3
    tns max -205940.6

.. list-table::
   :header-rows: 1

   * - Figure
     - place-top-2
     - place-top-3
   * - WNS after placement (ps)
     - -321.2
     - -350.3
   * - TNS after placement (ns)
     - -602.7
     - -205.9
   * - Partition port groups over budget
     - 14 of 41
     - 16 of 41
   * - u_bank rsp_ready in, worst (ps used of 650)
     - 866.6
     - met (from a register)
   * - u_bank rsp_* out, worst (ps used of 700)
     - 1,270.7
     - 1,078.2

The total negative slack fell to a third, and no path ends at rsp_ready. The worst path is still the
snoop-response input, which reaches the snoop masks and the hs event registers without a port
register (the strobes and valid arrive 500 ps into the cycle at the north edge over u_bank3 and must
cross to the hub). Next in line are the return beats from the banks into the I/O response stage and
the write-queue words through the shared return mux (876 to 1,078 ps against 700), cmd_ready into the
hub's return select, and lk_ready into the write buffer's write data. The snoop-response port needs
its own register stage near the pins, and the return mux a station or a shorter select.

Fourth placement (place-top-4, RTL of e12d98c, 4 threads). The snoop response now lands in a port
register, the return select and the destinations' enables load from registers, lk_ready no longer
steers the write buffer, and tc_ready no longer depends on tc_valid (commit 5fb0aa2). The partitions
stood in as views of their trial placements (a bank at 45%, 93.80 um wide, and u_tag 147.47 x
90.18 um), so the outline is not the final one::

    worst slack max -265.4
    tns max -20953.6
    place: L cells 23766 (44.2%)
    place: R cells 24272 (45.2%)
    place: SL cells 5719 (10.6%)

.. list-table::
   :header-rows: 1

   * - Figure
     - place-top-3
     - place-top-4
   * - WNS / TNS after placement
     - -350.3 ps / -205.9 ns
     - -265.4 ps / -21.0 ns
   * - Partition port groups over budget
     - 16 of 41
     - 12 of 41
   * - u_bank rsp_* out, worst (ps used of 700)
     - 1,078.2
     - 918.9
   * - u_bank cmd_ready out, worst (ps used of 700)
     - 964.7
     - 747.0
   * - u_tag lk_ready out (ps used of 770)
     - 872.6
     - 842.7

Every path worse than +12 ps now starts at a snoop-response port: the port register sits in the
hub, about 300 um from its pins over u_bank3 (snp_rsp_valid to the port register's valid flop,
-265.4 ps). The boundary report still shows the banks' rsp_valid reaching the hub's grant logic
through about 30 gates (918.9 ps used against 700), lk_ready from u_tag reaching the front end's
lookup arbitration (842.7 against 770), and the scan ports of u_bank0 and u_bank1, whose pins are on
the east edge, missing their 600 ps func-mode budget by up to 133 ps. These interim views give the
partitions' outputs a clock-to-output of about -630 ps, so the top's own slack on those paths reads
as met; the budgets in the boundary report are the figures that count.

A fifth placement fenced the snoop port registers in the corridor below u_bank3, under their pins
(place-top-5). The global placer diverged on a fence of that size (GPL-0304), and with the fence
made after global placement instead, the detailed placer could not legalize 136 long-wire buffers
that repair had put on the port nets over u_bank3 (DPL-0036). The fence was taken out of the flow;
the snoop port's placement stays open.

Port registers under their pins (place-top-6 to place-top-9)
------------------------------------------------------------

place-top-6 (flow of f1f977a on the RTL of 0bd7f4c, the old interim views, 1 thread) held the snoop
registers in rows just below u_bank3 through global placement (flow/ports_top.tcl) instead of fencing
them. The snoop paths closed, and the worst slack moved to the CPU response pins::

    worst slack max -162.2          (place-top-4: -265.4)
    tns max -19892.7                (place-top-4: -20953.6)
    Groups over budget: 9 of 41     (place-top-4: 12 of 41)

The new worst path ran from the response port's read pointer through a 265-bit output mux and 180 um
of wire, with no buffer possible over the bank, to cpu_rsp_data. A north pin loses about 180 ps to
that wire before the first gate in the corridor, so the CPU port's outputs now come straight from a
head register (f1f977a), the CPU port registers are held below u_bank0 and u_bank1 as well, and the
hub's late-input logic was shortened (35d481b, ce62e83). place-top-7 stopped in legalization
(DPL-0033) because two held registers were no longer found by the trace after port buffering and
stayed fixed off the rows; every held cell is now released before repair.

place-top-8 (RTL of ce62e83, the views of the route-2 placements, 2 threads)::

    worst slack max -247.2
    tns max -8876.6
    Groups over budget: 11 of 41

The total negative slack fell to 8.9 ns, but two faults of the row packing showed. The registers were
packed into rows by order only, so a register could sit far from its own pin, and the trace keyed
each register by every port on its nets, scan_en included, which pulled the CPU registers east
(cpu_req_data[42] at -123.5 ps, cpu_rsp_data[96] at -101.2 ps). snp_rsp_ready's register, held at
the pins, was also 250 um from the hub logic that its next state needs (u_hub.g_queue[3] to
snp_rsp_ready at -247.2 ps through the write queue's free-line count). Each register is now keyed by
the pin that the trace started from and put in the nearest row with room at that x, and the
snp_rsp_ready register is left to the placer. The next placement is place-top-9.

place-top-9 (RTL of ce62e83, flow of aace591, views of the route-2 placements, 3 threads)::

    worst slack max -78.4
    tns max -1177.5
    place: SL cells 6026 (10.6%)
    Groups over budget: 11 of 41

.. list-table::
   :header-rows: 1

   * - Figure
     - place-top-4
     - place-top-6
     - place-top-8
     - place-top-9
   * - WNS (ps)
     - -265.4
     - -162.2
     - -247.2
     - -78.4
   * - TNS (ns)
     - -21.0
     - -19.9
     - -8.9
     - -1.2

The worst paths are now the CPU response pins (cpu_rsp_data[145] at -78.4 ps, the head register's
clock-to-output, its output buffer and 180 um of wire over the bank), cpu_rsp_ready into the hub
(-45.0 ps), snp_rsp_ready's register (-44.4 ps) and snp_req_valid (-29.0 ps). The boundary report
still puts the banks' rsp_valid and rsp_last into the return arbiter over budget (up to 888.1 ps
used against 700), lk_ready into the front end's slot logic (884.0 against 770) and u_tag's snoop
outputs into the snoop queue, which now sits at the north-east pins (834.1 against 770). The views
are interim ones from the partitions' placements, so every figure here is an estimate; the routed
abstracts of route-2 exist, and the next top run takes them.
