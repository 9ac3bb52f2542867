Ingest
======

Ingest turns the host's send descriptors and payload packets into cells,
reference counts, next-cell links, send records and segment records. It sits
behind dispatch, which hands it every descriptor and payload packet in link
order, and it feeds the cell store and the scheduler. Everything runs on
``core_clk`` with 64-bit beats. Dispatch, the register block and the tx
arbiter are described in Registers.

A beat of the ``rxp`` stream carries either a packet header (alone, in the
low half) or two payload words. Payload byte ``k`` of a packet lands in bits
``[8k+7:8k]`` of its beat, and since every payload packet starts a cell, beat
``b`` of a payload packet is exactly word ``b`` of its cell. Ingest writes the
beat as it comes, with byte enables from ``keep``, and never has to shift
data.

Contexts
--------

Payload packets of different queues interleave, so ingest keeps one context
per queue. The context holds the send's last byte, segment size, the index
of the next payload packet, and the current segment (first byte, last byte,
length, index, first cell), the bytes of the send that lie after the current
segment, and the cell of the previous packet. All byte positions are 16
bits, because the last byte of a 65,536-byte send is 0xFFFF. The contexts
live in distributed RAM, 32 by 120 bits. A per-queue active flag, discard
flag and port are kept in flip-flops, so a flush can clear them at once.

A header reads its queue's context into a working copy, and the packet's
last beat writes the working copy back. The write lands one cycle late. A
header that arrives in that cycle for the same queue takes the pending value
instead, and this is decided as the header enters the input register. The
beat after a payload header is held back for one cycle, in which the working
copy's segment flags for the packet are prepared (below). The segment sums
have a second per-queue store, 32 by 26 bits, read and written in the same
way two stages later.

Descriptors
-----------

The descriptor's first beat carries words 0 and 1 and the second beat words
2 and 3. The size checks are made on the first beat and the offset checks as
the second beat enters the input register, so the decision on the second
beat is a short AND of registered terms. The decision takes the first case
that applies, in this order:

=====================================================  ==================================================
Case                                                   Result
=====================================================  ==================================================
``ring_full[q]`` set, or four sends outstanding on q   dropped, no send record, credit returned, ``ev_ring_overrun`` and ``ev_dropped_packet``
any rule of Interface, Sends broken                    send record with status 3, credit returned
queue disabled                                         send record with status 4, credit returned
no free cell                                           send record with status 5, credit returned, ``ev_credit_overrun`` and ``ev_dropped_packet``
otherwise                                              template cell taken (``alloc_refs`` 1), send record with status 0
=====================================================  ==================================================

Variant A treats every tunnel descriptor as invalid, and the template limit
is 128 bytes in A and 256 in B. The queue's enable and port are sampled at
the descriptor's header, which dispatch guarantees is after every earlier
register write (see Registers, Link order). The outstanding count is that of
QUEUE_STATUS, so the ring check matches the host's own ring credit even while
earlier sends of the queue still wait in the record FIFO.

Bit 17 of word 3 marks a UDP send, in either variant. A UDP send needs
``l4 + 8 <= T`` and a template of at least 42 bytes, where a TCP send needs
``l4 + 20 <= T`` and at least 54 bytes. The bit arrives in the second beat
with the offsets, so the first beat checks only the template maximum, and
the L4 check made as the second beat enters s1 applies the length rule and
the minimum of the kind of send. The decision stays a short AND of
registered terms, and the bit goes on to the builder as ``udp`` in the send
record. A simulation check compares the registered L4 check with the rules
worked out from the decided descriptor. For example, a UDP descriptor with
``l3 = 14``, ``l4 = 34`` and ``T = 42`` is valid, and the same descriptor
without bit 17 is invalid with status 3.

Bit 18 of word 3 marks a plain frame send. Its rules are those of
Interface, Plain frames: a template of 14 bytes up to the variant's limit, a
payload of at least one byte, at most 1,518 bytes together, and bits 16 and
17 clear. They are worked out on the first beat into one register
(``d_plain_ok``), because the template and payload lengths are both in it,
and the second beat only chooses between that register and the usual checks
by bit 18. No offset is read and the segment size is ignored. The context of
a plain send is set up as one segment of the whole payload (its last byte,
its length and nothing remaining), so the payload of up to 1,504 bytes
fills up to six cells with a reference count of 1 each and gives one segment
record with both first and last set. For example, a 42-byte ARP frame sent
as a 14-byte template and a 28-byte payload is valid, and the same frame as a
13-byte template and a 29-byte payload is invalid with status 3.

Bit 19 asks for a transmit stamp. Ingest passes it on in the send record
only when the send's status is 0 or 5, because a send with status 3 or 4
gives no stamp packet (Interface, Transmit stamps). Every send record also
takes the core's link epoch (``epoch``) as the descriptor is decided.

Template beats follow and are written from byte 0 of the template cell.
The send record leaves with the descriptor's last beat, once the whole
template is in the cell. A dropped or refused send still gets a context, in
discard mode, so its payload packets are recognised, dropped and credited
without being counted as strays. For a send whose status is not 0 the
record's ``template_cell`` names no cell and must not be released.
``ev_invalid_descriptor`` is raised for status 3 and 4 only, because
INVALID_DESCRIPTORS does not count a descriptor that found no free cell.

Payload cells
-------------

Every payload packet takes one new cell at its first data beat. Its
reference count is the number of segments that overlap the packet's bytes,
which is 2 when the current segment ends inside the cell and the send
continues after it, and 1 otherwise. Segments are at least 256 bytes long, so
no cell meets three.

A link from the previous cell is written only when the segment in progress
continues into the new cell. When a segment ends exactly at the end of a
cell, the next segment's record names its own first cell, and no link is
written. This matters because the finished cell may already have been
released and handed to another send. For example, with a segment size of
512 bytes segment 0 fills cells ``c0`` and ``c1``. It can be gathered and
both cells freed while packet 2 of the send is still on the link. If ``c1``
then goes to another send, which links it to its own next cell, a link
``c1 -> c2`` written at packet 2 would splice this send's cell into the other
send's chain.

Segments
--------

We never divide. The context keeps the current segment's last byte and the
number of bytes that follow it, and when a segment ends, the next one's last
byte is either one segment size further on or the send's last byte,
whichever comes first. Because the last byte of a segment can only fall in
one beat, ingest works out one beat ahead whether the coming beat ends the
current segment. After a segment ends inside a packet, only the send's own
end can fall later in the same packet, since the next inner end is at least
256 bytes away.

A beat can end one segment and, at the send's end, also the next one. For
example, with a segment size of 300 and a payload of 302 bytes, segment 0 ends
on byte 299 and segment 1 on byte 301, both in the beat holding bytes 296 to
303. The beat's bytes are then split into a low part for the ending segment
and a high part for the next, and both records are emitted.

A segment record carries the queue, its first cell, the byte offset in that
cell (the low byte of its send offset), its length, send offset and index,
its payload sum and the first and last flags. Records go to the scheduler
through one FIFO together with the send records, so the scheduler sees each
send before its segments and all segments of a send before the queue's next
send.

Payload sums
------------

Each beat is summed as four big-endian 16-bit words in the send's own byte
order, where a byte at an even offset in the send is a high byte. A segment
that starts at an odd offset (an odd segment size puts every second segment
there) needs its first byte as a high byte instead. The ones' complement
sum commutes with a byte swap, so ingest sums in the send's order and swaps
the finished segment sum when the segment's first byte is odd. A segment of
odd length simply ends with a lone high or low byte, which is the same as
padding it with zero.

The running sum is kept unfolded in 26 bits, enough for 1,460 bytes, and is
folded to 16 bits with end-around carry only when the segment's last byte
has been summed. An all-zero payload gives 0x0000, and any other payload a
non-zero sum.

Credits and drops
-----------------

A packet that ends up using no cell returns its port's cell credit through
``credit_return`` two cycles after its header or decision beat, one packet
per cycle at most. The port is the queue's port at its descriptor, or the
configured port for a packet of a queue with no send.

===================================================  ========  ===============
Packet                                               Credit    DROPPED_PACKETS
===================================================  ========  ===============
descriptor with status 3 or 4                        returned  no
payload of a send with status 3 or 4                 returned  no
descriptor over the ring, or with no free cell       returned  yes
payload of such a dropped send                       returned  no
payload packet that finds no free cell               returned  yes
later payload of that send                           returned  no
payload packet of a queue with no send               returned  yes
payload packet with no data, descriptor cut short    returned  yes
===================================================  ========  ===============

A payload packet that finds no free cell can only come from a host that
exceeded its cell credit. Ingest drops it without stalling the link, puts
the queue's context in discard mode and closes the send with one more
segment record, in the cycle of the packet's first data beat. That record
covers the bytes of the current segment written so far (from its first byte
up to the end of the previous packet), carries the last flag, and has bit 16
of its send offset set, which no real segment has, because send offsets stop
at 65,535. The header builder turns it into a release-only job with
completion status 5 (Interface, Completions), and the gather frees its cells.

For example, with a segment size of 600 and no free cell for packet 3,
packets 0 to 2 hold bytes 0 to 767, segment 0 has gone out as bytes 0 to
599, and segment 1 began at byte 600 in packet 2's cell. The closing record
names that cell, with offset 88 and 168 bytes. The cell's count is 2, one
for each segment, so it is free once both have been gathered.

When the current segment begins exactly at the packet that found no cell,
nothing of it has been written and the record has a length of zero. With a
segment size of 512 and packet 2 refused, segment 1 would have begun at
byte 512. Its first cell would have been the one refused, so the record
names no cell and the scheduler ends the send on its own (Queue scheduler).
Only at a send's first payload packet does such a record name a cell: the
context holds the template cell as the first cell until that packet, so the
record is a normal list entry named by the template cell, which the header
builder loads and releases as for any first segment.

The overrun packet's credit is returned at once, and so is that of every
later payload packet of the send. The queue's next descriptor resets the
context as usual.

A descriptor that finds no free cell is refused before it takes any cell,
so there is nothing of it to free. Ingest still accepts it, with status 5
in its send record, and the send then travels like an invalid one: the
scheduler keeps it in the queue's ring behind any earlier send of the queue
and issues it as one empty job once that send's last job has gone, the
header builder passes it on as release-only, and the gather completes it
with status 5 and a frame count of zero. Its completion therefore follows
the earlier sends' completions, and the queue's ring entry comes back with
it. The send counts as outstanding in QUEUE_STATUS until then, as the host's
ring credit does. Its payload packets are dropped and credited back without
being counted, like those of an invalid send. The ring check comes first,
so a descriptor beyond its ring is still dropped without a send record
(ERROR bit 2), and an invalid descriptor or a disabled queue keeps status 3
or 4, since neither needs a cell. A loss of lock before the refused send
completes drops it without a completion, like every other send in flight,
and the flush clears its record wherever it is (ingest's record FIFO, the
scheduler's ring, the builder or the gather).

For example, a host that has broken its cell credit sends a descriptor on
queue 5 while the queue's previous send still has three segments waiting in
the scheduler. The descriptor finds the store empty: DROPPED_PACKETS rises
by one, ERROR bit 3 is set, the previous send's frames and completion go
out, and then the refused send completes with status 5 and no frame.

Every kind of close can be reached at the pins by a host that ignores its
cell credit on one port while that port drains at 1 Gb/s. Once the store is
full, a cell freed by the gather is taken by the next packet that ingest
sees. Which close a send gets depends on which of its packets comes next:

==========================================  ===============================  ============================
Packet that finds the store empty           Close                            Frames of the send sent
==========================================  ===============================  ============================
descriptor                                  failed send, status 5            0
first payload packet                        record on the template cell      0
packet inside a segment                     record with the bytes written    the complete segments
packet that would begin a segment           mark on the last listed          the complete segments, or
                                            segment, or an empty job         one fewer
==========================================  ===============================  ============================

Short sends (one to twelve payload packets) posted back to back on several
queues of the overrunning port while the store is full reach the first two
kinds. A descriptor is refused when no cell has come free since the packet
before it, and a send closes on its template cell when one cell came free
just before its descriptor and none before its first payload packet. The
port frees a cell about every 2 us and the link brings a packet about every
0.5 us, so both happen often, though which one a given send meets is a
matter of timing. Long sends, such as the 64 KB sends that run the store
out, reach the last two kinds.

Flush and parity injection
--------------------------

While ``flush`` is high, ingest clears its pipeline, its record FIFO and the
active flag of every queue, holds ``beat_ready`` low, and drives no write,
allocation, link, credit or record. Traffic after the flush starts with
fresh descriptors.

INJECT bit 0 poisons the next payload word written to the cell store and
bit 1 the next template word. Ingest raises ``inject_done`` in the cycle it
decides to poison a word, and regs clears the bit at that edge.

Pipeline
--------

=========  ======================================================
Stage      Work
=========  ======================================================
s1         input register, header decode, descriptor offset checks
control    contexts, descriptor decision, allocation, links, byte masks, records
s2 to s3   cell write (``wr_*`` are registers), beat sums of the two byte masks
s3 to s4   per-queue running sums
s4         fold, byte swap, record FIFO (16 entries), registered output
=========  ======================================================

Ingest accepts a beat only while the record FIFO has room for 10 more
records, which covers every beat in flight. A beat costs at most one cell
write, and allocations come at most every second cycle, because a payload
packet has a header and at least one data beat and a descriptor's cell is
taken on its second data beat.

Ports
-----

====================================================  ======  ==================================
Port                                                  Dir     Connects to
====================================================  ======  ==================================
``clk``, ``rst``, ``flush``                           in      core clock, core reset, link flush
``epoch``                                             in      core_top, link epoch for each send record
``beat_*``                                            in/out  dispatch
``ingest_idle``                                       out     dispatch, no beat in flight
``queue_enable``, ``queue_port``                      in      regs, QUEUE_CONFIG
``queue_outstanding``                                 in      regs, QUEUE_STATUS
``inject``, ``inject_done``                           in/out  regs, INJECT
``wr_*``, ``alloc_*``, ``link_*``                     in/out  cell store
``credit_return[3:0]``                                out     cell store
``send_*``, ``segment_*``, ``ring_full``              in/out  scheduler
``ev_send_accepted``, ``ev_send_accepted_queue``      out     regs, QUEUE_STATUS count up
``ev_invalid_descriptor``                             out     regs, INVALID_DESCRIPTORS (status 3 and 4)
``ev_dropped_packet``                                 out     regs, DROPPED_PACKETS
``ev_ring_overrun``                                   out     regs, ERROR bit 2
``ev_credit_overrun``                                 out     regs, ERROR bit 3
====================================================  ======  ==================================

What ingest assumes of its neighbours:

* ``alloc_avail`` and ``alloc_cell`` are valid in the cycle they are used and
  stay valid with a take every second cycle;
* ``ring_full[q]`` may lag, because the outstanding count covers the ring;
* the scheduler reads ``send_info`` fields other than queue, port, cookie
  and status only for status 0.

Verification
------------

The unit testbench drives ingest directly and models the cell store (free
list handed out most recently freed first, reference counts, links, data and
poison per word), the scheduler and a gather that reads each segment through
its links, compares every byte, and releases each cell it touched once. The
expected reference count and link of every allocation, the segment records
and their payload sums are computed in the testbench from the send, byte by
byte, independently of the RTL. Every run ends with every cell free and with
the credits returned equal to those expected for each port.

==========================  ================================================================
Phase                       Content
==========================  ================================================================
sizes                       payloads of 1 to 5,000 bytes against nine segment sizes, 65,536-byte sends, a segment end and the send end in one beat
interleave                  12 and 16 queues with random sizes and odd segment sizes, a quarter of the sends UDP with templates from 42 bytes, packets interleaved, input gaps and scheduler back-pressure
cell end                    segment size 512, the finished cell reused by another send before the next segment starts
invalid                     each descriptor rule, disabled queue, tunnel, strays, a cut descriptor, the ring and ``ring_full``
udp                         each UDP rule of Interface, Sends on both sides of its boundary, tunneled UDP, and a disabled queue
plain                       plain frames at each edge of their rules and one byte past it (template 13, 14 and the limit and one more, payload 0 and 1, 1,518 and 1,519 bytes together, bit 16 or 17 set, a disabled queue), random offsets and segment sizes that must be ignored, the stamp bit with status 0, 3 and 4, and the epoch before and after a change
overrun                     no free cell at a descriptor (alone, behind records of its queue still waiting for the scheduler, and for an invalid descriptor and a disabled queue) and at a first payload packet
inject                      one payload and one template word poisoned
flush                       loss of lock in mid-traffic, with a refused descriptor's record still in ingest, then fresh traffic
==========================  ================================================================

In the overrun phase a refused payload packet must be followed by the
closing record: bit 16 of the send offset, the last flag, the bytes of the
current segment written so far, and the cells it names released once each.
A refused descriptor must give a send record with status 5 after every
record of its queue that came before it, with no allocation, one credit,
one ``ev_credit_overrun`` and one ``ev_dropped_packet`` and no
``ev_invalid_descriptor``. The queue's next send must then complete
normally. The top-level test
``credit_overrun`` covers the same case at the pins.

The test runs for both variants on several seeds (``JOBS`` sets
Verilator's build jobs, 8 by default). With plain frames it was run on
variant A, seed 1. Two more faults in ``mutants.py``, the 1,518-byte rule
made strict and the stamp bit kept for status 3 and 4, each failed it when
planted by hand on variant A, seed 1. A separate script
(``tb/unit/ingest/mutants.py``) plants fifteen faults in copies of ingest,
among them the link written at a cell end, a reference count of one, a
missing byte swap, a wrong ring check, a refused descriptor dropped
without a send record and three faults in the UDP rules, and fails unless
the test catches each. In a trial
run with the testbench's direct link check turned off, the planted cell-end link corrupted another
send's chain in the cell end phase, which the gather model reported as bytes
from the wrong send and five leaked cells.

Results
-------

These come from the runs named, with Verilator 5.046, Yosys 0.69 and
nextpnr-ecp5 0.11. Timing is out of context for the LFE5U-85F in CABGA381 at
a 125 MHz target, about a third above ``core_clk``, on four seeds. No figure
here includes the rest of the core.

======  ==============================  ==========  ==========  ====  ===
Unit    Fmax, seeds 1 to 4 (MHz)        LUT4 cells  Flip-flops  RAMW  EBR
======  ==============================  ==========  ==========  ====  ===
ingest  129.5, 138.9, 137.1, 133.9      2,901       1,812       101   0
======  ==============================  ==========  ==========  ====  ===

The LUT4 cells are nextpnr's ``TRELLIS_COMB`` count, which includes carry
and distributed-RAM cells. The contexts, sums and record FIFO use
distributed RAM, so ingest needs no EBR against the six that the plan allows.

==========================================  ========================================
Run                                         Result
==========================================  ========================================
unit test, variants A and B, seeds 1 to 4   8 of 8 pass
planted faults                              9 of 9 caught
unit test with the closing record           6 of 6 pass (seeds 1 to 3 of each
                                            variant)
==========================================  ========================================

The first two rows are from before the closing record. The last is
``tb/unit/ingest/run.sh`` on the tree with it, after the overrun phase was
changed to expect the closing record. The planted faults were not rerun.

With the status 5 close of a refused descriptor, on 817639b with this
change:

=============================================  ========================================
Run                                            Result
=============================================  ========================================
unit test, variants A and B, seeds 1 to 4      8 of 8 pass
the same testbench on 817639b's ingest         fails on the refused descriptor
                                               (``5 records of queue 13 waiting,
                                               expected 4``, then ``send 337:
                                               status 0, expected 5``), variant A,
                                               seed 1
``JOBS=3 tb/unit/ingest/mutants.py``           10 of 10 caught (seed 1, variant A)
=============================================  ========================================

The unit test here is the commands of ``tb/unit/ingest/run.sh`` with three
build jobs. Out-of-context timing was not rerun.
The change adds one multiplexer on the send record's status field and
removes a term from ``descriptor_accept``.

With UDP sends, the timing was measured again before and after the change
with ``tb/unit/ingest/timing.sh`` and the same tools:

===================  ==============================  ==========  ==========  ====  ===
Unit                 Fmax, seeds 1 to 4 (MHz)        LUT4 cells  Flip-flops  RAMW  EBR
===================  ==============================  ==========  ==========  ====  ===
ingest before        130.2, 134.0, 133.2, 129.4      2,941       1,818       101   0
ingest with UDP      131.1, 135.8, 137.7, 137.9      2,989       1,823       101   0
===================  ==============================  ==========  ==========  ====  ===

The unit test passes on variants A and B, seeds 1 to 3. Its testbench sent
no UDP descriptor then, so these runs cover the TCP rules only.

The udp phase came later. Its valid sends use the shortest template
(42 bytes, ``l3 = 14``, ``l4 = 34``) and ``l4 + 8 = T`` where a TCP header
would not fit (``T = 60``, ``l4 = 52``), and each has an invalid twin one
byte over: a 41-byte template with ``l4 + 8 = T`` (``l3 = 13``,
``l4 = 33``), ``l4 + 8 = T + 1``, and the same layouts without bit 17,
which must keep the TCP rules. The rules shared with TCP sends are tried on
UDP sends too. Tunneled UDP is valid only in B, and is tried with
``T = 56`` (``ol3 = 0``, ``ol4 = 20``, ``l3 = 28``, ``l4 = 48``, the
shortest tunnel that the rules allow) against 55, with each tunnel offset
rule one byte either side, and with ``l4 + 8 = T`` at 100 bytes. In A every
tunneled UDP descriptor must give status 3. Each send record must carry
status 3 or 0 as the rules give, and for status 0 the ``udp`` bit, the
template in its cell and every segment through the gather model.

======================================================  ==========================================
Run                                                     Result
======================================================  ==========================================
unit test with the udp phase, variants A and B,         6 of 6 pass
seeds 1 to 3
the three UDP faults of ``mutants.py`` (seed 1,         3 of 3 caught
variant A)
======================================================  ==========================================

The two rule faults (a 41-byte UDP template accepted, a UDP header one
byte past the template accepted) are planted both in the decision and in
ingest's own simulation check of it, so only the testbench can catch them.
It does so at the first such descriptor, through the cell that ingest
allocates for a send that must have none. A ``udp`` bit lost on its way to
the send record gives ``send 215: udp 0 in the send record, expected 1``.
The other ten faults were not run again.

Known limits
------------

* A payload packet shorter than its position requires (a host error) leaves
  its send incomplete in the same way. A longer one only writes unused
  bytes of its own cell.
* The descriptor's payload word count is not checked against the template
  length.
