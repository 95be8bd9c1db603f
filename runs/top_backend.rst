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

First clock tree, route and final of the top (top route-1)
----------------------------------------------------------

top route-1 took place-top-11 through the tree stage on the flow of cf4b6bc. A first attempt had
stopped after 40 minutes in the tree stage's last legalization (DPL-0036): repair had left 900
cells over the partitions, and some were still more than 27 um from a row after being moved to a
bank's edge. The stages after placement now legalize with the placement stage's reach.

The tree was built and balanced as in the trial (520 leaves, 1,554 delay cells; registers 523.9 to
566.8 ps at SS, each partition's registers within 27 ps of the top's mean). Repair then left::

    cts: repaired: ss setup worst slack -271.9 ps, total negative slack -118743.9 ps
    cts: repaired: ss hold worst slack -61.4 ps, total negative slack -5772.6 ps
    cts: repaired: ff setup worst slack -69.5 ps, total negative slack -107.8 ps
    cts: repaired: ff hold worst slack -48.8 ps, total negative slack -8740.7 ps
    cts: repaired: ss registers' clock arrival mean 526.2 ps, 452.3 to 578.9 ps, skew 126.6 ps
    [INFO RSZ-0032] Inserted 11737 hold buffers.

Hold repair added 11,737 buffers in about 25 minutes and took hold TNS at SS from -89.4 to -5.8 ns.
Legalizing them moved clock cells as well, and the register skew grew from 42.8 to 126.6 ps; u_tag's
clock pin moved 60 ps later. The worst setup path is snp_rsp_valid, a north pin over u_bank3, to
the hub's snp_rsp_ready register and the write queue's response gate enables, about 300 um of wire
with the input used before any register.

Global route then overflowed by 525 after 15 extra iterations, 412 of it on M6, and nearly all in
the spine west of u_tag and under the link crossing (x 250 to 350 um, y 0 to 150 um), where the tag's
west-edge pins, the hub and the link stages meet. On the routed wires, before the stage's repair::

    grt: routed: ss setup worst slack -404.9 ps, total negative slack -455479.3 ps
    grt: routed: ss hold worst slack -148.9 ps, total negative slack -14212.0 ps
    grt: routed: ff hold worst slack -166.4 ps, total negative slack -27141.8 ps
    Total         10350817       2795125           27.00%             9 /  2 / 525

What the top needs next, in order: RTL changes for the clock-gate enables and for the north inputs
that reach hub logic before any register (snp_rsp_valid, snp_req_ready, cpu_rsp_ready); hold buffers
legalized with the clock cells fixed, so that they no longer disturb the tree; and room for the
spine's routing west of u_tag.

The global route's own repair then reached -231.1 ps of setup (6,036 endpoints) in its 200
iterations, and its hold repair was stopped after 25 minutes at its tenth iteration, so top route-1
has no global-route database and went no further.

A fourth tree trial (cts-top-x4, same inputs as top route-1) held every cell that drives a clock
net in place while the repair buffers were legalized (flow/fence_top.tcl, now in the tree and
global-route stages). Its repair printed the same figures as top route-1's; after legalization::

    cts: repaired: ss setup worst slack -272.4 ps, total negative slack -109795.4 ps
    cts: repaired: ss registers' clock arrival mean 525.0 ps, 452.4 to 553.2 ps, skew 100.8 ps

The late side came back from 578.9 to 553.2 ps, but the earliest registers stayed at 452 ps, so
something other than legalization (not yet found) makes some registers 70 ps early after repair.

The cause was found in cts-top-x4's database: repair had resized or swapped to SLVT 21 cells of the
tree, among them the root's buffers (clkbuf_0_clk and the levels below it, BUFx12f_ASAP7_75t_SL),
and the registers below them were clocked 70 ps early. A fifth trial (cts-top-x5, same inputs) set
every clock net and every cell that drives one, the clock gates aside, to dont_touch before the
repairs (protect_clock_tree in flow/fence_top.tcl). A first attempt that protected the gates too
stopped in repair_design (RSZ-3006), which must buffer the gates' enables. The tree then kept its
shape through repair::

    cts: repaired: ss setup worst slack -287.4 ps, total negative slack -88009.8 ps
    cts: repaired: ss hold worst slack -29.0 ps, total negative slack -1542.5 ps
    cts: repaired: ff hold worst slack -46.2 ps, total negative slack -6178.6 ps
    cts: repaired: ss registers' clock arrival mean 537.2 ps, 521.4 to 563.7 ps, skew 42.3 ps

.. list-table::
   :header-rows: 1

   * - After the tree stage's repair
     - top route-1
     - cts-top-x4
     - cts-top-x5
   * - Register skew at SS (ps)
     - 126.6
     - 100.8
     - 42.3
   * - Setup WNS / TNS at SS (ps / ns)
     - -271.9 / -118.7
     - -272.4 / -109.8
     - -287.4 / -88.0
   * - Hold WNS at SS and FF (ps)
     - -61.4 / -48.8
     - -61.4 / -48.6
     - -29.0 / -46.2
