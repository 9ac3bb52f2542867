Transmit gather
===============

Each port has one gather behind its header builder. For every job it writes
the frame into the port's transmit FIFO: the staged header, then the
segment's payload read from the cell store and shifted to follow the header.
It then releases every cell that the segment overlaps, and at the last segment
of a send it issues the send's completion. For a send that asks for a
transmit stamp it also starts the stamp on its way. The RTL is ``rtl/core/gather.sv``,
with ``rtl/core/port_reader.sv``, which shares the port's cell-store read
slot between the gather and the header builder.

Operation
---------

A job passes through four states:

=======  ===================================================================
State    Work
=======  ===================================================================
IDLE     take ``gjob``, show staging word 0 at ``stage_rd_addr``
START    read the queue's state, decide between a frame and a walk
RUN      stream the header, read and pack the payload, release cells
FINISH   commit or discard the frame, write the queue's state, issue the completion and the stamp notice
=======  ===================================================================

Each queue has a failed flag, a flag for a frame discarded at a held-down
port and a count of the frames sent in its current send, in a 32-entry LUT
RAM. Both are taken as clear at a send's first
segment. The LUT RAM has no reset, because only a job that is not its send's
first reads it, and every send's first job writes it when it finishes. The
short set with random initial values (seed 11 of both variants, seed 4242 of
variant B) showed no difference from it. A job becomes a walk when the builder marked it release-only or its
queue's send has failed. A walk writes no frame and only follows the cell
chain to release the cells. A job that holds a staging buffer but is walked
frees the buffer at once.

A frame starts with the ``ceil(H / 8)`` staged header words (``H`` is
``header_len``), one a cycle, and ``stage_free`` pulses when the last of them
has been read. Payload reads start at word ``offset / 8`` of ``first_cell``.
They run ahead of the header into an eight-entry buffer and are issued only
while an entry is free, so the design works with any store latency. A read
is accepted within four cycles of its request and answered 11 cycles after
that, and the slot takes one read every fourth cycle, so at most three
reads are in flight. Each
entry records its cell, the byte lanes that belong to the segment, and whether
it is the last word that the segment needs from its cell. The next-cell
pointer comes back with the first read of each cell, long before the reads
reach the cell's end. Only a segment that starts in the last word of a cell
waits one store latency for it.

For example, a segment at offset 300 of its send with 21 bytes starts at
byte 44 of its cell, word 5 lane 4. It takes four words, with byte lanes 4 to
7, all eight, all eight and lane 0 only.

The payload goes through a byte packer. A word of ``n`` segment bytes
starting at lane ``f`` is rotated so that its first byte lands at the packer's
fill position, and an output word leaves whenever eight bytes are held. For
the payload the rotation is the same for every word, ``(H - offset) mod 8``.
The last word of the frame is written with its unused lanes zero, and the
commit gives the frame's length, ``H + length``, without padding or FCS.

Parity is checked only on the lanes of each word that belong to the segment.
The other lanes of a segment's first or last word belong to the segments
beside it, and ingest may be writing them in the same cycle, so neither their
parity nor their data is ever used. A bad lane marks the frame bad, pulses
``ev_payload_parity`` and stops the FIFO writes. The gather still reads the
rest of the segment to release its cells, and then discards the frame
instead of committing it. The queue's failed flag is set, and the rest of the
send is walked with status 2.

A plain frame send reaches the gather as one job like any one-segment send.
Its header is the template as the host gave it, and the gather appends the
payload in the same way, so the gather has no case of its own for it.

Held-down port
--------------

``held_down`` is the port's PORT_STATUS bit 5 (Interface, Port speed),
registered in ``core_top``. The gather samples it in the cycle it takes a job
from the builder, and a frame job taken while it is set is read exactly like
a frame: the staged header is read and freed, every payload word is read and
its parity checked, and the cells are released as the words leave the
buffer. Nothing is written to the transmit FIFO, so there is no commit and no
discard. At the end ``ev_tx_down_drop`` pulses once and the queue's flag is
set, so the send completes with status 6 unless a status ahead of it applies
(Completions). A walk is never a discarded frame,
and neither is a frame with a payload parity error, which fails the send with
status 2 as usual. Reading the whole frame keeps the parity check, so an
injected payload error still gives status 2 at a held-down port. A discarded
frame costs only its store reads, so it takes about two thirds of its wire
time.

Cell releases
-------------

A segment overlaps ``ceil((offset + length) / 256)`` cells, counting from
``first_cell`` along the chain, and none when its length is zero. A cell is
released when the buffer entry that holds the last word the segment needs from
it is consumed, so its data has been read before the count can reach zero. A
walk reads one word of each cell (the segment's first word in it) only to get
the next-cell pointer, and releases the cell when that read returns. Releases
wait in a four-entry FIFO for ``rel_ready``, and the buffer stops when it is
full.

Completions
-----------

At a send's last segment the gather issues one ``completion_t`` with the
queue, the cookie, the status and the frames sent. The status is the job's
status when that is nonzero (template parity, invalid descriptor, disabled
queue, credit overrun), otherwise 2 when a payload parity error failed the
send, otherwise 6 when a frame was discarded at the held-down port, otherwise
0. A parity error wins over a discarded frame because it is a fault of the
card, which the host must see, while status 6 only repeats what PORT_STATUS
already shows, and the frame count tells the host what left either way. A
send whose job status is 1, 3 or 4 reports no frames. A completion waits in
its output register for ``cpl_ready``, and the next last segment waits behind
it.

Transmit stamps
---------------

The header builder marks a job ``stamp`` when its send asked for a stamp and
the job is the send's first (``segment.first``), and every job carries the
send's link epoch. Ingest has already cleared the request of a send with
status 3 or 4, so those never give a stamp packet. In FINISH a stamped job
goes one of two ways:

* The frame is committed. ``fifo_commit_request`` carries the stamp bit,
  the epoch, the queue and the cookie into the frame-length FIFO with the
  length, and the MAC takes the stamp when the frame leaves.
* The frame is not committed, because the job is a walk (template parity,
  credit overrun, a failed send), the frame had a payload parity error or
  the port is held down. The gather then raises ``stamp_miss_valid`` with
  the same request, and ``stamp_return`` sends a stamp packet with status 1.

A stamped commit waits in FINISH until ``stamp_room`` is set, and a notice
waits there until the one before it has been taken. ``stamp_room`` comes from
the port's ``stamp_return`` in ``core_top``, which counts the stamps committed
and not yet read from the port's stamp FIFO and shows room while there are
fewer than 64. It is a register a cycle behind the count, which is safe
because two commits are always many cycles apart. A stamp read from the FIFO
is taken off the count one cycle later, through a register, so the
arbiter's grant logic does not run on into the count's adders, and room is
decided from a registered total and the cycle's commit. The count is then
at most one high for a cycle, so room can return a cycle late but is never
shown early. The stamp FIFO has a
fabric output register beside its block RAM, so the epoch compare and the
notice arbitration in ``stamp_return`` start at a flip-flop (Specification,
Transmit stamp FIFO). The completion is not held
back by any of this: a send's completion still leaves with its last
segment's commit, usually before its stamp (Specification, Transmit stamp
FIFO).

``stamp_return`` drops, as they arrive, stamps and notices whose epoch is
not the core's present one, and it keeps one count for each epoch value.
It is not cleared by a flush, because frames already committed still leave
and their stamps still come back to be dropped. The core waits for the count
of the old epoch to reach zero before it runs again (Specification, Flush
after a loss of lock).

Transmit FIFO
-------------

========================  =========  ====================================================
Signal                    Direction  Use
========================  =========  ====================================================
``fifo_wr_valid/data``    out        one frame word, byte 0 of the frame in bits 7:0
``fifo_wr_ready``         in         the FIFO takes the word
``fifo_commit``           out        one-cycle pulse, the frame is complete
``fifo_commit_len``       out        frame length in bytes, valid with ``fifo_commit``
``fifo_commit_request``   out        stamp bit, epoch, queue and cookie, valid with ``fifo_commit``
``fifo_discard``          out        one-cycle pulse, rewind to the last commit
``stamp_room``            in         a stamped frame may be committed
``stamp_miss_valid``      out        a stamped first frame was not committed
``stamp_miss_ready``      in         ``stamp_return`` takes the notice
``stamp_miss``            out        request of that frame
========================  =========  ====================================================

A commit or discard always comes at least one cycle after the frame's last
word was taken, and never in the same cycle as a write. The gather writes
exactly ``ceil(fifo_commit_len / 8)`` words for a committed frame.

Flush
-----

``flush`` abandons the job in hand, drops the pending releases, the
pending completion and the pending stamp notice, and returns to IDLE. If a frame was open, ``fifo_discard``
pulses in the cycle after ``flush`` rises, and no word is written in between.
Nothing is released after ``flush`` falls for work from before it. Reads that
were already accepted still come back, so no new read is issued and every
response is dropped until they have all returned. ``gjob_ready`` is low during
``flush`` and ``rst``.

Port reader
-----------

``port_reader`` shares the port's read slot between the builder and the
gather. The slot comes every fourth cycle, and the reader gives it away in
the cycle before, from the requests it sees then: the gather wins a slot
that both want unless the builder has lost the last two such slots
(``GATHER_RUN = 2``). The winner's ``rd_accept`` is a register that is high
in the slot cycle, and the requester qualifies it with its own valid, so no
accept depends on a request in the same cycle. This matters because the
placer can put the reader beside the store and the gather 30 columns away,
and a request and its accept must not cross that distance twice in one
cycle. The request itself goes on to the store's request register in the
cycle it is accepted, with no register of its own, so a read issued in the
last cycle before a flush still reaches the store before the rebuild starts.

A request that first appears in a slot cycle has missed the decision and
waits for the next slot, so a read waits at most four cycles for its slot.
While both read, the builder gets at least one slot in three, and a
template read waits at most 12 cycles. A granted requester whose valid
falls (only a flush does that) leaves its slot unused. The reader learns
the slot cycle by counting from the last ``rd_accept`` pulse, which the
store gives every fourth cycle whether or not a read is presented, and
gives no slot until the first pulse after reset. A simulation assertion
fires if a read is ever presented outside the slot.

The requester of every accepted read goes into a 16-entry tag FIFO, and
each response is routed to the requester at its head. The FIFO's full flag
is registered with one entry to spare. The reader has no flush input, so
every response reaches the unit that asked for it, and that unit drops it if
it came from before a flush.

Rates
-----

The read slot gives one 8-byte word every four cycles, 1.5 Gb/s. The
testbench measured the cycles between commits with no stalls, against the
frame's time on a 1 Gb/s wire with preamble, FCS and gap:

=====================================================  ========  ==========
Case                                                   Measured  Wire time
=====================================================  ========  ==========
1,460-byte segments, 54-byte template                  748       1,153
256-byte segments, 54-byte template                    144       250
256-byte segments, 256-byte tunnel template (B)        172       402
one-segment sends of 256 bytes, 128-byte template (A)  204       306
one-segment sends of 256 bytes, 256-byte template (B)  344       402
=====================================================  ========  ==========

These are the figures with slots given a cycle ahead (seed 1). Before that
change they were 744, 140, 172, 216 and 340 cycles.

The one-segment cases load a template for every frame, so the builder and the
gather share the read slot, and the slot is reused by every send.

Results
-------

Synthesized alone with ``synth_ecp5 -nowidelut`` and placed with
``nextpnr-ecp5 --85k --package CABGA381 --out-of-context --freq 125``
(``make -C tb/unit/gather BUILD=<dir> synth``, seed 1, and the other seeds
run by hand on the same netlist):

=======================  ==============  ===========  ===========
Figure                   gather          port_reader  Budget
=======================  ==============  ===========  ===========
LUT4 (Yosys)             822             68
TRELLIS_COMB (nextpnr)   1,268           108          2,000
TRELLIS_FF               374             116
LUT RAM (DPR16X4)        51              0
DP16KD                   0               0            4 with its FIFO share
Fmax, seed 1             129.9           184.8        125 MHz
=======================  ==============  ===========  ===========

The gather's column is from 817639b with the held-down port added. The same
command on 817639b itself gave 794 LUT4, 1,240 TRELLIS_COMB, 370 flip-flops
and 136.4 MHz, so the held-down port costs 28 LUT4 and 4 flip-flops. Only
seed 1 was run for either.

The gather uses no EBR of its own. Its EBR budget is left to the transmit
FIFO. Out of context the gather cannot show the round trip through the
reader, because each unit is timed alone. The reader itself, which now
gives slots a cycle ahead and registers its tag FIFO's full flag, went from
167.4, 163.2, 160.2 and 166.0 MHz on seeds 1 to 4 to 184.8, 170.1, 191.7
and 190.3 MHz. A Yosys check of the reader alone (``select`` of the
combinational input cone of each output) shows that no input reaches
``gather_rd_accept`` or ``builder_rd_accept`` any more, where before
``gather_rd_valid``, ``builder_rd_valid`` and ``rd_accept`` all did. The
full-device figures are in the timing closure run record.

With the transmit stamps (the FINISH wait on stamp room and notices, and the
request beside the commit) the same command first gave 115.8 MHz on seed 1.
The worst path then ran from ``chunk_first`` through the rotation's
subtraction and the packer's byte select into the output words, eight LUT
levels with 6.5 ns of routing, and after that was cut, 124.9 MHz from the
read count's compare with one through the last word's lanes into the read
buffer. The rotation is now a register of each chunk (0 for header words,
``(H - offset) mod 8`` for payload words) and the last read's flag, lanes
and count are registers set at START, each with a simulation assertion
against the expression it replaces. The gather then gives 133.9 MHz on
seed 1 with 813 LUT4, 1,253 TRELLIS_COMB, 439 flip-flops and 50 LUT RAMs,
and the reader 184.8 MHz. Its worst path is the pop into the chunk's
enables again (below). Only seed 1 was run.

On the full device the gather held B's worst core path on seed 1 of
0d1c1b0 (95.7 MHz, 2.1% of margin), and those of B seed 4 and A seed 2:
from the read buffer's pointers through their comparison and the pop into
the enables of the chunk's 80 registers, seven LUT levels with up to
8.8 ns of routing. Whether an entry waits (``entry_waiting``) and whether
the release queue has room (``release_room``) are now registers set from
the pointers' next values, with simulation assertions that they equal the
comparisons. B's core clock on seed 1 then rose to 107.4 MHz (Port 0's
RXC, the link sender and the gather, ``runs/``).

Verification
------------

``tb/unit/gather`` runs the header builder, port reader, gather and
``stamp_return`` together against the same behavioural cell store and
segment model as the builder's testbench. It compares every committed frame
byte for byte, expects each discard, counts every release against each
cell's reference count (template cells too) and checks every completion and
parity event. For stamps it models the transmit FIFO (each stamped frame
comes back after a set delay with a time of its own) and the port's stamp
FIFO of 64 entries, which fails the test if a stamp arrives while it is
full. Every stamped send must give exactly one stamp packet, with status 0
and its own time when its first frame was committed and status 1 when it
was not, and a stamped commit must name a stamped first frame.

=======================  ===================================================================
Phase                    What it covers
=======================  ===================================================================
fixed layouts            odd offsets and lengths, a one-byte send, tunnel sends and a zero UDP field in B
random layouts           20 sends on ten queues, two per queue, 70% ready on every handshake
unwritten lanes          each segment's payload written only after the frame before it left, so its last word's other lanes read as noise with bad parity
template parity          release-only sends, among them segments that end on a cell boundary
payload parity           errors in the first, a middle and the last segment, then the queue's next send
invalid sends            status 3 and 4
plain frames and stamps  plain frames of 14 to 256-byte templates and 1 to 1,504-byte payloads, stamped sends whose first frame leaves, and stamped sends with a template parity error, a parity error in the first or the last frame and status 5
stamp room               100 stamped 60-byte plain frames with the stamp output held for 30,000 cycles: exactly 64 or 65 commits, no overflow, then all 100 stamps
epoch                    six stamped frames committed, the epoch changed while their stamps are in the FIFO model, those stamps dropped and later sends stamped
held down                ``held_down`` set throughout, with a payload parity error, a template parity error, an invalid send and two stamped plain frames
held down on and off     ``held_down`` changing every 0 to 1,500 cycles under 30 sends of up to six segments, one with a parity error
outer UDP zero (B)       a computed zero UDP checksum sent as ``0xFFFF``
long send                a 65,536-byte send of 1,460-byte segments beside short sends
flush                    four flushes at random points, each with a new epoch and some stamped sends, then clean traffic
release queue full       four sends of 3,072 to 3,372 bytes (12 to 14 cells) with the release stream held for 3,000 cycles; the four-entry release queue must be full for 1,000 of them or more
rates                    the table above, and template reads never waiting more than 12 cycles
=======================  ===================================================================

Run it with ``make -C tb/unit/gather BUILD=<dir> lint test``, the timing with
``make -C tb/unit/gather BUILD=<dir> synth``, and ``make -C tb/unit/gather
BUILD=<dir> mutants`` plants seventeen faults in copies of the units and
fails unless the testbench catches each one. Both variants passed on seeds 1 to 8
and with store latencies of 2, 7, 13 and 30 cycles before the port reader
gave its slots a cycle ahead. With that change both variants have been run
on seeds 1 to 3 at the default latency only, and with the held-down port on
seeds 1 to 4, where all fourteen faults were caught.

=================================================  ====================================
Planted fault                                      Caught by
=================================================  ====================================
payload sum not swapped at an odd position         frame bytes
computed zero UDP checksum sent as zero            frame bytes
template parity error ignored                      commit length
CWR kept on the wrong segments                     frame bytes
parity checked on lanes outside the segment        unexpected discard
walk releases one cell too many                    release of a cell with no reference
completion misses the last frame                   completion frames
frame of a held-down port committed                commit length
parity error counted as a held-down discard        discard count
release-only job counted as a held-down discard    discard count
held-down status wins over a parity error          completion status
flush leaves a partial frame in the FIFO           uncommitted words after the flush
gather always wins the read slot                   template read wait
slot given away two cycles ahead                   port reader's slot assertion
stamped frame committed without stamp room         ``stamp_return``'s count assertion
no stamp notice for a walked send                  stamps left at the end of a phase
every frame of a stamped send stamped              unexpected stamped commit
=================================================  ====================================

The three stamp faults were run on their own (variant B, seed 1) together
with the rewritten held-down fault, and all four were caught. The full
fault run and seeds other than 1 were not run after the stamp changes.
