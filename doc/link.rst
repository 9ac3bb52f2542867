Host link
=========

The host link carries everything between the host and the card over eight
LVDS lanes and a forwarded clock in each direction. ``host_link`` turns the
lanes into one 32-bit word per 150 MHz cycle, trains and aligns them, frames
packets with a CRC, delivers the host's packets to the core in order and
exactly once, and sends the core's packets to the host with go-back-N replay
and credit control. Formats and rules are those of the Interface document
(Host link physical layer to Credits), with the acknowledgement and replay
rules as completed in Protocol models, Link protocol. Rule numbers below are
the numbers of that list.

Structure
---------

The I/O cells sit in two thin wrappers, so that everything else runs on the
divided clocks and can be placed and timed on its own.

=======================  ======================  ===============================================================
Module                   Clock                   Job
=======================  ======================  ===============================================================
``link_phy_rx``          edge and divided        ECLKSYNCB, CLKDIVF, and per lane DELAYF and IDDRX2F
``link_phy_tx``          edge and divided        two ECLKSYNCB, CLKDIVF, and ODDRX2F for the eight lanes and the clock
``link_logic``           all                     the fabric part below, the unit timed out of context
``link_reset``           ``core_clk``            clock start-up, forwarded clock watch, link domain resets, ``link_active``
``link_clock_start``     ``core_clk``            stop, divider reset and restart of one edge clock
``link_rx_align``        ``link_rx_clk``         eye search, word alignment, deskew, lane check
``link_protocol``        all                     receiver, transmitter and their crossings
``link_receiver``        ``link_rx_clk``         training watch, framing, sequence check, control packets, lock loss
``link_train_detect``    ``link_rx_clk``         follows the peer's training sequence
``link_rx_framer``       ``link_rx_clk``         framing, CRC check, framing recovery
``link_rx_sequence``     ``link_rx_clk``         rules 1 to 4, acknowledgement state
``link_rx_buffer``       ``link_rx_clk``         packet buffer with commit and rewind, crossing to the core
``link_tx_sender``       ``link_tx_clk``         training, idle runs, control packets, word pipeline with CRC
``link_replay``          ``link_tx_clk``         replay buffer, packet table, rules 8 to 14, frame credit
``link_crc32``           none                    one word of CRC-32 as a linear map
``link_skid``            either link clock       skid buffer in front of and behind the crossings
``link_ram``             either link clock       simple dual-port block RAM built from DP16KD with its output register
=======================  ======================  ===============================================================

``host_link`` has one parameter, ``RX_DELAY``, the shell's delay setting of
each receive lane in DELAYF taps. It is the starting tap of the eye search.

Clocks and start-up
-------------------

The forwarded clock pin drives ``link_rx_eclk`` through an ECLKSYNCB, and a
CLKDIVF (``DIV "2.0"``) divides it to ``link_rx_clk``. On the transmit side
``link_tx_eclk`` from the link PLL goes the same way to ``link_tx_clk``, and
``link_txc_eclk`` (the +90 degree output) drives the clock lane's ODDRX2F
through its own ECLKSYNCB. The clock lane sends 1, 0, 1, 0, so its edges sit
in the middle of the data bits. The data lanes send bit ``4l`` of a word
first (D0 and Q0 are the first bits).

``link_clock_start`` brings up each edge clock and its divider in the order
of the ECP5 high-speed I/O guidance. The DDR reset (CLKDIVF RST and the RST of
every IDDRX2F or ODDRX2F on that edge clock) is held, the edge clock is
stopped with STOP, the DDR reset is released while the clock is stopped, and
the clock is restarted. Each step lasts eight ``core_clk`` cycles. The
transmit sequence starts once ``link_pll_lock`` is seen, and starts again if
the lock drops.

Nothing tells the card whether the host's clock runs, so a free-running
three-bit counter on ``link_rx_clk`` toggles its top bit into ``core_clk``. The
receive clock counts as running once three toggles have been seen, and as
stopped after 63 ``core_clk`` cycles without one. While it is stopped the
receive sequence is rerun about every 100 cycles, so the divider starts again
in phase when the clock returns.

The link domains are reset from ``link_reset`` through ``reset_sync``.

=====================  =================================================================
Reset                  Asserted while
=====================  =================================================================
``rx_rst``             core reset, receive clock not running, link PLL unlocked, lock lost, and for 31 cycles after any new fault
``tx_rst``             core reset, link PLL unlocked, and for 31 cycles after any new fault
=====================  =================================================================

The transmit side gets only a pulse when the forwarded clock is missing, so
it goes on training and the host can align to it. A core reset resets the
whole link and holds both dividers and all the I/O cells in reset until it
ends, so the host sees the forwarded clock stop and loses lock. After any
link reset, sequence numbers, credits and acknowledgements start again from
their initial values.

Receive alignment
-----------------

Every lane's four samples pass two plain registers before any logic. The
first has no other load and is fixed in the logic tile beside its IOLOGIC by
the floorplan (Resources and timing, Full device), and the second may sit
wherever the placer puts the alignment logic. Without them the IDDRX2F
output ran straight into the marker and history logic, up to 40 rows away on
the full device. The two registers add two words to the receive path.

Alignment runs whenever the receive domain leaves reset, on the peer's
training blocks. It took 0.25 ms in the PHY test run with the full 128-word
measurement (the committed test uses 64 words to save time), so it adds
little to the 1 ms the card has to resume after retraining.

Eye search
~~~~~~~~~~

The DELAYF taps are about 25 ps, so 128 taps cover about two bit times. All
lanes step together. They first walk down from their shell setting to tap 0,
then the sweep visits every tap. At each tap we wait 24 words for the delay
and the history to settle and then compare every sample with the one taken
16 words earlier, over 128 words (the comparison is registered, so the
window runs a word behind). A training block is 16 words, so a clean
lane repeats exactly and any difference is a sampling error. This works
before the word boundary is known and whatever the lane number or flags. A
change of the peer's flags during the sweep shows as one difference, so a
lane with differences is measured once more and the tap is bad only if both
measurements fail.

The results go into a map of 128 taps by eight lanes. The map is then
scanned one lane at a time for the longest run of good taps, and each lane
walks back from tap 127 to the middle of its run. The lanes' tests against
the tap are registered, so a step reads them a cycle late. That is exact in
the walk down, where the tap moves only at a step. The walk back lets its
first cycle pass without a step, because the tap and the last lane's centre
are set in the cycle before, which delays it by up to four cycles. A lane
whose longest run is shorter than eight taps (200 ps) fails the search, and
alignment starts again after a pause of 2,047 words. For example, in the PHY
test lane 0 has a skew of 300 ps and up to 300 ps of edge jitter. It settled
at tap 49, 692 ps from the nearest data edge, where half the clean bit time
would be 683 ps.

Word alignment
~~~~~~~~~~~~~~

A lane is word aligned when it shows its nibbles 0x5, 0x1, 0x0 in three
consecutive words. ``tb/unit/link/pattern_check.py`` shows that over every
lane number and flags value this happens only at the right boundary and once
per block. Each try gives ALIGNWD 16 words to take effect and looks for the
marker over the next 48. A lane that misses it gets one ALIGNWD pulse. We
take ALIGNWD to move the boundary by one bit, as the project's IDDRX2F model
does, but after four tries a lane also takes a one-bit slip in the fabric,
so the search still finds every boundary if ALIGNWD moves by two. Eight tries
without the marker fail alignment.

Deskew
~~~~~~

After four words with no marker in any lane, the first lane to show its
marker starts a count, and each lane notes the count at its own marker.
Every lane must show it within three words. Each lane is then delayed by the
latest lane's count less its own, from a four-word delay line, so all markers
coincide. The link word is declared aligned once two blocks in a row show
``0x11111111``, ``0x00000000`` and ``0x76543210``, which also checks that the
lanes are in order.

Training
--------

The transmitter sends training blocks from reset. The flags are state reset
(set by a core reset, cleared when the link has come up after it), aligned
(from ``link_rx_align``) and ready (``core_ready``).

========  ===========================================================================  ======================
State     Sends                                                                        Leaves when
========  ===========================================================================  ======================
TRAIN     training blocks                                                              at the end of a block sent with aligned and ready, if the receiver has seen a whole peer block with aligned and ready
RUN       80 idle words                                                                the run ends
CONTROL   the first control packet                                                     it is sent, and the transmitter is then trained
up        control and, once the peer's first control packet is in, data packets        lock is lost
========  ===========================================================================  ======================

The condition on the block the card has just sent makes sure that the peer
has seen a whole block with our flags before we stop sending them.
``link_up`` (transmit domain) is trained and peer control seen, and
``link_active`` follows it in ``core_clk``.

Lock is lost on any of these, and then both link domains are reset:

* the forwarded clock stops (63 ``core_clk`` cycles without a toggle);
* eight CRC errors in a row, with no good packet between them (bad headers
  count as CRC errors);
* a run of 75 words that follow the training sequence in order, once the
  transmitter has been trained for 256 words. The delay lets the peer finish
  its own last block after ours;
* 14,336 to 16,384 words (96 to 109 us) while aligned with neither a packet
  with a good CRC nor a run of 75 training words, counted as eight ticks of
  2,048 words. A peer that restarts training at another
  bit phase is never seen as training at the old word boundary, and its
  first word puts the framer into recovery, where it counts no more errors,
  so only this rule ends such a link.

The receive flags (aligned, peer ready, peer control seen) are cleared only
by the receive domain's reset on ``link_rx_clk``, which stops with the
forwarded clock. The transmitter therefore reads them only while
``rx_held``, the receive reset synchronized to ``link_tx_clk``, is clear. Without
it a stopped clock left them set, and the card trained and came up on the
old link's flags while the host's clock was away.

``link_train_detect`` follows the sequence word by word. It allows at most
twelve eye words in a row, so no packet payload can look like a run, and it
flags a whole block with aligned and ready for the TRAIN state. Each word is
classified two cycles ahead and checked against a one-hot register of the
class that the next word must have. That check is itself made a cycle ahead,
from the next word's classes and the next class wanted, so the tracker's
decisions read one register. The run of 75 is reported two words after its
last word.
``ev_lock_loss`` is a one-cycle pulse when ``link_active`` falls.

Packets and framing
-------------------

The CRC-32 of a word is linear, so ``link_crc32`` computes it as a constant
matrix: each output bit is the parity of a fixed set of input bits. Both ends
compute the data part of a step a stage ahead, in two halves, and keep only
the state part in the loop.

The sender first chooses each word (training, idle, control payload, or an
address in the replay buffer). The word then passes five registers: the
replay buffer's core register, its output register, the chosen word, the
word with its CRC terms, and the output, where the CRC word is filled in. A
word that is not read from the buffer is only named in the first cycle (a
training word, the control header, a payload index) and built in the second,
beside the block RAM read, with the training flags taken in the first, so
neither step is more than about three LUT levels. The last word of an idle
run, a control packet or a data packet is flagged a cycle ahead
(``count_end``), and so is a data packet's CRC slot (``crc_slot``), so the
word count and the state read registers and not compares with the count. The
CRC state is set to all ones in the cycle before a header, which is never
inside a packet. Packets may go back to back.

The framer registers each word with its CRC terms and its tests (idle, a
possible header) first. A header must have a type from 0x8 to 0xC, at most
72 payload words and zero reserved bits. It starts in framing recovery, so
training words are never taken for packets. After a CRC error or a bad
header in step it discards words until 75 idle words in a row and takes the
next non-idle word as a header (rule 1). A CRC error or a bad header in step
pulses ``ev_crc_error``.

Whether a header may be taken, which is not recovering or a full idle run,
is kept in a register set a cycle ahead (``header_open``), and so is the
full idle run. The CRC word is tested through a carry chain (it matches when
it XOR the state is all ones, and only then does adding one carry out of
bit 31) into ``crc_failed``, which joins ``recovering`` a cycle later. The
framer reads the two together, so nothing but the ``recovering`` output,
which crosses to the transmitter as a quasi-static flag, sees the extra
cycle.

Acknowledgement and replay
--------------------------

Receiver
~~~~~~~~

``link_rx_sequence`` keeps ``E`` and the request flag and applies rules 2 to
4. Its checks of a header (in order, ahead, room in the buffer) are made a
cycle early, on the framer's view of the word before it is strobed, against
``E`` or ``E + 1`` depending on a delivery in that cycle. Packet ``E`` is
written into the packet buffer as it arrives and committed at its CRC word,
which advances ``E`` and clears the request. A packet in order that finds no
room in the buffer is dropped with no change of state, as if lost on the
wire, and comes again by replay. This only happens when the core stops taking
``rxp`` for longer than the buffer covers.

The packet buffer holds 256 beats of 68 bits (two block RAMs). Each entry is
an ``rxp`` beat with its flags: a header alone, or two payload words. A read
lands in the block RAMs' core registers and moves on into their output
registers, which hold the beat for the skid buffer, so both stages are in
the block RAMs. The write pointer moves only at a commit, and a dropped
packet rewinds it, so the reader in the same clock domain sees committed
packets only. The reader copies beats through a three-entry skid buffer into
a 16-entry ``async_fifo`` to ``core_clk``. The skid buffer's ready is worked
out from its count and the push alone, as if nothing were read, and the
third entry covers the read it does not wait for, so the crossing's ready
reaches only the buffer's count and read pointer. That FIFO's pointers step
by one, so no pointer that jumps at a packet end crosses a clock boundary.
Whether a committed beat waits to be read is a register, worked out for both
possible read pointers, so no compare sits in front of the block RAM's read
enable. It sees a commit one cycle late, which delays only the first beat of
a packet on its way to the core. The flags of a packet's last payload beat
come from an index that is worked out with the header. The room check keeps
a whole largest packet (37 beats) in hand, because the registered free count
may not yet show the packet committed just before the header. The buffer
gives its room as spare words above that reserve, registered, so the check
is a single signed compare.

Transmitter
~~~~~~~~~~~

``link_replay`` writes every packet from the core whole into the 8 KB replay
buffer (2,048 words of 32 bits, four block RAMs) and fills in the sequence
number, which is the count of packets stored. It stores the header and
payload only, since the CRC is made again on every send. A 128-entry table,
kept twice for two read ports (two block RAMs), holds each packet's start,
length and kind. A packet is stored only with 73 words of room and fewer than
128 packets stored and unacknowledged, and only if its length matches its
header. It reads the core's beats through a skid buffer behind the
crossing, so the crossing's ready logic does not reach the store's
decisions, and the header type check is made in front of the skid buffer
and carried through it as a 69th bit. While the link is down, or in the
middle of a packet that began before the link came up, the core's beats are
read and dropped.

The store's take decision loads the skid buffer's 140 registers, so it reads
only the store state, ``quiet``, two bits of the beat and ``room_open``,
which is room or no link and is set a cycle ahead from the sender's next
``link_up``. A packet's last payload word is flagged a cycle ahead
(``final_word``), so the commit does not wait on an adder and a compare.

The sequence state follows rules 8 to 14 with ``next`` (next new packet),
``acked``, ``resend`` and the replay's freshness.

* The sender takes a packet when the registered offer is up. The offer is the
  packet at ``resend`` during a replay, and otherwise the packet at ``next``,
  if fewer than 128 are outstanding and, for a received frame (type 0xA), the
  host's receive-buffer limit is ahead of the frames sent (rule 8). Frames
  are charged when first sent. The offer is withheld for two cycles after
  anything moves the pointers, the credit or the replay state, and while a
  control packet is being applied. That rule also lets the offer read
  whether ``resend`` is at ``next`` and the outstanding count from registers
  a cycle old, and lets a take read the first from the same register.
* A control packet from the peer is checked over two cycles and applied in
  the third, on its own copy, while no packet is taken. The acknowledgement
  is valid when ``(A - acked) <= (next - acked)`` (rule 9), and an invalid one
  is ignored whole. A valid one frees packets, moves ``resend`` up if it lies
  behind ``A`` (rule 10) and takes the limit (rule 11). A request starts a
  replay from ``acked`` unless a replay that began at the current ``acked``
  is in progress, also with nothing outstanding (rule 12). Whether a replay
  would still be under way after the packet is applied is compared in the
  second cycle, for both places that ``resend`` can end up, because nothing
  moves ``resend`` or ``next`` during the check.
* A replay sends an idle run of 80 words and then every packet from
  ``resend`` to ``next - 1`` (rule 13). Control packets may go between them.
* The replay timer (4,800 cycles, 32 us) runs while packets are outstanding
  and no replay is in progress, restarts when ``acked`` advances or a replay
  ends, and then starts a replay from ``acked`` (rule 14). Every applied
  request also restarts it, whether or not it starts a replay. A request
  that starts none finds a replay under way, when the timer is stopped
  anyway. ``ev_replay`` pulses at every replay start.

Control packets and credits
---------------------------

A control packet has four payload words: ``E`` and the request bit, the
register slot limit, and the four cell limits (Interface, Control packet).
Its contents are taken in the cycle after its header is chosen, the cycle in
which the wanted count and the limits it serves are recorded, so what is
recorded as served is never newer than what is sent. One is due when 1,024
cycles (6.8 us) have passed since the last, or when the receiver wants one:
after a delivery, after the request flag is set, and when the core's limits
change. A wanted one waits while data packets are waiting and fewer than
four (``CONTROL_SPACING``) have gone since the last control packet, so at
most one control packet goes between four data packets on a busy link. On
an idle wire it goes at once. The receiver wants one after nearly every host
packet and every returned cell, and with one allowed per data packet the
control packets took 14.3% of the link in ``rate_receive_small`` with
stamps on, enough to leave 60-byte frames with three-word records short of
line rate (Specification, Card-to-host link). While the card's receiver
is in framing recovery, every control packet is preceded by an idle run of
80 words (rule 7).

The host's receive-buffer limit (word 1 of its control packets) goes to the
core as ``host_rx_limit``, through a handshake, and is zero until the host's
first control packet after link-up. The link keeps its own copy from the same
packets and enforces it on frames, so a core that miscounts cannot overrun the
host. ``cell_limit`` and ``reg_limit`` are the core's absolute counts since
link-up. The core must show their initial values (128 and 8) while
``link_active`` is low, because the first control packet carries them.

Core side
---------

``rxp`` and ``txp`` use the same beats: the header alone in the first beat
(``keep`` 01, ``sop``), then payload words two a beat, word ``2m`` in bits 31
to 0, with ``keep`` on the last beat marking the halves in use. The CRC word
is not passed. The core gives headers with ``seq`` zero. A packet reaches
``rxp`` only after its CRC has passed. When lock is lost the crossing FIFOs
are reset from both sides, so a packet being read on ``rxp`` can end without
``eop`` and the core drops it as part of its flush.

Crossings
---------

Every path between domains of the link ends on a synchronizer of
``rtl/common``. Bounds are as in the Clock crossing check document.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 16 26

   * - Crossing
     - From
     - To
     - Synchronizer
     - Bound
   * - ``receiver.buffer.crossing``, rxp beats
     - ``link_rx_clk``
     - ``core_clk``
     - ``async_fifo``, 16 entries
     - Gray pointers and ``cdc_reset``, one destination period
   * - ``core_to_tx``, txp beats
     - ``core_clk``
     - ``link_tx_clk``
     - ``async_fifo``, 16 entries
     - as above
   * - ``limits_to_tx``, cell and register limits (80 bits)
     - ``core_clk``
     - ``link_tx_clk``
     - ``cdc_handshake``
     - request and acknowledge one destination period, held value two
   * - ``limit_to_core``, host receive limit (16 bits)
     - ``link_rx_clk``
     - ``core_clk``
     - ``cdc_handshake``
     - as above
   * - ``ack_to_tx``, ``E``, request and wanted count (13 bits)
     - ``link_rx_clk``
     - ``link_tx_clk``
     - ``cdc_handshake``
     - as above
   * - ``peer_to_tx``, the peer's ``A``, request and limit (25 bits)
     - ``link_rx_clk``
     - ``link_tx_clk``
     - ``cdc_handshake``
     - as above
   * - ``flags_to_tx``, aligned, peer ready, peer control seen, recovering
     - ``link_rx_clk``
     - ``link_tx_clk``
     - ``cdc_sync``
     - none, quasi-static while ``link_rx_clk`` runs, and masked by ``rx_held`` otherwise
   * - ``flags_to_tx``, core ready, state reset
     - ``core_clk``
     - ``link_tx_clk``
     - ``cdc_sync``
     - none, quasi-static
   * - ``trained_to_rx``
     - ``link_tx_clk``
     - ``link_rx_clk``
     - ``cdc_sync``
     - none, quasi-static
   * - ``up_to_core``
     - ``link_tx_clk``
     - ``core_clk``
     - ``cdc_sync``
     - none, quasi-static
   * - ``resets.status_sync``, link PLL lock
     - async
     - ``core_clk``
     - ``cdc_sync``
     - none
   * - ``resets.status_sync``, clock toggle and lock lost
     - ``link_rx_clk``
     - ``core_clk``
     - ``cdc_sync``
     - none
   * - ``resets.status_sync``, link up
     - ``link_tx_clk``
     - ``core_clk``
     - ``cdc_sync``
     - none
   * - ``crc_error_to_core``
     - ``link_rx_clk``
     - ``core_clk``
     - ``cdc_pulse``
     - none, errors are at least 75 words apart
   * - ``replay_to_core``
     - ``link_tx_clk``
     - ``core_clk``
     - ``cdc_pulse``
     - none, replay starts are at least 8 cycles apart
   * - ``tx_reset``, ``rx_reset``
     - ``core_clk``
     - link domains
     - ``reset_sync``
     - none
   * - ``rx_held_sync``, the receive reset
     - ``core_clk``
     - ``link_tx_clk``
     - ``cdc_sync``
     - none, quasi-static
   * - edge clock stops and DDR resets
     - ``core_clk``
     - I/O cells
     - clock-control
     - none, straight from registers

The limits are loaded a cycle after ``limits_to_tx`` shows them, from its
capture register, which holds until the next request has gone round, so the
crossing's reset logic does not reach the 80 enables.

The ``ack_to_tx`` crossing samples the receiver's state continuously, and a
change of its wanted count asks for a control packet however many events it
covers. ``peer_to_tx`` carries each received control packet once. A packet
that arrives while the previous one is still crossing replaces it, which is
the same as losing the previous one, and rule 5 makes every control packet
complete in itself. The two pulse bounds are checked in the loopback test
(replay starts) or follow from framing recovery (CRC errors).

Replay buffer sizing
--------------------

The buffer must hold every packet sent and not yet acknowledged. The longest
card-to-host packets are received frames of 64 payload words, 65 stored words
and 66 on the wire, so at the full rate of one word per cycle the buffer holds
2,048 / 65 = 31 packets, 13.6 us of traffic.

The host's acknowledgement latency is not fixed by the Interface document.
We assume (assumed, to be confirmed with the host) that from the last word of
a packet on the wire to its acknowledgement being applied on the card takes
at most 3 us: 0.5 us of wire and host receive pipeline, up to 2 us for the
host to get a control packet between its own data packets, and 0.5 us for
the card's receive pipeline, crossing and check. The buffer then covers 4.5
such round trips. Even if the host acknowledged only with its periodic control
packet every 8 us, 8 + 3 = 11 us is inside the 13.6 us the buffer holds, so
the link keeps full rate. For short packets the 128-packet window binds first:
128 completions (three stored words each) are 3.4 us of traffic, still more
than the assumed round trip.

Resources and timing
--------------------

``tb/unit/link/timing.sh`` synthesizes ``link_logic`` with ``synth_ecp5
-nowidelut`` and places and routes it out of context with nextpnr-ecp5
0.11 (``--85k --package CABGA381 --speed 8 --out-of-context``), aiming a
third above each clock (200 MHz for the link clocks, 125 MHz for
``core_clk``). The I/O cells are left out because nextpnr cannot place them
out of context. The run fails only if a clock misses its own frequency
(150 MHz for the link clocks, 93.75 MHz for ``core_clk``).

Block RAM reads
~~~~~~~~~~~~~~~

Yosys maps a behavioural memory onto DP16KD without the output register, and
nextpnr's model gives the core register 4.26 ns of clock-to-output, so a
block RAM read into a fabric register could not pass about 200 MHz even with
a short route. Every link memory is therefore a ``link_ram``, which
instantiates DP16KD with ``REGMODE_B "OUTREG"`` (and ``REGMODE_A`` too at 36
bits, where port A's pins carry the low half of the read word). The output
register takes the place of the fabric register that used to follow each
block RAM, so no latency changed: a word read at cycle n leaves the output
register at n + 2, as it left the fabric register before. In the synthesized
netlist all eight DP16KD carry ``REGMODE_B "OUTREG"`` (checked in
``link_logic.json`` and in the full design's ``antwren_B.json``), and a test
design of one ``link_ram`` shows 0.72 ns of clock-to-output in nextpnr.

=====================  ==============  ======  ======================================
Memory                 Words x bits    DP16KD  Read enable, output enable
=====================  ==============  ======  ======================================
replay buffer          2,048 x 32      4 x 9   sender's DATA state, always
packet table (send)    128 x 20        1 x 36  always, always
packet table (free)    128 x 12        1 x 18  always, always
receive buffer, low    256 x 36        1 x 36  ``read``, ``advance``
receive buffer, high   256 x 32        1 x 36  ``read``, ``advance``
=====================  ==============  ======  ======================================

The receive buffer's output registers are the beat register of the read
pipeline, so ``advance`` (the beat moves on to the skid buffer) drives their
output enable. Yosys's black boxes for ``read_slang`` (``cells_bb.v``) lack
DP16KD, so ``link_ram.sv`` carries one under ``SYNTHESIS``, which
``read_slang`` defines and Verilator does not.

Out of context
~~~~~~~~~~~~~~

With the block RAMs off the worst paths, the next ones were control logic,
and five were shortened: the history comparison of the eye search is
registered, the word alignment tests the registered ``found`` and the
arrival window a registered ``counting`` flag in place of two 8-lane
reductions, the sender loads the control payload on ``control_start`` in
place of a decode of its state and count, and the training tracker checks
each word against a one-hot ``want`` register. Restarting the control
period from ``control_start`` as well took the period counter's reset off
the worst transmit paths, but the loopback test then no longer caught the
planted ``recovery_idle`` fault, so that change was left out. Run with
``BUILD_DIR=<dir> tb/unit/link/timing.sh 1 2 3 4`` (four place-and-route
jobs side by side) on the tree of this change, parent commit 817639b:

======  ===============  ===============  ============  ====================================================================
Seed    ``link_rx_clk``  ``link_tx_clk``  ``core_clk``  Worst link paths (rx, then tx)
======  ===============  ===============  ============  ====================================================================
1       193.7            202.6            238.0         training tracker's classes into the reset of ``want``, 5.16 ns;
                                                        ``link_up`` into the core skid buffer's enable, 4.94 ns
2       202.8            197.3            221.3         ``want`` into the position enable, 4.93 ns; one bit of the
                                                        sender's CRC state step, 5.07 ns
3       203.5            176.0            253.6         framer word into the sequence check's ``ahead``, 4.91 ns;
                                                        ``link_up`` into the replay store's ``beat_high`` enable, 5.68 ns
4       213.2            194.2            224.8         alignment tap count into ``delay_move``, 4.69 ns; replay
                                                        buffer's used count into ``room``, 5.15 ns
======  ===============  ===============  ============  ====================================================================

Figures are MHz. The 200 MHz aim is met by ``link_rx_clk`` on seeds 2, 3
and 4 and by ``link_tx_clk`` on seed 1, at 176 to 213 MHz in all. Every
worst link path is now four to six LUT levels, or a short carry chain, with
2.8 to 4.4 ns of routing. On the transmit side the limits are ``link_up``
and the replay store's combinational ready, which reach the enables of the
69-bit registers in the core skid buffer and of the store itself. Before
this change the link reached 167 to 199 MHz on four seeds, limited on every
seed by a block RAM read.

Full device
~~~~~~~~~~~

On the full device the receive lanes set the limit. Variant B missed
``link_rx_clk`` on seeds 3 and 4 at 144.4 and 148.6 MHz, on a path from lane
3's IOLOGIC, 37 rows from the alignment logic that the placer had put with
the rest of the link, through four LUT levels into ``marker_any`` (6.92 ns,
5.52 ns of it routing). Each lane now has the two registers of Receive
alignment, and ``flow/floorplan.py`` fixes the first register of each lane
in the logic tile beside its IOLOGIC (column 2, the IOLOGIC's row, slices A
and B). It finds these cells by their connection, every link flip-flop
whose data input an IOLOGIC drives, and fails if it finds none. A 2 by
3-tile region per lane was tried first and left nextpnr's strict legaliser
running for over 30 minutes, so the cells get sites of their own.

With ``make synth-B`` and then ``make pnr-B SEED=n`` for seeds 1 to 4 side
by side, on the same tree (run record Link timing on the full device):

======  ===============  ===============  ============  ====================
Seed    ``link_rx_clk``  ``link_tx_clk``  ``core_clk``  Every clock
======  ===============  ===============  ============  ====================
1       169.4            162.6            97.6          met
2       165.6            175.5            92.4          ``core_clk`` missed
3       176.7            186.0            98.8          met
4       171.4            158.7            96.9          met
======  ===============  ===============  ============  ====================

The link clocks meet 150 MHz with 5% or more to spare on every seed. Seed 2
misses ``core_clk`` in the register block, on a path with no link cell. The
routes from an IOLOGIC to its lane's first register take 0.86 to 1.47 ns
and those on to the second 1.49 to 3.42 ns. The worst link paths are now
framing recovery, the alignment's tap step and the training tracker on the
receive side (5.7 to 6.0 ns) and the sender's word count on the transmit
side (5.4 to 6.3 ns, eight LUT levels).

Transmit decisions from registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the release run of 03bbb34, B missed ``link_tx_clk`` on seeds 1 and 2
(146.0 and 146.7 MHz) on two paths (Port 0's RXC, the link sender and the
gather, ``runs/``):

* the sender's ``count`` through the decode of the control header's state
  and count into the reset of ``data_since_control``, six LUT levels. The
  control period now restarts from ``control_start``, a cycle after the
  header, and ``since_control`` is set to 1, the count it would have
  reached, so the period is unchanged. Both registers are read only where
  the state is not CONTROL, and in that cycle it is. A bounded equivalence
  check of the sender before and after (SymbiYosys, 80 cycles, control
  period 10, the CRC step replaced by one stand-in in both) found no
  difference; it is not committed, since it compares with the old file.
  The loopback test still catches all five planted faults, ``recovery_idle``
  among them, which the earlier one-cycle change of the period let through.
* the replay store's take decision, from the skid buffer's ``beat_sop``
  through the header check, room and the three commit registers into the
  enables of the skid buffer's registers, seven LUT levels. The start of
  packet and the header check are one bit made before the skid buffer
  (``header_take``), and the commit registers are one register, ``quiet``,
  set from the next commit, with an assertion that it equals them (a
  planted fault in ``quiet`` fails the loopback test there).

``tb/unit/link/timing.sh 1 2 3 4`` on 0d1c1b0, whose link is the one of
this release:

======  ===============  ===============  ============
Seed    ``link_rx_clk``  ``link_tx_clk``  ``core_clk``
======  ===============  ===============  ============
1       199.1            187.1            227.2
2       200.6            174.3            157.2
3       194.9            199.8            196.0
4       197.8            188.1            195.5
======  ===============  ===============  ============

The receive side, which did not change, moved by up to 15 MHz from the
figures above, so these runs spread by about that much with any change to
the netlist. The worst transmit path is now the take decision into the
skid buffer's enables, five LUT levels. A skid buffer that moves only
pointers on the store's ready (``FAST_READY``) gave 171.3 to 193.4 MHz on
the same seeds and was not kept. The 200 MHz aim is met on one figure in
eight.

Decisions a cycle ahead
~~~~~~~~~~~~~~~~~~~~~~~

At version 1.1, B seed 3 met ``link_tx_clk`` with 3.4% to spare (155.1
MHz), on the sender's compare of ``count`` with the packet's length into
``count`` (eight LUT levels, 4.61 ns of routing), and out of context the
link reached 200 MHz on one figure in eight. Reading nextpnr's worst path
of each clock, out of context on four seeds and on B seed 3 of the full
device, gave one family of causes: a decision that compared a counter or
pointer, or combined several registers, in the same cycle in which it
loaded a wide enable. Each such test is now a register set a cycle ahead
from the values that the registers it replaces will take, or, where that is
not possible, moved out of the loaded path. In the order in which they
showed up:

* transmit: the sender's ``count_end`` and ``crc_slot``, the store's
  ``room_open`` and ``final_word``, ``at_next`` and the outstanding count
  in the offer, the free count as one subtraction, the frame credit test as
  two carry chains, the core skid buffer's spare entry loaded whenever it is
  empty, and the limits loaded a cycle after their crossing;
* receive: the framer's ``idle_full`` and ``header_open``, its CRC word test
  through a carry chain into ``crc_failed``, the eye search's ``error_seen``,
  lane tests and ``wait_value`` (set in every cycle of a phase that asks for
  a wait, so its enable is a phase decode), FAIL named in the phase case,
  the training tracker's ``expected``, and a third entry in the receive
  skid buffer, whose ready waited on the crossing's full test (eight LUT
  levels on B seed 3 of the full device).

Every early register has a simulation check in its module that it equals
the test it replaces, in every cycle in which it is read, and each check was
seen to fail on a fault planted by hand in a scratch copy (run record Link
margin). None of the changes touches the link PHY wrappers or the link
protocol.

``tb/unit/link/timing.sh`` before (bb7461e, the link of 0d1c1b0) and after
(954e2c3), figures in MHz:

======  ===========================  ===========================  ============
Seed    ``link_rx_clk`` before, now  ``link_tx_clk`` before, now  ``core_clk``
======  ===========================  ===========================  ============
1       199.1, 201.3                 187.1, 221.6                 216.6
2       200.6, 202.7                 174.3, 211.0                 238.3
3       194.9, 211.8                 199.8, 213.9                 244.2
4       197.8, 202.6                 188.1, 225.6                 247.3
======  ===========================  ===========================  ============

The 200 MHz aim is now met on all eight figures, by 0.6% on the thinnest
(``link_rx_clk`` seed 1, the eye search's map read into its row register).
The worst paths are four to five LUT levels with 3 to 4 ns of routing: the
map read, the sequence check's ``in_order``, and on the transmit side the
sender's state enable, the frame count's enable and the crossing's read
side. Runs of the same netlist differ by up to 15 MHz between seeds, so
the thinnest figures can fall below 200 MHz again with any change.

On the full device, ``flow/pnr.sh`` on the synthesized netlists of 954e2c3
(``make pnr-A SEED=1`` and ``make pnr-B SEED=3``, the other six seeds from
the same two netlists) met every clock on all eight runs, with 11.9% or more
to spare on every clock (run record Link margin). The link clocks, in MHz,
against ``make release`` at ccdb502:

=======  ==========================  ==========================
Run      ``link_rx_clk`` then, now   ``link_tx_clk`` then, now
=======  ==========================  ==========================
A, 1     165.2, 181.1                182.4, 198.6
A, 2     191.5, 169.4                165.4, 194.8
A, 3     174.8, 187.0                178.9, 189.0
A, 4     172.4, 175.3                167.5, 192.8
B, 1     164.0, 192.8                181.5, 186.5
B, 2     173.3, 191.9                163.3, 187.8
B, 3     167.6, 185.5                155.1, 180.2
B, 4     169.6, 183.4                172.7, 180.1
=======  ==========================  ==========================

The worst link paths are now the training tracker's word classes (a 32-bit
compare, seven or eight logic cells), the framer's ``header_open`` through
the CRC carry chain and the store's take decision into ``written``'s enable
(five to seven logic cells), and on single runs the sender's CRC state, the
offer and the eye search's phase, with 2.8 to 4.1 ns of routing.

Latency and size
~~~~~~~~~~~~~~~~

From the RTL we count about 32 link words from the last word of a card
packet leaving the replay buffer to the host's acknowledgement being
applied, host time and wire excluded: 7 to the pins (five registers and the
ODDRX2F) and about 25 back (IDDRX2F, two lane registers, up to five in the
alignment and deskew, two in the framer, two into the handshake, about five
across it and four in the check). That is within the 48 words that the
specification's replay buffer budget assumes for the card's transmit and
receive pipelines.

Synthesis (seed independent) gives 2,329 LUT4, 293 CCU2C, 75
TRELLIS_DPR16X4, 2,726 flip-flops and 8 DP16KD at 954e2c3, and nextpnr
counts 3,633 LUTs (TRELLIS_COMB). Before the decisions a cycle ahead it gave
2,368 LUT4, 275 CCU2C and 2,708 flip-flops, and nextpnr 3,630 LUTs. The eight block RAMs are
the replay buffer (4), the two packet tables (2) and the receive packet
buffer (2). The requirements estimate 3,500 LUTs and 8 RAMs for the link,
so the LUTs are 4% over. The parts below come from a hierarchical synthesis
made before the timing work, which was not repeated:

=========================================  ===============  ====
Part                                       LUTs and carry   EBR
=========================================  ===============  ====
``link_rx_align``                          845              0
two ``link_crc32`` sets, four maps each    828              0
``link_replay``                            462              6
``link_tx_sender``                         317              0
crossings (FIFOs, handshakes, resets)      260              0
``link_skid``, two                         148              0
``link_rx_buffer``                         138              2
``link_rx_framer``                         135              0
everything else                            374              0
=========================================  ===============  ====

The parts count a LUT4 as one and a CCU2C as two, from a synthesis that
keeps the hierarchy, so they do not add up to nextpnr's figure exactly.

A scratch run of the whole ``host_link`` with the project's pins
(``constraints/antwren.lpf``), both PLLs and a stand-in core placed the I/O
cells (eight DELAYF with IDDRX2F, nine ODDRX2F, three ECLKSYNCB, two CLKDIVF)
and routed at 151 MHz (``link_rx_clk``) and 162 MHz (``link_tx_clk``) against
a 150 MHz target, seed 1. It was made before the lane registers and was not
repeated. I/O timing at the pins is outside these runs.

Verification
------------

``make -C tb/unit/link`` lints ``host_link`` (Verilator ``-Wall``, with Yosys's
black boxes for the I/O cells and the project's DP16KD model) and runs the
unit tests with Verilator through ``run.sh``. The targets ``timing`` and
``mutants`` run the timing above and the planted faults below.

Every simulation of the link's block RAMs uses ``sim/ecp5/DP16KD.sv``: the
unit tests, the top-level testbench on the RTL and on the netlist, and the
four-state run in Icarus, which reads it through ``tb/netlist/DP16KD.v``.
The model has the output register, loaded on CLK with OCE, and stops on a
REGMODE other than ``NOREG`` or ``OUTREG``, on a 36-bit read whose two
REGMODE or OCE settings differ, and on chip select decoding. A copy of it
that treats ``OUTREG`` as ``NOREG``, a word early, fails the loopback test
(no packet delivered, 1,278 CRC errors), ``send_a_short`` of the top-level
testbench on the RTL (variant A) and on the variant B netlist (sends time
out after 500 us). The four-state run cannot see a wrong latency, because
its link lanes carry no data.

==============  ===============================================================================
Test            Covers
==============  ===============================================================================
``pattern``     the lane marker is unique at word alignment 0 (fails with a two-nibble marker)
``framer``      CRC against zlib over 211 packets, framing recovery with 74 and 75 idle words, bad headers, over-long packets, random corruption
``loopback``    two ``link_protocol`` ends through a channel with delay; training, clean traffic, CRC errors, lost data, lost and corrupted control packets, a slow core, the 128-packet window, the four counterexamples of Protocol models, loss of lock by CRC errors and by training, a core reset with the state-reset flag, a replay request arriving at the replay timer's expiry, both receivers in recovery with busy control
``phy``         PHY, alignment and clock start-up at bit level with the test's own primitive models: eight lanes skewed by up to 14.7 ns with 300 ps of jitter, a drifting host clock, the chosen taps' margins, data through the aligned lanes, the transmit lanes sampled on the forwarded clock, a stopped forwarded clock, an unlocked link PLL
``phy-ecp5``    the PHY test on the project's models in ``sim/ecp5``
==============  ===============================================================================

The loopback test checks every delivered packet against what the other end
sent (content, order, sequence number), the host buffer credit on every
frame, and inside each transmitter that no freed packet is resent, no
acknowledgement falls outside the window and no more than 128 packets are
outstanding. Both ends of the loopback are the card's RTL, so a rule misread
the same way at both ends would not show. The framer test checks the CRC
against zlib for that reason.

``mutants.sh`` plants each counterexample of Protocol models back into a copy
of the RTL. The loopback test fails for the full-window acknowledgement, the
idle-end replay request and the freed-packet resend, and for a timer that
starts a replay twice in a row. The both-in-recovery fault passed, because an idle
transmitter sends idle words between its control packets anyway, so a
receiver in recovery finds its 75 idle words before the next one. Rule 7 is
built in all the same.

Known limits
------------

* The 200 MHz aim for the link clocks is met out of context on all eight
  figures, by 0.6% on the thinnest, and the LUTs are 4% over the estimate,
  see Resources and timing.
* The walk back of the eye search skips a step in its first cycle. The PHY
  test never entered the walk back on a step cycle, so a planted fault that
  removes the skip was not caught.
* In the 36-bit mode the read word's low half leaves on port A's pins. We
  set both REGMODE and both OCE alike, because which of the two governs
  that half's output register was not found in the tools' sources. The
  model assumes port B's and stops if they differ.
* The floorplan fixes each lane's first register at column 2 of its
  IOLOGIC's row. A pin plan that put a receive lane in a row without logic
  tiles at column 2 would stop nextpnr with an unknown site.
* The eye search runs only at training. A drifting eye shows as CRC errors,
  loses lock and retrains.
* ALIGNWD is taken to move one bit a pulse and the DELAYF tap to be about
  25 ps, from the primitive models. The search measures in taps and the
  fabric slip covers a two-bit ALIGNWD, but neither figure was checked on
  silicon.
* The host's acknowledgement latency behind the replay buffer sizing is
  assumed.
* A receive-buffer overflow is recovered by replay, at the cost of link
  bandwidth, not prevented by flow control.
