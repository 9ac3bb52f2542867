Interface
=========

The card has three external interfaces: the host link on the left edge, four
RGMII ports on the top edge with one shared MDIO bus, and the 25 MHz reference
clock. Everything the host sees of the card goes through the link: sends,
register access, completions and received frames. This document gives every
format and rule needed to build the host's side of the link or to verify the
card from its pins.

Conventions
-----------

A link word is 32 bits. Byte ``k`` of a packet's payload is bits
``[8(k%4)+7 : 8(k%4)]`` of payload word ``k/4``, so bytes are little-endian
within a word. Ethernet bytes keep their wire order: byte 0 of a template is
the first byte of the destination address. Multi-byte header fields inside
templates and frames are big-endian, as on the wire.

Counts that cross the link (sequence numbers, acknowledgements and credit
limits) are absolute running counts that wrap. A sequence number or credit
limit ``a`` is ahead of ``b`` when ``(a - b) mod 2^n`` lies in
``1 .. 2^(n-1) - 1``. An acknowledgement is checked against the
transmitter's window instead (see Acknowledgement and replay).

Host link physical layer
------------------------

Each direction has eight LVDS data lanes and one forwarded clock lane. The
clock lane carries a 300 MHz clock, and data is sent on both edges, so a lane
runs at 600 Mb/s. The clock is center aligned: its edges sit in the middle of
the data eye (the clock lane is shifted by 90 degrees from the data lanes).

Lane ``l`` (0 to 7) carries bits ``[4l+3 : 4l]`` of each link word, bit ``4l``
first. A word therefore takes four bit times (6.67 ns), and one word moves per
150 MHz cycle on each side.

==========================  =========  =============================
Signal                      Direction  Use
==========================  =========  =============================
``link_rx_clk_p/n``         in         forwarded clock, host to card
``link_rx_data_p/n[7:0]``   in         data lanes, host to card
``link_tx_clk_p/n``         out        forwarded clock, card to host
``link_tx_data_p/n[7:0]``   out        data lanes, card to host
==========================  =========  =============================

The card aligns each receive lane on its own (per-lane input delay, eye search
and word alignment) and deskews the lanes against each other by up to three
words. The host must send within that skew.

Training
--------

A training block is 16 words. Each lane sends the same nibble sequence, except
for the lane number:

=======  ==============  =====================================================
Word     Nibble of lane  Meaning
=======  ==============  =====================================================
0 - 7    ``0x5``         eye pattern (1, 0, 1, 0 on the wire)
8        ``0x1``         word marker
9        ``0x0``         marker end
10       ``l``           lane number
11       flags           bit 0 state reset, bit 1 aligned, bit 2 ready
12 - 15  ``0x5``         eye pattern
=======  ==============  =====================================================

Seen as link words, a block is eight words of ``0x55555555``, then
``0x11111111``, ``0x00000000``, ``0x76543210``, the flags nibble repeated in
every lane, and four words of ``0x55555555``.

The flags are:

* **state reset**: the sender's state was reset since its last link-up. The
  card sets it after a core reset, and the host must then reload every
  register before it resumes sending. The host sets it after its own reboot.
* **aligned**: the sender has aligned all of its receive lanes to the peer's
  training since it last lost lock. It is clear while the peer's forwarded
  clock is missing.
* **ready**: the sender can take traffic. The card clears it until the flush
  after a loss of lock has returned all 512 cells and every frame that was
  already in a transmit FIFO with a transmit stamp request has left the
  card, which takes at most about 70 us more.

Each end sends training blocks until it is aligned, has sent a whole block
with aligned and ready set, and has seen a whole block from the peer with both
set. It then finishes the block it is sending, sends at least 75 idle words
(``0x00000000``) and then its first control packet. An end may send data
packets only after it has received the peer's first control packet, which
carries the initial credits.

Sequence numbers restart at zero, and every credit and acknowledgement count
restarts at its initial value, at each link-up.

Packets
-------

Between packets the sender sends idle words. Every packet is one header word,
zero to 72 payload words and one CRC word. The header's type field is 8 or
greater, so a header never equals an idle word or a training word.

==========  ======  ==========================================================
Bits        Field   Meaning
==========  ======  ==========================================================
``31:28``   type    packet type, table below
``27:20``   seq     sequence number (zero in control packets)
``19:13``   words   payload words, 0 to 72
``12:8``    queue   transmit queue, or receive queue for a received frame
``7``       last    last packet of a received frame
``6``       first   first packet of a received frame
``5:2``     --      zero
``1:0``     pad     unused bytes in the last payload word
==========  ======  ==========================================================

The CRC word is the CRC-32 of IEEE 802.3 (reflected, initial value
``0xFFFFFFFF``, final inversion) over the bytes of the header and payload
words, each word taken least significant byte first.

=====  ===============  ==============  =========  ==============================
Type   Host to card     Card to host    Sequenced  Credit
=====  ===============  ==============  =========  ==============================
0x8    register write   read response   yes        one register slot (host to card)
0x9    register read    completion      yes        one register slot (host to card)
0xA    send descriptor  received frame  yes        a ring entry and one cell of the queue's port (descriptor), one host buffer (frame)
0xB    send payload     transmit stamp  yes        one cell of the queue's port (payload), none (stamp)
0xC    control          control         no         none
=====  ===============  ==============  =========  ==============================

Read responses, completions and transmit stamps need no credit, because the
host always accepts them.

Framing recovery
----------------

A receiver that finds a CRC error can no longer trust the length of what it
is reading. It discards every word until it has seen a run of at least 75
idle words, and takes the next non-idle word as a header. A packet is at most
74 words and its header is never idle, so a run of 75 idle words cannot lie
inside a packet, and whatever ends such a run is a header. Every transmitter
sends a run of at least 75 idle words before each replay, before its first
control packet after training, and before every control packet while its own
receiver is in framing recovery. The last rule keeps two ends whose receivers
are both in recovery from waiting on each other for good.

A non-idle word that is due as a header and is not one (its type, word count
or reserved bits are wrong) is a CRC error, counted in LINK_CRC_ERRORS and
toward the eight in a row that drop lock, unless the receiver is in framing
recovery. A bad header as the first word after the idle run only restarts the
search. A peer's training restart met in step therefore counts one.

A receiver drops lock after eight CRC errors in a row with no good packet
between them. A run of 75 words that follow the training sequence in order
means the peer has restarted training, and the receiver then drops lock too.

A receiver that is aligned also drops lock after 14,336 to 16,384 words (96
to 109 us at 600 Mb/s a lane) in which it has seen neither a packet with a
good CRC nor a run of 75 training words. A peer that restarts training at
another bit phase looks like neither, and since its training has no idle run
the receiver would otherwise stay in recovery for good. The peer's control
packets, at least one every 8 us, keep a working link well clear of the
limit.

Acknowledgement and replay
--------------------------

Each direction numbers its data packets with an 8-bit sequence number. The
receiver keeps the next expected number ``E``:

* a packet with a good CRC and sequence ``E`` is delivered and ``E``
  advances;
* a packet with a good CRC and a sequence 1 to 128 behind ``E`` is a
  duplicate and is dropped;
* any other data packet with a good CRC is dropped, and the receiver asks for
  a replay;
* a CRC error drops the packet, asks for a replay and starts framing
  recovery.

A control packet carries ``E`` as a cumulative acknowledgement, with a
replay request bit. The receiver sets the request bit after a CRC error or a
packet that is ahead of ``E``, and clears it only when it delivers packet
``E``. Every control packet carries the bit as it stands.

The transmitter keeps every unacknowledged data packet in its replay buffer
(8 KB on the card) and never has more than 128 outstanding. It keeps the
oldest unacknowledged sequence ``acked`` and the next new sequence ``next``.

* An acknowledgement ``A`` is valid when ``(A - acked) mod 256`` is at most
  ``(next - acked) mod 256``. A valid one frees every packet before ``A``. An
  invalid one cannot occur between two ends that follow these rules, and the
  whole control packet is ignored.
* A replay sends at least 75 idle words and then every outstanding packet
  from ``acked`` in order. An acknowledgement that arrives during a replay
  moves the replay on past the packets it frees, so a freed packet is never
  resent.
* A set request bit starts a replay unless a replay that began at the
  current ``acked`` is under way. With nothing outstanding the replay is only
  the idle run, which ends the peer's framing recovery.
* The replay timer runs while packets are outstanding and no replay is under
  way. It restarts whenever ``acked`` advances and whenever a replay ends.
  After 32 us it starts a replay from ``acked``.
* New data packets wait while a replay is under way. Replayed packets are not
  charged to any credit again.

Each end sends a control packet at least every 8 us, idle or not, and as
soon as it can after delivering data packets or setting the request bit. A
lost or corrupted control packet therefore costs only latency.

Acknowledgements are coalesced, so that a busy link spends at most one
control packet per data packet:

* while a data packet is waiting to be sent, at most one control packet goes
  before it, and the card sends one then only once four data packets have
  gone since its last control packet;
* two control packets with no data packet between them are separated by at
  least one idle word (or by an idle run where framing recovery needs one).

The card's acknowledgements and limits can therefore reach the host up to
four card data packets late, at most 268 link words (1.8 us) with 64-word
frame packets. An end with nothing else to send may send control packets as
often as these rules allow. The second rule can be checked at the pins, while the first
needs the transmitter's queue state. The rules were checked in the link model (see Protocol models, Link
protocol), which also gives a directed test for each fault it found.

Control packet
--------------

A control packet has four payload words in both directions.

=====  ========================================  ==============================
Word   Card to host                              Host to card
=====  ========================================  ==============================
0      ``[7:0]`` next expected sequence,          same
       ``[8]`` replay request
1      ``[15:0]`` register slot limit             ``[15:0]`` receive buffer limit
2      ``[15:0]`` port 0 cell limit,              zero
       ``[31:16]`` port 1 cell limit
3      ``[15:0]`` port 2 cell limit,              zero
       ``[31:16]`` port 3 cell limit
=====  ========================================  ==============================

Credits
-------

Every limit is a 16-bit running count of units granted since link-up. The
sender keeps its own running count of units used and may send while its count
is behind the limit. A limit must never be granted more than 32,767 units
ahead of the peer's use, or the peer would read it as behind.

==================  ==============  ===========================================
Credit              Initial limit   Used by
==================  ==============  ===========================================
register slots      8               each register write or read request
cells of port p     128             each descriptor and each payload packet of a queue mapped to port p
ring entries        4 per queue     each descriptor, returned by its completion
host buffers        set by host     each received-frame packet
==================  ==============  ===========================================

Ring entries have no limit field. The host counts its outstanding
descriptors per queue and returns an entry when it receives the send's
completion, which is a sequenced packet and is never lost.

Sends
-----

A send is one descriptor packet followed by the payload packets of the same
queue. Every payload packet carries exactly 256 bytes (64 words) except the
last one of a send, which carries the rest. The host must not start the next
descriptor of a queue before the last payload packet of the previous send, but
packets of different queues may interleave freely.

The descriptor packet has four descriptor words and then the template, so it
has ``4 + ceil(template_len / 4)`` payload words, with ``pad`` giving the
unused bytes of the last word.

=====  ==========  ===========================================================
Word   Bits        Field
=====  ==========  ===========================================================
0      ``16:0``    payload length in bytes, 1 to 65,536
1      ``10:0``    segment size in bytes, 256 to 1,460
1      ``24:16``   template length in bytes
2      ``7:0``     L3 offset: the IPv4 header of the segmented TCP or UDP
2      ``15:8``    L4 offset: its TCP or UDP header
2      ``23:16``   outer L3 offset (tunnel only)
2      ``31:24``   outer L4 offset, the UDP header (tunnel only)
3      ``15:0``    cookie, returned in the completion
3      ``16``      tunnel
3      ``17``      UDP: the segmented header at the L4 offset is UDP, not TCP
3      ``18``      plain frame: template and payload leave as one frame, unchanged
3      ``19``      stamp: the send's first frame is time stamped
=====  ==========  ===========================================================

Unused bits are zero. A descriptor without bit 18 is invalid, and its send
completes with status 3 and no frame, unless all of these hold:

* the payload and segment sizes are within the ranges above;
* the template is 54 bytes or longer (42 bytes or longer for a UDP send)
  and at most 128 bytes (variant A) or 256 bytes (variant B);
* the template plus one segment is at most 1,518 bytes;
* ``l3_offset + 20 <= l4_offset``, and ``l4_offset + 20 <= template_len``
  (``l4_offset + 8 <= template_len`` for a UDP send);
* for a tunnel, the image is variant B,
  ``outer_l3_offset + 20 <= outer_l4_offset`` and
  ``outer_l4_offset + 8 <= l3_offset``.

A valid descriptor for a disabled queue completes with status 4. The payload
packets of an invalid or refused send are read and dropped, and their cells
are credited back at once.

A UDP send (bit 17) is cut the same way, and each segment is a UDP datagram
of its own with its length and checksum patched; a tunnel send may carry a
UDP send inside it. The segmentation rules, which fields change per segment
and how, are in the specification under Segment rules.

Plain frames
~~~~~~~~~~~~

A plain frame send (bit 18) is one frame made of the template followed by
the payload, exactly as the host gave them. No byte is changed, no offset is
read and the segment size is ignored, so it carries any frame: ARP, ICMP,
IPv6, LLDP or an IEEE 802.1AS message. The MAC adds zero padding up to 60
bytes and the FCS, as for every frame. A plain frame send is invalid (status
3, no frame) unless all of these hold:

* the template is 14 bytes or longer and at most 128 bytes (variant A) or
  256 bytes (variant B);
* the payload is 1 byte or longer, and the template plus the payload is at
  most 1,518 bytes;
* bits 16 and 17 are clear.

Every send has at least one payload packet, so a frame shorter than the
template limit is split anywhere between template and payload (an ARP frame
of 42 bytes as a 14-byte template and a 28-byte payload, for example). A
plain frame send completes like any other send, with a frame count of 0 or 1.

Transmit stamps
~~~~~~~~~~~~~~~

A send with bit 19 set asks for a transmit stamp of its first frame, which
is the card's clock when the first bit after that frame's start delimiter
left the card's TXD pins, plus TX_LATENCY of the port (Hardware clock). Any
send can ask, plain frame or segmented. The completion is unchanged, and the
stamp comes back in a transmit stamp packet of its own (type 0xB, four
payload words, sequenced, no credit), usually some microseconds after the
completion, because the completion is sent when the frame enters the port's
transmit FIFO.

=====  ===========  =================================================
Word   Bits         Field
=====  ===========  =================================================
0      ``15:0``     cookie of the descriptor
0      ``20:16``    queue
0      ``23:22``    port
0      ``27:24``    stamp status, table below
1      ``29:0``     nanoseconds
2      ``31:0``     seconds, bits 31:0
3      ``15:0``     seconds, bits 47:32
=====  ===========  =================================================

======  ================================================================
Status  Meaning
======  ================================================================
0       stamp taken, words 1 to 3 hold it
1       the first frame never left (its completion has status 1, 2, 5 or
        6 for it), words 1 to 3 are zero
======  ================================================================

Every stamped send whose completion has status 0, 1, 2, 5 or 6 gives exactly
one stamp packet. A send that completes with status 3 or 4 gives none. The
header's queue field holds the queue. The host pairs a stamp with its send
by queue and cookie. Stamp packets come in no set order, among themselves or
against completions, and a stamp packet may arrive before or after its
send's completion.

A loss of lock loses every transmit stamp that has not reached the host,
whether or not its send's completion has. A send completes when its last
frame enters the transmit FIFO, so a stamped frame can still be waiting
there, behind others, when lock is lost. It leaves after the loss, and its
stamp is dropped. No stamp from before a loss of lock is sent after it, so
at a loss of lock the host gives up every stamp it is still waiting for.

Completions
-----------

Each send ends with one completion packet (type 0x9, two payload words).
Completions of one queue come in send order.

=====  ===========  ==========================
Word   Bits         Field
=====  ===========  ==========================
0      ``15:0``     cookie of the descriptor
0      ``20:16``    queue
0      ``27:24``    status
1      ``8:0``      frames sent for this send
=====  ===========  ==========================

======  ================================================================
Status  Meaning
======  ================================================================
0       every segment sent
1       parity error in the template cell, no frame of the send was sent
2       parity error in a payload cell, frames from that segment on dropped
3       invalid descriptor
4       queue disabled
5       credit overrun, the descriptor or a payload packet of the send found no free cell
6       port held down: the send's frames were discarded at a port that is not at 1000 Mb/s
======  ================================================================

The frame count is the number of frames of the send that went out, also
for status 2 and 5. A send ends with status 5 when one of its payload
packets arrives while the cell store has no free cell, which only a host
that has exceeded its cell credit can cause. That packet is dropped and
counted in DROPPED_PACKETS with ERROR bit 3, the cells the send still holds
are freed, and its completion follows the frames already sent. The segment
in progress is never sent. When the refused packet would have begun a new
segment, the send's last complete segment is dropped too if it has not
left yet. The rest of
its payload packets are dropped and credited back as they arrive, and the
queue takes its next descriptor as usual. Other queues are not affected,
except that any packet that arrives while the store is empty is dropped the
same way. A descriptor that finds no free cell for its template is refused
the same way: it is counted in DROPPED_PACKETS with ERROR bit 3, the cells
it already holds are freed, its send completes with status 5 and a frame
count of zero in its queue's completion order, its payload packets are
dropped and credited back as they arrive, and the queue takes its next
descriptor as usual. No other queue is affected.

A loss of lock drops every send in flight without a completion. After the
link comes up again the host must treat every send without a completion as
dropped, and its ring entries and cell credits restart.

Register access
---------------

Registers are 32 bits wide at 16-bit word addresses.

==============  =====  ======================================================
Packet          Words  Layout
==============  =====  ======================================================
write (0x8)     2      word 0 ``[15:0]`` address, word 1 data
read (0x9)      1      word 0 ``[15:0]`` address, ``[31:16]`` tag
response (0x8)  2      word 0 ``[15:0]`` address, ``[31:16]`` tag, word 1 data
==============  =====  ======================================================

Register requests are executed in link order, and each one in order with the
sends around it: a write takes effect before the next packet from the link is
looked at. Read responses come in the order of the reads. A read of an
undefined address returns zero. A write to a read-only or undefined address
is ignored.

Register map
------------

=============  ======================  ======  ===========  =======================
Address        Name                    Access  Reset        Fields
=============  ======================  ======  ===========  =======================
0x000          ID                      RO      see fields   ``0x414E5741`` (A), ``0x414E5742`` (B)
0x001          VERSION                 RO      0x00010002   major ``[31:16]``, minor ``[15:0]``; minor 1 and later segment UDP, minor 2 and later have the hardware clock, time stamps and plain frame sends
0x002          STATUS                  RO      --           ``[0]`` link up, ``[1]`` flushing, ``[25:16]`` free cells
0x003          SCRATCH                 RW      0            any value
0x004          INJECT                  RW, SC  0            ``[0]`` payload parity, ``[1]`` template parity
0x005          ERROR                   W1C     0            ``[0]`` refused queue write, ``[1]`` release of a free cell, ``[2]`` descriptor over ring, ``[3]`` credit overrun, ``[4]`` MDIO command while busy
0x006          MDIO_COMMAND            RW      0            ``[15:0]`` write data, ``[20:16]`` PHY register, ``[25:21]`` PHY address, ``[26]`` read
0x007          MDIO_STATUS             RO      0            ``[0]`` busy, ``[31:16]`` data of the last read
0x008          BUILD_ID                RO      see fields   the first 32 bits of the commit the image was built from
0x010 + p      PORT_STATUS[p]          RO      0            ``[0]`` RXC running, ``[1]`` in-band link, ``[3:2]`` in-band speed, ``[4]`` in-band full duplex, ``[5]`` held down (not 1000 Mb/s)
0x020 + q      QUEUE_CONFIG[q]         RW      0            ``[0]`` enable, ``[5:4]`` port
0x040 + q      QUEUE_STATUS[q]         RO      0            ``[2:0]`` sends outstanding
0x100          TEMPLATE_PARITY         RO      0            counter
0x101          PAYLOAD_PARITY          RO      0            counter
0x102          INVALID_DESCRIPTORS     RO      0            counter, status 3 and 4
0x103          REFUSED_WRITES          RO      0            counter
0x104          RELEASE_ERRORS          RO      0            counter
0x105          LINK_CRC_ERRORS         RO      0            counter, link packets with a bad CRC or header (Framing recovery)
0x106          LINK_REPLAYS            RO      0            counter
0x107          LOCK_LOSSES             RO      0            counter
0x108          SENDS_COMPLETED         RO      0            counter
0x109          DROPPED_PACKETS         RO      0            counter, packets over ring or credit
0x110 + p      TX_FRAMES[p]            RO      0            counter
0x114 + p      TX_BYTES[p]             RO      0            counter, frame bytes with padding and FCS
0x118 + p      TX_DOWN_DROPS[p]        RO      0            counter, frames discarded while the port is held down
0x120 + p      RX_FRAMES[p]            RO      0            counter, frames kept
0x124 + p      RX_BYTES[p]             RO      0            counter, bytes of kept frames with FCS
0x128 + p      RX_FCS_ERRORS[p]        RO      0            counter
0x12C + p      RX_RUNTS[p]             RO      0            counter
0x130 + p      RX_OVERSIZE[p]          RO      0            counter
0x134 + p      RX_CODE_ERRORS[p]       RO      0            counter, frames with RX_ER
0x138 + p      RX_FULL_DROPS[p]        RO      0            counter
0x13C + p      RX_LINK_DROPS[p]        RO      0            counter
0x140 + p      RX_CLOCK_DROPS[p]       RO      0            counter, frames cut by a loss of RXC
0x144 + p      RX_IPV4_ERRORS[p]       RO      0            counter, kept frames with a bad IPv4 header checksum
0x148 + p      RX_L4_ERRORS[p]         RO      0            counter, kept frames with a bad TCP or UDP checksum
0x14C + p      RX_FALSE_CARRIER[p]     RO      0            counter
0x150 + p      SPEED_FAULTS[p]         RO      0            counter, times the port was held down
0x180          TIME_CONTROL            RW      0            ``[0]`` receive stamps on (three-word record)
0x181          TIME_COMMAND            W       --           ``[0]`` set the time from TIME_SET, ``[1]`` step the time by TIME_STEP
0x182          TIME_FRACTION           RO      0            captured time, fraction of a nanosecond in units of 2^-32 ns
0x183          TIME_NANOSECONDS        RO      0            ``[29:0]`` captured time, nanoseconds; a read captures the whole time
0x184          TIME_SECONDS_LOW        RO      0            captured time, seconds ``[31:0]``
0x185          TIME_SECONDS_HIGH       RO      0            ``[15:0]`` captured time, seconds ``[47:32]``
0x186          TIME_SET_NANOSECONDS    RW      0            ``[29:0]`` nanoseconds for a set, below 10^9
0x187          TIME_SET_SECONDS_LOW    RW      0            seconds ``[31:0]`` for a set
0x188          TIME_SET_SECONDS_HIGH   RW      0            ``[15:0]`` seconds ``[47:32]`` for a set
0x189          TIME_STEP               RW      0            signed nanoseconds of a step, -999,999,999 to 999,999,999
0x18A          TIME_INCREMENT          RW      0x80000000   nanoseconds added each 8 ns period, ``[31:28]`` whole, ``[27:0]`` fraction in units of 2^-28 ns
0x190 + p      RX_LATENCY[p]           RW      0            ``[15:0]`` PHY receive latency of port p in nanoseconds
0x194 + p      TX_LATENCY[p]           RW      0            ``[15:0]`` PHY transmit latency of port p in nanoseconds
0x300 + i      RSS_KEY[i], i < 10      RW      0            key bytes ``4i .. 4i+3``, byte ``4i`` in ``[31:24]``
0x380 + i      INDIRECTION[i]          RW      0            ``[4:0]`` receive queue, i < 128
=============  ======================  ======  ===========  =======================

Counters are 32 bits, wrap, and are cleared only by a core reset. SC means
self-clearing: an INJECT bit clears when the injected error has been written.

Queue configuration
~~~~~~~~~~~~~~~~~~~

A queue is mapped to one port. A write to QUEUE_CONFIG is refused, leaving
the register as it was, counting REFUSED_WRITES and setting ERROR bit 0, when:

* it changes the port of a queue that is enabled or has a send outstanding;
* it enables a queue on a port that already has 16 queues that are enabled
  or have sends outstanding (in the same write as a port change, the new
  port counts). A disabled queue keeps its place until its last send
  completes, because its open send still holds a template slot and cells.

Disabling a queue that has sends outstanding is allowed. Those sends finish
and complete normally, and a valid descriptor that arrives after the disable
completes with status 4.

Parity injection
~~~~~~~~~~~~~~~~

Writing INJECT bit 0 flips the parity of byte lane 0 in the next payload word
written to the cell store, and bit 1 does the same for the next template word.
The bit clears when the flipped word is written. The send that owns the word
then completes with status 1 or 2.

Hardware clock
~~~~~~~~~~~~~~

The card keeps a clock of 48-bit seconds, 30-bit nanoseconds and a 32-bit
fraction of a nanosecond, which every time stamp reads. It runs on the
125 MHz transmit clock and adds TIME_INCREMENT to the time every 8 ns, with
the nanoseconds wrapping at 10^9 into the seconds. The reset value of
TIME_INCREMENT is exactly 8 ns. The host trims the clock's rate by writing
another increment, for example 0x8020C49C for +1,000 ppm (8.008 ns) and
0x7FDF3B64 for -1,000 ppm (7.992 ns). A new increment is used from a cycle
within 0.5 us of the write.

A read of TIME_NANOSECONDS captures the whole time (seconds, nanoseconds and
fraction) in one cycle and returns its nanoseconds. Reads of TIME_FRACTION,
TIME_SECONDS_LOW and TIME_SECONDS_HIGH return the captured parts until the
next read of TIME_NANOSECONDS, so the host reads TIME_NANOSECONDS first. The
read's response waits for the capture, at most 0.5 us.

A write of TIME_COMMAND bit 0 sets the time to TIME_SET_SECONDS_HIGH,
TIME_SET_SECONDS_LOW and TIME_SET_NANOSECONDS with a fraction of zero. A write
of bit 1 adds TIME_STEP to the time, with carry or borrow across the second.
A write with both bits set or with TIME_SET_NANOSECONDS of 10^9 or more, or a
step outside its range, is ignored. Either command is applied on one cycle of
the clock, its landing cycle: the time shown in that cycle is the new time,
and the time in the cycle before it is the old time plus one increment. The
landing cycle comes after the write packet has arrived at the card and
before the card's response to any register read that follows the write on
the link, and at most 0.5 us after the write was executed. A stamp whose time
stamp point falls within 16 ns of the landing cycle may carry a time of
either the old or the new clock.

Only a core reset (power-up or the core PLL losing lock) clears the clock. It
keeps running through losses of link lock and host reboots.

Time stamps
~~~~~~~~~~~

Stamps are taken at the message time stamp point of IEEE 1588, the first bit
after the start frame delimiter, at the card's RGMII pins, and refer to the
wire on the far side of the PHY:

* a receive stamp is the clock at the pins minus RX_LATENCY[p], with borrow
  across the second;
* a transmit stamp is the clock at the pins plus TX_LATENCY[p], with carry
  across the second.

A PHY with a receive latency of 250 ns is programmed as RX_LATENCY = 250.
Each stamp's error bound against the true pin time, and what it assumes, is
given in the specification under Time stamps. RX_LATENCY and TX_LATENCY are
used from a cycle within 0.5 us of the write, and a stamp taken in that time
may use the old or the new value.

Requests that meet
------------------

=============================================  ================================
Case                                           Outcome
=============================================  ================================
register write and a send on the same queue     link order decides: a descriptor after an enabling write sees the queue enabled
queue remap while the queue has sends          refused, see Queue configuration
two releases of one cell in one cycle          both counted, in port order 0 to 3
release of a cell whose count is zero          ignored, counted in RELEASE_ERRORS, ERROR bit 1
register read when lock is lost                 the request or its response is lost with the link; the host reads again after link-up
register write during retraining               impossible, the link carries nothing while training
INJECT written while an injection is pending    the bits are ORed
counter read while it counts                   the value before or after the event, either is correct
RSS_KEY written while frames wait              a frame is hashed with the key as it stands when the frame reaches the head of its port's buffer
INDIRECTION written while frames wait          a frame's queue is read when its first packet is formed
a frame that starts after such a write         hashed and steered with the new values, if it starts at the port after the host has the response to a read sent after the write
MDIO_COMMAND written while busy                ignored, ERROR bit 4 set
TIME_COMMAND and a stamp in the landing cycle   the stamp carries the old or the new time (Hardware clock)
TIME_CONTROL written while frames wait         a frame's record size follows TIME_CONTROL as it stands when the frame's first packet is formed
reads of the captured time and a new capture   the parts read belong to the capture of the latest read of TIME_NANOSECONDS before them on the link
=============================================  ================================

Received frames
---------------

A frame received on a port goes to the host as one or more received-frame
packets (type 0xA) of the frame's receive queue, each using one host buffer
credit. The first packet has ``first`` set and the last has ``last`` set. The
first packet's payload starts with the record, two words while
TIME_CONTROL bit 0 is clear and three while it is set, and the frame bytes
(without FCS) follow it and continue in later packets. Every packet except
the last carries 64 payload words.

=====  ==========  ============================================================
Word   Bits        Field
=====  ==========  ============================================================
0      ``10:0``    frame length in bytes, without FCS
0      ``13:12``   port
0      ``16``      VLAN tag present
0      ``17``      IPv4
0      ``18``      IPv4 header checksum good (clear without IPv4)
0      ``19``      TCP
0      ``20``      UDP
0      ``21``      TCP or UDP checksum good (clear without TCP or UDP, and a UDP checksum of zero counts as good)
0      ``22``      fragment (no L4 check, two-tuple hash)
0      ``23``      hash valid
0      ``24``      receive stamp valid (three-word record only)
1      ``31:0``    Toeplitz hash
2      ``29:0``    receive stamp, nanoseconds (three-word record only)
2      ``31:30``   receive stamp, seconds bits 1:0 (three-word record only)
=====  ==========  ============================================================

Every received frame is stamped (Time stamps), and the three-word record
carries the stamp. Bit 24 is clear, and word 2 is zero, when the card could
not tie a stamp to the frame, which happens only when a fragment or runt
came a few cycles before it, or when RXC stopped or the port was held down
while the stamp was taken. The host extends the stamp from a reading of the
clock's seconds ``s`` taken within one second of the stamp, before or after
it: the stamp's seconds are the one value in ``s - 2`` to ``s + 1`` whose two
low bits equal word 2 ``[31:30]``. With bit 0 of TIME_CONTROL clear the
record is the two words of version 1.1, which a driver of that version
reads unchanged.

The parser follows at most one VLAN tag (0x8100) to an IPv4 header. For TCP
and UDP in an unfragmented IPv4 packet the hash covers the source address,
destination address, source port and destination port, in that order and in
wire byte order. For any other IPv4 packet it covers the two addresses. The
key is the 40 bytes of RSS_KEY. The queue is ``INDIRECTION[hash % 128]``. A
frame without IPv4 has no hash and goes to queue 0. Frames with a bad FCS or
shorter than 64 bytes with FCS are dropped and counted.

Receive counters
~~~~~~~~~~~~~~~~

Every frame that a port sees is counted exactly once, in the first of these
that applies. A frame is the bytes from the start delimiter to the fall of
RX_DV. A burst of RX_DV without a start delimiter after its preamble is
ignored and not counted.

===================  ===============================================================
Counter              Counts
===================  ===============================================================
RX_CODE_ERRORS       a frame with RX_ER asserted in any byte
RX_RUNTS             a frame of fewer than 64 bytes with its FCS
RX_FCS_ERRORS        a frame with a bad FCS
RX_OVERSIZE          a frame longer than 1,518 bytes without FCS (1,522 with a VLAN tag)
RX_LINK_DROPS        a good frame whose start delimiter arrived while the link was down.
                     The link is up from the card's link-up (its first control packet sent and
                     the host's first control packet received) until lock is lost. A frame whose
                     start delimiter comes within 1 us of either edge may be kept or counted here.
RX_FULL_DROPS        a good frame that found less than a longest frame's room in the buffer
RX_FRAMES            a good frame kept in the buffer (RX_BYTES adds its length with FCS)
===================  ===============================================================

A kept frame is counted again in RX_LINK_DROPS if the link goes down before
the card has passed its last packet to the link, wherever in the card the
frame is then (the port's buffer, the steering unit, the forwarder or the
arbiter), and a frame cut off by a loss of RXC is
counted only in RX_CLOCK_DROPS. RX_IPV4_ERRORS and RX_L4_ERRORS count kept
frames whose checksum bits in the record are clear while the IPv4, or the
TCP or UDP, bit is set. RX_FALSE_CARRIER counts each run of false carrier
(RX_DV low, RX_ER high and RXD 0x0E).

Delivery
~~~~~~~~

Frames of one port reach the host in the order they arrived. The card takes
whole frames from the four ports round-robin, and the packets of one frame
are never interleaved with another frame's packets, although completions and
read responses may go between them. A frame starts only when the host buffer
credit covers all of its packets, so while the host grants no buffers the
frames wait in the port's 8 KB buffer, and once that is full new frames are
dropped and counted in RX_FULL_DROPS. Frames still in a buffer when the link
goes down are dropped.

RGMII
-----

Each port has the twelve RGMII signals (TXC, TXD[3:0], TX_CTL, RXC,
RXD[3:0], RX_CTL) at 2.5 V. TXC is sent 90 degrees after the data, so the PHY
needs no internal delay on transmit. The card expects the PHY to delay RXC
on receive (RGMII-ID), so RXC arrives centered in the data eye. Frames go out
with a 7-byte preamble, the start delimiter, at least 60 bytes of data (short
frames padded with zeros), the FCS and an inter-frame gap of at least 12
bytes.

MDIO
----

One MDC and MDIO pair serves all four PHYs with IEEE 802.3 clause 22 frames.
MDC runs at 2.47 MHz only during a transaction and is low otherwise. A write
to MDIO_COMMAND while MDIO_STATUS busy is clear starts one transaction with
the PHY address, register and, for a write, the data that it gives. Busy is
set from that write until the transaction has ended, about 26 us later. At
the end of a read, MDIO_STATUS ``[31:16]`` holds the data that the PHY sent
(0xFFFF if no PHY answered, because the bus is pulled up). The PHY address
of each port is set by the board.

Port speed
~~~~~~~~~~

The card uses gigabit RGMII only, and a PHY should be set to advertise and
accept 1000 Mb/s only. A port whose PHY links at another speed is held down.
It then receives nothing, discards the frames it should send, and sets
PORT_STATUS bit 5. PORT_STATUS bit 0 is about the clock alone, so RXC at 25
or 2.5 MHz is a slow clock, not a lost one, and bit 0 stays set. Bits 4:1
keep showing the PHY's in-band status while the port is held down.

The card watches RXC through a bit that changes every second RXC cycle,
sampled on the 93.75 MHz core clock (10.67 ns a cycle), and counts its
changes over windows of 256 core cycles (2.73 us). A window counts 1.365
changes per MHz of RXC, give or take two: 171 at 125 MHz, 34 at 25 MHz and 3
at 2.5 MHz. The in-band status reports another speed when its link bit is set
and its speed bits are not binary 10 (PORT_STATUS bit 1 set and bits 3:2 not
2).

==========================  ==============================================================
Rule                        Value
==========================  ==============================================================
RXC lost                    no change for 128 core cycles (1.37 us), so RXC below 1.46 MHz
RXC running again           16 changes, each within 96 core cycles of the one before, so
                            RXC of 1.95 MHz or more
window                      256 core cycles, the first one starting when RXC runs again
slow window                 fewer than 128 changes
gigabit window              160 changes or more, and no cycle of the window in which the
                            in-band status reported another speed
held down                   at the end of the second slow window in a row, or at the end
                            of a window in which the in-band status reported another speed
no longer held down         at the end of the fourth gigabit window in a row, or when RXC
                            is lost
restart held down           when RXC runs again, if its 16 changes took more than 32 core
                            cycles or the in-band status reports another speed then
==========================  ==============================================================

A port whose RXC is lost is not held down, so bits 0 and 5 clear together.
A port whose RXC runs again at 25 or 2.5 MHz is held down in the same cycle
that bit 0 is set, and never receives a frame at that speed. A steady RXC
falls into the bands below. No frequency can give both a slow and a gigabit
window, so a steady RXC changes the port's state at most once, and there is
no flicker at 25 MHz, at 2.5 MHz or at the edge of a band. The in-band status
has no such margin, and a port follows a PHY that changes it.

======================  ==================================  ==================================
RXC                     Windows                             Port
======================  ==================================  ==================================
118.7 MHz and above     gigabit                             leaves after four windows
115.7 to 118.7 MHz      gigabit or neither                  may leave, never held down by RXC
95.2 to 115.7 MHz       neither                             keeps its state
92.3 to 95.2 MHz        slow or neither                     may be held down, never leaves
1.95 to 92.3 MHz        slow                                held down, never leaves
======================  ==================================  ==================================

When RXC runs again, the port starts not held down at 90.7 MHz and above and
held down at 82.7 MHz and below, and either way in between. A port that
starts not held down below 92.3 MHz is held down two windows later.

The times below run from the change at the pins to the change of the
detector's output, and a register read sees it a few core cycles later.

=================================================  ==============  ==============================
Change                                             Result          Time
=================================================  ==============  ==============================
RXC from 125 MHz to 25 or 2.5 MHz, without a stop  bit 5 set       3.4 to 6.4 us
in-band status reports another speed               bit 5 set       at most 2.9 us
RXC back to 125 MHz and in-band status at          bit 5 clear     10.7 to 13.7 us
1000 Mb/s, from the later of the two
RXC stops                                          bits 0 and 5    at most 1.45 us
                                                   clear
RXC starts at 125 MHz                              bit 0 set       about 0.3 us
RXC starts at 25 or 2.5 MHz                        bits 0 and 5    1.3 or 12.8 us (16 changes)
                                                   set
=================================================  ==============  ==============================

SPEED_FAULTS counts every time bit 5 is set, also at a restart.

**Receive.** While a port is held down it keeps and counts nothing that it
receives, false carrier included. Frames already in its buffer still go to
the host. A frame whose start delimiter has arrived and whose end has not
when the port is held down is cut and counted once in RX_CLOCK_DROPS. A
frame that ends earlier is counted as usual, and since a PHY at 10 or
100 Mb/s does not send gigabit RGMII, the frames received between the change
of speed and the held-down state (up to 6.4 us) can end in any of the
receive counters. When the port leaves the state, a frame already under way
is ignored and counted nowhere, and every frame whose preamble starts
0.1 us or more after bit 5 clears is received as usual.

**Transmit.** The card decides for each frame when the gather takes its
segment from the header builder. A frame taken while the port is held down is
read from the cell store, checked for payload parity and discarded, its cells
are freed exactly once, and it is counted in TX_DOWN_DROPS and not in
TX_FRAMES or TX_BYTES. A frame taken before is written to the transmit FIFO
and leaves, counted in TX_FRAMES and TX_BYTES, even if the port is held down
by then. Seen from the host, once a read of PORT_STATUS has returned bit 5
set, every frame of a send posted after it is discarded for as long as bit 5
stays set. Once a read has returned bit 5 clear, every frame of a later send
leaves for as long as it stays clear. A frame of a send in flight when the
state changes either leaves or is discarded.
Discarding needs only cell store reads, so a held-down port finishes its
sends faster than its line rate.

A send's completion takes the first status that applies: the send's own
status (1, 3, 4 or 5), then 2 for a payload parity error, then 6 when a frame
was discarded, then 0. The frame count is always the number of frames that
left. A frame with a payload parity error is counted in PAYLOAD_PARITY and not
in TX_DOWN_DROPS, and release-only segments (status 1, 3, 4, 5 and those after
a parity error) are never counted in TX_DOWN_DROPS. For example, a send of ten
frames whose frames 3 to 5 are taken while the port is held down sends seven
frames, adds 3 to TX_DOWN_DROPS and completes with status 6 and a count of 7.
If frame 8 also has a payload parity error, frames 0 to 2, 6 and 7 leave,
TX_DOWN_DROPS adds 3 and PAYLOAD_PARITY 1, and the send completes with status
2 and a count of 5.
