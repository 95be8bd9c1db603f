Clock tree and routing of the top
=================================

Placement on the routed partitions' views (place-top-10)
--------------------------------------------------------

place-top-10 placed the top (RTL of ce62e83, flow of 1518e65 through placement) around the
partitions' abstracts from route-2: LEF and Liberty at SS, FF and TT, each from a session of its
own, in place of the interim views from their placements::

    worst slack max -40.7           (place-top-9, interim views: -78.4)
    tns max -460.0                  (place-top-9: -1177.5)
    Groups over budget: 10 of 41

Trial clock trees on those views (cts-top-x1 to x3)
---------------------------------------------------

The first trial stopped in legalization after the tree was built (DPL-0036): the builder had put
two buffers of the register tree over a bank, more than the legalizer's 27 um reach from any row.
Cells over a partition or a macro are now moved to its nearest free edge before every legalization
of the tree stage (flow/fence_top.tcl). The second trial stopped at once on a settings key that
the first had renamed.

The third trial built and balanced the tree (518 leaves, register arrivals 560.6 to 603.6 ps at SS,
each partition's registers within 16 ps of the top's) and showed why the top misses after the
tree. Before repair, the 300 worst setup endpoints were all clock-gate enables::

     64 u_hub.u_wq.g_fields[].u_gate.u_icg_clone/ENA
     64 u_front.u_cpu_skid.g_entry[].u_gate.u_icg_clone/ENA
     32 u_hub.u_data_spare_gate.u_icg_clone/ENA
     32 u_hub.u_data_gate.u_icg_clone/ENA
     32 u_front.u_cpu_rsp.u_tail_gate.u_icg_clone/ENA
     32 u_front.u_cpu_rsp.u_head_gate.u_icg_clone/ENA

With ideal clocks in placement an enable has the period less the gate's setup time. With the tree
built, each gate clone is clocked a gate delay before the registers it drives, which the enable loses
too, and the gate's setup time grows with the enable's slew (up to 167 ps here). About 3,000
endpoints then missed, against a handful after placement. Setup repair of the worst path alone
reached -106.7 ps in 200 iterations, and hold repair had inserted over 10,000 buffers (worst -62.7
ps on scan-in paths and the link stages) when the trial was stopped. The enables of these groups
come from long logic in the hub and the front end, so the fix belongs in the RTL: register the
enables a cycle ahead, or hold those registers with a multiplexer instead of a clock gate. The
setup repair of the tree stage is now limited to 200 iterations, because the trial spent 600 on one
endpoint without gain.

Placement on the route-3 views (place-top-11)
---------------------------------------------

The same flow placed the top again around the route-3 abstracts. Repair reached -61.2 ps before
legalization, and legalization then took it to -126.2 ps: the port buffers of the north pins start
over the banks and are moved into the corridor, up to 227 um from where repair had sized their
drivers::

    final |      83 |    2394 |      280 |     12 |     0 |    +0.0% |  -61.163 |    -4565.4 |     -575.4 |     52 | u_hub.snq_send_q
    max displacement          226.7 u
    worst slack max -126.2
    tns max -1643.9

The worst path is now cpu_rsp_data[143], whose head register drives about 200 um of wire through an
INVx2 with a 147 ps slew. The run went on to the clock tree (top route-1, below).

A second repair after legalization (place-top-12, trial)
--------------------------------------------------------

place-top-12 repeated place-top-11's placement stage with setup repair run again after
legalization, on the cells' legal positions, and a second legalization (flow/place_top.tcl, in a
separate build from the same inputs)::

    final |      11 |     406 |       86 |      1 |     0 |    +0.0% |  -92.474 |    -4363.7 |     -199.8 |     21 | u_hub.snq_send_q
    worst slack max -90.8           (place-top-11: -126.2)
    tns max -171.2                  (place-top-11: -1643.9)

The CPU response pin improved to -24.2 ps. The worst path is now snp_req_ready, a north pin over
u_bank3, to the hub's snoop-queue send register about 300 um away: two long wires of 113 and 141
ps on the placement estimate, which uses the platform's mean wire resistance (0.032 ohm/um) where
the plan routes these nets on M7 (0.013 ohm/um). The placed slack of the top is still outside the
-50 ps that the placement stage allows; global route on the real layers will show how much of it
is the estimate. top route-1 (below) ran from place-top-11, because it had started before this
change.
