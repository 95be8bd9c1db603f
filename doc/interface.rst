=====================
Leda-SLC interface
=====================

The slice is a cache of 128 KB with 8 ways, 256 sets and 64-byte lines. You reach it through two
request ports, the I/O port on the west edge and the CPU port on the north edge. It snoops the CPU
cluster to keep I/O traffic coherent with the cores, and it reads and writes memory through a
256-bit port on the south edge. Two fabric links pass through it without taking part in any of
this. All ports are synchronous to clk.

Ports
=====

Directions are seen from the slice. The valid and ready outputs of the slice are driven from
registers, and io_rsp_ready reaches only registers inside the slice. cpu_rsp_ready and snp_req_ready
reach only the count and pointers of a small output buffer beside their pins, and snp_rsp_valid
reaches only the valid flag of a registered input stage. That stage works out snp_rsp_ready as if a
beat came in every cycle that ready is high, so ready can drop for a cycle while the slice cannot
land snoop data, even when no beat is offered. The stage counts free lines from registers. A line
that a request may claim in the same cycle counts as taken, and a line freed in that cycle counts
from the next one, so ready can also drop for a cycle in which a line was in fact free.

.. list-table:: Clock, reset and scan
   :header-rows: 1
   :widths: 24 8 10 58

   * - Signal
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - Clock, 1.0 GHz in operation, 100 MHz in scan shift.
   * - rst_n
     - in
     - 1
     - Synchronous reset, active low, held low for at least 8 cycles.
   * - scan_en
     - in
     - 1
     - Scan shift enable. Low in operation.
   * - scan_in, scan_out
     - in, out
     - 32, 32
     - Scan chains.

.. list-table:: I/O request
   :header-rows: 1
   :widths: 24 8 10 58

   * - Signal
     - Dir
     - Width
     - Description
   * - io_req_valid, io_req_ready
     - in, out
     - 1, 1
     - Handshake.
   * - io_req_op
     - in
     - 2
     - 0 read, 1 write, 2 configuration, 3 reserved.
   * - io_req_id
     - in
     - 6
     - Request id, returned with the response.
   * - io_req_addr
     - in
     - 40
     - Byte address.
   * - io_req_size
     - in
     - 2
     - 0 byte, 1 halfword, 2 beat, 3 line.
   * - io_req_last
     - in
     - 1
     - Set on the final beat of the request.
   * - io_req_data
     - in
     - 256
     - Write data of this beat.
   * - io_req_strb
     - in
     - 8
     - Dword strobes of this beat.

.. list-table:: CPU request
   :header-rows: 1
   :widths: 24 8 10 58

   * - Signal
     - Dir
     - Width
     - Description
   * - cpu_req_valid, cpu_req_ready
     - in, out
     - 1, 1
     - Handshake.
   * - cpu_req_op
     - in
     - 2
     - 0 read, 1 write-back, 2 clean eviction, 3 reserved.
   * - cpu_req_id
     - in
     - 6
     - Request id, returned with the response.
   * - cpu_req_addr
     - in
     - 40
     - Byte address.
   * - cpu_req_size
     - in
     - 2
     - Not used by the slice.
   * - cpu_req_last
     - in
     - 1
     - Set on the final beat of the request.
   * - cpu_req_data, cpu_req_strb
     - in
     - 256, 8
     - Write-back data and its dword strobes for this beat.
   * - cpu_req_core
     - in
     - 2
     - Core that sends the request.
   * - cpu_req_keep
     - in
     - 1
     - The core keeps its copy after a write-back.

.. list-table:: I/O and CPU responses (prefix ``io_rsp_`` or ``cpu_rsp_``)
   :header-rows: 1
   :widths: 24 8 10 58

   * - Signal
     - Dir
     - Width
     - Description
   * - valid, ready
     - out, in
     - 1, 1
     - Handshake.
   * - id
     - out
     - 6
     - Id of the request answered.
   * - op
     - out
     - 1
     - 0 data (RSP_DATA), 1 ack (RSP_ACK).
   * - last
     - out
     - 1
     - Set on the final beat of the response.
   * - data
     - out
     - 256
     - Read data. Zero in an ack.

.. list-table:: Snoop request and response
   :header-rows: 1
   :widths: 24 8 10 58

   * - Signal
     - Dir
     - Width
     - Description
   * - snp_req_valid, snp_req_ready
     - out, in
     - 1, 1
     - Handshake.
   * - snp_req_addr
     - out
     - 40
     - Line address, bits [5:0] zero.
   * - snp_req_cores
     - out
     - 4
     - Cores that must drop the line, one bit per core.
   * - snp_req_id
     - out
     - 5
     - Snoop id, 0 to 15.
   * - snp_rsp_valid, snp_rsp_ready
     - in, out
     - 1, 1
     - Handshake.
   * - snp_rsp_id
     - in
     - 5
     - Id of the snoop answered.
   * - snp_rsp_last
     - in
     - 1
     - Set on beat 1.
   * - snp_rsp_data, snp_rsp_strb
     - in
     - 256, 8
     - Modified dwords of this beat and their dword strobes.

.. list-table:: Memory
   :header-rows: 1
   :widths: 24 8 10 58

   * - Signal
     - Dir
     - Width
     - Description
   * - mem_rd_valid, mem_rd_ready
     - out, in
     - 1, 1
     - Read handshake.
   * - mem_rd_addr, mem_rd_id
     - out
     - 40, 6
     - Line address and read id.
   * - mem_wr_valid, mem_wr_ready
     - out, in
     - 1, 1
     - Write handshake.
   * - mem_wr_addr
     - out
     - 40
     - Line address, the same on both beats.
   * - mem_wr_last
     - out
     - 1
     - Set on beat 1.
   * - mem_wr_data, mem_wr_strb
     - out
     - 256, 32
     - Write data and byte strobes of this beat.
   * - mem_rsp_valid, mem_rsp_ready
     - in, out
     - 1, 1
     - Read data handshake.
   * - mem_rsp_id, mem_rsp_last
     - in
     - 6, 1
     - Read id, and last on beat 1.
   * - mem_rsp_data
     - in
     - 256
     - Read data of this beat.

.. list-table:: Fabric links
   :header-rows: 1
   :widths: 24 8 10 58

   * - Signal
     - Dir
     - Width
     - Description
   * - fab_s_in, fab_s_out
     - in, out
     - 300, 300
     - Southbound link.
   * - fab_n_in, fab_n_out
     - in, out
     - 300, 300
     - Northbound link.

Channels
========

Each channel uses valid and ready. A beat transfers on a rising edge of clk where both are high.
Once valid is high it stays high, with its fields stable, until the transfer. This holds for the
slice and for you alike. No ready depends combinationally on the valid of its own channel.

Addresses and data
==================

A dword is 4 bytes. A beat is 256 bits, or 8 dwords, and a line is two beats. Beat 0 holds bytes 0
to 31 of the line and beat 1 bytes 32 to 63. Dword d of a line (0 to 15) sits in beat d/8 at bits
[32*(d%8) +: 32]. A line mask has 16 bits, one per dword, so bits 7 to 0 are the strobes of beat 0
and bits 15 to 8 those of beat 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Address bits
     - Use
   * - [5:0]
     - Byte in the line. Bit 5 selects the beat and bits [4:2] the dword in it.
   * - [7:6]
     - Slice select. The slice keeps these bits in its tag and does not check them. It serves any
       address it is given.
   * - [15:8]
     - Set.
   * - [39:16]
     - Tag.

The addresses that the slice presents on the snoop and memory channels are line aligned, with bits
[5:0] zero and the other bits as they came with the request.

Requests
========

A request is one or two beats, and last marks its final beat. The op, id, address, size, core and
keep fields are taken from the first beat and must repeat on the second. Data and strobes belong to
each beat.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Request
     - Beats
     - Data
   * - I/O read, any size
     - 1
     - Ignored.
   * - I/O write, size 3
     - 2
     - Beat 0, then beat 1. The strobes of each beat give the dwords written, in any pattern.
       Zero is allowed.
   * - I/O write, size 2
     - 1
     - Written into beat addr[5] of the line, with its strobes.
   * - I/O write, size 0
     - 1
     - The byte at bits [8*addr[4:0] +: 8] of the data. Strobes are ignored.
   * - I/O write, size 1
     - 1
     - The halfword at bits [16*addr[4:1] +: 16] of the data. addr[0] and the strobes are ignored.
   * - I/O configuration
     - 1
     - data[7:0] is the I/O way mask and data[8] the allocate enable. The rest is ignored.
   * - CPU read
     - 1
     - Ignored. A CPU read is a line read whatever the size says.
   * - CPU write-back
     - 2
     - The dirty dwords of the core, marked by the strobes of each beat, in any pattern. Zero is
       allowed.
   * - CPU clean eviction
     - 1
     - Ignored.
   * - Reserved op (3), either port
     - 1
     - Ignored.

The beat count of a request must match its op and size as listed. The slice uses addr[5] for a
request of size 0 to 2 and ignores addr[5:0] for a line.

A configuration packet applies to all I/O requests that follow it on the I/O port. Requests
accepted before it keep the configuration that was in force when they were accepted. After reset
the way mask is 8'hFF and allocate enable is 1. CPU requests ignore the configuration and may use
all ways.

Responses
=========

Each request gets one response with its id. A data response (op 0) carries read data. It has two
beats for a read of size 3 and for a CPU read, beat 0 first. For a read of size 0 to 2 it has
one beat, the whole beat addr[5] of the line, and you pick the bytes you asked for. An ack (op 1)
is one beat with last set and zero data. Writes, write-backs, clean evictions, configuration
packets and reserved ops are answered with an ack.

Responses on one port may come in any order, but the beats of one response are contiguous on the
channel. You must not reuse an id until its response has arrived.

Operations
==========

The slice keeps two kinds of state per line that show at the ports. The presence vector has one
bit per core and records which cores may hold the line. The dirty mask has one bit per dword and
records the dwords that the slice has taken in and memory has not seen. The slice is inclusive, so
a core can hold only a line that the slice holds with that core's presence bit set.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Request
     - State
     - What you see
   * - CPU read
     - Hit
     - Two beats from the slice. The core's presence bit is set. No snoop is sent.
   * - I/O read
     - Hit, no core present
     - Data from the slice.
   * - I/O read
     - Hit, cores present
     - A snoop to the cores present. The presence bits are cleared and the returned modified
       dwords are written into the line (dirty mask gains the snoop strobes). Then the data
       response, with the merged line.
   * - I/O write, size 2 or 3
     - Hit, no core present
     - The written dwords are merged into the line and added to the dirty mask. Then the ack.
   * - I/O write, size 2 or 3
     - Hit, cores present
     - A snoop to the cores present, with presence cleared. The modified dwords of the snoop
       response are written into the line, then the write data on top. The dirty mask gains both.
       The ack follows the snoop response.
   * - Read or write
     - Miss, allocating
     - A victim is chosen and replaced, described below. The new line is read from memory unless
       the request writes all 16 dwords, and the fill writes only the dwords that the request does
       not write. A read's response follows the fill. A write's ack can come before its fill is
       read or written, and later requests still see the written data (Ordering). A CPU read
       leaves the line with only its core present.
   * - I/O read
     - Miss, not allocating
     - One memory read of the line and the data response. The slice does not keep the line.
   * - I/O write, size 2 or 3
     - Miss, not allocating
     - One memory write with the request's strobes expanded to bytes, and the ack.
   * - I/O write, size 0 or 1
     - Hit
     - The line is evicted first. It is snooped if cores are present, written back if it is
       dirty or the snoop returned modified dwords, and invalidated. Then one memory write with
       the byte strobes of the byte or halfword, and the ack.
   * - I/O write, size 0 or 1
     - Miss
     - One memory write with the byte strobes of the byte or halfword, and the ack.
   * - CPU write-back
     - Hit with the core's presence bit set
     - The strobed dwords are merged into the line and added to the dirty mask. The presence bit
       is cleared unless keep is set. Then the ack.
   * - CPU write-back
     - Presence bit clear, or miss
     - The ack. The data is dropped.
   * - CPU clean eviction
     - Any
     - The core's presence bit is cleared if it is set. Then the ack.
   * - Configuration
     - Any
     - The ack. Later I/O requests use the new way mask and allocate enable.
   * - Reserved op
     - Any
     - The ack, with no other effect.

A CPU read always allocates. An I/O read of any size, or an I/O write of size 2 or 3, allocates
when allocate enable is 1 and the way mask is not zero, and then only into a way that the mask
allows. Writes of size 0 and 1 do not allocate.

Replacing a victim
------------------

If cores hold the victim, the slice snoops them, and their modified dwords replace the victim's
own. The victim is then written back to memory with byte strobes that expand its dirty mask ORed
with the snoop strobes. A victim that is clean in the slice and gets no modified dwords from its
snoop (or is not snooped) causes no memory write.

A memory write is always two beats, beat 0 first, with the line address on both and last on beat 1.
A beat may have no strobes set. A write of size 2 or a sub-dword write therefore still sends both
beats, and the beat that it does not touch has zero strobes.

Victim choice
-------------

The victim is the lowest numbered invalid way among the allowed ways. If all allowed ways are valid,
a pseudo-LRU tree picks among them. Each set has a tree of 7 bits, t[6:0].

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Bit
     - Chooses between
     - Update when way w is used
   * - t[0]
     - ways 0 to 3 (0) and 4 to 7 (1)
     - t[0] = !w[2]
   * - t[1], t[2]
     - within ways 0 to 3 and 4 to 7, the lower pair (0) and the upper pair (1)
     - t[1 + w[2]] = !w[1]
   * - t[3] to t[6]
     - within the pairs 0 and 1, 2 and 3, 4 and 5, 6 and 7, the lower way (0) and the upper (1)
     - t[3 + 2*w[2] + w[1]] = !w[0]

To pick a victim, start at t[0] and at each level go to the half that the bit points to, unless that
half contains no allowed way, in which case take the other half. A lookup that finds its line,
whatever its operation, updates the tree for the way it found, and an allocation updates it for
the way it filled. Configuration packets and reserved ops do not reach the tree. The tree is not
reset, and you need no reset value to predict it, because a bit is only followed when both of its
halves hold valid allowed ways, and the allocation of those ways has written it.

Ordering
========

Requests on one port to one line take effect in port order. Requests on the two ports are
arbitrated in turn when both wait, and the order of arbitration is the order of effect. If a request
is accepted after the response to a request on the other port has been transferred, it takes effect
after that request. Otherwise, and in particular when two requests to one line arrive in the same
cycle or overlap in flight, either order is possible. You must then accept the outcome of either
order, with its responses, snoops and memory traffic.

When you receive the ack of an I/O write, every core that held the line has answered its snoop, and
every request that you present afterwards on either port sees the written data. The ack does not
mean that memory has the data. A write that goes to memory may still be waiting at mem_wr.

The following cases have a fixed outcome.

Same line from both ports
   An I/O write and a CPU read of one line in flight together end in one of two ways. Either the
   read returns the old data, sets the presence bit and the write then snoops that core, or the
   write takes effect first and the read returns the new data without a snoop. The slice never
   presents a snoop of a line to a core while a CPU read response of that line to that core is
   still inside the slice.

Write-back racing a snoop
   A core sends a write-back of line X while the slice snoops X. If the snoop comes first, the
   core answers it with the dirty dwords from its write-back buffer, and the write-back then
   finds the presence bit clear and is acknowledged and dropped. If the write-back comes first,
   it is merged and the snoop follows only if the core kept the line. Both orders leave the same
   data in the line, and both requests are answered.

Read after write to memory
   The slice presents a memory read of a line only after each memory write of that line that it
   made earlier has transferred its last beat. Memory writes of one line leave in the order the
   slice made them. An eviction followed by a sub-dword write of the same line therefore reaches
   memory in that order, and an uncached read after either returns the written data. An uncached
   read has no tracker entry, so its line can be allocated, changed by a core, evicted and written
   back while the read is still outstanding. The slice presents no memory write of a line while a
   read of that line that it made earlier waits at mem_rd, and once memory has accepted the read,
   memory rule 3 below keeps the later write out of the read's data.

Two reads of a missing line
   When the line is allocated, the second read waits until the fill of the first is in the line,
   and then hits. There is one memory read, and both responses carry the filled data. When the line
   is not allocated, each read makes its own memory read. The two responses may come in either
   order.

Snoop responses and memory responses carry ids, and you may return them in any order. The
internal resources of the slice, such as the write buffer, the tracker, the write queue and the
limit of eight CPU reads in flight, show at the ports only as a ready held low. The slice keeps
making progress as long as its neighbours keep the rules below.

Rules for the neighbours
========================

The CPU cluster must keep these rules.

1. Answer each snoop once, with two beats (beat 0, then beat 1 with last), the same id, and data
   and strobes giving the dwords that a core held modified. Zero strobes mean clean. Each core in
   snp_req_cores drops its copy. The beats of different snoop responses may interleave, and beat 1
   may follow beat 0 after any gap. At most seven responses may be begun and not finished at a
   time, since each one holds a line of the slice's eight-line write queue until its beat 1.
2. Process a snoop after every CPU response beat that you accepted before the snoop request.
3. A core that has the line in its write-back buffer answers the snoop with those dirty dwords.
   The write-back that is still in flight is then acknowledged and dropped by the slice. The slice
   presents no snoop of a line while an ack of a CPU write-back or eviction of that line by one of
   the snooped cores is inside it. A snoop that waits also holds the snoops queued behind it. A
   core therefore meets a snoop of a line in its write-back buffer only while the write-back is in
   flight ahead of the snoop, even when it kept the line or read it again.
4. Accept and answer snoops without waiting for cpu_req_ready or for any response channel.
5. Keep the cores coherent with each other. The slice does not snoop for a CPU read, and it returns
   its copy of the line.
6. Raise cpu_rsp_ready eventually, whatever the slice does on its other channels.

The memory must keep these rules.

1. Answer each read with two contiguous beats, beat 0 first and last on beat 1, with the read's
   id. Reads may complete in any order.
2. Once you have accepted the last beat of a write, order all later reads of that line after it.
3. Answer a read with the line as you held it when you accepted the read. A write of that line
   that you accept later must not show in the answer.
4. Write only the bytes whose strobes are set. A beat without strobes writes nothing.
5. Do not make mem_wr_ready or mem_rsp_valid depend on mem_rd, and do not make mem_rd_ready
   depend on mem_wr.

The I/O device must raise io_rsp_ready eventually, whatever the slice does on its other channels.
Both requesters must keep the beat counts listed under Requests and must not reuse an id before its
response.

Reset
=====

rst_n is sampled on clk. It must be held low for at least 8 cycles. A reset abandons all
transactions inside the slice, and requests accepted before it get no response. The slice expects
its neighbours to reset with it. After reset all lines are invalid, and the configuration is back
at its reset values.

From the second rising edge that samples rst_n low, and after rst_n rises until the slice has
cleared all 256 sets, all valid and ready outputs of the slice are low. This lasts at least 256 cycles after rst_n rises. A request
that you present in the first cycle after reset simply waits with valid high until the ready rises,
and is then served from an empty cache.

The fabric links are not reset and keep shifting through a reset.

Fabric links
============

fab_s_out equals fab_s_in of two rising edges earlier, bit for bit, and fab_n_out likewise follows
fab_n_in. The links have no reset and no enable.

Performance
===========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Limit and condition
   * - Read hit latency
     - At most 10 rising edges from the edge that accepts a read hit to the edge that loads the
       port's response register with its first beat, after which the beat's valid is high. This
       holds on either port and for each bank, without other traffic.
   * - Write interval
     - At most 2 cycles between accepted 64-byte I/O writes, averaged over at least 512 writes
       after the first 64. The workload writes full
       lines to consecutive lines of the slice (256-byte steps). Every allocation evicts a line
       that a core holds and that is dirty in the slice, every snoop is answered 20 cycles after
       its acceptance with two dirty beats, and the memory is always ready.
   * - Link delay
     - 2 rising edges on both links.

Scan
====

Scan shift runs at 100 MHz with scan_en high. scan_en must be low in operation. The 32 chains are
stitched after placement, and in the RTL all scan_out bits are tied low. The partition lengths come
from their placement. The top-level length is its flop count shared over ten chains, and the
stitched netlist settles it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Bits
     - Chains
     - Flops per chain
   * - [9:0]
     - Top level
     - about 1,276
   * - [10+4b +: 4]
     - Bank b, for b = 0 to 3
     - 836
   * - [31:26]
     - Tag partition
     - 964
