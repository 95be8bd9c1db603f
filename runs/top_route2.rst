Clock-gate enables, port stages and the top's grid (top route-2)
=================================================================

The top's first tree (top route-1, runs/top_backend.rst) failed on about 3,000 clock-gate enables
and on three north inputs that reached hub logic before any register, and its global route
overflowed west of u_tag. This record covers the RTL and grid changes made for both, and the run
of the top that followed them.

Clock-gate enables from registered state
----------------------------------------

Once the tree is built, a gate clone is clocked a gate delay and a buffer level before the
registers that it drives, and its setup time grows with the enable's slew. An enable that comes out
of the bank arbitration then loses 200 to 300 ps against a plain register. Each gate of the front
end and the hub now loads its slot on every cycle that the slot is free (a free slot may hold a
value that nothing reads), so that the arbitration results set only valid bits. The CPU response
port has a third place, the snoop request port a two-entry buffer, and snp_rsp_ready is worked out
from registers alone, so cpu_rsp_ready, snp_req_ready and snp_rsp_valid reach only registers beside
their pins. The bench figures are unchanged (write interval 2.0, read hit 10 and pass-through 2
cycles), and the mutant and coverage checks pass.

The worst enable arrival of each group, timed at SS on the synthesized top with ideal clocks and no
wires (cells counted from the launching register or port):

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Before (ps / cells)
     - After (ps / cells)
   * - u_hub.u_wq.g_fields[]
     - 733 / 25
     - 67 / 0
   * - u_hub.g_station[].u_out_gate
     - 723 / 31
     - 196 / 2
   * - u_hub.g_read[]
     - 710 / 32
     - 69 / 0
   * - u_hub.u_data_gate
     - 664 / 23
     - 297 / 7
   * - u_front.u_cpu_rsp places
     - 595 / 3, from cpu_rsp_ready
     - 116 / 1
   * - u_front.u_io_rsp places
     - 590 / 22
     - 143 / 2
   * - u_front.u_cpu_skid.g_entry[]
     - 580 / 2, from cpu_req_valid
     - 113 / 2
   * - u_hub.u_wq dword gates
     - 508 / 13
     - 409 / 8

The synthesized top grew by 94 cells (50,927 with buffers and ties, 42,175 without) and 338
flip-flops. Inputs that still pass several cells before a register: mem_wr_ready into the memory
write strobes (16 cells, 40 ps of slack with ideal clocks), io_rsp_ready into the hub's return grant
(10 cells; a third place at the I/O port would cost about 540 cells), mem_rd_ready and mem_rsp_id
(6 to 8 cells).

The bank's command queue had the same fault (route-3: -29.9 ps from cmd_valid to its beat gates).
Its free entry at the write pointer and the open write's entry now take cmd_data on every cycle,
with enables from registers only.

Smaller via arrays under the M8 straps
--------------------------------------

The overflow of top route-1 lay on M6 at the tag's west edge and over the partitions. Each stack
from an M5 strap to an M8 strap had 20 rows of cuts under the 1.6 um strap, and its M6 pad closed
every horizontal M6 track that it spans: with a VDD and a VSS strap in every 10 um, about a third of
M6 was closed wherever the grid has M5 straps. The stacks now keep 6 rows (settings
pdn.m5_m8_cut_rows). On top route-1's tree database, with the grid rebuilt both ways and the same
global-route settings:

.. list-table::
   :header-rows: 1

   * - Overflow after extra iterations
     - 20 rows (top route-1)
     - 6 rows
   * - after 5 iterations, M6 / total
     - 2,601 / 2,888
     - 886 / 1,085
   * - after 15 iterations, M6 / total
     - 412 / 525
     - 15 / 21

The hub's queue logic
---------------------

A trial placement of the top on that RTL (place-top-s1, in a separate build on the route-3 bank
views and the new tag views) read -107.9 ps and a TNS of -7.9 ns. The worst paths were no longer
at the ports but 45 cells deep inside the hub, with little wire: from a bank queue's read pointer
through its head multiplexer, the pops and the memory-read arbitration of the four banks, to
tc_ready, the queue counts and pointers, the memory read address and snp_rsp_ready. Each bank
queue now keeps its head in a register, command kinds are one-hot, the round robin checks every
requester at once, every queue head is compared with the write queue's lines from registers,
mem_rd_ready only chooses between two precomputed pops, and snp_rsp_ready counts free lines from
registers (conservatively, as doc/interface.rst now says). On the synthesized top at SS with ideal
clocks and M3 wire estimates:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Arrival before (ps)
     - Arrival after (ps)
   * - u_hub.tc_ready_n_q
     - 805.9
     - 627.5
   * - u_hub.g_queue[2].u_queue.count_q[1]
     - 790.9
     - 639.6
   * - snp_rsp_ready (rsp_ready_q)
     - 800.9
     - 606.4
   * - u_hub.phase_q
     - 796.5
     - 637.2
   * - mem_rd_addr
     - 784.4
     - 592.1

The worst register paths of the synthesized top fell from 808 to 815 ps to 673 to 690 ps. The
paths from mem_rd_ready and mem_wr_ready, which arrive 450 ps into the cycle, now lead at 637 to
705 ps. The top grew by 2,290 cells, to 53,208 with buffers and ties and 44,143 without, mostly in
the four head registers and the per-bank line compare.

A bench case (tests/cases/write_queue_full_snoop.txt) fills the write queue behind a stalled memory
write port while snoop data waits. It passes, but the two write-queue mutants that it was written
for survive: one (snp_beat_q held at 0 for line 0) cannot be reached, since a snoop response
always claims the highest of at least two free lines; the other (the free-line threshold held at
its low value) needs a request to claim the last free line in the same cycle as a memory write's
last beat, which the case does not produce.

Trial placements and tree on the new RTL
----------------------------------------

Each trial ran the committed flow in a build of its own, on slc_tag's route-5 views and slc_bank's
route-3 views (the bank's route-5 had not finished), so its figures are trial figures.

place-top-s2 (RTL of b8f45fc) placed the top at -100.7 ps, TNS -1.6 ns. The hub's paths now met;
what was left ran to the north pins::

    -100.7  snp_rsp_ready$_SDFF_PN0_ -> snp_rsp_ready (output port), about 300 um of wire
     -55.9  u_front.u_cpu_rsp.read_q[1] -> cpu_rsp_data[143] (output port), through the read mux

The snp_rsp_ready register had been kept out of the snoop port's rows under u_bank3, because its
input came from long logic. Its input now comes from registers, so it joins them. Both response
ports now drive their pins from a head register (9efe870).

cts-top-s2 built the tree on place-top-s2. Before repair, none of the 300 worst endpoints was a
clock-gate enable (in cts-top-x5 all 300 were), and the worst slack was -152.6 ps against -603.8
ps::

    cts: built: ss setup worst slack -152.6 ps, total negative slack -106343.7 ps
    cts: built: ss registers' clock arrival mean 551.0 ps, 529.4 to 581.2 ps, skew 51.8 ps

The total was spread over about 1,750 endpoints in the hub (write-queue fields and words, queue
heads, mem_wr_strb) at about -65 ps. Setup repair of the worst path alone (200 iterations) ended at
-97.7 ps with a total of -11.5 ns, so the tree and global-route stages now repair every violating
endpoint (-repair_tns 100, up to 1,000 iterations). Hold repair found 10,505 endpoints and inserted 12,272
buffers. Legalizing them cost setup again (after repair and legalization)::

    cts: repaired: ss setup worst slack -108.6 ps, total negative slack -37527.2 ps
    cts: repaired: ss hold worst slack -17.9 ps, total negative slack -172.8 ps
    cts: repaired: ff hold worst slack -16.3 ps, total negative slack -1447.6 ps
    cts: repaired: ss registers' clock arrival mean 547.7 ps, 526.2 to 577.6 ps, skew 51.4 ps

All of the 300 worst hold endpoints before repair were D pins of the I/O and memory-response
port skids, fed from their input ports through one buffer. The input budgets count from a
register near the mean clock arrival, and that register's early clock (with the 5% derate on a
475 ps tree) against the skid registers' late clock, which passes a clock gate, leaves such a
path about 80 ps short of hold. Every input bit then needs a few delay cells; the trial was
stopped there, since place-top-s3 supersedes it.

Mutants
-------

With the CPU response port's third place, the case cpu_read_limit_snoop no longer kept more CPU
reads in flight than the tag allows, and the mutant that removes that limit (slc_tag_lookup.sv,
s2_cpu_read held at 0) survived. A new case, cpu_read_limit_banks, reads sixteen lines over the
four banks with cpu_rsp_ready low and then writes the lines read last from the I/O port; with the
mutant, a snoop overtakes a read response and the case fails. At e978371 the top's draw catches
29 of 30 mutants and 16 of 20 in control logic.

place-top-s3 (RTL of 9efe870, same views) placed the top within the -50 ps that the placement
stage allows::

    worst slack max -31.0           (place-top-s2: -100.7)
    tns max -59.5                   (place-top-s2: -1622.6)
    place: SL cells 5165 (8.7%)

    -31.0  u_hub.snq_read_q -> u_hub.snq_send_q
     -8.9  u_hub.u_wq.select_q[0] -> mem_wr_data[79] (output port)

runs/slc_place.png shows it. Its tree stage, with every violating endpoint repaired, was running
when this record was written.

cts-top-s3 built the tree on place-top-s3. Before repair it read -237.9 ps (TNS -175.9 ns), worse
than cts-top-s2::

    -237.9  cpu_rsp_ready (input port) -> cpu_rsp_op
    -233.1  cpu_rsp_ready -> u_front.u_cpu_rsp.u_head_gate.u_icg_clone1/ENA
    -228.3  io_rsp_ready -> u_front.u_io_rsp.u_head_gate clones (32 endpoints)
    -150    u_hub.g_queue[].u_queue.head_data[] (144 of the 300 worst)

cpu_rsp_ready arrives 500 ps into the cycle, and the head register's clock gate, cloned beside
its 150-odd flops, is clocked early and needs up to 170 ps of setup with the enable's slew. The
heads now hold their value through a multiplexer, as a flop's setup is all that the late ready can
afford: on the synthesized top, cpu_rsp_ready reaches the head's D pins at 740 ps with 207 ps to
spare. The bench passes unchanged; the change adds about 700 cells and has not been placed yet.
The hub queues' head registers, which take their data from their places behind a multiplexer
chosen by the pops, were the next group.

Setup repair of every violating endpoint, then hold repair (11,820 buffers) and legalization,
took cts-top-s3 to::

    cts: repaired: ss setup worst slack -89.2 ps, total negative slack -4783.8 ps
    cts: repaired: ss hold worst slack -24.5 ps, total negative slack -1622.3 ps
    cts: repaired: ff hold worst slack -27.2 ps, total negative slack -6272.6 ps
    cts: repaired: ss registers' clock arrival mean 529.7 ps, 509.8 to 572.3 ps, skew 62.5 ps

Before legalization its setup repair had ended at -82.4 ps with 73 endpoints left. These figures
are on the RTL of 9efe870, before the response ports' heads moved to multiplexers.

.. list-table::
   :header-rows: 1

   * - After the tree stage's repair
     - top route-1
     - cts-top-x5
     - cts-top-s3
   * - Setup WNS / TNS at SS (ps / ns)
     - -271.9 / -118.7
     - -287.4 / -88.0
     - -89.2 / -4.8
   * - Hold WNS at SS and FF (ps)
     - -61.4 / -48.8
     - -29.0 / -46.2
     - -24.5 / -27.2
   * - Register skew at SS (ps)
     - 126.6
     - 42.3
     - 62.5
   * - Hold buffers
     - 11,737
     - ``-``
     - 11,820

The global route of cts-top-s3's database, with the 6-row stacks, overflowed by 192 after its
extra iterations (top route-1: 525), 131 of it on M6::

    M6             2216137        555340           25.06%             2 /  0 / 131
    Total         10398869       2871481           27.61%             8 /  6 / 192

Its repair was still running when the session's runs ended, so the stage saved no database.
