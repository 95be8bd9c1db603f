Protocol models
===============

Two Murphi models check the coherence protocol of the slice before its RTL is written. The message
model covers what is seen at the ports and between the units. The tag pipeline model covers the tag
pipeline cycle by cycle. Both are in ``murphi/`` and run with ``make model``.

Running the models
------------------

``make model`` installs rumur when it is missing, generates each verifier into ``build/model/``,
compiles it with ``cc -O2 -mcx16 -lpthread`` and runs it with four threads and a time-out of five
minutes. The target fails if a model reports an error, a deadlock or a time-out. The log of each model
is ``build/model/<name>.log``, and a failure prints its error with the counterexample in the log.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time (4 threads)
   * - ``slc_messages.m``
     - 5,446,152
     - 19 s
   * - ``slc_tag_pipeline.m``
     - 1,242,360
     - 76 s

Message model
-------------

The slice has one set of one way, so that every allocation evicts, and two lines compete for it. One
core and the I/O port send requests, with one request in flight on each port. A line holds one dword
whose value is 0 or 1, and every write inverts the dword it writes, so a stale copy always differs
from the latest one.

The model contains:

* the tag, presence and dirty bits of the way and the data of the bank;
* the tracker entry, which holds the set from the decision until its snoop has landed and its fill is
  written;
* the bank's in-order command queue with every tag command (TC_READ, TC_WRITE, TC_EVICT, TC_FILL,
  TC_MEMRD, TC_MEMWR, TC_SNPWR, TC_ACK and TC_SNOOP);
* the write queue of two lines, in which a snoop response takes a line only while two are free;
* the memory with its read and write channels, responses in any order;
* the response channels of both ports, and the cluster with the core's copy, its write-back buffer and
  its in-order inbox of responses and snoops.

Every message is received by a rule that checks it against the receiver's state, and a message that
the state does not expect is an error. The model checks these properties:

* A core holds a line only while its presence bit is set or a snoop of that line to that core is owed.
* Every copy held by the core has the latest data.
* Every I/O read returns the latest write ordered before it, and every CPU read returns the latest data.
* An I/O write is acknowledged only after its snoop has completed.
* At rest, the slice holds the latest data of a present line, memory agrees with every dword whose
  dirty bit is clear, and memory holds the latest data of an absent line. A lost dirty dword fails here.
* Deadlock freedom. The requesters may stop at any time, and then every request must complete. A
  state in which nothing can move before the slice is at rest is an error.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model leaves out a second core, a second request in flight on one port, partial masks within a
line, byte strobes of sub-dword writes, beats, pseudo-LRU, the I/O way mask (only allocation on or
off), the capacity of the bank's command queue, the CPU read credits and reset. Each of these was
tried as a variant, and none finished within five minutes. With two dwords per line the model passed
72 million states, with two cores 35 million and with two I/O requests in flight 25 million.

Tag pipeline model
------------------

The model advances one rising edge per step. It contains the tag input register, stages 3 to 5, the
single-port tag and dirty arrays, the tracker with two entries, the queue of snoop dirty updates and
the fills. A lookup reads its row at the edge that moves it into stage 3 and writes it at the edge
after stage 5, three edges later. Set 0 holds one way with two tags, two cores and two dwords. Set 1
receives only full-line I/O writes of one tag, so that lookups of another set compete for the array
port. The front end offers a CPU read, an I/O read, an I/O write with any dword mask or a full
write-back in any cycle. The hub answers a snoop or writes a fill in any later cycle and takes a
command in any cycle.

Only the stalls of the specification are modelled. A lookup waits in the input register while its
set is in stages 3 to 5 or held by a tracker entry, while stage 5 writes the arrays, or while a snoop
dirty update is waiting. The model has no forwarding, so the RTL must stall in every one of these cases.

The model checks these properties:

* No lookup uses a stale word. The word that a lookup read must equal the word produced by every
  decision before it (R1).
* No fill is written before the read of its victim (R2).
* No lookup hits a line whose fill is outstanding (R3).
* The arrays never take a read and a write on one edge.
* At rest, the arrays hold every decided update, including every snoop dirty update.
* A snoop dirty update is never dropped for lack of room.
* Deadlock freedom. Once the front end stops and the hub answers at once, the pipeline must be empty
  within 24 edges.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model leaves out data, the bank and the hub, pseudo-LRU, the command output queue (one command
leaves per cycle while the hub is ready), the CPU read credits, sub-dword and uncached lookups,
write-backs with keep set or with a partial mask, the I/O way mask and the init walker.

Findings
--------

The models found one fault in the protocol. An uncached I/O read has no tracker entry, so its line can
be allocated, modified by a core, evicted and written back while the read is still outstanding at
memory. The memory interface ordered a read after a write that it had accepted, but not a write after
a read that it had accepted, so the read could return data from a store that was ordered after it.
The interface now also requires memory to answer a read with the line as it held it when it accepted
the read (Leda-SLC interface, Rules for the neighbours), and the message model's memory takes the
read's data when it accepts it. That rule covers a read only once memory has accepted it, so the
slice also holds a memory write of a line while a read of that line that it made earlier waits at
mem_rd (Leda-SLC interface, Ordering).

Each rule below was removed in turn during development, and the model named in the table found the
counterexample. Each one is a case file in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Model
     - Error found
     - Case file
   * - Memory write held while a read of its line is outstanding
     - messages
     - I/O read returns a later store
     - ``murphi_war_uncached_read.txt``
   * - Snoop held while a CPU read response of the line is inside the slice (R4)
     - messages
     - CPU read installs stale data
     - ``murphi_r4_snoop_after_response.txt``
   * - Snoop answered with the write-back buffer (R5)
     - messages
     - I/O read returns stale data
     - ``murphi_r5_writeback_in_snoop.txt``
   * - Memory read waits for writes of its line (R6)
     - messages
     - I/O read returns stale data
     - ``murphi_r6_read_after_write.txt``
   * - Snoop dirty dwords set the dirty mask on a hit
     - messages
     - memory loses a dirty dword
     - ``murphi_snoop_dirty_on_hit.txt``
   * - Busy check against stages 3 to 5 (R1)
     - pipeline
     - stale tag word
     - ``murphi_r1_presence_lost.txt``
   * - Fill read only after the victim's read (R2)
     - pipeline
     - fill before victim read
     - ``murphi_r2_fill_before_victim.txt``
   * - Set held until fill-done (R3)
     - pipeline
     - hit during fill
     - ``murphi_r3_hit_during_fill.txt``
   * - Dirty update ahead of a waiting lookup
     - pipeline
     - deadlock
     - ``murphi_snoop_update_blocked.txt``

Decisions
---------

These rules were decided while the models were written, and the RTL must follow them:

* An I/O request to a line that a core holds takes effect when the last snooped core has processed
  the snoop. A store that the core makes before it sees the snoop is therefore ordered first. The I/O
  read returns it, and the I/O write overwrites it.
* The snoop of a hit and the commands that follow it leave in order. On one bank this is the order of
  the bank's command queue.
* A core answers every snoop of a line in its write-back buffer with the buffer's dirty dwords until
  the write-back is acknowledged. No second snoop of that line can reach the core before then,
  because the slice holds a snoop of a line while an ack of a CPU write-back or eviction of that
  line by one of the snooped cores is inside it, even when the core kept the line or read it
  again. A snoop that waits also holds the snoops queued behind it.
* A lookup is launched only if a tracker entry is free for it and for every lookup in stages 3 to 5,
  because a lookup learns in cycle 4 whether it needs one.
* A tracker entry is taken at the edge that loads the decision register and freed at the edge after
  its last event. For a hit that was snooped, the last event is the edge that writes the snoop's
  dirty update, so the set stays busy until then.
* A snoop dirty update waits in its own queue and takes the array port ahead of any lookup in the
  input register, as soon as stage 5 does not write and its set is not in stages 3 to 5.
