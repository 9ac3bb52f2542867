Queue scheduler
===============

The scheduler turns what ingest has accepted into jobs for the four header
builders. Ingest hands it one send record per descriptor, in queue order, and
one segment record per segment as soon as the segment's last byte is in the
cell store. The scheduler keeps each queue's sends in a ring and its ready
segments in a list, and issues one job at a time to whichever port has room,
taking the port's queues in turn. The RTL is ``rtl/core/scheduler.sv``.

Ports
-----

================================  =========  ===============================================
Signal                            Direction  Use
================================  =========  ===============================================
``send_valid``, ``send_ready``    in, out    one ``send_info_t`` per descriptor, failed ones too
``ring_full[q]``                  out        queue ``q`` holds four sends
``segment_valid``, ``_ready``     in, out    one ``segment_t`` per ready segment
``job_valid[p]``, ``_ready[p]``   out, in    one ``builder_job_t`` for header builder ``p``
``flush``                         in         drop every send, segment and job
================================  =========  ===============================================

``send_ready`` is low while ``ring_full`` is set for the queue of the offered
send, and for three cycles after each send is taken, so one send goes in
every four cycles. ``segment_ready`` is high only while the engine is idle
and it is the arrivals' turn, so a segment can wait about a dozen cycles.
Both are low in reset and flush.

Send rings
----------

Each queue has a ring of four entries (``RING_DEPTH``). A send is stored
without its queue number, 101 bits in three 36-bit words of one EBR addressed
by ``{queue, entry, word}``, and the three words are written in the three
cycles after the send is taken. Beside the EBR each queue keeps its head
index, its count, one failed flag per entry (status not zero) and the port of
its latest send. We keep one port per queue rather than per entry because a
queue's port can be changed only while it has no send outstanding (Interface,
Queue configuration), so every send in a ring has the same port.

The send at the head of a ring is the open one. Its ring entry is freed when
its last job is issued, which is always before the host sees its completion,
so a host that respects its ring credit can never overfill a ring. The ring
still refuses a fifth send through ``send_ready`` rather than overwrite one.

Segment lists
-------------

Segment records are kept in a 512-entry table indexed by their first cell,
and each queue threads its ready segments through the table as a linked list
with head and tail pointers. An entry holds the record less its queue and
first cell (62 bits) in byte lanes 0 to 6 and the next cell in lane 7, so the
link to a new segment is written into the old tail's lane 7 alone. The table
is 512 x 72 in two EBRs.

The table works because no two live segments can start in the same cell.
Ingest writes each send's payload from the start of a fresh cell, and a cell
never holds bytes of two sends, so payload byte ``k`` of a send sits at offset
``k mod 256`` of the send's payload cell ``k / 256``. Segment ``j`` starts at
byte ``j * S`` with ``S`` at least 256 (``SEGMENT_MIN``), so the starts of two
segments of one send are at least 256 bytes apart and fall in different
cells. The template cell holds no segment. A cell that is reused holds a new
record only after it has been freed and allocated again, and it can be freed
only after the gather has read it, which is after its old record left the
table as a job. For example, with ``S = 300`` segment 1 starts at byte 300 in
payload cell 1 and segment 2 at byte 600 in cell 2. With segments of 200 bytes,
which the descriptor check rejects, segments 1 and 2 would both start in
cell 1 and the table would not work.

Issuing a job
-------------

One engine does all the list and issue work, one step at a time, so list
updates and reads never race. A segment arrival takes three cycles: the record
is written in the cycle it is taken, the old tail is linked to it in the next,
and then the engine settles. When a segment and a job are both waiting, the
engine takes them in turn. A job takes nine cycles:

=======  ===============================================================
State    Work
=======  ===============================================================
IDLE     pick the next port after the last one picked whose job register is empty and that has an eligible queue
MASK     split that port's eligible queues into those above the last queue served and all of them
PICK     take the lowest of the first set, or of the second when the first is empty
READ0    read the head segment and ring word 0, look up the head's failed flag
READ1    read ring word 1, note a free slot and whether the send is open
READ2    read ring word 2
HOLD     hold the last word
ISSUE    load the job register, pop the segment, take or give back the slot, pop the ring on the last job
SETTLE   let the registered eligibility catch up
=======  ===============================================================

A queue is eligible on port ``p`` when its ring is not empty, its port is
``p``, and either its head send failed or it has a ready segment and either
its send is open or port ``p`` has a free slot. Eligibility is registered, so
it lags the state by a cycle. Every change that can make a queue ineligible
is made in ISSUE and followed by SETTLE, so the lag only delays a queue that
has just become eligible.

Segments of one queue leave in order because they are issued from the list
head, and they reach one port because every send of the queue has the same
port. A queue's next send opens only after the last job of the previous one,
because the ring advances only then. With nine cycles a job, the engine can
issue about ten million jobs a second, against about 375,000 a second per
port for back-to-back 256-byte segments at 1 Gb/s.

Template slots
--------------

Each port has 16 template slots. When a send issues its first job the engine
takes the lowest free slot of the port, marks the job with that slot and
``load = 1``, and remembers the slot for the queue. Later jobs of the send
carry the same slot and ``load = 0``. The slot is freed when the last job is
issued. The header builder finishes jobs in order, so the next load into the
slot is always behind the last job that uses it. A send of one segment takes
and frees its slot in the same job.

At most sixteen queues of a port are enabled or have sends outstanding, so a
slot is always free for the queue that needs one. If a seventeenth send were open on a port it would wait until
a slot came free, and the testbench runs twenty queues on one port to show
that nothing worse happens.

Failed sends
------------

A send that arrives with a nonzero status (an invalid descriptor, a
disabled queue or a descriptor that found no free cell) has no segments. When it reaches the ring head it is issued as one job
with ``segment.length = 0``, ``first = last = 1``, ``load = 0``, slot 0 and
the send's status, so that its completion comes out in order with the
queue's other sends. Its other segment fields are zero. It takes no slot.
The scheduler does not look at the status beyond its being nonzero, so a
status 5 send that ingest made of a refused descriptor waits behind the
queue's open send like any other and does not disturb the rule of one open
send per queue.

A send that ingest closes at a credit overrun ends with a segment record
that has bit 16 of its send offset set (Ingest). When the record carries
bytes it is listed like any segment. When nothing of the current segment was
written it names no cell, so it is not listed. The scheduler then marks the
queue's last listed segment as the send's last, with bit 16 set, or, if that
segment has already been issued, issues one empty job with bit 16 set once
the send's other segments have gone. Either way the header builder makes the
send's last job release-only with status 5.

Flush and reset
---------------

``rst`` and ``flush`` do the same thing. They clear every ring count and head,
every list, every open send, every slot and every job register, and put the
engine and the send path back to idle. The tables are not cleared, since
nothing reads an entry that was not written after the flush.

Resources and timing
--------------------

The scheduler was synthesized alone with ``synth_ecp5 -nowidelut`` and placed
and routed out of context with ``nextpnr-ecp5 --85k --package CABGA381
--speed 8 --out-of-context --freq 93.75`` (``make -C tb/unit/scheduler synth
pnr``).

==================  ===========================
Figure              Result
==================  ===========================
LUT4                1,920
DPR16X4 (LUT RAM)   14
Flip-flops          1,818
EBR (DP16KD)        3
Fmax, seeds 1 to 4  138.9, 144.9, 129.6, 138.6 MHz
==================  ===========================

The budget is 2,500 LUTs and 4 EBRs. On seed 1 the worst path, 7.2 ns, runs
from a job register's valid flag through the turn between arrivals and jobs
to the table's lane enables.

Verification
------------

``make -C tb/unit/scheduler test`` runs a self-checking Verilator testbench.
It models the host's ring credit, gives every segment a free cell as its first
cell, and checks every job against the queue's expected job sequence, the
port of its send, and a model of each port's slots. The consumers stall at
random.

==================  ============================================================
Case                Checks
==================  ============================================================
round-robin         three queues of one port with four segments each are served in a fixed rotation, one segment at a time
open sends          sixteen queues, six sends each, one open send per queue and slots reused
twenty queues       twenty queues on one port, all sixteen slots held at once, no slot shared
failed sends        failed sends with status 3, 4 and 5 mixed with valid ones, each one empty job in order
ring full           ``ring_full`` after four sends and ``send_ready`` low for a fifth
random              300 sends over all 32 queues
flush               flush in mid-traffic leaves no job or ring behind, then traffic again
==================  ============================================================

``make -C tb/unit/scheduler mutants`` plants five faults in copies of the RTL
(a stuck round-robin pointer, a slot never freed, a load on every job, a
failed job without ``last`` and a lost list tail) and checks that the
testbench fails on each. All five were caught.

With status 5 among the failed sends, the test passes on seeds 1 to 4
(``make -C tb/unit/scheduler test SEED=<n>`` on 817639b with this change).
The planted faults were not rerun on it.
