=================
Leda-SLC plan
=================

Leda-SLC is one slice of the SoC's 512 KB shared cache. The cache is made of four slices
interleaved by address, and it is inclusive of the private caches of the four CPU cores. A slice
holds 128 KB in 8 ways of 256 sets, with 64-byte lines and 40-bit byte addresses. It serves a
write-allocate I/O port that is kept coherent with the cores, a CPU port, an invalidation snoop
channel to the core cluster and a 256-bit memory port. Two 300-bit fabric links between the CPU
cluster and the DRAM controller cross the slice from north to south.

The slice is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It contains about
112,000 synthesized cells and 39 SRAM macros, and it is hardened as two partition types below a top
level. What you see at the ports is specified in the interface document (Leda-SLC interface), and
this plan does not repeat it.

Addresses and arrays
====================

A dword is 4 bytes. A 256-bit beat holds 8 dwords and a line is two beats. Line masks have one bit
per dword, 16 bits in all, with bits 7 to 0 belonging to beat 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Address bits
     - Use
   * - [5:0]
     - Byte in the line. Bit 5 selects the beat and bits [4:2] the dword lane in it.
   * - [7:6]
     - Slice select. The slice keeps these bits in its tag and does not check them, so
       consecutive lines of one slice are 256 bytes apart.
   * - [15:8]
     - Set. Set bits [1:0] (address bits [9:8]) select the bank.
   * - [39:16]
     - Tag, 26 bits together with [7:6].

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Array
     - Macros
     - Word
   * - Tags, ways 0 to 3 and 4 to 7
     - 2 x fakeram_256x128 in slc_tag (u_tag_lo, u_tag_hi)
     - Way w%4 at bits [32*(w%4) +: 32]. Tag in [25:0], valid in [26], core presence in [30:27]
       (bit 27+c for core c), bit 31 zero.
   * - Dirty masks
     - 1 x fakeram_256x128 in slc_tag (u_dirty)
     - Way w at bits [16w +: 16], one bit per dword.
   * - Data
     - 8 x fakeram_256x128 in each slc_bank
     - One line per row, spread over four macros.
   * - Write buffer
     - 4 x fakeregfile_64x64 in the front end
     - 64 beats of 256 bits, which is 32 slots of two beats. The beat address is {slot, beat}. The
       register file's output is used only in the cycle after a read, because the macro promises
       nothing of it later.

The SRAMs are single-ported and have no bit-write mask. A partial update of a word is therefore a
read, a merge and a write of the whole word. The pseudo-LRU state is a 7-bit tree per set, kept in
1,792 flops.

The dirty mask keeps one bit per dword of a line, and a fill or a write-back merges by that mask.
This follows the sub-line access tracking of Horiba, Asai, Eto, Tsumura and Matsuo, "Speeding up
transactional memory by finer-grained conflict detection" (IPSJ, ARC-201, 2012), which records
accesses per part of a cache line instead of per line.

Inside a bank, macro (g, k) has group g = way[2] and part k = 0 to 3. It holds dwords 2k and 2k+1 of
both beats of its lines at row {set[7:2], way[1:0]}, with bits [63:0] for beat 0 and [127:64] for
beat 1. Each dword lane of the beat bus therefore belongs to one macro pair, (0, k) and (1, k), and
the bank needs no horizontal data bus. One access reads or writes a whole line from the four macros
of one group. The fakeram output is undefined after a cycle without a chip enable, and it is
captured only in the cycle after a read.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Level
     - Contents
   * - Front end
     - slc
     - Port input registers for I/O and CPU, the round-robin arbiter, the configuration decoder,
       acks for configuration and reserved ops, the write buffer with its free list of slots, and
       the two response ports, each with its arbitration and an output stage of two entries (three
       on the CPU port, so that cpu_rsp_ready stays out of the hub's return grant).
   * - Tag and snoop filter
     - slc_tag (u_tag)
     - Tag, presence and dirty arrays, pseudo-LRU, the tracker of TRACKER_ENTRIES entries, the
       lookup pipeline, the init walker, the command output queue and the snoop request register.
   * - Data bank
     - slc_bank (u_bank0 to u_bank3)
     - Eight data macros, an in-order command queue, line write collection, the dword merge of a
       partial write and the return beats.
   * - Hub
     - slc
     - Tag command intake with one in-order queue per bank, the bank command arbiters, bank return
       routing, the CPU read table, the write queue, the memory port, the snoop queue and port, and
       the events back to u_tag.
   * - Fabric links
     - slc
     - Two 300-bit links of two register stages each, without reset or enable.

The front end registers each request beat at the port and arbitrates between the two ports into a
lookup register. The I/O port and the CPU port take turns when both wait. Write data goes into a
write-buffer slot, and only the slot number travels with the lookup. The buffer's write port is
given to one port's head beat before the lookup register's ready is known, and a head that does not
go rewrites the same beat in the next cycle, so lk_ready never steers the buffer's data. Configuration packets and
reserved ops are answered in the front end and never reach u_tag.

u_tag decides everything about a request in one pass through its pipeline and sends the hub a
sequence of commands. A request that must wait for a snoop or a fill holds a tracker entry, which
keeps the set busy until the entry retires. The snoop id is the entry number.

A bank only reads lines and writes them with a dword mask. A write with all 16 strobes set is a
plain write. Any other write reads the line, merges it by dword and writes it back. Commands take
effect in the order they arrive.

The hub keeps the commands of one bank in order, memory commands of that bank included. Snoops come
on a channel of their own and are ordered as described under Snoops, slc_tag to hub. The write queue
holds WQ_LINES lines of 512 bits with 64 byte strobes and a line address. A victim read from a bank
merges there with the dirty dwords of its snoop, and the snoop dwords win. A line becomes
memory-bound when its TC_EVICT or TC_MEMWR leaves the head of its bank queue (the victim read or
the write-buffer read is then issued), so two writes of one line, which share a bank queue, keep
their order. Lines go to memory in the order in which they became memory-bound, and a memory read
waits while any write of its line is inside the slice. A snoop response takes a free line only while
at least two are free, so at most WQ_LINES - 1 lines wait for their eviction, and a request-side
allocation at a queue head waits only for memory-bound lines, whose data is already on its way and
which drain to memory. An eviction whose strobes are all zero (a clean victim that its snoop returned
clean) sends no victim read; at its queue head it frees its line without a memory write and goes on
at once with the write it carries. Snoop responses are registered at the port before they reach
the lines, so a response lands one cycle after snp_rsp accepts it.

Lookup outcomes
---------------

The table lists the commands that u_tag sends for each outcome of a lookup, in order. An entry is a
tracker entry. "Snoop" stands for a snoop request on the ts channel followed by a wait for the
snoop response event.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Lookup and state
     - Entry
     - Commands and array update
   * - CPU read hit, or I/O read hit with no core present
     - no
     - TC_READ. A CPU read also sets its presence bit.
   * - I/O read hit, cores present
     - yes
     - Presence cleared, snoop, dirty update with the snoop strobes, TC_SNPWR, TC_READ.
   * - I/O write hit, no core present
     - no
     - TC_WRITE with respond, dirty mask gains the written dwords.
   * - I/O write hit, cores present
     - yes
     - Presence cleared, snoop, dirty update with the snoop strobes and the write mask,
       TC_SNPWR, TC_WRITE with respond.
   * - Miss with allocation
     - yes
     - New tag written. Victim snooped if core-held and then TC_EVICT with the snoop line, or
       TC_EVICT alone if the victim is dirty. An I/O write rides on that TC_EVICT (tc_write), or
       follows as TC_WRITE when the victim needs no eviction. Unless the write set all 16 dwords,
       TC_FILL of the remaining dwords, and the entry waits for the fill event.
   * - I/O miss without allocation
     - no
     - TC_MEMRD for a read, TC_MEMWR with respond for a write.
   * - Sub-dword write hit
     - yes
     - Line invalidated. Snoop and TC_EVICT if core-held, TC_EVICT if dirty, then TC_MEMWR with
       tc_sub and respond.
   * - Sub-dword write miss
     - no
     - TC_MEMWR with tc_sub and respond.
   * - CPU write-back, presence bit set
     - no
     - TC_WRITE with respond, dirty mask gains the strobed dwords, presence bit cleared unless
       lk_keep.
   * - CPU write-back otherwise, clean eviction
     - no
     - TC_ACK. A dropped write-back also frees its slot. A clean eviction clears the presence bit
       if it is set.

The victim of an allocation is the lowest invalid way among the allowed ways, or else the way that
the pseudo-LRU tree picks among them. The tree is defined in the interface document, section
Victim choice.

Internal interfaces
===================

All internal interface signals are driven from registers unless a row says otherwise. Names and
widths are those of the package (slc_pkg).

Lookup, front end to slc_tag
----------------------------

A lookup transfers on a rising edge where lk_valid and lk_ready are both high. lk_ready comes from a
register in slc_tag.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Signal
     - Width
     - Meaning
   * - lk_valid, lk_ready
     - 1, 1
     - Handshake. lk_ready is an output of slc_tag.
   * - lk_src
     - 1
     - 0 for the I/O port, 1 for the CPU port.
   * - lk_op
     - 3
     - LK_READ, LK_WRITE (I/O write of size 2 or 3), LK_SUBDWORD, LK_WRITEBACK or LK_EVICT.
   * - lk_id
     - 6
     - Request id, returned with the response.
   * - lk_addr
     - 40
     - Byte address.
   * - lk_line
     - 1
     - Read of both beats when high, else of beat lk_addr[5]. Always high for a CPU read.
   * - lk_mask
     - 16
     - Dwords written by a write or write-back, or the single dword of a sub-dword write.
   * - lk_bytes
     - 4
     - Byte strobes within that dword for a sub-dword write, 4'hF otherwise.
   * - lk_slot
     - 5
     - Write-buffer slot of the write data.
   * - lk_core, lk_keep
     - 2, 1
     - Requesting core and its keep flag (CPU port).
   * - lk_way_mask, lk_alloc
     - 8, 1
     - Configuration in force for this I/O request. A CPU request carries all ways and 1.
   * - init_done
     - 1
     - Output of slc_tag. High once the init walker has cleared all 256 sets, low in reset.

Commands, slc_tag to hub
------------------------

A command transfers when tc_valid and tc_ready are both high. tc_ready comes from a register in
the hub, and u_tag holds its decisions in its own output queue while tc_ready is low. The hub
raises tc_ready only while every bank queue would keep room if a command came, so tc_ready never
depends on this cycle's tc_valid.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Signal
     - Width
     - Meaning
   * - tc_valid, tc_ready
     - 1, 1
     - Handshake. tc_ready is an input of slc_tag.
   * - tc_kind
     - 4
     - Command kind, listed below.
   * - tc_addr
     - 34
     - Line address [39:6]. The set is tc_addr[15:8] and the bank tc_addr[9:8].
   * - tc_way
     - 3
     - Way in the set.
   * - tc_mask, tc_bytes, tc_sub
     - 16, 4, 1
     - Dword mask, byte strobes of a sub-dword write, and the sub-dword flag.
   * - tc_slot
     - 5
     - Write-buffer slot.
   * - tc_line, tc_snooped
     - 3, 1
     - Write-queue line, and whether that line already holds the snoop data of an eviction.
   * - tc_dest, tc_id, tc_core
     - 1, 6, 2
     - Response port (DEST_IO or DEST_CPU), request id and core.
   * - tc_single, tc_beat
     - 1, 1
     - Read only beat tc_beat.
   * - tc_respond
     - 1
     - Send a response when the command completes.
   * - tc_entry
     - 5
     - Tracker entry, also the snoop id.
   * - tc_write, tc_write_mask
     - 1, 16
     - TC_EVICT also writes the new line, with this dword mask.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Kind
     - Action in the hub
   * - TC_READ
     - Read (set, way) in its bank and return two beats, or beat tc_beat, to tc_dest and tc_id.
   * - TC_WRITE
     - Write slot tc_slot into (set, way) with dword mask tc_mask and free the slot. With
       tc_respond, acknowledge once both beats are in the bank command queue.
   * - TC_EVICT
     - Read the victim (set, way) into a write-queue line bound for tc_addr, with dword strobes
       tc_mask ORed with the snoop strobes. With tc_snooped the line is tc_line, otherwise the hub
       allocates one at the queue head. If both strobe sets are zero, no victim read is sent and
       the line is freed at the queue head without a memory write. With tc_write, once the victim
       read is in the bank command queue (or was skipped), write slot tc_slot into
       (set, way) with mask tc_write_mask, free the slot and, with tc_respond, acknowledge once
       both beats are in the bank command queue.
   * - TC_FILL
     - Read tc_addr from memory after the same-line check, write the dwords of tc_mask into
       (set, way), and send the fill event for tc_entry once that write is in the bank queue.
       With tc_respond, then read the line to tc_dest.
   * - TC_MEMRD
     - Read tc_addr from memory after the same-line check and return the data to tc_dest
       without keeping it.
   * - TC_MEMWR
     - Copy slot tc_slot into a write-queue line for tc_addr with mask tc_mask (or byte strobes
       tc_bytes in the single dword when tc_sub is set) and free the slot. With tc_respond,
       acknowledge once the line is in the write queue.
   * - TC_SNPWR
     - Write the snoop data of write-queue line tc_line into (set, way) with its own strobes and
       free the line.
   * - TC_ACK
     - Acknowledge tc_dest and tc_id if tc_respond is set. With tc_sub set, free slot tc_slot (a
       dropped write-back).

The package still defines TC_SNOOP, but u_tag never sends it.

Snoops, slc_tag to hub
----------------------

A snoop request transfers when ts_valid and ts_ready are both high. ts_ready comes from a register
in the hub, which queues two snoops.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Signal
     - Width
     - Meaning
   * - ts_valid, ts_ready
     - 1, 1
     - Handshake. ts_ready is an input of slc_tag.
   * - ts_addr
     - 34
     - Line address [39:6].
   * - ts_cores
     - 4
     - Cores to snoop.
   * - ts_entry
     - 5
     - Tracker entry, used as the snoop id.

A snoop leaves u_tag only when no command of its set that was decided earlier still waits in the
command output queue. The hub has therefore taken any earlier TC_READ or TC_FILL of the line before
it sees the snoop. The hub enters a CPU read in its CPU read table when it takes a TC_READ to the
CPU or a TC_FILL that responds to the CPU, and a snoop taken in the same cycle already sees that
entry. A snoop goes out on snp_req only when no CPU read response of its line to one of its cores
is inside the slice, and no CPU ack of its line to one of its cores: the hub keeps the line and core
of each CPU ack from its command's intake until the ack has left the CPU port, in eight places per
bank. The cluster's rules 2 and 3 rely on that order (Leda-SLC interface, section Rules for the
neighbours).

Events, hub to slc_tag
----------------------

Each event is a one-cycle pulse from a register in the hub. These registers, and those of
tc_ready and ts_ready, drive u_tag's pins with no logic after them, so they are placed beside the
partition and the pins' budget is 350 ps. The registers hold the inverted value, because the scan
flop has only an inverting output. tc_ready has a copy of its own for the pin, apart from the one
that the hub's logic reads.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Signals
     - Event
   * - hs_valid, hs_entry[4:0], hs_line[2:0], hs_strb[15:0]
     - The snoop response for entry hs_entry has fully landed in write-queue line hs_line, with
       dirty dword strobes hs_strb.
   * - hf_valid, hf_entry[4:0]
     - The fill of entry hf_entry is in the bank command queue.
   * - hc_cpu_done
     - One CPU read response has left the slice. u_tag keeps at most CPU_READS commands that
       produce CPU read data outstanding.

Bank, hub to slc_bank
---------------------

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Signal
     - Width
     - Meaning
   * - cmd_valid, cmd_ready
     - 1, 1
     - Handshake. cmd_ready is a registered output and means the command queue has room.
   * - cmd_write
     - 1
     - 0 for a read, 1 for a write beat.
   * - cmd_row, cmd_group
     - 8, 1
     - Row {set[7:2], way[1:0]} and group way[2].
   * - cmd_beat, cmd_last
     - 1, 1
     - Beat number of a write. cmd_last is set on beat 1.
   * - cmd_strb
     - 8
     - Dword strobes of a write beat. Zero is allowed.
   * - cmd_data
     - 256
     - Write data.
   * - cmd_single
     - 1
     - A read returns only beat cmd_beat.
   * - cmd_rtag
     - RTAG_W (12)
     - Routing tag, returned with each beat.
   * - rsp_valid, rsp_ready
     - 1, 1
     - Return handshake. rsp_ready is an input of slc_bank, driven from a grant register in the
       hub. The hub grants one bank at a time a cycle ahead: a started two-beat response first,
       then a bank whose beat has room at its destination, else a bank that still owes responses,
       so an uncontended hit loses no cycle. Return bandwidth is one beat a cycle over all banks.
       The hub keeps the route and write-queue line of every read that a bank owes, in command
       order, so with the grant it also registers where the next beat goes. The return mux and
       every destination's load enable then come from registers, and rsp_valid only marks the
       beat.
   * - rsp_data, rsp_beat, rsp_last, rsp_rtag
     - 256, 1, 1, 12
     - Return beat.

A read is one transfer and a write is always two, beat 0 and then beat 1. A read accepted at edge n
by an idle bank presents beat 0 from edge n+2. The bank sustains one command transfer and one
return beat a cycle.

Pipeline and latency
====================

Edge n loads the register of cycle n. The request is accepted at edge 0.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Register
     - Unit
   * - 0
     - Port input register, request accepted
     - Front end
   * - 1
     - Lookup register with arbitration, configuration and write-buffer slot, drives ``lk_*``
     - Front end
   * - 2
     - Tag input register, drives the tag and dirty SRAM address
     - slc_tag
   * - 3
     - SRAM samples the address. Tracker and set compare in cycle 3.
     - slc_tag
   * - 4
     - Tag words registered. Way compare, hit and victim in cycle 4.
     - slc_tag
   * - 5
     - Decision register, drives ``tc_*`` in cycle 5. An SRAM write is sampled at edge 6.
     - slc_tag
   * - 6
     - Command station of the bank in the hub, loaded through the bank mux of the hub
     - Top (hub)
   * - 7
     - Bank input register, loaded straight from the station
     - slc_bank
   * - 8
     - Data SRAM samples the address
     - slc_bank
   * - 9
     - Bank output register with beat 0
     - slc_bank
   * - 10
     - Port output register with the first beat valid, through the return mux of the hub
     - Front end

An uncontended read hit therefore presents its first beat 10 edges after acceptance, the
specification's limit. The plan first had the bank input register at edge 6, loaded through the
hub's mux from the decision register in u_tag, and kept the tenth edge in reserve for one station.
The first placement of the top spent about 830 ps of hub logic before the banks' command pins and
missed the period by 632 ps (runs, First placement of the top), so the reserve now holds a command
station for each bank on the command leg. No other edge can be added to the read-hit path: the return
leg from u_bank3 through the hub to the port output registers (about 380 um) must stay one cycle.
A write of two beats reaches the lookup
register one edge later than a read, because the lookup waits for its second beat.

Tag pipeline hazards
--------------------

The tag and dirty macros take one access a cycle. A lookup reads them at edge 3 and writes them at
edge 6, from the decision register in cycle 5. Reads and writes of successive updating lookups
therefore alternate, and an updating lookup can enter every 2 cycles. With the write two edges after
the read, the write would collide with the next read and the rate would fall to one per 3 cycles.

A lookup waits in the tag input register while its set matches a lookup in stages 3 to 5, a valid
tracker entry, or an entry that a snoop response retires or updates in that cycle. The whole
pipeline stalls within one cycle, and no lookup uses a word that an earlier lookup has yet to
write. Free entries, room in the output queue and CPU read credits are checked before a lookup is
launched, which lets stages 3 to 5 always advance.

The dirty update of a snoop response on a hit (an I/O read or write of a core-held line) is an
internal operation of the pipeline with priority over lookups, so a stalled lookup cannot block it.
The set stays busy until that write is done. A tracker entry lives from the decision until all its
commands are sent, and for an allocation with a fill until the fill event. After reset the init
walker clears all 256 rows of the three macros before lk_ready rises.

Throughput
==========

The specification asks for one 64-byte I/O write every 2 cycles, which is the full rate of the I/O
request channel. The workload writes full lines to consecutive lines of the slice (256-byte steps).
Every allocation evicts a line that a core holds and that is dirty in the slice, and every snoop is
answered 20 cycles after acceptance with two dirty beats. The memory is always ready. Full-line
writes need no fill, and the memory read channel stays idle.

Each write of the workload costs u_tag one command, a TC_EVICT that carries the new line's write,
and one snoop on its own channel. When the snoop, the eviction and the write all went over the
command channel, which carries one command a cycle, the interval was 3.0 cycles. It is now 2.00
cycles. A tracker entry lives from the decision until the TC_EVICT has left, which is the snoop's 20
cycles plus about 10 cycles of the tag and hub pipelines. One write every 2 cycles therefore needs
15 to 16 entries, and the measured rates for smaller trackers are given under Sizing.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Resource
     - Use per write
     - Load at one write per 2 cycles
   * - I/O request channel
     - 2 beats
     - 100%
   * - Tag and dirty macros
     - 1 read and 1 write
     - 100%
   * - Tag command channel
     - 1 command
     - 50%
   * - Tracker
     - 1 entry for about 30 cycles
     - 15 to 16 of 16 entries
   * - Write buffer ports
     - 2 beats written, 2 read
     - 100% of each port
   * - Write buffer slots
     - 1 slot for about 36 cycles
     - 18 of 32 slots
   * - Tag snoop channel and snoop request port
     - 1 transfer
     - 50%
   * - Snoop response channel
     - 2 beats
     - 100%
   * - Write queue
     - 1 line for about 12 cycles
     - 6 of 8 lines, plus the one kept free for requests
   * - Memory write channel
     - 2 beats
     - 100%
   * - Bank command channel
     - 3 transfers (victim read, 2 write beats)
     - 38% of each bank
   * - Bank SRAM and return beats
     - 2 accesses, 2 beats
     - 25% of each bank

The snoop data merges into the victim in the write queue and not in the bank, so a write costs its
bank one victim read and one full-line write. Consecutive lines of the slice rotate over the four
banks, and each bank sees one write every 8 cycles. A stream that stays in one bank (1 KB steps) is
bound by that bank instead, and the testbench measures 4.1 cycles a write. The specification's
workload does not ask for that case, and the testbench reports it as a figure without a bound. The
memory write channel has no slack in the workload, and each cycle in which mem_wr_ready is low
costs the same time at the I/O port.

Clocks, modes and reset
=======================

There is one clock, clk, shared with the fabric, and nothing is asynchronous. It runs at 1.0 GHz
in the functional mode and at 100 MHz in scan shift. The clock uncertainty is 30 ps for setup and
8 ps for hold. The modes are func (scan_en low) and shift (scan_en high), set by case analysis.

Every level is timed with 5% OCV. fakeram_256x128 and fakeregfile_64x64 have only a typical Liberty
view (0.7 V, 25 C), so their cell delays take a 10% derate at every corner instead, in every SDC that
loads them, the top's included for flat timing. The 10% is a chosen margin, not a measured one, and
every setup and hold figure on a path that starts or ends at a macro is an estimate. The kit's
standard cells are about 1.4 times slower at SS than at TT (BUFx4 RVT, 33.5 ps against 23.8 ps), and
that factor on fakeram_256x128's 218 ps read arc would be about 67 ps beyond the 240 ps that is timed.

.. list-table::
   :header-rows: 1
   :widths: 38 20 42

   * - Ports
     - Edge
     - Delay outside the slice
   * - ``io_``
     - West
     - 400 ps, input and output
   * - ``cpu_``, ``snp_``, ``fab_``, rst_n
     - North (``fab_`` also south)
     - 500 ps, input and output
   * - ``mem_``
     - South
     - 450 ps, input and output
   * - ``scan_``
     - East
     - 40% of the period

The clock enters at the centre of the north edge and runs down the channel between u_bank1 and
u_bank2 to a root in the spine. The root feeds the top registers, the write-buffer macros and the
clock pins of the five partitions. The insertion delay of each partition is taken from its routed
run, and the top tree reaches that partition's pin earlier by the same amount, so that the
registers on the two sides of a boundary see the clock within 30 ps. SRAM clock pins hang on the
register tree.

rst_n is synchronous and active low, and it is held low for at least 8 cycles. The top registers
it once and feeds that copy to its own reset pipeline and to the rst_n pin of each partition. Every
level then registers it through RESET_STAGES - 1 (1) further flops in slc_reset_pipe, so all
registers of the slice leave reset on the same edge, RESET_STAGES (2) edges after the port. The
registers behind the slice's valid and ready outputs (the port skids and response registers, the
snoop response register and the memory read register) also take the raw port, ANDed with the
pipeline's output, so they enter reset at the first edge that samples rst_n low and their outputs
are low from the second. The raw
port went to the partitions at first, and crossing the die took 715 to 808 ps against a budget of
700. Only control state is reset. The fabric link stages have no reset.

Scan and clock gating
---------------------

The design has full scan with SDFH flops in 32 chains. The chains are stitched by placement after
the flops are swapped, and the macros are not in chains. In the RTL all scan_out bits are tied low.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - scan_in and scan_out bits
     - Chains
     - Level
   * - [9:0]
     - 10
     - Top
   * - [10+4b +: 4]
     - 4 each
     - u_bank<b>, b = 0 to 3
   * - [31:26]
     - 6
     - u_tag

Each level balances its own chains, and the lengths are listed in the interface document (Leda-SLC
interface, section Scan). The earlier target of about 800 flops a chain cannot hold. The slice has
about 31,900 scan flops (13,372 in the banks, 5,784 in u_tag and about 12,760 at the top), which is
about 1,000 a chain on average, and the top's chains are the longest at about 1,276.

Clock gates are ICGx1 cells behind the slc_clock_gate wrapper, one per register group with a common
enable (pseudo-LRU rows, tracker fields, write-queue lines, port data registers and the wide data
registers of the bank). Their scan enable pin is tied to scan_en.

Floorplan
=========

The die is about 426 x 305 um (1.40:1). The four banks stand in one row along the north edge, each
96.82 x 189.00 um with its pin edge facing south. Below them runs the spine, 111.24 um tall, whose
upper 15 um is a bus corridor under the whole bank row. Below the corridor lie, from west to east,
the front end with the I/O pins, the hub with the memory pins on the south edge below it, the link
stages, and u_tag (143.05 x 96.12 um) in the south-east corner. The west edge of u_tag faces the
hub, so the lookup and command buses are short, and no bus between the front end and the hub crosses
u_tag.

The height is set by the partitions and the width by the aspect ratio, and the three channels
between the banks take the width that is left.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - Height of a bank (189.00 um), the corridor (15 um) and u_tag (96.12 um), rounded up to
       whole rows, and a 2.16 um margin on each side
     - 304.56 um
   * - Width at 1.40:1
     - 426.33 um
   * - Channel between banks, (426.33 - 2 x 2.16 - 4 x 96.82) / 3
     - 11.57 um

The channels are within the specification's 12 um for plain channels. Because the width follows
the height, each micron of partition height widens them by about 0.47 um, so a bank that grows taller
must also grow about 0.35 um wider for each micron. The corridor is not
a plain channel. It is the bus route of the bank row and carries repeaters.

Bank
----

Each bank has two macro rows of four. In each row two facing pairs (MY and R0) each share a logic
channel of 14.42 um, so the bank has two channel columns. The west column holds the pairs of
parts 0 and 1, one in each row, and the east column those of parts 2 and 3. The pins sit on the
south edge on M5, which is vertical (M4 is horizontal and cannot leave a south edge), with lanes 0
to 127 spread below the west half of the bank and lanes 128 to 255 below the east half, wider than
the channel columns above them. The upper row is reached on M5, which is free over the macros because they block M1 to
M4 only.

No signal can cross a macro horizontally, because M2 and M4 are blocked over it and M5 runs
vertically. The few nets that join the two columns (queue controls, clock, scan enable) therefore
turn through the 13.5 um strip along the south edge, the 4.8 um band between the rows, which has
no rows of cells, or the 1.62 um strip along the north edge. The SRAM address and enable nets reach
all four macros of a row, in both columns, so they need that path too. The clock has a root at the foot of each column, so no branch of the tree crosses
a macro (Leda-SLC runs, Partition floorplans that route).

Tag partition
-------------

The height of u_tag is fixed at 96.12 um, which sets the height of the spine and so of the die, and
the logic column is as wide as the utilization needs. From west to east the partition holds the
logic column, u_dirty (R0) with its pins facing the logic, and u_tag_lo (MY) and u_tag_hi (R0) with
their pins facing each other across a 20 um channel. The tag words of u_tag_lo and u_tag_hi reach the
logic column over u_dirty and u_tag_lo, so the strips of about 5.9 um above and below the macros
hold no rows except one pair at each end, which joins the M5 straps over the macros to the rails,
and carry those nets. The signal pins are on the west edge facing the hub,
except the ``hs_*`` events, which enter on the north edge above the logic column.

Partition sizes
---------------

The specification starts the banks at 53% and u_tag at 54% utilization, counted over the area that
the macros and their halos leave. At those figures neither partition routed, because the nets that
must pass a macro had nowhere to cross (Leda-SLC runs, Partition floorplans that route). The
outlines are now solved for 37.4% in the banks and 45% in u_tag, and the band and strips that carry
the crossing nets hold no cells. The halo is 1.0 um on the pin edge of a macro and 1.2 um above and
below it in the bank, 5.4 um in u_tag. A fakeram_256x128 is 16.72 x 84 um (1,404 um²). The
floorplan measures the synthesized cells with every flop at its scan size and solves one dimension
of the partition for the target utilization.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - slc_bank
     - slc_tag
   * - Solved dimension
     - Two logic channels of 14.42 um
     - Logic column of 71.77 um
   * - Width
     - 4 x 16.72 + 2 x 14.42 and margins, 96.82 um
     - 71.77 + 3 x 16.72 + 20 and margins, 143.05 um
   * - Height
     - 13.5 (south strip) + 2 x 84 + 4.8 (band) + 1.62 (north strip) and margins, 189.00 um
     - Fixed, 96.12 um
   * - Macros
     - 8, 11,236 um²
     - 3, 4,213 um²
   * - Area left for cells
     - 5,574 um²
     - 8,453 um²
   * - Cell area at scan size
     - 2,082 um², 3,343 flops
     - 3,800 um², 5,784 flops
   * - Utilization at floorplan and after placement
     - 37.4% and 40.3%
     - 45.0% at floorplan

The top holds its own cells and the four write-buffer macros (8.36 x 28 um each) in the area that
the partitions leave, about 38,900 um² with the corridor, the channels and the margins.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Layers
   * - West
     - ``io_``, on the spine
     - M4 and M6
   * - North
     - ``cpu_`` over u_bank0 and u_bank1, clk and rst_n at the centre, fab_s_in and fab_n_out over
       u_bank2, ``snp_`` over u_bank3
     - M7
   * - South
     - ``mem_`` below the hub, fab_s_out and fab_n_in straight below their north pins
     - M5 and M7
   * - East
     - ``scan_``, on the spine
     - M4 and M6

Each link keeps its bit order along both edges and runs straight down on M7 over u_bank2. Its two
register stages sit in the spine under the crossing, in a fence of the 40 um of rows below the
corridor; the rows below the fence take the top's other logic. fab_s_in lies over the west half of
the crossing, above the link stages, and fab_n_out over the east half, since only the incoming wire
is driven from outside the block. fab_s_in's first stages stand in the link fence's top rows below
their pins, and fab_n_out's second stages east of them, so that each link's wires keep M7 columns of
their own over u_bank2. The 600 link wires take about 40% of the 1,470 M7 tracks over u_bank2.

The partitions route on M1 to M5 and the top routes signals up to M7. M8 and M9 carry power. Over
the banks M6 carries only the via stacks of the grid, and M7 carries the vertical port buses and the
via stacks. Over u_tag the top may also route signals on M6 between the via stacks.

The corridor holds 312 M4 and 234 M6 tracks, 546 in all. At the west edge of u_tag it would have
to carry the two buses of u_bank3 (563 wires) and the snoop response (272 wires), about 835 wires
in all. The snoop response and about 150 wires of the u_bank3 buses are therefore routed on M6 over
u_tag, which leaves about 410 wires in the corridor at that point.

Bus plan
========

This is the first cut. The worst flat slack of each bus is added from the first flat timing run.

.. list-table::
   :header-rows: 1
   :widths: 24 13 27 16 20

   * - Bus
     - Wires
     - Route
     - Layers
     - Stations and repeaters
   * - Bank command and write data, per bank
     - 291
     - Hub to the south pins of the bank through the corridor
     - M4 and M6, M5 up to the pins
     - No station, repeaters in the corridor
   * - Bank return, per bank
     - 272
     - Bank to hub through the corridor
     - M4 and M6
     - No station, repeaters in the corridor
   * - Lookup and events into u_tag
     - 123
     - Front end and hub to the west edge of u_tag, in the spine
     - M4 and M6
     - No station
   * - Commands and snoops out of u_tag
     - 152
     - West edge of u_tag to the hub, in the spine
     - M4 and M6
     - No station
   * - I/O port
     - 317 in, 266 out
     - West edge to the front end
     - M4 and M6
     - Port registers
   * - CPU port
     - 320 in, 266 out
     - North edge over u_bank0 and u_bank1, down to the front end
     - M7, then M4 and M6
     - Port registers
   * - Snoop port
     - 51 out, 272 in
     - North edge over u_bank3, then over u_tag to the hub
     - M7, then M6
     - Port registers
   * - Memory port
     - 378 out, 266 in
     - South edge below the hub
     - M5 and M7
     - Port registers
   * - Fabric links
     - 2 x 300
     - North edge over u_bank2 to the south edge
     - M7
     - The two link stages

Power
=====

M8 and M9 carry the top grid across the die. Each partition has M1 and M2 rails and M5 straps, and
its M5 straps are its supply pins. The partitions have no M4 straps. M4 runs parallel to the rails,
so pdngen would need M4 over every rail, and M4 in the channels would block the macro pins. The
rails therefore connect straight to the M5 straps, and each macro is joined from its M4 rails to the
M5 straps that cross it by vias. The top reaches the partition pins with M6 and M7 via stacks under
each M8 strap. M8 straps are 2 um wide, the deck's largest width, in pairs of VDD and VSS every
10 um. Each bump column holds three 1.6 um M9 straps of its net, 4 um apart. The feed points stand
for the bump grid of the SoC: 16 um pads on a 50 um pitch for each rail, VDD and VSS offset by
25 um, each pad feeding the three straps under it at points 2 um apart along the pad.

The specification allows a static IR drop of 3% per rail (about 19 mV at 0.63 V). Because the drops
of the two levels add, 2.0% is given to the top, from the feed points to the partition pins and the
top cells, and 1.0% to each partition, from its pins to its cells and macros. Each fakeram_256x128
counts as 3 mW and each fakeregfile_64x64 as 1 mW. The macros of one bank draw 24 mW and those of
the whole slice 109 mW.

Sizing
======

TRACKER_ENTRIES is the sizing parameter. It is 16, and the specification accepts 8 to 24. It lives
in the package, because a hardened block is instantiated without parameter overrides.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Constant
     - Value
     - Sets
   * - TRACKER_ENTRIES
     - 16
     - Tracker entries and snoop ids
   * - WB_SLOTS
     - 32
     - Write-buffer slots of two beats
   * - WQ_LINES
     - 8
     - Write-queue lines
   * - CPU_READS
     - 8
     - CPU read commands with data outstanding
   * - RTAG_W
     - 12
     - Width of the bank routing tag
   * - RESET_STAGES
     - 2
     - Reset flops at each level

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Constant in slc_hub
     - Value
     - Sets
   * - QUEUE_DEPTH
     - 3
     - Tag commands waiting for each bank
   * - READS
     - 8
     - Memory read table entries and read ids in flight

Most cells of u_tag scale with the tracker. Before the snoop channel was split off, synthesis of the
partition alone gave 16,549 mapped cells at 8 entries, 20,134 at 16 and 23,919 at 24 (generic
mapping), and the project's synthesis gave 22,421 at 16. These points predate the change and are
kept only as a slope of about 450 cells an entry. A smaller tracker would come nearer the estimate
of 19,000, but it lowers the write rate of the workload.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - TRACKER_ENTRIES
     - Write interval (cycles)
   * - 12
     - 2.42
   * - 14
     - 2.19
   * - 16
     - 2.00

TRACKER_ENTRIES therefore stays at 16, the smallest count that meets the interval. It meets it with
no margin, and a cluster that answers snoops later than 20 cycles lowers the rate. WQ_LINES stays at
8 for the same reason, because 6 lines gave 2.40 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Estimate
     - After synthesis
   * - slc_bank, each of four
     - 20,000
     - 12,506
   * - slc_tag
     - 19,000
     - 22,421
   * - slc, own logic
     - 14,000 (the plan expected about 17,000)
     - 39,156 without buffers
   * - Slice
     - 113,000
     - about 111,600

The top is far above both estimates. Its first synthesis gave 56,928 cells of logic, over the
sign-off size bound of 42,000, most of them in the write queue, the per-bank command queues of the
hub and the hold multiplexers of registers with an enable. The write-queue lines now share one write
bus per source and more register groups sit behind clock gates, which brought the top under the
bound.

Partition port budgets
======================

The budgets of the partition ports are derived from the top paths that cross each boundary. They are
in ps from the mean clock arrival, and with the 30 ps setup uncertainty the shares of one path add
up to 970 ps. A port budget is the delay outside the partition, given as its input or output delay.
Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 38 24 38

   * - Path
     - Shares
     - Port budgets
   * - u_tag decision register through the hub bank mux to the hub's command station
     - u_tag 200, top 800
     - u_tag ``tc_*`` out 770
   * - Hub command station to the u_bank input register
     - top 500, u_bank 500
     - u_bank ``cmd_*`` in 500 (the second placement of the top used at most 495)
   * - Hub command station to the u_bank queue's clock-gate enables
     - top 400, u_bank 600
     - u_bank cmd_valid, cmd_write and cmd_last in 400
   * - u_bank output register through the hub to the port output register
     - u_bank 270, top 700
     - u_bank ``rsp_*`` and cmd_ready out 700
   * - Front-end lookup register to the u_tag input register
     - top 450, u_tag 520
     - u_tag ``lk_*`` in 450
   * - Hub register beside u_tag to a u_tag register
     - top 350, u_tag 620
     - u_tag ``hs_*``, ``hf_*``, hc_cpu_done, tc_ready and ts_ready in 350
   * - u_tag register to a hub or front-end register
     - u_tag 200, top 770
     - u_tag lk_ready, init_done and ``ts_*`` out 770
   * - Hub grant register to the u_bank return stage
     - top 450, u_bank 520
     - u_bank rsp_ready in 450 (the top's placement used at most 366)
   * - rst_n port to the first reset flop of each partition
     - outside 500, top 200, partition 270
     - rst_n in 700
   * - Scan ports in func mode
     -
     - scan_in and scan_en in, scan_out out 600
   * - Every port in shift mode
     -
     - 4,500

cmd_valid, cmd_write and cmd_last have a budget of their own. Inside the bank they select the
clock-gate enables of every command-queue entry, whose clones sit beside their registers across the
whole bank, and the gates are clocked one gate delay ahead of the registers. At 500 ps cmd_valid
missed by 40.7 ps in the bank's second routed run with every cell on the path already SLVT. Outside,
each pin is driven straight from a command-station register of the hub, and the top's first
placement on the routed partitions' views reached them within 377, 274 and 359 ps.

rsp_ready comes from a grant register in the hub. Its budget was 650 ps at first, which left the
bank's skid and credit counters and the gate enables of its output register 350 ps, and they missed
after global route, so it is now 450 ps.
