Reference model
===============

The reference model is a small C++ library that computes, byte for byte,
what the card must produce. Given a send descriptor, its template and its
payload, it returns the frames that leave the port. Given a frame received on
a port, it returns the drop decision, the two record words and the receive
queue. It also encodes and decodes link packets and training blocks, and it
carries checksum checkers that the testbench can run on every frame without
trusting the model's own patching. It follows Specification, Segment rules
and the formats of the Interface document, and it knows nothing of timing,
credits or queue state.

Building and linking
--------------------

``make -C refmodel test`` builds the library and the test program with
``g++ -O2 -std=c++17`` and runs the tests. Objects go to ``BUILD_DIR``, which
defaults to ``../build/refmodel`` from the model's folder. The top-level
Makefile passes an absolute path.

==================  ===========================================================
Target              Result
==================  ===========================================================
``lib``             ``$(BUILD_DIR)/libantwren_model.a``
``objects``         builds the objects and prints their absolute paths
``test``            builds ``$(BUILD_DIR)/model_tests`` and runs it on ``tests/cases``
``clean``           removes what the other targets built
==================  ===========================================================

A Verilator testbench adds the archive to its source list and
``-CFLAGS -I<repo>/refmodel``. Objects are built with ``-fPIC``, so the same
archive can go into a shared object for another simulator.

Sends
-----

``segment_send(variant, descriptor, template, payload, form)`` first applies
the validation rules of Interface, Sends. A descriptor that breaks one gives
status 3, no frame, and names the first rule broken (``fault``). Otherwise
the send is cut into ``ceil(L / S)`` segments and each one is patched as the
segment rules say. The result also holds each segment's payload length.

==================  ===========================================================
Form                Frame bytes
==================  ===========================================================
``wire``            every byte after the start delimiter: patched template,
                    payload, zero padding to 60 bytes and the FCS
``no_fcs``          as ``wire`` without the FCS
``unpadded``        patched template and payload only
==================  ===========================================================

The model never returns status 1, 2 or 4. Parity errors come from the
testbench's own injection, and a disabled queue is part of the register state
that the testbench keeps, so the testbench decides those statuses itself.
``build_segment`` gives one segment on its own, which helps when a single
frame is compared.

As an example, a 54-byte template (IPv4 at 14, TCP at 34) with 1,300 payload
bytes and a segment size of 600 gives three frames of 658, 658 and 158 bytes
on the wire. The sequence numbers advance by 600, the identification by one,
and only the last frame keeps FIN and PSH.

UDP sends
~~~~~~~~~

A descriptor with ``udp`` set (word 3 bit 17) has a UDP header at ``l4``.
The template may then be as short as 42 bytes
(``template_length_min_udp``), and the header at ``l4`` needs 8 bytes of
it instead of 20. Every other validity rule is the TCP one. The IPv4 fields
are patched as for TCP, and at ``l4`` only the UDP length and checksum
change. Nothing after the UDP header's eight bytes is touched, but those
bytes count in the UDP length and the sum. The pseudo-header always uses
protocol 17, whatever the template's protocol byte says. A template whose
UDP checksum is zero gets zero in every segment, and a checksum that
computes to zero is sent as 0xFFFF. In a tunnel (variant B) the inner UDP
header is finished first, so the outer UDP checksum covers its final
length and checksum.

The model sums the UDP header and the payload as one range, so it never
swaps the payload sum when ``T - l4`` is odd. The card's byte-swapped
payload sum gives the same checksum, because swapping the bytes of every
word swaps the bytes of their ones' complement sum. The cases with an odd
range (``a_udp_odd_range`` and ``b_udp_in_tunnel_inner_off``) are the ones
that exercise the swap in the header builder.

As a worked example, take ``a_udp_checksum_computes_zero`` in
``send_udp.txt``. Its 42-byte template (IPv4 at 14, UDP at 34, source
192.168.0.1, destination 192.168.0.2, ports 5001 and 5002, checksum field
0xFFFF) carries 16 payload bytes, so the IPv4 total length is 0x002C and the
UDP length 0x0018.

=================================================================  =======
Words                                                              Sum
=================================================================  =======
IPv4 header ``4500 002c 0007 4000 4011 0000 c0a8 0001 c0a8 0002``  0x4699
pseudo-header ``c0a8 0001 c0a8 0002 0011 0018``                    0x817D
UDP header ``1389 138a 0018 0000``                                 0x272B
payload ``0102 0304 0506 0708 090a 0b0c 0d0e``                     0x3138
=================================================================  =======

The IPv4 checksum is the complement of its sum, 0xB966. The UDP words so
far add to 0xD9E0, so the last payload word was chosen as
0xFFFF - 0xD9E0 = 0x261F. The sum is then 0xFFFF, its complement is zero,
and the frame carries 0xFFFF in the checksum field.

Credit overruns
~~~~~~~~~~~~~~~

A host that breaks its cell credit can make a send meet an empty cell store
(Interface, Completions). ``overrun_close(variant, descriptor,
refused_packet)`` gives what the host then sees, for a send refused at its
descriptor (``refused_descriptor``) or at payload packet ``k``, counted
from 0 in 256-byte packets. The frames that go out are always the first ones
of ``segment_send``, and the model gives their fewest and most. Which of the
two it is depends on timing, because a segment that is complete but has not
left when the send closes is dropped with it.

=================================  ================  ==========================  =========  ================
Refused                            Status            Frames sent                 Dropped    Credited back
=================================  ================  ==========================  =========  ================
descriptor                         5                 0                           1          ``1 + P``
packet ``k``, inside a segment     5                 ``c``                       1          ``P - k``
packet ``k`` at a segment start    5                 ``c - 1`` to ``c``          1          ``P - k``
any, invalid descriptor            3                 0                           0          ``1 + P``
=================================  ================  ==========================  =========  ================

Here ``P = ceil(L / 256)`` is the send's payload packets and
``c = floor(256k / S)`` the segments that end before packet ``k``. A packet
is at a segment start when ``256k`` is a multiple of ``S``, and at packet 0
the range is just 0. "Dropped" is the rise of DROPPED_PACKETS, which sets
ERROR bit 3 for status 5, and "credited back" counts the packets whose cell
credit returns without a cell being taken. The model does not know the
ring or the queue state, so a caller checks a full ring (the descriptor is
dropped without a completion) first, and a disabled queue (status 4) only
when the model does not return status 3, because the validity rules come
before the queue's state. For example, with ``L = 3,000`` and ``S = 600``, a
refused packet 3 leaves bytes 0 to 767 in the card, segment 0 goes out, and
packets 3 to 11 are credited back.

``antwren_overrun_close`` is the flat form. It takes the four descriptor
words and ``refused_packet`` (-1 for the descriptor), writes the four counts
and returns the status, or -1 for a packet beyond the send.

Received frames
---------------

``receive_frame`` takes the frame with its FCS, the 40-byte key, the
128-entry indirection table and the port. A frame shorter than 64 bytes is a
runt, whatever its FCS. Then the FCS is checked, and a frame whose length
without FCS does not fit the 11-bit length field is dropped as too long. An
accepted frame is parsed as Interface, Received frames describes, and the
result holds the record fields, the two record words and the queue. A frame
without IPv4 has a zero hash word and goes to queue 0.

The parser takes IPv4 only when the EtherType after at most one VLAN tag is
0x0800, the version is 4, IHL is at least 5 and the whole header lies in the
frame. The TCP or UDP bit is set only for an unfragmented packet whose
transport header lies inside the IPv4 total length, and whose total length
lies inside the frame. The transport checksum covers the IPv4 payload as the
total length gives it, so Ethernet padding is left out. A bad IPv4 header
checksum clears only its own bit.

Plain frames and time stamps
----------------------------

A descriptor with bit 18 is a plain frame send. ``check_descriptor`` then
checks only the template length (14 bytes up to the variant's limit), the
payload length, their sum of at most 1,518 bytes and that bits 16 and 17 are
clear (``plain_flags``), and ``segment_send`` returns one frame of the
template and payload as given, padded and with its FCS. Bit 19 asks for a
stamp and changes no frame. ``overrun_close`` never lets a refused plain send
count a frame, because the frame is whole only after its last packet.

For stamps the model gives the arithmetic and the formats, never a time:

=================================  ===========================================================
Function                           Result
=================================  ===========================================================
``stamp_packet_expected``          true for completion statuses 0, 1, 2, 5 and 6
``transmit_stamp_packet``,         the four words of a transmit stamp packet and their reverse,
``decode_transmit_stamp``          which refuses unused bits
``HardwareClock``                  the clock: ``tick`` adds TIME_INCREMENT (its 28 fraction
                                   bits go to the top of the 32-bit fraction), ``command``
                                   applies a set or step of TIME_COMMAND or ignores it
``add_nanoseconds``,               carry and borrow across the second, seconds modulo 2^48,
``receive_stamp_time``,            and the wire time from the pin time and a latency register
``transmit_stamp_time``
``extend_seconds``                 the host's rule for the two seconds bits of a receive stamp
``encode_record_stamped``,         the three-word record and its stamp
``decode_record_stamp``
``received_record_words``          the record size of a joined frame, from its word count and
                                   the length in word 0
=================================  ===========================================================

For example, TIME_INCREMENT 0x7FDF3B64 (-1,000 ppm) adds 7 ns and
0xFDF3B640 in units of 2^-32 ns a tick, so 1,000 ticks from zero give
7,991 ns and a fraction of 0xFFFFEA00, just short of 7,992 ns because the
register rounds the rate down.

Link packets
------------

``encode_packet`` and ``decode_packet`` handle the header word, the payload
and the CRC word of Interface, Packets. Decoding reports a short packet, a
header type outside 0x8 to 0xC, a word count that does not match, a bad CRC
or nonzero reserved bits, in that order. Builders make the descriptor,
payload, register write, register read, read response, completion, control
and received-frame packets, and ``training_block`` gives the 16 training
words for a set of flags. On the host side of the testbench,
``decode_descriptor_packet`` reads a descriptor packet back, and
``join_received_frame`` joins the packets of one received frame into its
record words and bytes after checking ``first``, ``last`` and the 64-word
packets. The header's queue field carries the queue in
descriptor, payload, completion and received-frame packets and is zero in the
others. Only received-frame packets set ``first`` and ``last``.

Checkers
--------

The checkers are written apart from the patching code and take their lengths
from the frame itself. They are meant for invariant checks in the testbench
on every frame.

=====================================================  =========================================
Function                                               Checks
=====================================================  =========================================
``ipv4_checksum_valid(frame, l3, l4)``                 header ``l3 .. l4 - 1`` sums to zero
``tcp_checksum_valid(frame, l3, l4)``                  pseudo-header and TCP segment, up to
                                                       ``l3`` plus the IPv4 total length
``udp_checksum_valid(frame, l3, l4)``                  pseudo-header and datagram, up to the UDP
                                                       length (a zero field passes), for the
                                                       outer UDP of a tunnel or a UDP send
``tcp_sequence(frame, l4)`` and the other readers      one big-endian field at the offset
=====================================================  =========================================

Flat API
--------

Every function with an ``antwren_`` prefix is ``extern "C"`` and takes only
integers and flat arrays, so it can be imported with ``import "DPI-C"``. A
byte array maps to ``byte unsigned a[N]`` and a word array to
``int unsigned a[N]``. Verilator generates exactly the prototypes of the
header for these types.

``antwren_send`` takes the variant, the four descriptor words as they cross
the link, the template and payload buffers and their capacities. It returns
the status, or -1 when a buffer is shorter than the descriptor says. Its
frames stay in the model until the next call and are read back with
``antwren_frame_count``, ``antwren_frame_length`` and ``antwren_frame_copy``.
This state is global, so one simulation thread must own it.
``antwren_receive`` returns 0 for an accepted frame, 1 for a runt, 2 for a bad
FCS and 3 for a frame that is too long, and writes the record and the queue
only for an accepted frame.

Tests
-----

``model_tests`` reads every ``.txt`` file in ``tests/cases``, runs each case
in it, then runs the built-in property tests. It prints one line for each
failure and ends with ``N passed, M failed``. The exit status is nonzero when
a case fails, when no test ran, or when a case file cannot be read. Each case
counts once, however many checks it holds.

=====================  ======================================================
Case file              Contents
=====================  ======================================================
``send_plain.txt``     variant A sends: three segments with a short last one,
                       an odd segment size with an odd TCP range, a padded
                       minimal frame and a 60-byte frame, with hand working
``send_tunnel.txt``    variant B: UDP checksum on and off, a UDP checksum that
                       computes to zero and goes out as 0xffff, inner headers
                       at odd offsets, a plain send with a 200-byte template
``send_udp.txt``       UDP sends: a 42-byte template in three segments, the
                       checksum off, a checksum that computes to zero, an odd
                       ``T - l4``, a TCP protocol byte, a 150-byte template in
                       B, and UDP inside a tunnel with either checksum off
``descriptors.txt``    every kind of invalid descriptor next to its valid limit,
                       for TCP and UDP sends
``overrun.txt``        sends refused at the descriptor, the first payload packet,
                       inside a segment, at a segment start, the last packet of
                       the largest send, and invalid descriptors, with hand working
``crc_and_link.txt``   CRC-32 check value, link CRC, packets, training blocks
``toeplitz.txt``       the published Toeplitz vectors for IPv4, 2- and 4-tuple
``receive.txt``        received frames: TCP, UDP, VLAN, options, fragments,
                       bad checksums, non-IPv4, runts, bad FCS, long frames
``plain_frames.txt``   plain frame sends: 802.1AS Sync (padded) and
                       Pdelay_Req, ARP, an IPv4 TCP template left unpatched,
                       the longest frame of A, and a stamped segmented send
``stamps.txt``         the clock at a second's rollover, at the top of the
                       seconds, at +-1,000 ppm, sets, steps at both limits and
                       ignored commands, wire times with borrow and carry, a
                       transmit stamp packet, the statuses that give a stamp,
                       the seconds extension and the three-word record
=====================  ======================================================

A case starts with ``case NAME``, followed by the directives that set up its
subject and the expectations that check it. An indented line continues the
directive above it, and ``#`` starts a comment. A key or indirection table
set before the first case holds for the whole file. A case with no
expectation fails.

The expected values were worked out by hand where the case file shows the
working, and otherwise by ``refmodel/tests/independent.py``, a second
implementation in Python that shares no code with the model and takes its CRC
from zlib. Running it with ``plain``, ``tunnel``, ``limits``, ``udp``,
``udp_limits`` or ``receive`` prints the values in the case-file syntax.
In a case file, ``l4_udp_length`` and ``l4_udp_checksum`` read the UDP
header at ``l4``, while ``udp_length`` and ``udp_checksum`` read the outer
one of a tunnel.

The property tests check 4,000 random valid sends in both variants, TCP
and UDP, plain and tunneled, against every rule of the segment tables (each
unpatched byte, the payload, padding, FCS and all checksums, the UDP ones
also against a separate sum in the test) and a 65,536-byte send in 256
segments. The payload joined back from each send's frames must equal the
send. A further 400 UDP sends have segment 0's payload steered to a UDP sum
of 0xFFFF, and must carry 0xFFFF, or zero when the template asks for no
checksum. They also cover round trips of descriptors and link packets,
single-bit errors in packets, the packet builders, linearity of the Toeplitz
hash, the receive path on TCP, tunnel and UDP frames the model sent, the
checkers' rejection of a changed byte (TCP and UDP inside a tunnel), the
agreement of the flat API with the C++ one, and the close of 300 random
sends refused at every packet against the segment lengths of
``segment_send``.

``make refmodel`` on 817639b with the credit-overrun close gives 100 passed,
0 failed (the ten cases of ``overrun.txt`` and the new property test among
them). With the model planted to give the same fewest and most frames at a
segment start, three fail: the ``segment_start`` and
``every_packet_a_segment`` cases and the property test.

With plain frames and stamps, ``make -C refmodel test`` gives 171 passed,
0 failed (ten plain cases in ``descriptors.txt``, six in
``plain_frames.txt``, 29 in ``stamps.txt`` and two property tests, on plain
frames and on the clock). Each of these faults, planted in a copy of the
model, made the run fail: no padding of a plain frame (three cases), the
seconds extension taken from ``s - 1`` (two cases), a plain UDP send
accepted (one), and the increment's fraction shifted by three bits (two
cases and the property test). A borrow that starts only below -1 ns passed
until ``wire_time_receive_borrow_one`` was added, and is caught by it.

With UDP segmentation, ``make -C refmodel test`` gives 125 passed, 0 failed
(nine cases in ``send_udp.txt``, eleven new ones in ``descriptors.txt`` and
two new property tests). Each of these faults, planted in a copy of the
model, made the run fail: a computed zero sent as zero, the pseudo-header
protocol taken from the template, the 20-byte header rule kept for UDP, the
54-byte minimum kept for UDP, a zero checksum field computed anyway, and a
UDP checker that drops the last byte. A changed checksum byte in the
expected wire frame of ``a_udp_checksum_computes_zero`` failed that case.
