Receive path
============

Each port receives in its own RXC domain. The RGMII cells turn the pins into
one byte per RXC cycle, the MAC receiver finds the start delimiter, strips
and checks the FCS and classifies the frame, and the parser follows the
frame's headers as its bytes pass. The frame is written into the port's 8 KB
receive buffer as it arrives, and when it ends well the buffer commits it.
On the core side a steering unit per port reads each committed frame's two
header words, computes the Toeplitz hash, and hands the frame to the
forwarder, which takes frames from the four ports round-robin, looks up the
receive queue and sends the frame to the host as received-frame packets
through the card-to-host arbiter.

What the host sees (the record, the packets, the counters and the
registers) is given in Interface, Received frames and Register map. The
checks and their order are in the specification under Receive rules. This
note gives the units and the formats between them.

Units
-----

==================  ==============================  ============  ===============================================
Unit                Instance                        Clock         Job
==================  ==============================  ============  ===============================================
``rgmii_rx``        ``g_port[p].receive.pins``      RXC           IDDRX1F on RXD and RX_CTL
``mac_rx``          ``g_port[p].receive.mac``       RXC           start delimiter, FCS, length, RX_ER, carrier
``rx_parse``        ``g_port[p].receive.parse``     RXC           VLAN, IPv4, checksums, flow tuple
``rx_buffer``       ``g_port[p].receive.buffer``    RXC, core     8 KB frame buffer, events, clock and speed detector
``eth_rx_port``     ``g_port[p].receive``           RXC, core     the four units above
``rx_steer``        ``core.g_port[p].steer``        ``core_clk``  Toeplitz hash, one per port
``rx_forward``      ``core.forward``                ``core_clk``  round-robin, indirection, host credits, packets
``rx_link_drops``   ``core.rx_link_drops``          ``core_clk``  frames cut inside the core by a loss of lock
``mdio_master``     ``core.mdio``                   ``core_clk``  clause 22 reads and writes
==================  ==============================  ============  ===============================================

``eth_rx_port`` belongs to the shell with the transmit ports. The steering
units and the forwarder belong to the core.

MAC receiver
------------

``mac_rx`` takes the byte, RX_DV and RX_ER of every RXC cycle from
``rgmii_rx``. A frame starts when RX_DV rises and ends when it falls. The
MAC skips the preamble bytes (0x55) and starts the frame after the start
delimiter (0xD5). A run of RX_DV whose first byte other than 0x55 is not
0xD5 is ignored whole and counted nowhere. The frame's bytes go out delayed
by four, so the FCS never leaves the MAC, and the FCS is checked over the
whole frame. After ``abort`` the MAC returns to idle and takes no frame
until it has seen RX_DV low.

Between frames RGMII carries in-band status on RXD when RX_DV and RX_ER are
both low (bit 0 link, bits 2:1 speed, bit 3 full duplex), and the MAC keeps
the last value. RX_DV low with RX_ER high and RXD 0x0E is false carrier, and
each such run gives one ``false_carrier`` pulse.

=================  =========  =======================================================
Signal             Direction  Meaning
=================  =========  =======================================================
``abort``          in         return to idle, described above
``frame_start``    out        one cycle, at the start delimiter, before the first byte
``byte_valid``     out        a frame byte, FCS excluded
``byte_data``      out        the byte
``frame_end``      out        one cycle, after the frame's last byte
``end_code``       out        with ``frame_end``: 0 good, 1 FCS, 2 runt, 3 oversize, 4 RX_ER
``end_bytes``      out        with ``frame_end``: bytes after the delimiter, FCS included,
                              saturating at 2,047
``false_carrier``  out        one cycle per false-carrier run
``inband``         out        ``[0]`` link, ``[2:1]`` speed, ``[3]`` full duplex
=================  =========  =======================================================

The end code follows the order of Receive rules, with RX_ER ahead of the
others: RX_ER anywhere in the frame, then a runt (``end_bytes`` below 64),
then a bad FCS, then an oversize frame (more than 1,518 bytes before the FCS,
or 1,522 when bytes 12 and 13 are 0x81 0x00).

A few details that the rules leave open are settled this way:

* RX_ER counts from the start delimiter on. RX_ER during the preamble is
  ignored, because the frame starts at the delimiter.
* A run that starts with 0xD5 and no preamble is taken.
* ``frame_start`` comes five cycles before the first byte (the delay line
  fills), ``frame_end`` exactly one cycle after the last byte, and the next
  ``frame_start`` never in the same cycle as a ``frame_end``. ``in_frame`` is
  high from ``frame_start`` through ``frame_end``.
* An abort in mid-frame gives no ``frame_end``. It clears ``end_code`` and
  ``end_bytes``, and a false-carrier run under way at the abort is not
  counted again.
* In-band status is read from the rising-edge nibble only, and it is
  followed under ``abort`` as well, because a port held down at another
  speed must see its PHY return to 1000 Mb/s. It powers up at zero.

Parser
------

``rx_parse`` watches ``frame_start`` and the byte stream and follows the
rules of Receive rules. Its results are valid in the cycle of ``frame_end``
and held until the next ``frame_start``. ``record`` is record word 0 of
Interface, Received frames, exactly as the host will see it (length, port,
the flags and hash valid), and ``tuple`` holds the bytes that the hash
covers, the first wire byte in bit 95:

==============  ===================================================================
Bits of tuple   Bytes
==============  ===================================================================
``95:64``       IPv4 source address (L3 offset 12 to 15)
``63:32``       IPv4 destination address (L3 offset 16 to 19)
``31:0``        the first four bytes of the TCP or UDP header (the two ports)
==============  ===================================================================

The four-tuple is used when the record has TCP or UDP set, the two-tuple
otherwise. The tuple is cleared at ``frame_start``, and bits that the hash
does not cover hold whatever bytes were seen, so a consumer must go by the
record's bits. The parser ignores bytes between ``frame_end`` and the next
``frame_start``. ``record`` takes its length from ``end_bytes`` less four and is
meaningful only for a frame that ends good.

Receive buffer
--------------

The buffer is 1,024 words of 80 bits in five EBRs, written on RXC and read on
``core_clk``. Bits 79:64 of the two header words carry the frame's receive
stamp, and those bits of data words are zero. We widened the words rather
than add a third header word, which would have moved the 193-word rule and
every frame's size in the buffer, at the cost of one EBR a port. A frame takes two header words and then its bytes, eight to a
word with byte 0 in bits 7:0, starting at the word after the header words.
The header words are written last, when the frame ends:

======  ==================================================================
Word    Contents
======  ==================================================================
0       ``[31:0]`` record word 0 with the stamp's valid bit in 24, ``[63:32]`` tuple bits 95:64, ``[79:64]`` stamp bits 15:0
1       ``[31:0]`` tuple bits 63:32, ``[63:32]`` tuple bits 31:0, ``[79:64]`` stamp bits 31:16
2 ...   frame bytes, ``ceil(length / 8)`` words
======  ==================================================================

A frame is taken only when the core accepts frames (``accept``, the link is
up and the core is running) and the buffer has room for a longest frame
(2 + 191 words) when its start delimiter arrives. Otherwise it is dropped
whole, and if it ends good it is counted as a link or buffer-full drop. A
frame that ends badly is abandoned by moving the write pointer back to its
first word. A good frame is committed by writing its header words and then
adding one to the committed-frame count.

Details of the buffer that the rules above leave open:

* Bits 10:0 of header word 0 are the buffer's own count of bytes written,
  and a simulation assertion checks that it equals the record's length.
* Unused byte lanes of a frame's last word are zero.
* When a frame is refused for both reasons, the link drop (code 6) wins.
* Only events made on RXC carry ``ev_bytes``. Link drops of buffered
  frames, clock-loss drops and false carrier carry zero, and the checksum
  bits are set only with code 0.
* Once any word of a frame has been discarded, the rest of it is discarded
  even if ``accept`` returns, and a frame partly read when ``accept`` falls
  counts as one link drop.
* A frame is cut when ``abort`` finds the MAC's ``in_frame`` set, even a
  frame that was being refused, and is counted once as a clock-loss drop. A
  frame whose good end falls in the first cycle of ``abort`` is cut too.
* ``status[4:1]`` reads zero while RXC is not running. After a core reset the
  detector starts in the lost state, so ``abort`` stays on until RXC has
  toggled 16 times, and no clock-loss event is raised.
* ``rd_valid`` and ``ev_valid`` fall one cycle after the port's
  ``core_rst`` rises.

Only two counts cross. The committed-frame count goes to the core and the
core's read pointer comes back, both as Gray codes that step by one. The
write pointer itself never crosses, so the core sees whole frames only (see
the specification, Rules of the design).

The read side streams committed frames as words: the two header words and
then the frame's data words, with ``rd_last`` on the last one. While
``accept`` is low it discards the rest of any frame it has started and every
committed frame, one word per cycle, and counts each discarded frame as a
link drop.

Events
~~~~~~

Every frame outcome becomes one event. Events made on RXC pass through a
16-entry dual-clock FIFO whose pointers step by one. The core side reads one
entry per cycle and merges its own events (link drops of buffered frames,
drops at a loss of RXC) ahead of them. An RXC event takes at least two RXC cycles
(RX_DV must fall between frames) and the core drains one per cycle, so the
FIFO cannot fill. A testbench assertion checks that it never does.

====  ==================  ===============================================
Code  Event               Counted in
====  ==================  ===============================================
0     frame kept          RX_FRAMES, RX_BYTES (``ev_bytes``), and the checksum counters
                          when ``ev_ipv4_bad`` or ``ev_l4_bad`` is set
1     bad FCS             RX_FCS_ERRORS
2     runt                RX_RUNTS
3     oversize            RX_OVERSIZE
4     RX_ER               RX_CODE_ERRORS
5     buffer full         RX_FULL_DROPS
6     link down           RX_LINK_DROPS
7     frame cut           RX_CLOCK_DROPS
8     false carrier       RX_FALSE_CARRIER
====  ==================  ===============================================

``ev_ipv4_bad`` is set for a kept IPv4 frame whose header checksum is bad,
and ``ev_l4_bad`` for a kept TCP or UDP frame whose checksum is bad.

Loss of RXC
~~~~~~~~~~~

RXC divided by four toggles a bit (``rxc_divider[1]``) that the core samples
through a two-stage synchronizer. It changes every 16 ns at 1000 Mb/s, 80 ns
at 100 Mb/s and 800 ns at 10 Mb/s, which is 1.5, 7.5 and 75 core cycles.
When the core sees no change for 128 core cycles (1.37 us) it declares the
clock lost. The limit sits well above the 75 cycles of 10 Mb/s, so every
RGMII speed counts as running, and only a stopped clock or one below
1.46 MHz is lost. The core then asserts ``abort`` into the RXC domain
(asserted at once, released on RXC through a synchronizer) and, if the last
synchronized ``in_frame`` was set or ``delimiter_ahead`` shows a delimiter
on its way (below), counts one clock-loss drop. The write side
rewinds to the first word of the partial frame on the first RXC edges under
``abort``.

The core releases ``abort`` after 16 changes, each within 96 core cycles of
the one before, so a clock that restarts at any phase is taken again.
Between the 96-cycle and the 128-cycle limits the state holds, so a clock
near either limit cannot switch between running and lost on every edge. The
committed frames before the loss are delivered normally, and the buffer's
pointers are reset only by a core reset, from both sides.

A frame is cut wherever ``abort`` comes from, and the write side reports
every cut itself, as a clock-loss event written in the first RXC cycle of
``abort`` while ``in_frame`` is set. After a loss that report comes only
when RXC returns, or never, so the core counts the frame at the loss and
drops the one report that follows. The report reaches the core within a few
RXC edges of the restart, while the restart itself needs 32, and the core
forgets it at the restart in any case. ``in_frame`` is the MAC's register
(set with ``frame_start``, cleared in the cycle after ``frame_end``), which
holds the same state that decides whether a frame's end makes an event, so
no frame is counted twice or not at all.

A delimiter reaches ``frame_start`` two rising edges after it leaves the
IDDR, so a clock that stops on the first or second byte of a frame would
leave ``in_frame`` low although the frame has begun. The core therefore also
counts a loss when a delimiter that the MAC will take sits at the IDDR
outputs or in the line register. For example, a clock that stops after byte
0 has given one rising edge, which brought the delimiter to the IDDR
outputs, and one falling edge, which copied it for the core. The
write side reports nothing at the restart for such a frame, because it
wrote no word of it, and the core forgets the pending report at the restart
as before.

RXC can stop just after a falling edge, and then no rising edge follows,
so that decision cannot wait for the next rising edge. The path from the IDDR
outputs to a falling-edge register is half a period (4 ns), and we keep it
free of logic. The MAC decides on the rising edge, a cycle ahead of its
line register, whether a delimiter arriving now would be taken
(``delimiter_allowed``: the byte before it was idle, or preamble in
``IDLE`` or ``PREAMBLE_BYTES``) and whether one is in the line register
(``delimiter``, which also drives the state machine). On the falling edge
it copies those two, ``abort``, RX_DV and the data byte into
``delimiter_ahead`` with no gate between, because synthesis merges even a
one-gate decode there into the deeper line decodes. The core passes the 12
copies through ``state_sync`` and takes a delimiter as on its way when
``abort`` is clear and either ``delimiter`` is set or ``delimiter_allowed``
and RX_DV are set with 0xD5 on the data. A simulation check in ``mac_rx``
compares that decision on every falling edge with the same rule applied to
the line register and the state, and ``tb/unit/rxmac/timing.sh`` fails when
synthesis puts more than one LUT level before any falling-edge register.

Port speed
~~~~~~~~~~

The rules, thresholds and times that the host sees are in Interface, Port
speed. The detector that makes them sits beside the clock-loss detector in
the core side of ``rx_buffer`` and drives ``held_down``, which is also a
reason for ``abort``. While the port is held down the MAC, the parser and the
write side stay in ``abort``, so nothing is received or counted, and the MAC
still follows the in-band status.

The core counts the toggle's changes over windows of 256 core cycles,
restarted when RXC runs again. A window at ``f`` MHz holds
``256 * 10.67 ns * f / 2 = 1.365 f`` changes. Each change is seen once,
because the toggle holds each level for 16 ns, longer than a core cycle, and
the count can be off by one at each end of the window, where the
synchronizer's delay varies by a cycle. A window therefore counts within two
of ``1.365 f``. The window's totals are judged from registers in the first
cycle of the next window.

A window is slow below 128 changes (RXC below 92.3 MHz for certain) and
gigabit from 160 (118.7 MHz and above for certain). The gap between the two
is the hysteresis. The gigabit threshold is 25% above the slow one, far more
than the error of two, and 125 MHz gives 171, eleven clear of it. A running
port is held down by two slow windows in a row, because a clock that stops
late in a window makes that window look slow before the loss is seen 128
cycles later. The second window ends at least 256 cycles after the first, so
the loss always comes first. A held port waits for four gigabit windows in a
row.

The in-band status is turned into one bit on RXC (link up and speed bits
not 10) and crosses on its own synchronizer (``speed_sync``), so a
multi-bit change in flight never looks like another speed. Any cycle with the
bit set marks the window, and a marked window both holds the port down and
breaks a run of gigabit windows.

A restart is judged on its own 16 changes, so that a slow clock is never
taken for a gigabit one, not even for one window. If the 16th change comes
more than 32 core cycles after the first (about 22 at 125 MHz, 112 at
25 MHz), or the in-band status reports another speed, the port is held down
in the cycle that RXC counts as running, and ``abort`` is never released.
The first to the 16th change span 15 intervals of ``2 / f``, within two
cycles, which makes any RXC of 90.7 MHz or more a gigabit restart and any
of 82.7 MHz or less a slow one.

The output ``held_down`` is the detector's register. ``core_top`` registers it
once more as ``port_held_down``, which the register block shows as
PORT_STATUS bit 5 and whose rises it counts in SPEED_FAULTS, and which tells
the port's gather to discard (Transmit gather, Held-down port).

The buffer cannot use the project's two-sided reset handshake, because RXC
may be missing for good (a PHY held in reset gives no RXC). The core sets two
reset chains on the RXC side at once, one that clears the write side and one
for ``abort``, and reads the clear chain back. It trusts the committed count
only after it has seen that chain released, which means RXC has run and the
write side is clear. Until then the buffer simply looks empty. The event
FIFO keeps the usual handshake, and its core side stays quiet while RXC is
missing.

Core side
---------

``eth_rx_port`` and the core meet at these signals, one set per port:

================  =========  =========  ===============================================
Signal            Direction  Width      Meaning
================  =========  =========  ===============================================
``accept``        to port    1          link up and core running
``rd_valid``      from port  1          a word of a committed frame
``rd_ready``      to port    1          the word is taken
``rd_data``       from port  64         header word or data word
``rd_last``       from port  1          last word of the frame
``ev_valid``      from port  1          one event, at most one per cycle
``ev_code``       from port  4          event code, table above
``ev_bytes``      from port  11         frame bytes with FCS, for code 0
``ev_ipv4_bad``   from port  1          for code 0
``ev_l4_bad``     from port  1          for code 0
``status``        from port  5          PORT_STATUS bits: ``[0]`` RXC running,
                                        ``[4:1]`` in-band status
``held_down``     from port  1          PORT_STATUS bit 5, the port is held down
================  =========  =========  ===============================================

Steering
~~~~~~~~

``rx_steer`` takes a frame's two header words, copies the first 16 bytes of
RSS_KEY (the only key bytes that a 12-byte input reaches) into a shift
register, and hashes the tuple eight bits per cycle, 8 or 12 cycles. It
then offers the forwarder one beat ``{hash, record word 0}`` followed by the
frame's data words. The hash is zero when hash valid is clear. Because the
key is copied in one cycle, no frame is hashed with a mix of old and new key
bits from within one register write.

Forwarder
~~~~~~~~~

``rx_forward`` serves the four steering units round-robin, one whole frame
at a time. A frame of length ``L`` has ``W = 2 + ceil(L / 4)`` payload words
in ``ceil(W / 64)`` packets, and it starts only when the host buffer credit
covers all of them (Interface, Credits). At the start it reads
``INDIRECTION[hash % 128]``, or takes queue 0 when hash valid is clear. Each
packet is a header beat (the header word in bits 31:0) and the payload words
two to a beat, the first payload word in bits 31:0. The packets of one frame
are offered back to back to the arbiter, which may put completions and read
responses between them. On a flush the forwarder drops the frame it is
sending and its count of host buffers used restarts at zero with the link.

Frames cut by a loss of lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Interface, Receive counters, counts a kept frame again in RX_LINK_DROPS if
the link goes down before the card has passed the frame's last packet to the
link. The port's buffer and the core share this out between them at one
boundary, the cycle in which the frame's last word leaves the buffer
(``rx_rd_valid``, ``rx_rd_ready`` and ``rx_rd_last`` of the port, at the
entry register of ``core_top``). We say that the link goes down in the first
``core_clk`` cycle in which the core sees ``link_active`` low, and that a
frame has passed to the link when the core's ``txp`` handshake has taken the
last beat of its last packet in a cycle in which the link was up.

===============================================  ==========================================
Kept frame when the link goes down               Counted by
===============================================  ==========================================
in the buffer, whole or partly read              the buffer, one link-drop event (code 6)
out of the buffer, last packet not yet passed    ``rx_link_drops``, one pulse on
                                                 ``ev_rx_core_link_drop[p]``
last packet passed to the link                   nothing, even if the host never gets it
===============================================  ==========================================

A frame whose first packets have already gone to the link belongs to the
second row. The core's flush follows at once, so every frame of the second
row is lost. A frame of the third row may still be lost inside the link
(its crossing FIFO, the replay buffer, or a host that has restarted
training and ignores what it receives), and no counter sees it.

Over any stretch of time, then, every good frame of a port is either passed
to the link or counted in RX_FULL_DROPS or RX_LINK_DROPS, exactly once:

   good frames = passed to the link + RX_FULL_DROPS + RX_LINK_DROPS

The host receives at most the frames passed to the link, and the rest of
them were lost inside the link. Only a probe can count the frames passed:
``passed`` and ``passed_port`` of ``core.rx_link_drops`` mark each one. At
the pins the host can only bound them, and one loss of lock can cost a port
more than one frame in the link. When the host restarts training the card
goes on sending until its receiver has seen 75 words of training, which
alone is room for three 19-word packets of 60-byte frames, and more packets
can wait in the link's crossing FIFO.

The ports can still hand over words in the cycle in which the link goes
down and in the next one, because ``rx_accept`` is registered in
``core_top`` and again in the buffer. A frame whose last word leaves in
those cycles is counted by the core. From the third cycle the buffer
discards, and ``rd_valid`` does not rise again before the link is back up,
so the two counts never meet. The core's flush
empties the entry register, the steering units, the forwarder and the
arbiter, and the arbiter takes and drops any packet offered during the
flush, so none of these frames reaches the link afterwards.

``rx_link_drops`` keeps a four-bit count per port of the frames between the
two boundaries. It adds one for each last word taken from the port and takes
one away when a frame's last packet passes to the link. The port of a frame
is read from bits 13:12 of record word 0, the first payload word of the
frame's first packet, as it passes to the link. The packets of one frame go
to the link in order and never interleave with another frame's, so the port
holds until the frame's last packet. Completions and read responses between
them are recognised by their type and left alone. While the link is down,
each port's count is reported one frame a cycle on
``ev_rx_core_link_drop[p]``, so a port with three frames inside gives three
pulses in the first three cycles of the flush. A simulation assertion flags
a count above eight.

For example, port 2 hands the forwarder a 60-byte frame and its last word
leaves the buffer. Its packet reaches the arbiter, and the link goes down
while the packet's third beat waits for ``txp_ready``. The buffer does not
count the frame, the core does, and RX_LINK_DROPS[2] rises by one. Had the
link gone down one beat after the last one was taken, neither would count
it, and the host would see the frame or lose it in the link.

``core_top`` carries the pulses as ``ev_rx_core_link_drop[3:0]`` to the
register block, which adds them to RX_LINK_DROPS[p], also in a cycle in
which the port's own event stream brings a link drop.

A frame can only pass to the link before its last word leaves the port if
its word count disagrees with its record length, which the buffer's own
assertion rules out. The count then stays at zero rather than going below
it, so a later frame of the port could be missed at a loss of lock.

Ports of the units
------------------

The units connect as below. Every unit on RXC takes ``abort`` as its reset.
Each core unit has ``clk``, ``rst`` and ``flush`` (the core's flush after a
loss of lock, see the specification, Flush after a loss of lock).

.. code-block:: systemverilog

   module mac_rx (
     input  logic        clk,            // RXC
     input  logic        abort,
     input  logic [7:0]  rxd,            // from rgmii_rx
     input  logic        rx_dv,
     input  logic        rx_err,
     output logic        frame_start,
     output logic        byte_valid,
     output logic [7:0]  byte_data,
     output logic        frame_end,
     output logic [2:0]  end_code,
     output logic [10:0] end_bytes,
     output logic        in_frame,       // frame_start to frame_end
     output logic [11:0] delimiter_ahead,  // falling-edge copies: abort, delimiter, delimiter_allowed, rx_dv, rxd
     output logic        false_carrier,
     output logic [3:0]  inband
   );

   module rx_parse #(parameter logic [1:0] PORT = 2'd0) (
     input  logic        clk,            // RXC
     input  logic        abort,
     input  logic        frame_start,
     input  logic        byte_valid,
     input  logic [7:0]  byte_data,
     input  logic        frame_end,
     output logic [31:0] record,         // record word 0
     output logic [95:0] tuple,
     output logic        ipv4_bad,
     output logic        l4_bad
   );

   module eth_rx_port #(parameter logic [1:0] PORT = 2'd0) (
     input  logic        rgmii_rxc,
     input  logic [3:0]  rgmii_rxd,
     input  logic        rgmii_rx_ctl,
     input  logic        core_clk,
     input  logic        core_rst,
     input  logic        accept,
     output logic        rd_valid,
     input  logic        rd_ready,
     output logic [63:0] rd_data,
     output logic        rd_last,
     output logic        ev_valid,
     output logic [3:0]  ev_code,
     output logic [10:0] ev_bytes,
     output logic        ev_ipv4_bad,
     output logic        ev_l4_bad,
     output logic [4:0]  status,
     output logic        held_down
   );

   module rx_steer (
     input  logic             clk, rst, flush,
     input  logic             rd_valid,
     output logic             rd_ready,
     input  logic [63:0]      rd_data,
     input  logic             rd_last,
     input  logic [9:0][31:0] rss_key,   // RSS_KEY registers
     output logic             out_valid,
     input  logic             out_ready,
     output logic [63:0]      out_data,  // {hash, record word 0}, then data
     output logic             out_first,
     output logic             out_last
   );

   module rx_forward (
     input  logic               clk, rst, flush,
     input  logic [3:0]         in_valid,
     output logic [3:0]         in_ready,
     input  logic [3:0][63:0]   in_data,
     input  logic [3:0]         in_first,
     input  logic [3:0]         in_last,
     input  logic [127:0][4:0]  indirection,
     input  logic [15:0]        host_rx_limit,
     output logic               frame_valid,   // to tx_arbiter
     input  logic               frame_ready,
     output logic [63:0]        frame_data,
     output logic [1:0]         frame_keep,    // link words in the beat
     output logic               frame_sop,     // header beat
     output logic               frame_eop
   );

   module rx_link_drops (
     input  logic        clk, rst,
     input  logic        up,             // core running and link_active
     input  logic [3:0]  port_last,      // last word of a frame taken from port p
     input  logic        txp_valid,      // the core's packets to the link
     input  logic        txp_ready,
     input  logic [31:0] txp_word,       // low link word of the beat
     input  logic        txp_sop,
     input  logic        txp_eop,
     output logic [3:0]  drop            // ev_rx_core_link_drop
   );

   module mdio_master (
     input  logic        clk, rst,
     input  logic        start,
     input  logic        read,
     input  logic [4:0]  phy,
     input  logic [4:0]  reg_address,
     input  logic [15:0] write_data,
     output logic        busy,
     output logic [15:0] read_data,
     output logic        mdc,
     output logic        mdio_out,
     output logic        mdio_oe,
     input  logic        mdio_in        // pin, not synchronized
   );

``core_top`` carries the same per-port signals with an ``rx_`` prefix as
arrays over the four ports (``rx_accept[3:0]``, ``rx_rd_data[3:0][63:0]``,
``rx_status[3:0][4:0]``, ``rx_held_down[3:0]`` and so on), and ``mdc``,
``mdio_out``, ``mdio_oe`` and ``mdio_in`` for the pins.

MDIO master
-----------

The master divides ``core_clk`` by 38 for MDC (2.47 MHz, 203 ns high and
203 ns low). It drives MDIO after each falling edge of MDC and samples it
just before each rising edge, which leaves the PHY the whole 300 ns that
clause 22 allows after the rising edge. A transaction is 32 preamble ones,
start, operation, PHY address, register address, turnaround and 16 data
bits, 64 MDC cycles (26 us). MDC stays low and MDIO released between
transactions.

Results
-------

Each unit was placed and routed alone with nextpnr-ecp5 0.11
(``--out-of-context``, seeds 1 and 2), aiming a third above its clock:
about 165 MHz for the RXC units and 125 MHz for the core units. The scripts
are ``tb/unit/rxmac/timing.sh``, ``tb/unit/rxbuf/timing.sh`` and
``tb/unit/rxcore/timing.sh``, and each fails below the unit's own clock.

==============================  =====================  ======  =====  ====================
Unit                            Fmax, seeds 1 and 2    LUT4    FF     Other
==============================  =====================  ======  =====  ====================
``mac_rx``                      258.3, 258.8 (RXC)     104     114    12 CCU2C
``rx_parse``                    217.9, 230.8 (RXC)     239     250    75 CCU2C
``rx_buffer``, RXC side         181.2, 169.3                          4 DP16KD
``rx_buffer``, core side        157.2, 166.9           666     1,035  108 CCU2C, 5 LUT RAM
``rx_steer`` (one of four)      290.8, 280.6           573     432
``rx_forward``                  150.8, 144.3           1,261   179    17 RAMW
``rx_link_drops``               309.1, 307.2           67      21
``mdio_master``                 286.5, 270.6           84      67
==============================  =====================  ======  =====  ====================

The register block, which holds the receive counters, is timed on its own by
``tb/unit/regs/timing.sh`` (Registers). The ``rx_buffer`` rows are from
``tb/unit/rxbuf/timing.sh`` at 3fe63a1. There the abort and the read pointer
are registered once more on RXC, because on the full device the placer put
the abort chain and the read pointer's synchronizer with the buffer's core
side, across the die from the write side, and port 0's RXC missed at 109 to
120 MHz on six of eight seeds (``runs/``, closure record). The ``mac_rx``
row is from ``tb/unit/rxmac/timing.sh`` run on 817639b with the held-down
port added, and the table below from both scripts before and after the
held-down port. The same scripts on 817639b itself gave these, so the speed
detector costs 38 LUT4, 35 flip-flops and 15 carry cells per port, and the
core side stays near 160 MHz.

==========================  ===================  ===================
Unit                        817639b              with the detector
==========================  ===================  ===================
``mac_rx``                  250.9, 265.7         258.3, 258.8
``rx_buffer``, RXC side     209.4, 187.2         190.8, 197.3
``rx_buffer``, core side    162.2, 164.5         165.8, 156.5
``rx_buffer`` LUT4 and FF   625 and 988          663 and 1,023
==========================  ===================  ===================

The first version of the detector judged each window in its last cycle,
through the adder of that cycle's change, and its core side reached only
134.5 and 130.2 MHz. Judging from registers a cycle later gave the figures
above.

Variant A was also placed and routed whole (``make pnr-A``, seeds 1 and 2),
from a tree that differs from the one above only in that the write side's
cut report and frame-end event were still two branches of one ``if``. Every RXC closes at 142.5 MHz or better, and
``scripts/check_crossings.py`` on seed 1 passes all 174 crossings, the four
``speed_sync`` among them. ``core_clk`` misses on seed 1 (88.9 MHz, where
817639b itself gives 97.3 MHz) on a path inside the register block, and
meets on seed 2 (95.0 MHz). Variant B was not placed.

Every unit but the register block reaches its aim. The register block holds
every counter of the card in flip-flops, 48 of them added for receive, and
its worst path is the queue refusal count, not the new registers. In the
whole design every receive clock closes at 131 MHz or better on every seed
(Both variants on four seeds, with the receive path, in ``runs/``).

On the full device, once port 0's receive logic had room beside its pins
(Floorplan, Top region), the RXC paths that limit every port ran through
two decodes. In the MAC receiver the start delimiter and the VLAN tag were
compares of the line byte and of the byte count on the tag's enable (six
LUT levels, port 3's RXC at 123.3 MHz on B seed 1 of c7e7a5e). The MAC now
decodes the preamble, delimiter, 0x81 and 0x00 bytes as the byte is
registered and keeps flags for the counts 12, 13, 1522 and 1526 set a byte
ahead. In the buffer's write side the word write, overflow and commit were
decided from ``receiving``, ``taking``, ``overrun`` and ``lane`` through
seven levels into the word pointer and count (A seed 1's port 2 at
128.2 MHz on 4257ccd). ``receiving && taking && !overrun`` is now the
register ``writing`` and ``lane != 0`` the register ``lane_nonzero``.
Simulation assertions check every such register against what it stands
for, and a planted fault in each fails the receive unit tests there. Out
of context on 0e5e750 (``timing.sh`` seeds 1 and 2):

==============================  ===================  ===================
Unit                            before               after
==============================  ===================  ===================
``mac_rx``                      258.3, 258.8         262.1, 284.1
``rx_buffer``, RXC side         181.2, 169.3         199.2, 215.2
``rx_buffer``, core side        157.2, 166.9         145.3, 153.8
==============================  ===================  ===================

The core side did not change, so its figures show how far placement alone
moves them.

The MAC's falling-edge flag then became the worst RXC path of every port
on the full device (3.12 to 4.90 ns against 4.0 ns on the stamped tree,
Stamp timing after the release 1.2 merge in ``runs/``). It took the IDDR
outputs through three LUT levels (the start delimiter compare and the
state), and the decision now sits on the rising edge a cycle ahead (Loss of
RXC). Synthesis of ``mac_rx`` alone by ``tb/unit/rxmac/timing.sh`` gives:

==============================  ===================  ===================
``mac_rx``                      15ab34a              264ce57
==============================  ===================  ===================
falling-edge flip-flops         1                    12
LUT levels before them          3                    0
LUT4, flip-flops, CCU2C         112, 123, 12         108, 136, 12
Fmax, seeds 1 and 2 (MHz)       212.5, 183.8         237.0, 253.2
==============================  ===================  ===================

Out of context the IDDR outputs are ports, so these Fmax figures hold no
half-cycle path from them. Each port's ``state_sync`` grows from 6 to 17
bits. No full-device run has been made with this change.

``tb/unit/rx/link_drops_tb.sv`` drives ``rx_link_drops`` alone. It keeps
a list of frames in link order, each of one to three packets with
completions and read responses between them, hands each frame's last word
over at random but before the last beat of its last packet, and stalls
``txp_ready`` at random. It takes the link down after every number of
cycles from 0 to 39 and then 300 times at random, lets the ports hand over
words in the first two cycles down, and expects as many pulses per port as it
has frames handed over and not passed. Payload words carry the frame header
type at random, so a decoder that looks past the header beat fails.

The unit tests (``tb/unit/rx``) were written from this note and the
documents it cites, before the units' RTL was read, with the reference model
as the oracle. They passed for seeds 1 to 17 before the held-down port was
added. ``speed_tb`` drives one ``eth_rx_port`` with RXC at 125, 25 and
2.5 MHz, at 93.6, 105, 117.1 and 86 MHz, stopped at every sixteenth cycle of
a window and restarted at each speed. It checks the windows' counts against
``1.365 f`` within two, the times and bands of Interface, Port speed, the
cut frame, and that ``abort`` is never released by a slow restart. With the
detector, seed 1 of every unit test and seeds 1 to 8 of ``speed_tb`` pass,
and ``make -C tb/unit/rx faults`` catches 18 of 18 planted faults, nine of
them new ones in the detector, the cut report and the MAC's in-band status. ``port_tb`` now sends in-band status for 1000 Mb/s,
because its old value (0xB) reports 100 Mb/s and holds the port down. The
top-level tests of the receive path are listed in Verification.

The figures for ``rx_link_drops`` come from ``UNITS=rx_link_drops
tb/unit/rxcore/timing.sh 1 2`` on 817639b with this change. On the same
tree ``make -C tb/unit/rx test`` passes all six testbenches on seed 1, and
``link_drops`` passes on seeds 1 to 5 (2,457 to 2,480 frames dropped in
340 losses, up to seven frames of one port inside at once). Two faults
planted in copies of ``rx_link_drops`` are caught by ``link_drops``
(``plant_faults.py every_packet port_bits``): counting every packet's end
instead of a frame's, and taking the port from bits 12:11. A third plant,
taking a frame as passed also while the link is down, gives the same
counts, because such a frame is inside the core and its pass and its drop
pulse take one count together. The other nine faults were not rerun.

The top-level tests that lose lock (``lock_loss``, ``link_reset``,
``link_pll_unlock`` and ``core_reset``, full set, seed 1, variants A and B)
pass on this change, in which the register block does not yet count
``ev_rx_core_link_drop``. We also ran them with the pulses merged into the
ports' event streams in ``core_top``, a change we did not keep because it
cost variant A its ``core_clk`` margin on seed 1. Their receive counts then
equal those of 817639b (``lock_loss`` in A, for instance, delivers 48, 50,
50 and 40 frames on the four ports with 61, 66, 68 and 58 link drops on
both trees), so none of them has a frame inside the core when the link goes
down. A test that wants such a frame needs receive near line rate with
short frames and a loss of lock that the card sees at once, such as a
stopped forwarded clock or a link PLL losing lock. When the host restarts
training instead, the card's transmitter runs on until its receiver has seen
75 words of training, and the frames it sends meanwhile have passed to the
link and are not counted.

Receive stamps
--------------

``rx_stamp`` (``g_port[p].receive.stamping``) stamps every frame start on
RXC. A ``frame_start`` advances a 2-bit mark number, kept as a Gray code,
and ``mark_sync`` takes it into ``eth_tx_clk``. A new number there captures
the port's receive copy of the time (``g_port[p].receive_time``), and the next
cycle subtracts 32 ns and RX_LATENCY with borrow across the second. The
stamp goes back to RXC with its mark number over a handshake, and a newer
capture replaces one that still waits for it. On RXC the stamp is kept
only when its number is the open frame's, and ``frame_start`` and
``abort`` clear it. The buffer writes it into the header words at the
commit, with bit 24 of record word 0 set when it is valid. A frame whose
stamp has not come back by its end is committed without one.

The ``eth_tx_clk`` side is reset from the core side's ``abort_request``
through ``stamp_reset``, and the handshake's RXC side with ``abort``, so a
loss of RXC or a held-down spell empties both sides and no capture from
before it reaches a later frame. The mark number itself is never reset.

The steering unit takes the stamp from the header words and passes it
beside the record beat. The forwarder decides the record size from
TIME_CONTROL bit 0 at most two cycles before the frame's first packet: a
change of the bit restarts the sizing of the waiting candidate. In a
three-word record the stamp (or zero, when bit 24 is clear) follows the
hash, so every frame word moves up by one: each beat takes the low word of
its input beat and the high word of the one before, and when the frame's
last input word is a high word, one more beat follows the input's end. In a
two-word record bit 24 is cleared. The stamp's timing and error bound are in
the specification under Time stamps, and the unit tests in
``tb/unit/clock`` (``stamp_tb``) cover fragments 1 to 24 cycles ahead of a
frame, bursts of four marks and an abort at every point of the handshake.
The forwarder's three-word record has no unit test of its own; the
top-level stamp tests are to cover it.
