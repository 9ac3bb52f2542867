Header builder
==============

Each port has one header builder between the scheduler and the gather. It
keeps the templates of the port's open sends in sixteen slots, and for every
segment it writes a finished header into one of two staging buffers: the
template with its lengths, identifications, sequence number and flags
patched and every checksum computed. A UDP send gets its UDP length and
checksum patched instead of the TCP fields (see UDP sends). The gather sees
the job only after the last byte of that header is in the buffer. The RTL is
``rtl/core/header_builder.sv``. The builder shares its port's cell-store read
slot with the gather through ``rtl/core/port_reader.sv``, which is described
with the gather.

Operation
---------

The builder has two stages, so the template of the next send can load while a
header is being built.

The load stage takes jobs from the scheduler. A job with ``load = 1`` reads
the ``ceil(T / 8)`` words of the send's template cell (``T`` is the template
length) and writes each 64-bit word into the slot as two 32-bit words. Parity
is checked only on byte lanes below ``T``, because the rest of the last word
was never written. When every read has come back, the stage releases the
template cell once through ``rel_*``, whether the parity was good or not,
records the result in the slot's failed flag and pulses
``ev_template_parity`` on an error. It then hands the job to the build stage.
A job without a load is handed over at once.

The scheduler gives a new send the lowest free slot, so a one-segment send
often reloads the slot that the send before it used. The load stage therefore
waits while the build stage is still reading the same slot. The build stage
is done with the slot once its field reads are in, so the wait is short.

The build stage runs these steps for each job:

============  ==========================  ==============================================
Step          Cycles                      Work
============  ==========================  ==============================================
CHECK         1 or more                   failed slot: release-only with status 1; otherwise wait for a free staging buffer
SETUP         1                           the new lengths, such as ``T - l3 + len``
STREAM        ``ceil(T / 4)`` and 4       copy the slot into the staging buffer four bytes a cycle, summing as it goes
FIELD_READ    ``2F`` and 5                read the fields that change (``F`` in the table below)
MATH          the steps below, and 5      the checksum program
PATCH         ``2W`` and 2                write the ``W`` changed fields over the copy with byte enables
EMIT          1 or more                   hand ``gjob`` over once the output register is free
============  ==========================  ==============================================

===================  ===========  ==============  ===========
Send                 Fields F     Program steps   Patches W
===================  ===========  ==============  ===========
TCP                  7            25              5
UDP                  5            21              3
tunnel, inner TCP    12           52              8
tunnel, inner UDP    10           48              6
plain frame          0            none            none
===================  ===========  ==============  ===========

A plain frame send (``send.plain``) is only copied. It loads, checks parity
and streams its template into the staging buffer like any other send, then
waits in FIELD_READ for the stream's last staging write and goes straight to
EMIT with no field read, program or patch. No byte of the template changes.
A 60-byte template therefore takes about 25 cycles from CHECK to EMIT. The
plain path adds one flag and one state choice, and no new arithmetic.

With back-to-back 256-byte segments the testbench measured at most 97 cycles
between headers in A (128-byte template) and 172 cycles in B (256-byte tunnel
template). Such a segment leaves a 1 Gb/s port every 250 cycles behind a
54-byte template, every 241 cycles behind a 42-byte UDP template and every
402 cycles behind a 256-byte one, so the builder is not the limit. By the
table a UDP send behind a 42-byte template takes about 65 cycles.

The output register holds one ``gather_job_t``, so the builder can take the
next job while the gather has not yet taken the last one. A job that is not
release-only marks its staging buffer busy when it leaves. Buffers are used in
turn, and each ``stage_free`` pulse frees the older busy one, because the
gather finishes jobs in order. Release-only jobs take no buffer and get no
``stage_free``.

Checksums
---------

We sum bytes at absolute positions: the stream adds each byte to the high
half of a 16-bit word when its offset in the template is even and to the low
half when it is odd. A range that starts at an odd offset pairs its bytes the
other way round. Ones' complement sums commute with a byte swap, so the
range's own sum is the absolute sum swapped. For example, with
``l3 = 15`` byte 15 is the low half of absolute word 7 but the high half of
the first word of the IPv4 header, and the IPv4 sum is the absolute sum of
bytes 15 to ``l4 - 1`` with its two bytes exchanged.

While it streams, the builder keeps a running sum ``P(x)`` of bytes 0 to
``x - 1`` and captures it at ``l3``, ``l4``, ``ol3`` and ``ol4``, and at ``T``
when the stream ends. The sum of a range ``[a, b)`` is ``P(b) - P(a)``, a ones'
complement subtraction, which adds the complement. Every two of these offsets
are at least eight bytes apart, so a slot word holds at most one of them and a
single capture adder serves all four.

The sums use a 24-bit binary accumulator that is folded to 16 bits only when a
checksum is finished. Every range contains a nonzero length field, so its
true sum is never the zero with all bits clear, and a fold that gives
``0x0000`` is taken as ``0xFFFF``. The checksum is the complement of the
folded sum.

The checksum program is a table of 16-bit steps. Each step adds one operand,
optionally complemented and byte-swapped. For each field that changes, it
subtracts the template's value and adds the new one, so the stream never
needs to know where the fields are.

=============  =======================================================================
Range          Steps
=============  =======================================================================
IPv4           ``P(l4) - P(l3)``, minus old and plus new total length and identification, minus the old checksum
TCP            ``P(T) - P(l4)``, old and new sequence (two words) and flags word, minus the old checksum, the pseudo-header (addresses, 6, ``T - l4 + len``), the payload sum
UDP            ``P(T) - P(l4)``, minus the old and plus the new UDP length, minus the old checksum, the pseudo-header (addresses, 17, ``T - l4 + len``), the payload sum
outer IPv4     as IPv4, at ``ol3`` and ``ol4``
outer UDP      ``P(l3) - P(ol4)``, old and new UDP length, minus the old checksum, the outer pseudo-header (addresses, 17, ``T - ol4 + len``), minus the inner pseudo-header, minus an inner UDP checksum that was kept at zero
=============  =======================================================================

The payload sum from ingest starts at the payload's first byte. It is
swapped when ``T - l4`` is odd, because the payload then starts at an odd
position of the TCP range. For example, with ``T = 75`` and ``l4 = 38`` a
payload sum of ``0x1234`` is added as ``0x3412``.

The outer UDP range runs from ``ol4`` to the end of the payload, over the
finished inner headers. Once the inner checksums are right, the inner IPv4
header sums to zero, and the TCP header with the payload sums to minus the TCP
pseudo-header. The UDP program therefore sums only the tunnel part
``[ol4, l3)`` directly and subtracts the TCP pseudo-header, swapped when
``l4 - ol4`` is odd. The payload sum does not appear in it, so its position in
the UDP range needs no separate swap. A template UDP checksum of zero is kept,
and a computed zero is sent as ``0xFFFF``.

UDP sends
---------

A UDP send (``udp`` in the send record, descriptor bit 17) has an 8-byte UDP
header at ``l4`` and goes through the same stages and the same program as a
TCP send. The UDP length and checksum sit at ``l4 + 4``, in the four bytes
where TCP keeps its sequence number, so we reuse that field slot and that
patch. Only the fields at ``l4 + 12`` and ``l4 + 16`` (TCP flags and
checksum) have no UDP meaning. They are neither read nor written, because a
42-byte template ends at ``l4 + 8``. The IPv4 fields, the payload swap when
``T - l4`` is odd and the tunnel's outer fields are handled as for TCP.

For a UDP send ``seq_new`` holds the new UDP length ``T - l4 + len`` in its
high half, so program steps 10 to 12 subtract the old length and the old
checksum and add the new length. Steps 13 to 16 (the new sequence low word
and the flags word, and the old TCP checksum) are skipped, and the
pseudo-header takes protocol 17 from the same operand that gives 6 for TCP.
The checksum rules then differ from TCP in two ways:

* a template checksum of zero (``inner_csum_zero``) is kept, and every
  segment carries zero;
* a computed zero is sent as ``0xFFFF``.

Once the program has closed, the low half of ``seq_new`` takes the finished
UDP checksum from ``tcp_csum``, and the wide patch at ``l4 + 4`` writes the
length and the checksum together. We apply the two rules a cycle after
``tcp_csum`` is written rather than in the program's last stage, where the
zero tests made the worst path of a trial placement. The patch comes at
least two cycles later.

A tunnel send in B may carry a UDP send inside. The outer UDP program then
subtracts an inner pseudo-header with protocol 17. An inner UDP checksum
that is kept at zero needs one more step, because the inner UDP range no
longer sums to minus its pseudo-header. It falls short by the checksum
``c`` that it would have carried, which ``tcp_csum`` still holds, and step
50 subtracts ``c`` as well. For example, if the inner UDP header with a zero
checksum and the payload sum to 0x1234 and the inner pseudo-header sums to
0x4000, then ``c`` is ``~0x5234 = 0xADCB``, and the inner bytes as sent sum to
``-0x4000 - 0xADCB = 0x1234``. For every other send step 50 adds 0xFFFF, a
ones' complement zero.

Nothing in the builder needs a template of 54 bytes or more. The load, the
stream and the staging copy run on ``T``, and a 42-byte template fills six
staging words. Each field read fetches two slot words, and when the template
ends at ``l4 + 8`` the second word of the ``l4 + 4`` read can lie past
``T``. Its bytes are dropped by the extract, as they already are for the TCP
checksum read of a template that ends at ``l4 + 20``.

Memories
--------

============  =====================  ==========================================
Memory        A                      B
============  =====================  ==========================================
slots         512 x 32, one DP16KD   1024 x 32, two DP16KD
staging       2 x 16 x 64 LUT RAM    2 x 32 x 64 LUT RAM
============  =====================  ==========================================

Slot word ``k`` of slot ``s`` is at address ``{s, k}`` and holds template
bytes ``4k`` to ``4k + 3``, byte ``4k + i`` in bits ``8i + 7 .. 8i``. A staging
word holds eight header bytes in the same order. The gather reads staging
word ``w`` of buffer ``b`` at ``stage_rd_addr = {b, w}`` and gets it one cycle
later. In A the buffers are 16 words, and address bit 4 is ignored. Staging
stays in LUT RAM because a 64-bit read port takes two EBRs, which would exceed
the unit's EBR budget in either variant. Both memories carry ``no_rw_check``,
because no read ever needs a write to the same word in the same cycle.

Ports
-----

======================  =========  ==================================================
Port                    Direction  Use
======================  =========  ==================================================
``job_*``               in         builder jobs from the scheduler, valid and ready
``rd_*``, ``rdr_*``     out, in    template reads through ``port_reader``
``rel_*``               out        one release of each template cell
``gjob_*``              out        gather jobs, valid and ready
``stage_rd_addr/data``  in, out    staging read for the gather, one cycle latency
``stage_free``          in         one pulse per staging buffer the gather is done with
``ev_template_parity``  out        one pulse per template with a parity error
``flush``               in         drop everything, see below
======================  =========  ==================================================

``gjob.stamp`` is the send's stamp request on its first job only, and
``gjob.epoch`` is the send's link epoch. The builder passes both through
for every job, release-only ones too, because a stamped send whose first
frame never leaves still gets a stamp packet from the gather (Transmit
gather, Transmit stamps).

Errors and flush
----------------

A template with a parity error fails its send. The template cell is still
released exactly once, and every job of the send, including the one that
loaded it, goes to the gather as release-only with status 1, so the gather
still walks and releases the payload cells. The slot's failed flag is cleared
by the next load of the slot.

A job whose send status is nonzero (an invalid descriptor, a disabled
queue or a descriptor that found no free cell) is passed straight through as
release-only with that status. It reads no slot and takes no staging buffer,
and since it names no cell the gather releases nothing for it.

A job whose segment has bit 16 of its send offset set closes a send that
ingest cut off at a credit overrun. It goes to the gather as release-only
with status 5, so the gather frees the cells that the segment names and the
send completes with the frames sent before it.

``flush`` returns both stages to idle, drops the output job and any pending
release, frees both staging buffers and clears the failed flags. Template
reads that were already accepted still come back, so the builder issues no
new read and drops every response until they have all returned. ``job_ready``
is low during ``flush`` and ``rst``.

Results
-------

Synthesized alone with ``synth_ecp5 -nowidelut`` and placed with
``nextpnr-ecp5 --85k --package CABGA381 --out-of-context --freq 125``, 125 MHz
being a third above ``core_clk``. The columns before UDP segmentation were
measured again for this table, with the same tools and seeds as the columns
with it:

=======================  ==============  ==============  ==============  ==============  ================
Figure                   A before        A with UDP      B before        B with UDP      Budget (A, B)
=======================  ==============  ==============  ==============  ==============  ================
LUT4 (Yosys)             1,376           1,434           1,821           1,942
TRELLIS_COMB (nextpnr)   2,206           2,252           2,903           3,014           2,800, 4,000
TRELLIS_FF               1,525           1,541           1,722           1,742
LUT RAM (DPR16X4)        32              32              64              64
DP16KD                   1               1               2               2               2, 3
Fmax, seeds 1 to 6       128.8 to 139.5  135.6 to 145.6  125.9 to 135.1  126.2 to 138.8  125 MHz
=======================  ==============  ==============  ==============  ==============  ================

UDP segmentation may grow each builder by a tenth. A grew by 4.2% in Yosys
LUT4 cells and 2.1% in TRELLIS_COMB, and B by 6.6% and 3.8%. Most of it is
the UDP values multiplexed into ``seq_new``, the jumps over the TCP steps and
fields, and in B the extra outer UDP step. To keep the clock, the field reads
now register their base and delta a cycle before the offset adder, and the
stream registers its last-word test a cycle before the pair sums. Both were
among the worst paths before the change, and each adds one cycle to a job.

With plain frame sends and the stamp and epoch bits passed on (seed 1 only,
same command), A has 1,437 LUT4, 2,255 TRELLIS_COMB, 1,550 flip-flops and
133.9 MHz, and B 1,948 LUT4, 3,020 TRELLIS_COMB, 1,751 flip-flops and
134.5 MHz, against 2,252 and 3,014 TRELLIS_COMB with UDP, so the plain path
costs 3 and 6 LUT sites and no EBR. Its worst paths were not read.

TRELLIS_COMB counts every LUT site, including carry cells and LUT RAM, so we
compare it with the budget. The out-of-context runs do not time paths through
the unit's ports. The one to watch at the top level is ``stage_rd_addr``,
which the gather drives combinationally into the staging read.

Verification
------------

``tb/unit/builder`` runs the builder alone against a behavioural cell store
(four-slot rotation, fixed latency, byte parity, unwritten bytes read back as
noise with bad parity) and a C++ model of the segment rules. The model builds
each frame the plain way and checks it against the project's reference model.
The testbench reads every staged header back, compares it byte for byte,
reads it again just before it frees the buffer, and checks each gather job,
the single release of each template cell and the parity events.

=====================  ===================================================================
Phase                  What it covers
=====================  ===================================================================
fixed layouts          54-byte to longest templates, odd ``l3``, ``l4``, ``ol4`` and ``T``, odd segment sizes, tunnel and plain sends in B
random layouts         24 sends on ten queues, random legal offsets, stalls on every handshake
template parity        flipped template bytes, release-only jobs with status 1, one release per template cell
invalid sends          status 3, 4 and 5 passed through
UDP layouts            42-byte and longest templates, odd ``T - l4``, a zero UDP field, a computed zero sent as ``0xFFFF``, TCP sends after UDP ones on the same queues, tunnels with inner UDP in B
random UDP layouts     24 sends, UDP and TCP mixed on ten queues
outer UDP zero (B)     a zero UDP field left zero, a computed zero sent as ``0xFFFF``
plain frames           templates of 14 bytes to the slot size left byte for byte as given, segmented sends reusing their slots, a stamped segmented send, a plain send with a template parity error and a stamped status 5 send; the stamp bit only on first jobs, and the epoch on every job
rate                   24 back-to-back 256-byte segments behind the longest template, at most 230 cycles apart
=====================  ===================================================================

Run it with ``make -C tb/unit/builder BUILD=<dir> lint test`` and the timing
with ``make -C tb/unit/builder BUILD=<dir> synth``. Both variants passed on
seeds 1 to 8 (``SEED=<n>``), and with a status 5 send among the invalid
sends both pass on seeds 1 to 3 on 817639b with this change. A planted
fault in the payload swap and another in the UDP zero rule each made the
testbench fail. Flush is exercised with the
gather in ``tb/unit/gather``.

With UDP segmentation both variants pass on seeds 1 to 4. Simulation checks
in the RTL compare ``inner_csum_zero`` and both halves of ``seq_new`` with
the values they stand for while a UDP send is in MATH and PATCH. Each check
fired once on a copy of the builder with its register changed by hand.

With plain frames both variants pass on seed 1. The C++ model gives a plain
frame as the template followed by the payload and does not ask the
reference model for it. The gather's planted fault that stamps every frame
of a send is caught in the gather testbench, not here.
