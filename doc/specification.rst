Specification
=============

The card takes large TCP sends from the host over an LVDS link, cuts them
into segments and sends them on four RGMII gigabit ports. Frames received on
the ports go back to the host over the same link. Variant A segments plain
TCP over IPv4, and variant B also segments TCP carried in a UDP tunnel. Both
are built from one SystemVerilog source on an LFE5U-85F-8 in CABGA381, and
the top-level parameter ``VARIANT_B`` selects the header builders, which are
the only units that differ.

Everything the host sees (link, packets, credits, registers, RGMII) is
defined in Interface and is not repeated here.

The design
----------

Data path
~~~~~~~~~

A send arrives as a descriptor packet with its header template, followed by
payload packets of 256 bytes. Ingest keeps one context per queue, because
payload packets of different queues interleave on the link. It writes the
template into a cell of its own and the payload into further cells, each
payload packet filling one new cell from its first byte, so no cell holds
bytes of two sends. While the payload streams in, ingest sums each segment's
payload and sets each cell's reference count to the number of segments that
overlap it. A segment is ready when its last byte is written, and its record
(first cell, offset, length, payload sum, index, first and last flags) goes to
the scheduler.

The scheduler keeps each queue's ready segments in order and allows one open
send per queue. Per port it serves the open queues round-robin, one segment at
a time, and hands each segment to that port's header builder. The header
builder loads the template into one of its 16 slots at the first segment,
checking parity, and releases the template cell. For every segment it copies
the slot into a staging buffer and patches the fields and checksums that
Segment rules lists. The gather then sends the staged header and the payload
words, realigned behind it, into the port's transmit FIFO, checks parity on
the byte lanes that the segment uses, and releases each cell once the segment
no longer needs it. The MAC starts a frame only when all of it is in the
FIFO.

Each port's receive MAC checks the frame in its own RXC domain, a parser
follows its headers as the bytes pass, and the frame goes into the port's
8 KB receive buffer. In the core a steering unit per port computes the
Toeplitz hash, and a forwarder takes whole frames from the four ports
round-robin, looks up the receive queue and sends them to the host.
Completions, read responses and received frames go back to the host through
one arbiter into the link transmitter.

Shell and core
~~~~~~~~~~~~~~

The shell is identical in both variants, so one pin plan, one set of I/O
timing budgets and one set of link delay settings serve both images. It
contains the host link, the register block with the MDIO master, the four
transmit FIFOs with their MACs, the four receive ports (MAC receiver, parser
and receive buffer), the RGMII cells and the PLLs. The link and the register
block are placed in a region along the left edge, and the MACs with their
FIFOs and receive ports in a region along the top edge. The register block sits in the core's RTL
hierarchy but is placed with the link. The core takes the rest of
the die and contains dispatch, ingest, the cell store, the scheduler, the
header builders, the gathers, the receive steering units, the forwarder and
the card-to-host arbiter. Variant B must
close in the same core region as A.

Clocks
~~~~~~

One 25 MHz oscillator feeds two PLLs. The core PLL makes ``core_clk`` at
93.75 MHz for the core and the register block, and ``eth_tx_clk`` at 125 MHz
(with a copy shifted by 90 degrees for TXC) for the MACs. The link PLL makes
the 300 MHz edge clocks of the link transmitter. The link receiver runs from
the host's forwarded 300 MHz clock, and each port's receive logic runs
from its PHY's 125 MHz RXC. A link lane carries 600 Mb/s on both edges of its
edge clock and is geared four to one, so each 150 MHz cycle of
``link_tx_clk`` or ``link_rx_clk`` moves one 32-bit link word, and the link
carries 4.8 Gb/s raw in each direction. The core moves 64-bit words at
93.75 MHz, which is 6.0 Gb/s. The forwarded clock and the PHY clocks drift
against ``core_clk``, and every crossing goes through one of the
synchronizers listed in Clock and reset plan, Crossings, which also gives the
PLL settings.

Memories
~~~~~~~~

================================  ===========================================  ==================================
Memory                            Organization                                 EBRs by geometry
================================  ===========================================  ==================================
cell store                        512 cells of 256 bytes (128 KB), byte         64
                                  parity, eight banks of eight byte lanes,
                                  each lane a 2048 x 9 EBR
free list                         512 x 9, with a two-entry show-ahead buffer  1
next-cell table                   512 x 9, indexed by cell                     1
reference counts                  512 x 2                                      at most 1
replay buffer                     8 KB, 2,048 link words                       4
link receive buffer               512 link words (2 KB), then a 16-entry       1
                                  crossing FIFO of 64-bit beats
transmit FIFO, per port           8 KB, 1,024 x 64 bits, and a 32-entry        4
                                  frame-length FIFO
transmit stamp FIFO, per port     64 x 100 bits, dual-clock                    3
template slots, per port          16 slots of 128 bytes (A, 512 x 32) or       1 (A), 2 (B)
                                  256 bytes (B, 1,024 x 32)
staging buffers, per port         two headers of up to 128 or 256 bytes        distributed RAM
scheduler send rings              32 queues x 4 sends x 3 words of 36 bits     1
scheduler segment table           512 x 72, indexed by a segment's first cell  2
ingest contexts and sums          32 entries each                              distributed RAM
receive buffer, per port          8 KB, 1,024 x 64 bits (72 stored), frames     4
                                  with two header words each
receive events, per port          16 x 17 bits, dual-clock                     distributed RAM
statistics counters               84 x 32 bits, one word per counter number,   1
                                  read-modify-write (Registers, Counter
                                  pipeline)
register read responses           16 x 64 bits                                 distributed RAM
================================  ===========================================  ==================================

The cell store places cell ``c`` entirely in bank ``c[2:0]``, at addresses
``{c[8:3], word}`` of its eight lanes, so one bank address holds one 72-bit
word (8 bytes and 8 parity bits) and a cell is 32 words. Port A of every EBR
takes ingest writes. Port B serves reads in a fixed four-slot rotation, one
slot per port, so each port gets one word every fourth cycle whatever the
others do. Addresses fan out and data returns through registered trees, and a
read returns exactly nine cycles after its slot takes it. The port's header
builder and gather share its slot. The gather wins a contested slot unless
the builder has lost two in a row, so a template load always progresses.

The scheduler keeps the sends of each queue in a ring of four entries (the
four ring entries of Interface, Credits) and its ready segments in a list
threaded through the segment table, which is indexed by the segment's first
cell (see Segments per cell). One engine issues a job in nine cycles, far
more often than four ports need. Queue scheduler describes the rings, lists,
slots and job issue.

Resource estimates
~~~~~~~~~~~~~~~~~~

The figures below are the estimates that the design is measured against, not
results. Measured figures come from the synthesis and place-and-route runs.

=============================================  =====  ============================  =========  =========
Unit                                           Count  Clocks                        LUTs each  EBRs each
=============================================  =====  ============================  =========  =========
Host link: training, framing, credits, replay  1      link clocks, ``core_clk``     3,500      8
Registers, queue rings, completions            1      ``core_clk``                  3,000      6
Ingest, cell writer, payload sums              1      ``core_clk``                  4,500      6
Cell store, allocator, reference counts        1      ``core_clk``                  3,500      68
Header builder (B: 4,000 LUTs, 3 EBRs)         4      ``core_clk``                  2,800      2
Transmit gather and cell release               4      ``core_clk``, ``eth_tx_clk``  2,000      4
Gigabit MAC, RGMII, statistics                 4      ``eth_tx_clk``, RXC           2,000      2
Receive parse, checksum check, steering        4      RXC, ``core_clk``             1,500      6
Queue scheduler                                1      ``core_clk``                  2,500      4
=============================================  =====  ============================  =========  =========

The estimates add up to 50,200 LUTs and 148 EBRs for A and 55,000 LUTs and
152 EBRs for B. Against the device's 83,640 LUTs and 208 EBRs that is 60% and
66% of the LUTs and 71% and 73% of the EBRs.

Limits
------

===========================================  ==========================================
Limit                                        Value
===========================================  ==========================================
send payload length                          1 to 65,536 bytes
segment size                                 256 to 1,460 bytes
template length                              54 to 128 bytes (A), 54 to 256 bytes (B), from 42 bytes for a UDP send
frame before FCS                             at most 1,518 bytes, one VLAN tag included
plain frame send                             template of 14 to 128 bytes (A) or 256 bytes (B), payload of 1 byte or more, at most 1,518 bytes together
frame on the wire                            at least 60 bytes before FCS (padded by the MAC)
transmit queues                              32, at most 16 enabled on one port
receive queues                               32
sends outstanding per transmit queue         4 (ring entries)
cells per port                               128 credits
template slots per port                      16
link packet                                  at most 72 payload words, 74 words in all
link packets outstanding in each direction   128
===========================================  ==========================================

Segment rules
-------------

A send of ``L`` payload bytes with segment size ``S`` becomes
``n = ceil(L / S)`` segments. Segment ``j`` (0 to ``n - 1``) carries payload
bytes ``j*S`` up to ``min((j+1)*S, L) - 1`` and has ``len_j`` bytes. Its frame
is the template, patched, followed by those payload bytes. The MAC pads a
frame shorter than 60 bytes with zero bytes and appends the FCS.

Offsets below are the descriptor's. The IPv4 header runs from ``l3`` to
``l4``, and the TCP header from ``l4`` to the end of the template (``T``
bytes), so both lengths come from the offsets, not from IHL or the data
offset field, which are sent as the template has them.

Fields of the TCP/IPv4 headers, per segment:

===================  ========================================================
Field                Value in segment ``j``
===================  ========================================================
IPv4 total length    ``T - l3 + len_j``
IPv4 identification  template value ``+ j``, modulo 2^16
IPv4 checksum        computed over ``l3 .. l4 - 1`` with the field as zero
TCP sequence         template value ``+ j*S``, modulo 2^32
TCP flags            template flags, but FIN and PSH cleared unless ``j = n - 1``, CWR cleared unless ``j = 0``
TCP checksum         computed over the pseudo-header, ``l4 .. T - 1`` with the field as zero, and the payload
every other byte     as in the template
===================  ========================================================

A UDP send (descriptor bit 17) has a UDP header at ``l4``, and the UDP range
runs from ``l4`` to the end of the template. Its IPv4 fields follow the
table above, and its TCP rows are replaced by these:

===================  ========================================================
Field                Value in segment ``j`` of a UDP send
===================  ========================================================
UDP length           ``T - l4 + len_j``
UDP checksum         zero if the template's field is zero; otherwise computed over the pseudo-header (protocol 17, length as the UDP length), ``l4 .. T - 1`` with the length patched and the checksum as zero, and the payload, with a result of zero sent as ``0xFFFF``
===================  ========================================================

Bytes after the UDP header's eight, up to ``T``, are sent as the template
has them and are summed as part of the UDP range. The IPv4 protocol byte is
not checked; the pseudo-header uses 17 for a UDP send and 6 for a TCP send
whatever the template holds.

The pseudo-header is the IPv4 source and destination addresses of the
template, a zero byte, protocol 6 and the TCP length ``T - l4 + len_j``. A
checksum is the ones' complement of the ones' complement sum of 16-bit
big-endian words, taken from the first byte of the range. A range of odd
length is padded with a zero byte. A computed TCP checksum is sent as it is,
even when it is zero.

A tunnel send (variant B only) has an outer Ethernet, IPv4 and UDP header in
front, then the tunnel header, then the inner headers at ``l3`` and ``l4``.
The inner fields follow the tables above, TCP or, with bit 17, UDP. Then
the outer fields are patched:

===========================  ===================================================
Field                        Value in segment ``j``
===========================  ===================================================
outer IPv4 total length      ``T - outer_l3 + len_j``
outer IPv4 identification    template value ``+ j``, modulo 2^16
outer IPv4 checksum          computed over ``outer_l3 .. outer_l4 - 1``
outer UDP length             ``T - outer_l4 + len_j``
outer UDP checksum           zero if the template's field is zero; otherwise computed over the outer pseudo-header (protocol 17, length as the UDP length), the UDP header with the field as zero, the rest of the template after it (patched inner headers) and the payload, with a result of zero sent as ``0xFFFF``
===========================  ===================================================

The inner checksums are final before the outer UDP checksum is computed over
them. Where ``T - outer_l4`` is odd, the payload starts at an odd position in
the UDP range, and its sum is taken byte-swapped.

Checksum arithmetic
~~~~~~~~~~~~~~~~~~~

The TCP checksum range is the TCP header and the payload taken as one range,
and a UDP send's range the UDP header and the payload in the same way.
Ingest sums each segment's payload as if it started at an even position, so
when ``T - l4`` is odd the payload sum enters the TCP sum byte-swapped, as it
does for the UDP range. An IPv4 header range of odd length (possible because
the offsets, not IHL, give it) is padded with one zero byte.

Sums use end-around carry and start from zero, and the checksum is the
inverted sum. A sum is 0x0000 only when every word added is zero, and the
patched IPv4 total length and the pseudo-header's protocol are never zero, so
a computed IPv4 or TCP checksum can be 0x0000 but is never 0xFFFF.

A computed UDP checksum of zero can only come from a range whose sum is
0xFFFF; it is sent as ``0xFFFF``, which a receiver reads as the same sum. A
template whose UDP checksum field is zero asks for no checksum, and every
segment then carries zero there.

As an example, take a 54-byte template (IPv4 at 14, TCP at 34), ``L = 1,300``
and ``S = 600``. The three frames carry 600, 600 and 100 payload bytes and
are 654, 654 and 154 bytes long before FCS. Their IPv4 total lengths are 640,
640 and 140, the identifications and sequence numbers advance by 1 and by
600, and only the third frame keeps FIN and PSH. With ``T - l4 = 20`` even,
every payload sum enters unswapped.

Descriptor checks
~~~~~~~~~~~~~~~~~

The validity rules are those of Interface, Sends, with these readings:

* The rule that the template plus one segment fits 1,518 bytes uses the
  segment size ``S``, not ``min(S, L)``. A 100-byte template with
  ``S = 1,460`` is invalid even for a 100-byte send, whose only frame would
  be 200 bytes.
* Descriptor bits that carry no field are ignored. The host must send them as
  zero, but nonzero values do not make a descriptor invalid.
* The outer offsets are ignored in a plain send (tunnel bit clear).
* A UDP send with ``S = 1,460`` and a 42-byte template gives 1,502-byte
  frames; the largest UDP payload per datagram is therefore 1,460 bytes, not
  the 1,472 that a 1,500-byte IPv4 packet could carry, because the segment
  size field is limited to 1,460 for both kinds of send.
* The template's IPv4 protocol byte, IHL and TCP data offset are never
  checked. They are sent as the template has them.

Receive rules
-------------

The rules below are shared by the receive RTL (Receive path) and the
reference model (Reference model, Received frames). The record format and the
steering are given in Interface, Received frames.

A port checks a frame in this order:

1. A frame in which RX_ER is asserted in any byte is dropped.
2. A frame shorter than 64 bytes with its FCS is a runt and is dropped,
   whatever its FCS.
3. A frame with a bad FCS is dropped.
4. A frame longer than 1,518 bytes without its FCS, or 1,522 bytes when it
   carries a VLAN tag (EtherType 0x8100), is dropped.

Each is counted in its own counter (Interface, Receive counters). A good
frame is kept only if the link was up (as RX_LINK_DROPS in Interface, Receive
counters defines it) and the port's buffer had room for a longest frame when
its start delimiter arrived. Otherwise it is dropped whole and counted in
``RX_LINK_DROPS[p]`` or ``RX_FULL_DROPS[p]``.

A frame is parsed as IPv4 when the EtherType, after at most one 0x8100 tag,
is 0x0800, the version is 4, IHL is at least 5 and the whole IPv4 header lies
inside the frame. Any other frame has hash valid clear and a hash word of
zero, and goes to queue 0. For an IPv4 frame:

* A packet is a fragment when MF is set or the fragment offset is nonzero. A
  fragment never gets the TCP or UDP bit and is hashed on its two addresses.
* The TCP or UDP bit is set only when the transport header (20 or 8 bytes)
  lies inside the IPv4 total length, and the total length lies inside the
  frame. Otherwise the frame is hashed on its two addresses.
* The transport checksum covers the IPv4 payload as the total length gives
  it, so Ethernet padding is left out. The UDP pseudo-header length is taken
  from the IPv4 total length less the header, not from the UDP length field.
* A bad IPv4 header checksum clears only the header checksum bit. The
  transport checksum is still checked and the hash still computed.
* The hash word is zero whenever hash valid is clear.

For example, a 60-byte frame carrying a TCP segment with no payload has an
IPv4 total length of 40 and six bytes of padding. The TCP checksum covers the
20-byte TCP header only, and the frame gets the four-tuple hash.

Time stamps
-----------

The hardware clock (``rtl/top/hardware_clock.sv``) runs on ``eth_tx_clk``
and is cleared only by the core reset. It holds 48-bit seconds, 30-bit
nanoseconds and a 32-bit fraction, and each 8 ns cycle adds TIME_INCREMENT,
whose 4 whole bits and 28 fraction bits give a step of 2^-28 ns. That step
is 3.7e-9 ns, or 4.7e-7 ppm of 8 ns. The increment spans 0 to 16 ns, so the
trim range is far wider than the plus or minus 1,000 ppm that Interface
gives as an example (0x8020C49C and 0x7FDF3B64). The fraction is kept a
cycle ahead, so the nanoseconds to add in each cycle (the whole increment
plus the fraction's carry) are a register. A zone flag, set a cycle ahead,
says that the nanoseconds are 10^9 - 64 or more. 10^9 - 64 is a multiple of
64, so the wrap into the seconds is decided from the flag and a 6-bit sum.

Commands reach the clock one at a time over a handshake, and the register
block takes no request until the clock has answered. A set lands two cycles
after the clock takes it and a step four to seven cycles after. A step is
summed ahead with two whole increments and the fraction carry that is more
common at the present increment. While it waits, the clock adds the
present nanoseconds to these operands every cycle, with the present carry
as carry in, and registers the new nanoseconds, whether they cross the
second, and the zone flag. The step lands in the next cycle if that cycle
has the chosen carry and the present one did not wrap, because only then
are the registered sums the next cycle's nanoseconds plus the step and
that cycle's add. The chosen carry is at most two cycles away, and a wrap, at most
one in a second, costs one cycle more. The landing cycle is the first
cycle that shows the new time, so the cycle before it shows the old time
plus one increment, as Interface requires. The clock's own unit test checks
every cycle against a reference clock over sets near the second, 400
random steps with borrow and carry, 320 steps that wait while the
nanoseconds wrap (at 8 and 8.5 ns a cycle), 300 random increments, and 2 ms
each at plus and minus 1,000 ppm, and fails a step that lands outside four
to seven cycles (``tb/unit/clock``).

Out of context (``tb/unit/clock/timing.sh 1 2 3 4``) the clock reaches
182.6 to 192.0 MHz on ``eth_tx_clk`` at 221abb6, against 167 MHz, a third
over 125 MHz, with 896 LUT4 and 971 flip-flops, most of them the two
handshakes' hold and capture registers. When the sums were formed in the
landing cycle, the same seeds gave 163.5 to 176.6 MHz (15ab34a), on a path
from the step operand through the 33-bit sum into the seconds' enable.

Receive stamp error
~~~~~~~~~~~~~~~~~~~

The stamp point is the start of the first nibble after the start
delimiter at the RXC and RXD pins, which is 2 ns (a quarter period) before
the RXC edge that samples it. The mark number changes three RXC periods
after that edge (the IDDR, the MAC's line register and ``frame_start``) and
crosses to ``eth_tx_clk`` through two flip-flops. The capture holds the
clock of the cycle in which the first of them took the mark, because the
port's copy of the time and the capture register each add one cycle. The
hardware therefore subtracts 2 + 24 + 4 ns (a quarter period, three RXC
periods and half an ``eth_tx_clk`` period, the mean wait for the first
stage) and 2 ns for the middle of the terms below, 32 ns in all, and then
RX_LATENCY.

The subtraction is split over two ``eth_tx_clk`` cycles. A capture loads
both the nanoseconds less the delay and the same plus one second, and the
sign of the first picks one as the stamp enters the handshake's hold
register, with the seconds' two low bits less one on a borrow. The stamp
reaches the RXC side in the same cycle as with a one-cycle subtraction, and
the constant is unchanged.

======================================================  ================  ===========================
Term                                                    Range (ns)        Source
======================================================  ================  ===========================
wait for the first synchronizer edge, less its mean     -4.0 to +4.0      one 8 ns period
first stage's setup and hold window                     0 to +0.2         assumed
the clock's fraction, dropped from the stamp            -1.0 to 0         30-bit nanoseconds
mark clock-to-output                                    +0.4              Trellis database
mark route, bounded by the crossing check               0 to +1.5         ``constraints/crossings.csv``
RXC insertion less ``eth_tx_clk`` insertion             0 to +2.0         **assumed**, nextpnr reports neither
middle of the three terms above, subtracted             -2.0              ``rtl/eth/rx_stamp.sv``
**receive stamp error against the pin time**            **-6.6 to +6.1**
======================================================  ================  ===========================

The bound is plus or minus 6.6 ns, inside the aim of plus or minus 8 ns. It
holds only while the insertion difference stays within its assumed range,
and nothing here measures it. The stamp unit test has no route or insertion
and sees errors of -6 to +2 ns (the quantization, the dropped fraction's
share being zero with an 8 ns increment, and the 2 ns subtracted for the
middle of the terms). The plain sum of the terms' widths is 8 + 0.2 + 1 +
1.5 + 2 = 12.7 ns, so a stamp is within 6.6 ns of the pin time but two
stamps may differ by up to 12.7 ns from their true difference.

A fragment or runt whose mark is still in flight when a frame starts can
leave that frame without a stamp, and the frame never takes the fragment's,
because the stamp comes back with its mark number. Four marks inside one
round trip of the handshake (about ten RXC cycles) would bring the number
round to the same value, and only then could a frame take an earlier mark's
time. That needs four start delimiters within about 80 ns.

Transmit stamp error
~~~~~~~~~~~~~~~~~~~~

On transmit the card itself decides when the first byte after the start
delimiter leaves, so the capture cycle is known exactly and there is no
synchronizer to wait for. The MAC carries a marker down its pipeline with the
frame's first byte (``rtl/eth/mac_tx.sv``). The byte sits in ``txd`` at the
ODDRX1F inputs for one ``eth_tx_clk`` cycle, the ODDRX1F takes it at the end
of that cycle, and its low nibble is on TXD from that edge on (``rgmii_tx``
and the primitive model in ``sim/ecp5``). In the next cycle, while the
nibble is at the pins, the port takes its copy of the time, which is one
cycle behind the clock (``antwren_top``). The port then adds 8 ns for that
cycle, 3 ns for the ODDRX1F's clock-to-output and the output buffer, and
TX_LATENCY, with carry into the seconds, over two cycles
(``rtl/eth/eth_tx_port.sv``). The first cycle forms the sum and the sum less
one second, and the second picks one by the sign of the latter. A simulation
check compares the result with the package's ``time_add_nanoseconds``.

So the stamp is the clock at the ``eth_tx_clk`` edge that puts the first
nibble after the delimiter on TXD, plus 3 ns, plus TX_LATENCY. In a
simulation with zero-delay primitives that is what a testbench sees at the
pins: a stamp 3 ns after the clock shown in the cycle that TXD changes,
before TX_LATENCY. The Ethernet unit test checks every stamp to the
nanosecond against this rule (``tb/unit/eth``).

======================================================  ================  ===========================
Term                                                    Range (ns)        Source
======================================================  ================  ===========================
the clock's fraction, dropped from the stamp            -1.0 to 0         30-bit nanoseconds
one increment counted as 8 ns, at 1,000 ppm of trim     -0.01 to +0.01    Interface, Hardware clock
ODDRX1F clock-to-output and output buffer, 2.0 to 4.0   -1.0 to +1.0      **assumed**, nextpnr reports neither
ns, less the 3 ns added
``eth_tx_clk`` insertion at the IOLOGIC less that at    -0.3 to +0.3      **assumed**, one primary clock net
the clock's registers
**transmit stamp error against the pin time**           **-2.3 to +1.3**
======================================================  ================  ===========================

The bound is 2.3 ns either way. It refers to TXD at the card's pins. The PHY
samples that nibble on the TXC edge that the core PLL puts 2.0 ns later
(I/O timing, RGMII transmit), and that edge moves against the data by the
ODDRX1F's 0.3 ns, the 0.1 ns clock skew and the 0.05 ns phase error of
those budgets. A PHY whose transmit latency is quoted from its TXC input
is therefore programmed with TX_LATENCY 2 ns more than that figure, and its
stamps carry another 0.45 ns of spread either way. Nothing here measures the
output delay, so the middle of the assumed range is what the 3 ns stands
for.

Transmit stamp FIFO
~~~~~~~~~~~~~~~~~~~

Each port sends its stamps back to ``core_clk`` through a FIFO of 64 entries
of 100 bits (``STAMP_DEPTH`` in the package): queue, cookie, epoch, 48-bit
seconds and 30-bit nanoseconds. The gather commits a stamped frame only while
the stamps committed and not yet taken from the FIFO are fewer than 64
(``stamp_return``, which counts a stamp as taken one cycle after the FIFO
gives it up), so the MAC never finds it full and never drops a stamp.
The depth only decides how long the port keeps sending stamped frames while
the card-to-host link stands still.

The FIFO's read side has two registers in the top region, the block RAM's
read register and a fabric register beside it, and the prefetch keeps both
full. The block RAM's output takes about 4.3 ns from the clock, and when it
fed ``stamp_return`` and the gather in the core directly, that path came to
11.95 ns of the 10.67 ns period. Now only the fabric register sees it, and
every core path starts at a flip-flop. A stamp reaches ``stamp_return`` one
``core_clk`` cycle later than before. The two registers hold stamps that
``stamp_return`` has not yet taken, so they are still counted as outstanding
and the 64 of the room rule cover them.

The worst stall of normal operation is a replay timeout (32 us) followed by a
replay of a full buffer (14.15 us, Replay buffer), 46.2 us. A port sending
stamped 60-byte one-segment sends at line rate (one frame every 84 byte
times, 0.672 us) would need 69 stamps of room for that alone. But every such
send also has a completion, and completions wait in the arbiter's 16-entry
FIFO of the port, behind which the gather holds one more. Once those 17 are
taken the gather stops at the next send's last segment whatever the stamps
do. So at most these stamps are outstanding on one port:

==================================================  ========
Stamps committed and not yet drained                Stamps
==================================================  ========
frames in the transmit FIFO (its frame limit)       31
sends completed during the stall (16 + 1)           17
the send in progress, its first frame committed     1
stamps in the MAC's sum and the FIFO's pointer      3
synchronizers
**worst case**                                      **52**
==================================================  ========

The frames in the transmit FIFO count whether their completions left before
the stall or not, because a stamp returns only when its frame has left. 64
entries therefore never hold a port back in normal operation, and the room
rule is only a guard, with a simulation assertion that the count never
exceeds 64. In the gather unit test, 100 stamped 60-byte sends against a
stalled stamp output stop at 65 commits (64 in the FIFO and one in the
output register) and finish once the stamps drain.

Budgets
-------

Each budget below is worked out from the figures shown. Figures marked
*assumed* are fixed neither by the RTL as built nor by Interface. Most of
them are host latencies, and a host that does better only adds margin. Unless stated otherwise all four ports run at line rate with
variant A's 54-byte template and 1,460-byte segments, so a frame is 1,514
bytes and takes 1,538 byte times on the wire (with FCS, preamble and the
12-byte gap), which is 81,274 frames per second per port. The link moves
150 M words/s in each direction.

Host-to-card link, 64 KB sends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================================  ==============  ==========
Term                                                   M words/s       Share
=====================================================  ==============  ==========
payload, 4 x 81,274 x 1,460 bytes (3.80 Gb/s)          118.66          79.1%
header and CRC, 2 words per 256-byte payload packet    3.71            2.5%
descriptors, 7,242 sends/s x 20 words                  0.14            0.1%
control, periodic only (6 words every 8 us)            0.75            0.5%
**total with periodic control**                        123.26          **82.2%**
control, one 6-word packet per data packet instead     11.17           7.4%
**worst total**                                        133.68          **89.1%**
=====================================================  ==============  ==========

A descriptor with a 54-byte template is one header word, four descriptor
words, 14 template words and the CRC word. The worst case sends one control
packet for each of the 1.86 M data packets per second. Interface, Acknowledgement and
replay allows at most one control packet between two data packets, so
acknowledgements can never take more than one control packet per data packet,
however fast the card sends.

Host-to-card link, one-segment sends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the worst case for the host-to-card link, because every frame costs
a descriptor and a short last payload packet. Each send is a 20-word
descriptor packet and 1,460 payload bytes (365 words) in six payload packets
with 12 words of header and CRC, which is 397 words. At 4 x 81,274 sends per
second that is 129.06 M words/s (4.13 Gb/s, 86.0%). Acknowledgements add at
most one control packet per data packet, seven per send, which is 13.65 M
words/s (0.44 Gb/s, 9.1%). The worst total is **95.1%**.

=====================================================  =================  =================
Template and segment                                   Without acks       With acks
=====================================================  =================  =================
A, 54 bytes, 1,460 bytes                               86.0%              95.1%
B, 104-byte tunnel template, 1,414 bytes               86.0%              95.1%
B, 256 bytes, 1,262 bytes                              85.6%              93.4%
=====================================================  =================  =================

Card-to-host link
~~~~~~~~~~~~~~~~~

A received frame is sent as its record (two words, or three with receive
stamps on) and the frame without FCS, in packets of at most 64 payload
words, each with a header and a CRC word. The sender chooses each packet in
a state of its own, which puts one idle word after every packet, so a packet
costs its payload and three words. Completions (two payload words) cost five
and transmit stamp packets (four) seven, one each per send. Idle runs of 75
words are sent only after training and in error recovery.

The card's control packets are not bounded by the host's data packets. Its
receiver wants one after nearly every host packet and whenever the core's
cell or register limits change, which at these rates is all the time. While
data packets wait, the sender sends a wanted one only after every fourth
data packet (``CONTROL_SPACING``), and a periodic one every 1,024 words, so
we count ``(data packets / 4 + 146,484/s) x 7`` words. When no data packet
waits, a wanted control packet goes at once and can hold the next data
packet back by up to seven words, but no queue can build on that, because
once data packets wait the spacing holds again and the load is the one
counted here. Before the spacing, one control packet per
data packet was allowed, and ``rate_receive_small`` with stamps on measured
1.5 per host data packet (14.3% of the link) and 7.4% idle words, of which
all but 0.9% were the words after each packet. The receive buffers filled,
and each port dropped 66 of its 5,800 frames (``runs/``, receive rate with
stamps).

The worst case is not at either end of the frame lengths, because a frame
that just spills into another word or packet pays for a few bytes, and the
shortest frames pay the per-packet words most often. We take the transmit
load of the rate requirement, one-segment sends of full-size segments at
line rate on four ports (325,098 sends a second), and receive at line rate
on four ports at every frame length from 60 to 1,518 bytes. The figures come
from ``scripts/card_to_host_budget.py``.

====================================================  ==============  ==============  ==============
Term (M words/s and share of the link)                60 bytes        1,514 bytes     peak
====================================================  ==============  ==============  ==============
frames with the two-word record                       119.05, 79.4%   129.71, 86.5%   130.04, 86.7% (249 bytes)
frames with the three-word record                     125.00, 83.3%   130.04, 86.7%   129.41, 86.3% (61 bytes)
completions, 5 words each                             1.63, 1.1%      1.63, 1.1%      1.63, 1.1%
transmit stamps, one per send, 7 words each           2.28, 1.5%      2.28, 1.5%      2.28, 1.5%
control, two-word record, no stamps                   12.01, 8.0%     5.01, 3.3%      8.00, 5.3%
control, three-word record, every send stamped        12.58, 8.4%     5.58, 3.7%      12.46, 8.3%
**total, two-word record, no stamps**                 **88.5%**       **90.9%**       **93.1%**
**total, three-word record, every send stamped**      **94.3%**       **93.0%**       **97.2%**
====================================================  ==============  ==============  ==============

So the link carries receive at line rate on four ports at every length
together with the rate requirement's transmit load, with the three-word
record and a transmit stamp for every send. The worst case is 97.2% at 61
bytes, where a frame takes 19 record and data words against 18 at 60 bytes,
at nearly the same frame rate. ``rate_stamp_peak`` receives 61-byte frames
with every send stamped. On d88330d the link there carried 86.2% in frame
packets, 2.6% in completions and stamps and 9.3% in control packets, each
with its idle word, and 1.9% spare. Control is a point above the bound,
because the sender had often caught up with the replay store and sent its
control packets while no data packet waited, and the receive latency stayed
at 1.6 us or less. With 64 KB sends there are fewer completions and fewer
control packets, so the totals are lower.

The replay store is a second limit. It writes a packet's header and then
one payload word a cycle, and takes no header in the cycle of a commit or
the two after it, so a packet costs its payload and four cycles of
``link_tx_clk``. With three-word records and every send stamped that is
93.2% at 61 bytes and 93.5% at its busiest (245 bytes), and with two-word
records 90.4% at 249 bytes. The store carries no control packets, so it
stays below the sender's load at every length.

A PTP host stamps far fewer frames (an 802.1AS port sends about ten event
messages a second). A short stamped send costs at most 15.5 card-to-host
words on a busy link (completion, stamp and a quarter of a control packet
for each of the two), so 60-byte stamped sends at line rate on four ports,
with no receive load, take 62% of the link.

The card-to-host arbiter serves its ten sources (read responses, the four
ports' completions, received frames and the four ports' transmit stamps)
round-robin, one packet each per turn, and the forwarder offers the packets
of one frame back to back. So transmit cannot starve receive, and a
completion, stamp or read response waits behind at most one received-frame
packet per round. That packet is 33 beats (35 core cycles with the
arbiter's choice, 0.37 us) at the arbiter and 67 link words with its idle
word (0.45 us) on the wire. With up to 20 beats already queued toward the
link (0.27 us), four other two-word packets of the same round (20 words,
0.13 us), four stamp packets of seven words (0.19 us) and two control
packets, one per four of these data packets (0.09 us), a completion, stamp
or read response leaves the card at most 1.13 us after it is ready,
whatever the receive load. A port's
stamps and completions are served at the same rate, one packet each per
round, so a port's stamps never fall behind its completions by more than
the frames in its transmit FIFO. The forwarder's 4-entry output
buffer keeps a 60-byte frame to 12 core cycles, against the 15.75 available
per frame with all four ports receiving at line rate. The three-word record
costs a 60-byte frame no cycle, because its 18 words fill the same nine
beats as 17, and a frame of 61 to 64 bytes one beat more (13 cycles against
15.94).

Ingest into the core
~~~~~~~~~~~~~~~~~~~~

The link receiver packs each packet into 64-bit beats for the core, the
header on a beat of its own and the CRC word dropped. Ingest takes one beat
per cycle, 93.75 M beats/s (6.0 Gb/s).

=============================================  ==================================  ============
Traffic                                        Beats                               Share
=============================================  ==================================  ============
64 KB sends                                    33 per payload packet, 61.3 M/s     65.3%
one-segment sends                              199 per send, 64.7 M/s (4.1 Gb/s)   69.0%
link full of 64-word payload packets           150 M / 66 x 33 = 75.0 M/s          80.0%
link full of 1-byte sends                      12 per 23 link words, 78.3 M/s      83.5%
=============================================  ==================================  ============

A one-word packet takes two beats for three link words, which is more than
the core can take at full link rate, but only register reads are that short
and at most eight register requests are outstanding.

Store reads per gather
~~~~~~~~~~~~~~~~~~~~~~

Each port reads one 64-bit word every fourth core cycle, 23.44 M words/s
(1.5 Gb/s). A 1,460-byte segment at any offset spans at most
``ceil((1,460 + 7) / 8) = 184`` words. A one-segment send adds the template
load, 7 words for 54 bytes. At 81,274 frames/s, 191 words per frame is
15.52 M words/s (0.99 Gb/s), 66.2% of the slot. In variant B a 256-byte
template (32 words) with 1,262-byte segments (159 words) also needs 191 words
per frame, at 81,063 frames/s, which is 66.1%.

Replay buffer
~~~~~~~~~~~~~

The replay buffer holds a packet from its first word until its
acknowledgement has been received. It must cover one round trip at full rate.

===================================================  =========  =================
Part of the round trip                               Words      Note
===================================================  =========  =================
the data packet itself                               74         longest packet
card transmit and receive pipelines                  48         assumed
flight, both directions                              2          assumed
host acknowledgement latency                         600        assumed, 4 us
a host data packet already on the wire               74
the control packet                                   6
**round trip**                                       **804**    5.36 us
===================================================  =========  =================

8 KB is 2,048 link words, 13.65 us at 4.8 Gb/s, so the margin is 1,244
words and the buffer covers a host acknowledgement latency of up to 12.3 us.
A host that acknowledges only in its periodic control packet, every 8 us,
still fits. The replay timeout of 32 us is longer than any of these.

The cap of 128 outstanding packets binds before the buffer for packets of
fewer than 2,048 / 128 = 16 words. A stream of four-word completions reaches
the cap after 512 words, 64% of the round trip above, so such a stream alone
would run at 64% of the link. Completions and read responses are a small part
of the traffic, so this is not a limit in practice. A 60-byte received frame
is a 19-word packet, so for these the buffer binds first (2,048 words are 107
packets), and one round trip holds only 42 of them.

Receive buffer
~~~~~~~~~~~~~~

A port's buffer must hold the frame being received, because a frame is
forwarded only after its status is known, and everything that arrives while
the link cannot take frames from this port. The longest stall of
card-to-host traffic in normal operation is a replay of the whole replay
buffer, behind which the other three ports may each have a longest frame.

A frame of ``L`` bytes without FCS takes ``2 + ceil(L / 8)`` words of 64 bits
(two header words and the frame), and a new frame is taken only when a
longest frame fits, 2 + 191 = 193 words. Stored words never grow faster than
the wire delivers bytes (a 60-byte frame stores 80 bytes for 84 bytes of
wire time, a 1,518-byte frame 1,536 for 1,538), so 125 bytes per microsecond
bounds the growth.

=============================================================  ==========  =========
Term                                                           Time        Words
=============================================================  ==========  =========
room kept for the frame being received                                     193
replay of a full buffer, 75 idle words and 2,048 words         14.15 us
three other ports' 1,514-byte frames ahead (3 x 393 words)      7.86 us
arrivals during the stall, 125 bytes per microsecond           22.01 us    344
**needed**                                                                 **537**
a lost replay request, repeated within 8 us, more arrivals      8 us       125
**needed with a lost request**                                             **662**
=============================================================  ==========  =========

The buffer is 8 KB (1,024 x 64 bits, four EBRs), which leaves 362 words
(2,896 bytes, 23 us of arrivals) beyond the case with a lost request. With
60-byte frames the buffer holds 102 frames. A frame that finds less than a
longest frame's room is dropped whole and counted in ``RX_FULL_DROPS[p]``.

Transmit FIFO
~~~~~~~~~~~~~

The MAC starts a frame only when all of it is in the FIFO, so the FIFO must
hold a whole 1,518-byte frame and also cover the gather's refill latency at
1 Gb/s (125 bytes per microsecond) to keep frames back to back. The 8 KB
FIFO leaves 8,192 - 1,518 = 6,674 bytes, which covers a refill latency of
53 us.

The gather's own refill latency is short. Its first payload read waits at
most four cycles for its slot, because the port reader gives each slot away
in the cycle before, and the answer reaches the gather 11 cycles after the
slot (the store's nine, a registered request ahead of the slot and the port
reader's registered response), so the word arrives within 15 core cycles
(0.16 us, 20 bytes of line time).
The longest gap in its supply is a template load, where the builder wins one
contested slot in three, so a 256-byte template (32 words) costs the gather
up to 32 slots, 128 core cycles or 1.4 us (171 bytes). The gather writes at
1.5 Gb/s, so it refills faster than the MAC drains and runs up to five
maximum frames ahead. The frame-length FIFO holds 32 frames. A frame with a
full segment is at least 310 bytes, and 26 of those fill the data memory, so
the data memory binds first unless many short last segments are queued.

Cells per port
~~~~~~~~~~~~~~

Each port has 128 of the 512 cells as credits. A queue that waits for
payload holds its template cell, which is released only after its first
segment reaches the header builder, and the cells of its unfinished segment.
A 1,460-byte segment that starts at byte 255 of a cell spans seven cells, but
while it is unfinished its last cell has not arrived, so it holds at most
six. Sixteen waiting queues therefore hold at most 16 x 7 = 112 cells.

A port at line rate sends one cell of payload every 2.16 us
(256 bytes at 118.7 MB/s). A cell's credit returns to ingest in one round
trip:

=========================================================  ==========
Part of the credit round trip                              Time
=========================================================  ==========
until the next control packet carries the limit            8 us at most
control packet behind a card data packet                   0.53 us
host latency                                               4 us, assumed
payload packet, behind three other ports' packets          1.76 us
link receiver and ingest                                   0.2 us, assumed
**round trip**                                             **14.5 us**
=========================================================  ==========

That is 6.7, so seven cells in flight, and 112 + 7 = 119 of 128 cells
leaves nine spare. Because unfinished segments hold at most 112 cells, the
host always has credit for another payload packet, and a queue cannot take an
eighth cell without finishing a segment, so some segment always completes and
frees cells. A seventeenth queue on a port, counting disabled queues that
still have sends outstanding, is refused (Interface, Queue configuration) to
keep this bound.

Segments per cell
~~~~~~~~~~~~~~~~~

Payload byte ``b`` of a send lies in its payload cell ``floor(b / 256)``, and
segment ``j`` starts at byte ``j*S``. Two segments could start in one cell
only if ``S < 256``, and the segment size is at least 256, so at most one
segment starts in any cell. A short last segment starts no segment after it.
This is what lets the scheduler index its segment table by first cell.

A cell is overlapped by the segment that contains its first byte and by a
segment that starts inside it, so by one or two segments. Its reference count
is therefore 1 or 2 and two bits suffice. A template cell has a count of 1.
For example, with ``S = 600`` segment 0 covers payload bytes 0 to 599 in
cells 0, 1 and 2, and segment 1 starts at byte 600 in cell 2, so cells 0 and
1 get a count of 1 and cell 2 a count of 2.

Ethernet pin banks
------------------

The board places the PHYs along the top and bottom edges, but in CABGA381
the bottom edge of the LFE5U-85F bonds only the 13 pins of configuration bank
8, and none of them is clock capable. One RGMII port needs 12 pins, and its
RXC must be on a clock-capable input, so no port fits on the bottom edge.
The board statement contradicts the package, and we keep the package, which
is the external fact. All four ports sit on the top banks 0 and 1, two ports
each. Bank 0 bonds 27 pins and bank 1 bonds 33, against 2 x 12 + 1 and
2 x 12 + 3 used (the 25 MHz clock on bank 0, MDC, MDIO and the PHY reset on
bank 1), and each bank has six clock-capable pins for its two RXC inputs.
These counts were taken from the Trellis database for the package. The
assignment and its check are in Pin and bank plan.

Errors and counters
-------------------

No error below leaks a cell, because whatever is dropped, each segment still
releases the cells it overlaps. The counters are those of Interface,
Register map.

=====================================  ===============================================  ===================================
Event                                  Handling                                         Counted in
=====================================  ===============================================  ===================================
template parity error                  send dropped before any frame, status 1          ``TEMPLATE_PARITY``
payload parity error                   frame discarded before any byte leaves, later    ``PAYLOAD_PARITY``
                                       frames of the send dropped, status 2
invalid descriptor                     status 3, no frame, payload read and dropped,    ``INVALID_DESCRIPTORS``
                                       cells credited back at once
valid descriptor for a disabled queue  status 4, as above                               ``INVALID_DESCRIPTORS``
refused queue configuration write      register unchanged                               ``REFUSED_WRITES``, ERROR bit 0
release of a free cell                 ignored, assertion in simulation                 ``RELEASE_ERRORS``, ERROR bit 1
descriptor beyond its ring             dropped, cell credit returned                    ``DROPPED_PACKETS``, ERROR bit 2
packet beyond its cell credit          dropped, credit returned, its send completes     ``DROPPED_PACKETS``, ERROR bit 3
                                       with status 5 (no frame for a descriptor)
payload packet with no open send       dropped, credit returned                         ``DROPPED_PACKETS``
link packet with a bad CRC or header   dropped, replay requested, framing recovery      ``LINK_CRC_ERRORS``
                                       (Interface, Framing recovery)
replay started by the card             idle run, then every packet from the oldest      ``LINK_REPLAYS``
                                       unacknowledged one
loss of lock                           flush and retraining                             ``LOCK_LOSSES``
received frame with RX_ER              dropped                                          ``RX_CODE_ERRORS``
received runt, bad FCS, oversize       dropped                                          ``RX_RUNTS``, ``RX_FCS_ERRORS``,
                                                                                        ``RX_OVERSIZE``
good frame while the link is down      dropped whole                                    ``RX_LINK_DROPS``
kept frame cut by a loss of lock       dropped, wherever it is in the card, unless      ``RX_LINK_DROPS`` as well as
                                       its last packet has passed to the link           ``RX_FRAMES``
good frame, buffer below 193 words     dropped whole                                    ``RX_FULL_DROPS``
RXC stops in mid-frame                 partial frame dropped, earlier frames kept       ``RX_CLOCK_DROPS``
port at 10 or 100 Mb/s (Interface,     held down: a frame in progress cut, nothing      ``SPEED_FAULTS`` per entry,
Port speed)                            received, frames to send read, freed and         ``RX_CLOCK_DROPS``,
                                       discarded, status 6 unless another applies       ``TX_DOWN_DROPS``
bad IPv4 or TCP/UDP checksum           kept, record bit clear                           ``RX_IPV4_ERRORS``, ``RX_L4_ERRORS``
MDIO command while busy                ignored                                          ERROR bit 4
=====================================  ===============================================  ===================================

A parity error drops only its own send. The header builder checks template
parity as it loads the slot, and the gather checks payload parity on the
lanes that the segment uses, so bytes of a neighbouring segment in the same
word never raise a false error. After either error every later segment of
the send, including those still being ingested, passes through the gather as
a release-only segment. The gather walks the cells of such a segment,
reading one word per cell to follow the chain, and releases them without
writing a frame. Frames sent before a payload parity error stay sent, and
the completion gives their number. ``INJECT`` (Interface, Parity injection)
makes both errors on demand.

A credit or ring overrun means that the host's counts are wrong. When a
payload packet finds no cell, ingest closes its send at once. It emits a last
segment that covers the bytes of the current segment written so far and is
marked as closed (bit 16 of its send offset, which no real segment sets). The
header builder passes it on as a release-only job with status 5, so the
gather frees those cells, and the completion counts the frames already sent.
When nothing of the current segment has been written, the closing record
names no cell. The scheduler then marks the queue's last queued segment as
the send's end, or, when all of the send's segments have already gone,
issues an empty last job. A send that overruns at its first payload packet
closes on its template cell instead. The rest of the send's payload is
dropped and credited back as it arrives, and the queue's next descriptor
starts a new send. A descriptor that finds no cell holds none, and ingest
passes it on as a failed send with status 5, which completes with no frame
in its queue's order (Ingest, Credits and drops).

Resets and link loss
--------------------

Each clock domain has its own reset, and every dual-clock FIFO and handshake
is reset from both sides together (Clock and reset plan, Dual-clock
structures). Each side stays not ready until the far side is out of reset,
so no port accepts a transfer while the logic behind it is in reset, and a
transfer offered in the first cycle after a reset ends waits until ready
rises. Core units also drop their ready during a flush.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Domain reset alone
     - Cause
     - Effect
   * - ``core_clk`` and ``eth_tx_clk``
     - power-up, core PLL lock lost
     - Everything restarts, and registers and counters take their reset
       values. Both link domains are held in reset until the core reset ends,
       so the link trains again, and the card's training then sets state
       reset so that the host reloads the registers.
   * - ``link_rx_clk`` and ``link_tx_clk``
     - loss of lock, link PLL lock lost
     - The link retrains and the core runs the flush below. Registers and
       counters are kept.
   * - ``eth_rx_clk[i]``
     - RXC of port ``i`` stops
     - The receive buffer keeps its pointers, and the core drops and counts
       the partial frame (see Rules of the design).

The core and Ethernet transmit resets come from one qualified PLL lock, so
they are asserted together. What happens to a frame on the wire and in the
transmit FIFO when either side is reset is given in Clock and reset plan,
Resets.

Flush after a loss of lock
~~~~~~~~~~~~~~~~~~~~~~~~~~

On a loss of lock the card drops every send in flight, keeps the Ethernet
links up and returns every cell. The order matters, because a cell must not
go back on the free list while any unit might still read or release it. The
core (``core_top``) runs this sequence when the link goes down after it has
been up:

1. Flush, for a fixed 64 core cycles (0.68 us). Dispatch takes no packets
   and the register block no requests, and ingest abandons every open
   context. The scheduler clears its rings and lists. The header builders
   drop their jobs, staging buffers and pending template releases. The
   gathers stop reading, discard the frame they are writing and drop their
   pending releases. The register block drops its pending read responses,
   and the arbiter takes and drops completions. Store reads already in
   flight still return during the flush and are discarded by their
   requesters.
2. Rebuild. The allocator writes cells 0 to 511 into the free list, one per
   cycle, and clears each reference count. Every port's cell limit restarts
   at 128. This takes 512 cycles (5.5 us).
3. Run. The core reports ready only when the rebuild is done, the free
   count is 512 and no transmit stamp of the previous epoch is outstanding,
   and only then does the link set its ready flag in training.

The link epoch is one bit in ``core_top`` that changes as the flush starts,
two cycles before any unit sees the flush. Ingest copies it into every send
it accepts, and it travels with the send to the gather, into the transmit
FIFO's frame entry and back with the stamp. ``stamp_return`` drops every
stamp and every status 1 notice of another epoch as it arrives, and counts
the stamps outstanding for each epoch value. Because the bit only toggles,
a stamp two epochs old would look current, so the run state also waits for
the old epoch's count to reach zero. The next loss of lock needs a link-up
first, so an old stamp can never meet an epoch of its own value. Frames of
the old epoch still in a transmit FIFO leave at line rate, 8 KB in 66 us,
and the wait is over well before the link has retrained.

Every read, write and release already in flight must finish within the
flush. The longest of these in the store is a read, which returns nine cycles
after its slot takes it, so 64 cycles leave a wide margin. The whole sequence takes
about 580 core cycles (6.2 us), well inside the 1 ms allowed after retraining.
Frames already committed to a transmit FIFO still go out, so part of a
dropped send may have reached the wire, and their stamps are dropped by
epoch. The host treats every send without a completion as dropped
(Interface, Completions).

Rules of the design
-------------------

These rules close hazards that the data path would otherwise have.

**No jumping pointer crosses as a Gray code.** A pointer that moves many
steps at a frame or packet end changes several Gray bits at once, and the far
side can sample a value that was never written. The transmit FIFO therefore
shows the MAC only whole frames, through a frame-length FIFO whose pointers
step by one, and the data read pointer, which also steps by one, is the only
other pointer that crosses (Clock and reset plan, Transmit FIFO). The link
receiver checks each packet's CRC in its own domain and moves only whole
checked packets into a crossing FIFO whose pointers step by one. The receive
buffer must follow the same rule.

**Flush before rebuild.** Every transmit unit (ingest, scheduler, header
builders and their staging buffers, gathers, release streams, pending
completions and read responses) is held in flush long enough to drain
in-flight reads and releases, and only then does the cell store rebuild its
free list with all 512 cells. The link reports ready only when the free
count is 512 (see Flush after a loss of lock).

**Framing recovery.** A receiver that finds a CRC error discards words until
a run of at least 75 idle words, every replay starts with such a run, and
training is accepted only after 75 words of it. A packet is at most 74 words
and its header is never idle, so such a run cannot lie inside a packet. While
an end's own receiver is in recovery, each control packet it sends also
follows such a run (Interface, Framing recovery).

**No link out of a segment's last cell.** Ingest writes no next-cell link
from a cell in which a segment ends exactly at the cell's last byte, because
the next segment starts a chain of its own. With ``S = 512``, segment 0 ends
at the end of cell 1 and segment 1 starts in cell 2. Cell 1 may be released
and reallocated to another send before cell 2 is written, and a late link
from it would send that send's gather down the wrong chain.

**Receive buffer on loss of RXC.** When only RXC stops, the receive buffer
keeps its read pointer and its committed write pointer, and writing restarts
from the committed pointer when the clock returns. Frames already committed
are forwarded normally. A clock-loss detector in the core domain drops the
partial frame and counts it in ``RX_CLOCK_DROPS[p]``. Only a core reset
resets the buffer, from both sides. The detector declares the clock lost
after 128 core cycles without a change of a bit that RXC toggles every second
cycle, and lets the port write again after 16 changes each within 96 cycles
of the one before, so a clock that returns at any phase is taken again, and
RXC at 25 or 2.5 MHz is a running clock (Receive path, Loss of RXC). Such a
clock holds the port down instead (Interface, Port speed).

Protocol models
---------------

The host link's acknowledgement, replay, framing recovery and credit rules
are model-checked in Murphi, and so is the reference-count pipeline. Protocol
models gives each model's sizes, what it checks and what it leaves out.

The link model runs at 2-bit sequence numbers, two packets outstanding, one
credit class and a two-packet receive buffer, with loss and corruption of any
message in both directions. It checks that no packet is freed before it is
delivered or resent after it is freed, that delivery is in order without gaps
or duplicates, that credits never overflow the receiver, and that from every
state the link can drain and the sender can send again. It found four faults
in the rules as first written. Each is fixed by a rule now in Interface,
Framing recovery and Interface, Acknowledgement and replay, and each has a
directed test.

=========================================================  =====================================================
Fault found                                                Rule that fixes it
=========================================================  =====================================================
an acknowledgement exactly 128 packets on was not "ahead"  an acknowledgement is checked against the
and was ignored, so the window never reopened              transmitter's window
a receiver in framing recovery on an idle link was never   a replay request with nothing outstanding is
given an idle run                                          answered with an idle run
both receivers in recovery, with no credit and nothing     while an end's receiver is in recovery, every
outstanding, waited on each other for good                 control packet it sends follows 75 idle words
an acknowledgement arriving during a replay's idle run     an acknowledgement during a replay moves the replay
freed a packet that the replay then resent                 on past the packets it frees
=========================================================  =====================================================

Three further points were settled with the model. The replay timer is held
during a replay and restarts when it ends. A stale request that arrives after
a replay has ended starts another replay, which only resends duplicates.
``LINK_REPLAYS`` counts every replay started, including one that is only an
idle run.
