========================
Leda-SLC design review
========================

The plan was reviewed by reading alone, with only the specification and the plan at hand and
without any runs. Each finding was worked through the plan as a concrete case, its budgets were
recomputed from the plan and the macro views, and only faults that could be shown with a failing
case were kept. The first review covered ordinary operation, then limits, errors and mode changes,
and then the budgets, and gave R1 to R12. The plan was fixed, and a second review of the fixed plan,
made the same way, gave R13 to R16. After the snoop requests moved to a channel of their own and the
eviction began to carry the new line's write, the changed plan was reviewed again in the same way,
with concrete cases on the two channels, the write queue and the budgets, and gave R17 to R22. A
finding is closed when the test or run in its last column passes.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Cores 0 and 1 read-hit one line a cycle apart. Both lookups read the tag word before either
       writes it, so the second write erases the presence bit of core 0, and a later I/O write
       never snoops core 0. Two half-line writes lose half the dirty mask the same way.
     - serious
     - A set is busy while an update of it is in stages 3 to 5, and a lookup to a busy set
       stalls. An updating lookup reserves the write slot, so at most one enters every 2 cycles.
     - Tag pipeline model. Bench cases of two CPU reads and of two half-line writes to one line
       on consecutive cycles, with the eviction forced and memory checked. Workload run.
   * - R2
     - A CPU miss to Y picks a dirty victim X that a core holds. The fill of Y returns after 30
       cycles and overwrites the row of X before the snoop of X answers after 60, so the eviction
       writes Y's data to X's address.
     - serious
     - The fill read leaves only after the victim read is in the in-order command queue of the
       bank.
     - Bench case with snoop latency 60 and memory latency 10, checking X in memory and Y at the
       core.
   * - R3
     - An I/O read of dwords 0 to 7 of a missing line allocates it and starts a fill. A read of
       dwords 8 to 15 in the next cycle hits before the fill is in the bank and returns the
       victim's data.
     - serious
     - The tracker entry of an allocation with a fill holds the set until the fill is written,
       and lookups to the set stall on it.
     - Bench case of two back-to-back reads of one missing line. Tag pipeline model.
   * - R4
     - The read-hit response of core 0 waits 40 cycles on cpu_rsp_ready. An I/O write to the line
       snoops core 0, which has no copy yet and answers clean, and then installs the old data
       without the slice tracking it.
     - serious
     - A snoop of a line to a core waits while a read response of that line to that core is in
       the slice. The cluster processes a snoop after every response that it accepted before it
       (Leda-SLC interface, section Rules for the neighbours).
     - Message model. Bench case with cpu_rsp_ready held low across the I/O write.
   * - R5
     - Core 0 sends a write-back of a modified line just as an I/O write snoops it. Applying the
       write-back afterwards overwrites the I/O data, dropping it loses the core's other dirty
       dwords, and holding the snoop answer until the write-back is acknowledged deadlocks.
     - serious
     - A core answers a snoop of a line in its write-back buffer with the dirty dwords, and the
       slice acknowledges and drops a write-back whose presence bit is clear.
     - Message model. Bench case that sends the write-back in each cycle of the snoop window.
   * - R6
     - A dirty line is evicted while four lines wait ahead of it at mem_wr. An uncached read of
       it reaches memory first and returns old data, and a sub-dword write of it reaches memory
       before the write-back, which then overwrites it.
     - serious
     - Every memory read waits while any write of its line is inside the slice, and all memory
       writes leave through one ordered queue.
     - Bench case with mem_wr_ready low for 20 cycles, then an uncached read and a sub-dword
       write of the evicted line.
   * - R7
     - With eight macros in one row, the 8 um band of the bank has 388 horizontal tracks on M2
       and M4 against about 550 wires past the first channel. Widening it to 24 um drops the bank
       to 28% utilization against 53%.
     - serious
     - New bank layout of two macro rows of four. Each macro pair holds fixed dword lanes of both
       groups, the lane pins sit below their channel column, and the upper row is reached on M5,
       so no data crosses the bank horizontally.
     - Global route of slc_bank on its floorplan without overflow. Floorplan check in CI (macro
       orientation, pin sides).
   * - R8
     - With u_tag between the front end and the hub, about 1,590 wires (bank returns, write data
       and memory data) cross it on M6 alone, 92% of its tracks before via stacks.
     - serious
     - The banks stand in one row along the north edge with a 15 um bus corridor under them, and
       u_tag sits in the south-east corner with its west edge facing the hub.
     - Global route of the top with the partition abstracts, without overflow.
   * - R9
     - Writes at a 1 KB stride all go to one bank. With the snoop data merged in the bank, each
       write brings four beats over the one-beat command channel of the bank, one write per 4
       cycles.
     - serious
     - The snoop dwords merge in the write queue as the victim arrives, so the bank only reads the
       victim and writes the new line. The workload is stated as consecutive lines of the slice,
       which rotate over the banks. A one-bank stream stays bound by its bank's command channel
       and queue (4.1 cycles a write in the stride run), which the specification does not ask
       for.
     - Workload run (at most 2.0 cycles). One-bank stride run, which prints its own interval.
   * - R10
     - After a short reset the top leaves reset one edge before the output registers of the
       partitions clear. A stale beat in a bank output register is loaded into io_rsp, and a stale
       init_done raises io_req_ready.
     - serious
     - Every register leaves reset on the same edge, with equal reset depth at every level, and
       rst_n is held low for at least 8 cycles.
     - Bench case with a reset in mid-traffic while every bank output register holds a beat, and
       an access in the first cycle after reset. Four-state reset simulation.
   * - R11
     - The port registers, link stages, write queue and write-buffer strobes of the top come to
       about 8,200 flops before hold buffers and muxes, more than the estimate of 14,000 cells
       leaves room for.
     - minor
     - The plan expects about 17,000 cells at the top. The first synthesis settles the figure,
       and the corrected planned size is stated with the targets.
     - Record of the first synthesis run, with the cell count of each level.
   * - R12
     - The plan allowed only via stacks on M6 and M7 outside the spine, but routed the port buses
       on M7 over the banks.
     - minor
     - Over the partitions M6 carries only via stacks (relaxed over u_tag by R16), and M7 carries
       the vertical buses and via stacks.
     - Routing-layer check in CI on the global route of the top.
   * - R13
     - An I/O read hits a line that a core holds modified. The snoop's dirty dwords are written
       into the line but never reach the dirty mask, so a later eviction, with no core holding the
       line, does not write them back and they are lost.
     - serious
     - The snoop strobes update the dirty array through a reserved operation of the tag pipeline
       that a stalled lookup cannot block. The set stays busy until that write is done.
     - Bench case that snoops dirty data on an I/O read hit, then evicts the line and checks
       memory. Tag pipeline model.
   * - R14
     - The plan did not say whether the ack of an I/O write means that the copies in the cores
       are invalidated, so a device could take the ack as completion while a core still reads the
       old line.
     - serious
     - The ack is sent only after the snoop response for the line has arrived and the write is
       ordered ahead of every later request.
     - Message model. Bench case of an I/O write to a core-held line whose ack must follow the
       snoop response.
   * - R15
     - With the array write two cycles after the read, the write of one updating lookup falls on
       the read of the next, and the rate drops to one write per 3 cycles.
     - serious
     - The write is sampled three edges after the read, so reads and writes alternate, and the
       busy check covers stages 3 to 5.
     - Workload run. Tag pipeline model.
   * - R16
     - The 15 um corridor at the west edge of u_tag must carry the u_bank3 buses and the snoop
       data, about 819 wires against 546 tracks on M4 and M6.
     - serious
     - Top-level signals may use M6 over u_tag between the supply via stacks. The snoop data and
       part of the u_bank3 buses are assigned there.
     - Global route of the top with the partition abstracts (not yet run). A trial on interim views
       of the earlier, smaller outline left 32 overflow in the corridor above u_tag and 19 over it
       after 15 congestion iterations, with M6 and M7 keeping all their tracks.
   * - R17
     - If a line became memory-bound when the hub takes its TC_EVICT, a sub-dword write waiting at
       a bank queue head for a free line, behind a snooped eviction that already holds its place in
       the memory order, could wait for ever while seven other evictions fill the queue behind it.
     - serious
     - A line becomes memory-bound only when its command leaves its bank queue head, and snoop
       responses leave one line free, so a head that needs a line waits only for memory-bound
       lines, which drain. The hub was built this way; the plan now says so.
     - Random runs with back-pressure on every channel. No directed case of this exact sequence
       yet (listed as open).
   * - R18
     - The plan did not say when a clean eviction frees its line. Freed when the hub takes it, the
       line could be taken by a later memory write before the victim read lands in it.
     - serious
     - An eviction with no dirty and no snooped dword sends no victim read. It frees its line at
       its queue head and goes on with the write it carries. The hub was built this way; the plan
       now says so.
     - Workload and random runs (clean snoops of clean victims occur in the random runs).
   * - R19
     - The partition port budgets add up to 970 ps of the 1,000 ps period, so a 30 ps clock skew
       between the two sides of a boundary leaves a path that meets every level's budget short
       by up to 30 ps flat.
     - minor
     - None in the budgets yet. Flat timing with extracted parasitics measures the boundary paths
       and the skew; the top's shares are cut where it shows a shortfall.
     - Flat timing across both levels (not yet run).
   * - R20
     - With u_tag 128 um wide, part of u_bank2's east lane pins, the hub events to u_tag's north
       edge and the east scan pins also use the corridor above u_tag, about 670 wires for 546
       tracks, and the link stages cannot all sit under the crossing.
     - minor
     - Route these groups on M6 over u_tag (as R16 allows) and keep the link pins west of u_tag.
     - Global route of the top (not yet run).
   * - R21
     - The plan put the bank's pins on M4 and M5, but M4 is horizontal and cannot leave a south
       edge, and 246 M5 tracks under one channel column cannot take 260 pins.
     - minor
     - The pins are on M5 only, spread below each half of the bank. The flow placed them so; the
       plan now says so.
     - Floorplan check (pin layers and spans) in CI.
   * - R22
     - The tracker sizing figures in the plan predate the snoop channel change.
     - minor
     - The plan marks them as older figures; the entry count rests on the workload runs at 12, 14
       and 16 entries, which were made after the change.
     - Tracker-entry runs in the run records.
