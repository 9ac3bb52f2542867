Verification
============

The top-level testbench drives ``antwren_top`` at its pins, in the same
clocks and phases the board would give it, and checks everything the card
sends back. We write its checks from Interface, Specification, Clock and
reset plan and Protocol models, never from the RTL, so a fault that the RTL
and the testbench could share has to be in the documents first.

A test runs the whole card: behavioural ECP5 primitives under the RTL, a
host link model on its own clock at the link pins, four PHY models on the
RGMII pins and a monitor bound to the cell store. The host side runs in C++
and is called through DPI once per host link word and once per edge of the
card's forwarded clock. Every frame on an RGMII port is compared byte for
byte with the frame that the reference model (``refmodel/``) builds for the
same send, and checked again against the segment rules by the testbench's
own arithmetic.

Testbench
---------

==================================  ==========================================================
File                                Contents
==================================  ==========================================================
``tb/tb_top.sv``                    clocks, the card, the pin models, ``tests.svh``
``tb/tests.svh``                    the directed tests and the tasks they share
``tb/tests_rx.svh``                 the receive, MDIO and receive-reset tests
``tb/tests_udp.svh``                the UDP segmentation tests
``tb/tests_stamp.svh``              the hardware clock, time stamp and plain frame tests
``tb/tb_pkg.sv``                    DPI imports, register addresses, shared monitor state
``tb/host_link_pins.sv``            host serializer with lane skew and jitter, and the sampler of the card's lanes
``tb/rgmii_phy.sv``                 RGMII transmit decoder and receive player of one PHY, on its own drifting RXC
``tb/mdio_phy.sv``                  clause 22 management of the four PHYs, with timing checks
``tb/cell_monitor.sv``              reference-count monitor, bound to every ``cell_store``
``tb/coalescing_monitor.sv``        first coalescing rule, bound to ``link_tx_sender``
``tb/host/link.cpp``                lane alignment, training and one end of the link protocol
``tb/host/host.cpp``                register access, sends, credits, scoreboard and segment checks
``tb/host/receive.cpp``             frames for the PHYs to receive, received-frame checks, receive counters,
                                    the buffer model
``tb/host/stamps.cpp``              the host's copy of the card's clock, stamp checks, plain frames
``tb/host/dpi.cpp``                 DPI entry points and test knobs
``tb/selftest/``                    a behavioural card with the same pins, to check the testbench
``tb/prim/prim_check.sv``           check of the ECP5 models
``tb/run_tb.py``                    build and run, called by ``scripts/run_tb.sh``
``sim/ecp5/``                       behavioural models of the ECP5 primitives
==================================  ==========================================================

Clocks
~~~~~~

=====================  ==================================================================
Clock                  Source in the testbench
=====================  ==================================================================
``clk25``              25 MHz, offset by ``+clk25_ppm``
host link clock        600 Mb/s bit clock of the host model, offset by ``+link_ppm`` and
                       swung by ``+link_drift_ppm`` over 200 us
``rgmii_rxc[p]``       125 MHz each, a random offset within 100 ppm per port (``+phy<p>_ppm``
                       sets it), swung by ``+phy_drift_ppm`` or ``+phy<p>_drift_ppm``, first
                       edge delayed by ``+phy<p>_phase_ps``
card clocks            the RTL's PLLs, from the EHXPLLL model
=====================  ==================================================================

The host's forwarded clock is centred in each bit. Each host lane gets a
random skew of up to ``+link_skew_words`` words plus a fraction of a bit up to
``+link_skew_fraction``, and every transition moves by a random jitter of up
to ``+link_jitter_ps`` (30 ps unless given), so the card's eye search sees a
finite eye.

Host link model
~~~~~~~~~~~~~~~

The host end is the class ``LinkEnd``. The same class is the link of the
behavioural card in ``tb/selftest``. It follows Interface (Training, Packets,
Framing recovery, Acknowledgement and replay, Credits) with the rules of
Protocol models, Link protocol, rules 1 to 14. The card drops lock after
16,384 words with neither a good packet nor a training run, as Interface,
Framing recovery asks. The host end does not, because the full sets have
not been run with the rule on that side.

The receive side aligns each of the card's lanes on the training marker,
checks the lane number of the markers that the alignment rests on and
deskews the lanes. Earlier markers are not checked, because after the host
restarts training the card goes on sending packets until it sees the
restart, and their words can form the marker pattern in a lane by chance.
After training it keeps the
expected sequence, the request flag and framing recovery as the rules say,
and it watches the card:

* a packet not seen before lies within 128 of the host's last intact
  acknowledgement;
* a replay (a packet behind the last one received) follows at least 75 idle
  words since the previous data packet;
* control packets are at most 8 us apart, plus one packet of 74 words that
  may hold a due control packet back;
* two control packets with no data packet between them are separated by at
  least one idle word (Interface, Acknowledgement and replay, the coalescing
  rule that can be checked at the pins; the other one is checked inside the
  card, see Coalescing monitor);
* every acknowledgement lies in the host's window (rule 9), and a credit
  limit never goes backwards or grants more than 8 register slots or 128
  cells of a port beyond the host's use;
* the card's data lanes change at least 500 ps from an edge of its forwarded
  clock, so the clock is centred in the eye.

The transmit side keeps the replay buffer, the 128-packet window, the 32 us
replay timer held during a replay, go-back-N from the oldest packet, an idle
run before each replay and before each control packet while its receiver is
in recovery, and a control packet after deliveries and at least every 4 us,
coalesced by both of Interface's rules. Error injection acts on either
direction, on data or control packets separately, on one packet in N at
random or on the next control packet only: the packet is dropped, one bit is
flipped, or a bit of the header's length field is flipped with the CRC left
as sent. A fixed period would be wrong here, because a period equal to a
replay's length hits the same packet in every replay and the link never
recovers.

The host application sends register writes and reads in order, and each
send as a descriptor packet followed by its payload packets. Payload packets
of different queues interleave round-robin, one packet of each open send in
turn (or in random order), and a register request waits for the sends posted
before it unless they are paused. Credits are taken
from the card's control packets: register slots, cells of the queue's port
for every descriptor and payload packet, four ring entries per queue
returned by completions, and host receive buffers granted 64 ahead of use.
A test can hold the receive buffer limit where it stands (from link-up, that
is zero) and grant buffers a few at a time. The limit never goes back, and
the host's receive counts restart when the link goes down, because its first
control packet after training may leave before the card's arrives.
After a link-up with the state-reset flag the host writes every queue
configuration, RSS_KEY and INDIRECTION again before anything else. After a loss of lock every send
without a completion is dropped and register requests without an answer go
again.

PHY models
~~~~~~~~~~

Each PHY samples TXD and TX_CTL on both edges of TXC, low nibble and TX_EN
on the rising edge. It checks the 7-byte preamble and the start delimiter,
the FCS, a length of 64 to 1,522 bytes, an inter-frame gap of at least 12
bytes, TX_ER, a TXC period of 8 ns within 100 ps during a frame, and TXD and
TX_CTL changing at least 1.2 ns from a TXC edge (TXC is sent 90 degrees
after the data).

On receive, each PHY asks the host side for one byte per RXC cycle and
drives the low nibble with RX_DV, then the high nibble with RX_DV xor RX_ER.
RXC follows each data change by a quarter period (RGMII-ID), so every edge is
in the middle of its data. The host side plays a queue per port: frames with
a 7-byte preamble and the start delimiter, at least 12 idle cycles after
each, RX_ER on a chosen byte, false carrier (RX_DV low, RX_ER high, RXD
0x0E), a burst of preamble without a start delimiter, and in-band status
(link up, 1000 Mb/s, full duplex unless a test changes it) in every idle
cycle. RXC can stop low in the middle of a frame or between frames for a
chosen time and come back a quarter to three quarters of a period off its
old phase. The rest of a cut frame is never sent. The top level holds
``phy_reset_n`` low for 11 ms, which would make every test 11 ms long, so the
PHYs run from the start of the simulation unless ``+phy_honour_reset`` is
given. Then RXC stays low and MDIO unanswered until ``phy_reset_n`` rises.

The MDIO model answers clause 22 frames for the four PHYs at board addresses
1, 6, 11 and 28 (ports 0 to 3), each with 32 registers (registers 1 to 3
read-only). It drives each bit ``+mdio_delay_ns`` after MDC rises (150 ns
unless given, at most 300 ns) and drives the opposite bit until then, so a
master that samples early reads wrong data. It checks at least 32 preamble
ones, the start and operation fields, both turnaround bits, an MDC period of
at least 400 ns with high and low times of at least 160 ns, the master's
setup and hold of 10 ns around the rising edge, and that MDC stops only at
the end of a 64-cycle transaction. ``phy_reset_n`` rising before 11 ms (Pin
and bank plan) is an error in every test.

Scoreboard
~~~~~~~~~~

Every frame carries its send's identity in the source MAC address of the
template (``02``, queue, 32-bit send number), so a frame is matched to its
send without relying on order. Then:

* the frame must equal the reference model's frame for that segment, byte
  for byte with padding and FCS;
* the frame's port is its queue's port, and frames of one queue appear in
  send order and segment order;
* independently of the model: IPv4 total length, identification (template
  value plus the segment index, so it advances by one), the IPv4 header
  checksum, the TCP sequence (advancing by exactly the previous segment's
  payload), FIN and PSH on the last segment only, CWR on the first only, the
  TCP checksum, and in a tunnel the outer IPv4 fields, the outer UDP length
  and checksum (zero only when the template's is zero), every other template
  byte unchanged, the payload bytes, and zero padding;
* in a UDP send, in place of the TCP fields: the UDP length, and a UDP
  checksum that is zero exactly when the template's field is zero and
  otherwise verifies with protocol 17 in the pseudo-header, whatever the
  template's protocol byte, and is never sent as zero (a computed zero goes
  out as 0xFFFF). The host counts the frames that carry 0xFFFF or zero there
  and in the outer UDP header, so a test can see that a steered case reached
  the pins;
* every send completes once, in order within its queue, with its cookie, the
  expected status and the number of frames that appeared;
* a send with an injected parity error completes with status 1 or 2, and its
  frames are a prefix of the expected ones.

Received frames
~~~~~~~~~~~~~~~

When a good frame ends at a PHY's pins, the host side classifies it as
Interface, Receive counters orders it (RX_ER, then the reference model's
runt, FCS and length checks) and queues the frame for its port. Each frame
carries its port and number in its source address (``06``, port, 32-bit
number). The received-frame packets are then checked one by one: ``first``
and ``last``, 64-word packets, one queue in all of a frame's packets, no
other frame's packets between them, ``pad``, and credit for every packet of
the frame when its first packet arrives. ``join_received_frame`` joins them
and the frame must be its port's next one, byte for byte, with record word 0
exactly the model's. A frame may be missing only when it could have been
dropped: it started before the link was back up after a loss of lock, it
ended while the test allowed buffer-full drops, or it started when RXC had
just come back.

The hash and queue follow Interface, Requests that meet. Every write to
RSS_KEY or INDIRECTION is a version of the steering state. A frame may use any
version from the last one confirmed before it ended (a read posted after the
write returned) to the last one sent before its first packet arrived, and
its queue may come from a later version than its key.

While a test withholds the host's buffers no frame leaves a port's buffer,
so the host can work out which frames the card keeps. Its buffer model
counts the words of each kept frame (two header words and ``ceil(L / 8)``
for ``L`` bytes without FCS) and keeps a good frame when at least 193 of the
1,024 words are free at its start delimiter. The core still takes the first
words of each port's head frame into its steering unit before it needs host
buffers, and the documents do not say how many, so a probe counts them. It
watches ``rd_valid`` and ``rd_ready`` of each ``eth_rx_port`` (Receive path,
Core side) and reports every word taken, with its time.

The read pointer steps by one for each word taken and crosses to RXC as a
Gray code through two flops, bounded to one period (Clock crossings), so a
word taken is free for the room test within a few RXC cycles. The model
counts a word taken more than 200 ns before the frame's start delimiter at
the PHY's pins as free, and one taken more than 200 ns after it as not. A
frame whose outcome depends on a word taken within 200 ns of its delimiter
is an error of the test. The model decides each good frame at its end, when
the words taken just after its delimiter are known. A frame that the model
keeps must arrive even inside a buffer-full window, and one that it drops
must never arrive. The behavioural card reports the words it frees itself.
A netlist has no probe, and the model refuses to run there.

The receive counters are read in one batch of 48 reads. A check compares
their rise since the last batch with what the players sent: FCS, runt,
oversize, RX_ER, clock-drop and false-carrier counts exactly, and
``delivered + RX_FULL_DROPS + RX_LINK_DROPS`` against the good frames sent.
Outside a buffer-full window RX_FULL_DROPS must rise by exactly the frames
that the buffer model drops (none when it is off), and RX_LINK_DROPS must
stay zero without a loss of lock. Every good frame must be delivered, counted in RX_FULL_DROPS or
RX_LINK_DROPS, or have had its last packet handed to the link before a loss
of lock, which a monitor on the arbiter's output reports in RTL builds. That
sum is exact. RX_FRAMES, RX_BYTES and the checksum counters must match the
delivered frames exactly, unless a dropped frame started within 5 us of a
link edge, when they are bounded by those frames.

Time stamps
~~~~~~~~~~~

The card's clock cannot be read at the pins more closely than a register
round trip, so the testbench keeps its own copy and learns the one thing the
pins do not show, the cycle on which the copy and the card agree. The copy
runs on port 0's TXC, which is the card's transmit clock at the pins, and
adds the TIME_INCREMENT that the host last wrote on every rising edge. Each
host write of TIME_SET_*, TIME_STEP and TIME_INCREMENT goes into the copy in
link order, and a TIME_COMMAND starts a new epoch of it.

A set lands on some cycle between the write leaving the host and 0.5 us
after the host has its acknowledgement (Interface, Hardware clock), so the
epoch it starts has an unknown offset from the copy, kept as an interval.
The interval starts as that window, and every stamp and every capture read
narrows it: a stamp is right when it lies within its bound of the copy plus
some offset that every earlier stamp and capture of the epoch also allowed.
A step keeps its epoch's interval, because old plus step is exact whatever
the landing cycle. A new increment starts somewhere in the same window, so
the interval widens by the rate difference over it (0.5 ns for 1,000 ppm).
A stamp whose time stamp point lies from 16 ns before the write to 16 ns
after the window may carry the old or the new epoch, and either is accepted.
The same window holds for RX_LATENCY and TX_LATENCY writes, where either
value is accepted. The power-up epoch, and the one after a core reset, start
with no bound at all, and their first stamp or capture gives the interval.

================================  ==========================================================
Point                             Where the testbench takes it
================================  ==========================================================
receive time stamp point          the RXD change that carries the first nibble after the
                                  start delimiter, a quarter period before the RXC edge that
                                  samples it
transmit time stamp point         the TXD change of the first nibble after the delimiter,
                                  taken as 2 ns before the TXC edge that samples it, plus
                                  the 3 ns of output delay that the card adds and the
                                  zero-delay ODDRX1F model lacks (``TX_OUTPUT_DELAY_NS``)
expected receive stamp            the copy at the receive point, minus RX_LATENCY of the port
expected transmit stamp           the copy at the transmit point, plus TX_LATENCY
bounds                            Specification, Time stamps: 6.6 ns either way on receive
                                  and 2.3 ns on transmit, in ``tb_pkg.sv`` only
                                  (``+stamp_rx_bound_ns`` and ``+stamp_tx_bound_ns`` override
                                  them)
PHY latencies                     250 ns receive and 150 ns transmit, which the stamp tests
                                  and the stamps run write into RX_LATENCY and TX_LATENCY, so
                                  the expected stamp is the time on the wire
================================  ==========================================================

The checks:

* every received frame in a three-word record has its stamp checked, after
  the seconds are extended as Interface says from the host's latest capture
  read (the stamps run reads the clock at every link-up that reset it);
* bit 24 clear, with word 2 zero, is accepted only within 400 ns after a
  fragment, runt, RX_ER frame, false carrier or burst without delimiter, in
  the 2 us before a stop of RXC, after a stop until the first frame, or
  within 20 us of an in-band status change; anywhere else it is an error;
* the record size follows TIME_CONTROL: two words before the write, three
  after a read posted after it has returned, either in between. The size is
  worked out from the packets' word count and the length in word 0, and a
  two-word record must have bit 24 clear and word 0 exactly the model's, as
  in version 1.1;
* a stamp packet is paired with its send by queue and cookie. Every stamped
  send whose completion has status 0, 1, 2, 5 or 6 has exactly one, and one
  with status 3 or 4 none. Status 0 must come with the first frame seen at
  the pins, status 1 without it and with words 1 to 3 zero. A second stamp,
  a stamp packet for no stamped send, a wrong port or unused bits set are
  errors, and so is a stamp packet after a link-up for a send whose
  descriptor went before the loss of lock;
* a capture read (TIME_NANOSECONDS, then FRACTION, SECONDS_LOW and HIGH)
  must fit the copy for some capture cycle between the read leaving the host
  and its response, within 10 ns;
* tests end only when every stamp that a completion calls for has come.

The summary line of each test gives, for every epoch, how far its stamps
narrowed the offset and the least and greatest error of the receive and the
transmit stamps against the copy, so the spread of the stamps shows.

``+mutate_stamp`` adds 20 ns to the first stamp checked, to see the check
fail.

Cell monitor
~~~~~~~~~~~~

``cell_monitor`` is bound to the module ``cell_store``, so it needs no
instance path. The path it is found at is compared with the one constant
``CELL_STORE_PATH`` in ``tb_pkg.sv`` (``tb_top.dut.core.store``), and exactly
one instance must exist. The monitor keeps each cell's count from
``alloc_take``/``alloc_refs`` and the builder and gather release handshakes,
and flags a cell allocated twice, a write, read or release of a free cell, a
next-cell link that names a free cell or joins cells of two ports, any use
of the store while ``rebuilding``, a clear of the counts that begins with a
request still in the count pipeline (a release granted in either of the two
cycles before the first clear, or an allocation taken in any of the three),
a free count other than 512 four cycles after a rebuild, and
``ev_release_error``. The clear is checked rather than the rise of
``rebuilding``, which comes at the start of the drain, where releases
granted just before the flush are still allowed in the pipeline (Cell
store, Flush and reset). At the end of every test the
monitor must hold no referenced cell, ``free_count`` must be 512, and
``STATUS[25:16]`` read over the link must be 512 as well.

Coalescing monitor
~~~~~~~~~~~~~~~~~~

The first coalescing rule (while a data packet is waiting, at most one
control packet goes before it) cannot be seen at the pins, because the host
does not know when the card's packet became ready. ``coalescing_monitor`` is
bound to ``link_tx_sender`` and reads the sender's own view. A data packet
waits from the first cycle in which the replay logic offers it until the
sender takes it, and a dip of the offer in between does not end the wait,
because the offer is withheld for a cycle or two after every pointer move.
A control packet counts in the cycle the sender chooses it, since its header
can leave 80 words later behind an idle run. A second control packet chosen
during one wait is an error. ``end_checks`` fails if the monitor saw no data
packet leave the card and notes how many control packets went ahead of a
waiting one. RTL builds only, like the cell monitor.

The monitor fails ``register_access`` (three times) and ``outstanding_128``
(once) in both variants, and the rule is in fact broken there. The sender
holds a wanted control packet back only while ``data_ready`` is up, and the
replay logic withdraws the offer while it applies the host's control
packet. In ``register_access`` at 221.82 us the card chose a control packet
while its data packet 40 was offered, the host's control packet arrived during
it, and 53 ns later, with the offer withdrawn, the sender chose a second
one. Packet 40 left 47 ns after that. The fix belongs in
``link_tx_sender``, which should hold a wanted control packet back while a
packet is waiting, not only while it is offered. Until then these two tests
fail for this reason.

ECP5 models
~~~~~~~~~~~

The models in ``sim/ecp5`` have the ports and parameters of Yosys's black
boxes (``cells_bb.v``). The RTL runs use none of Yosys's simulation models.
The netlist runs (see Release checks) add them for the logic cells.

=============  ===============================================================================
Primitive      Behaviour
=============  ===============================================================================
EHXPLLL        Measures the CLKI period (smoothed, so it follows drift). VCO period is
               ``T_in x CLKI_DIV / (CLKFB_DIV x DIV of the feedback output)``. Output ``x``
               runs at the VCO period times its DIV, with a phase of
               ``(CPHASE + FPHASE/8)`` VCO cycles relative to the feedback output, which is
               aligned with CLKI. LOCK rises 5 us after a stable input and falls at once on
               input loss, RST or a forced unlock. Dynamic phase ports, ENCLKO*, trims and
               standby are not modelled
ECLKSYNCB      ECLKO is ECLKI gated by STOP, sampled while ECLKI is low
DCCA           the same gate with CE
CLKDIVF        DIV "2.0" only. RST holds CDIVX low. A rising ALIGNWD holds CDIVX for one
               extra CLKI cycle
IDDRX2F        D sampled on both ECLK edges. Q0 is the first bit received of each SCLK
               cycle. A rising ALIGNWD moves the word boundary by one bit
ODDRX2F        D0 to D3 taken on SCLK and sent D0 first on the ECLK edges of the next SCLK cycle
IDDRX1F        Q0 taken on the rising SCLK edge, Q1 on the falling edge after it, both shown
               at the next rising edge
ODDRX1F        D0 while SCLK is high, D1 while it is low
DELAYF         Transport delay of 25 ps a tap, 0 to 127 taps. LOADN low loads DEL_VALUE. A
               falling MOVE steps one tap, up with DIRECTION low. CFLAG shows the last move
               hit the end. Modes other than USER_DEFINED start at zero taps
DELAYG         fixed transport delay of DEL_VALUE taps
=============  ===============================================================================

Tests tell the PLLs apart by VCO frequency (750 MHz core, 600 MHz link)
through ``ecp5_sim_pkg``, and can force a PLL's LOCK low. ``ecp5_models``
checks the PLL frequencies and phases, a gearbox loopback with ALIGNWD, the
delay steps and forced loss of lock.

Test plan
---------

Every test is self-checking and prints ``TEST name PASS`` or ``TEST name
FAIL``. Each ends with the end checks: the link quiet, every send complete
and all its frames seen, ``STATUS`` with link up, no flush and 512 free
cells, ``ERROR`` and ``RELEASE_ERRORS`` zero, the cell monitor clean, all
512 cells free, every credit back (8 slots, 128 cells a port, no ring
entry in use), every good frame received at the PHYs delivered unless
it could have been dropped, and a coalescing monitor that has seen card data
packets. Sizes in the full set are larger (64 KB sends, thousands of
sends) and its time limits eight times longer.

.. list-table::
   :header-rows: 1
   :widths: 20 56 14 10

   * - Test
     - What it checks
     - Covers
     - Set
   * - ``link_training``
     - Link-up with lanes skewed by up to three words and 0.9 bit, host 200 ppm
       fast. ID, VERSION and STATUS.
     - Interface, Training
     - short
   * - ``build_id``
     - ID, VERSION and BUILD_ID, which must hold the first 32 bits of the
       commit that the runner passes as ``+build_id`` (``git rev-parse HEAD``
       of the tree). Without the plusarg the test fails. A write to BUILD_ID
       is ignored.
     - Interface, Register map
     - short
   * - ``register_access``
     - SCRATCH patterns, undefined and read-only addresses, 48 requests past
       the 8 slots kept in link order, a queue configuration.
     - Interface, Register access
     - short
   * - ``send_a_short``
     - Plain TCP sends on four ports, with VLAN, IP options, one byte of
       payload, and two whose computed TCP checksum is zero (sent as zero).
       SENDS_COMPLETED, TX_FRAMES.
     - segment rules
     - short
   * - ``send_b_short``
     - Tunnel sends (outer UDP checksum set and zero, VLAN, a computed outer
       UDP checksum of zero sent as 0xFFFF, an inner TCP checksum of zero)
       and a 200-byte plain template. In A every one of them is invalid
       (status 3).
     - segment rules, tunnel
     - short
   * - ``short_frames``
     - Frames below 60 bytes padded with zeros, one-byte last segments.
     - MAC padding
     - short
   * - ``many_small_sends``
     - 400 random sends of one to three segments on eight queues, no cell
       leaked. A third of them are UDP sends (descriptor bit 17), with
       templates from 42 bytes, a third of those tunneled in B. The test
       fails if the mix holds no UDP send, or in B no tunneled one.
     - R1, Interface, Sends
     - short
   * - ``sixteen_queues``
     - 16 queues on port 0 with 16 KB sends (64 KB in full) interleaved in
       256-byte packets all complete. A seventeenth queue on port 0 is
       refused (ERROR bit 0, REFUSED_WRITES), one on port 1 is not.
     - R2
     - short
   * - ``back_to_back_sends``
     - Four sends of one queue back to back, with three other queues on the
       same port. Per-queue order.
     - R3
     - short
   * - ``payload_parity``
     - INJECT bit 0: status 2, no frame, PAYLOAD_PARITY, INJECT clears, no
       cell leaked, the next send works.
     - R4, parity
     - short
   * - ``template_parity``
     - INJECT bit 1: status 1, no frame, TEMPLATE_PARITY.
     - R4
     - short
   * - ``parity_mid_send``
     - Payload parity error in the middle of a paused 20-segment send. The
       frames before it stay, the completion counts them.
     - R4, Errors and counters
     - short
   * - ``link_reset``
     - Host's forwarded clock stopped for 3 us, then the host restarting
       training, each in mid-traffic with random frames received on all
       four ports. Registers kept, no state reset, the first packet after
       link-up is a read, sends and received frames resume, and every port's
       receive counters are exact across both losses, as in ``lock_loss``.
     - R6, Resets
     - short
   * - ``link_pll_unlock``
     - Link PLL loses lock for 2 us in mid-traffic, receive included. As
       above.
     - Resets, link domains alone
     - short
   * - ``link_clock_stop_retrain``
     - Host's forwarded clock stopped for 20 us with its lanes held, and the
       host restarting training at the same moment, in mid-traffic with
       frames received on all four ports. The card's training must not show
       aligned, nor the link come up, before the clock returns. Link-up, a
       read issued at the restart and four new sends must all be done within
       1 ms of it. Full: stops of 5, 20 and 40 us.
     - Interface, Training; Resets
     - short
   * - ``link_clock_idle_power_up``
     - Host's clock idle for the first 60 us. Nothing aligned or up before
       it runs, link-up within 1 ms of it. Then the host stops its clock,
       the core PLL loses lock for 2 us, the host restarts training 16 us
       after, and the clock returns 80 us later, with the same checks and
       state reset in the card's training. The power-up part fails only
       with random initial values (see Random initial values).
     - Interface, Training; Resets
     - short
   * - ``link_retrain_bit_phase``
     - Run with ``+link_skew_words=2 +link_skew_bits=3``, so every host lane
       is late by whole words and 0 to 3 bits. The host reboots (training
       with state reset) with its clock running and every lane one bit later.
       Link-up, a read and four sends within 1 ms, no state reset from the
       card. Full: one, two and three bits, one after another.
     - Interface, Host link physical layer; requirements, host reboot
     - short
   * - ``core_reset``
     - Core PLL loses lock for 2 us in mid-traffic, with frames received on
       all four ports. No acknowledgement later than 2 us after, the card's
       training carries state reset, SCRATCH reads its reset value, the host
       reloads the queue configuration and steering tables, sends and
       received frames resume. Frames cut by the reset are allowed in a 4 us
       window. Receive counters checked from a new baseline after the reset.
     - R5, Resets
     - short
   * - ``lock_loss``
     - Host restarts training with frames in the transmit FIFOs and segments
       in the gathers, and frames being received. Frames keep leaving the
       FIFOs after the cut, the link is up within 1 ms of alignment, traffic
       resumes in both directions, 512 cells. Every good frame is delivered,
       lost on the link (its last packet had gone to the link, which a
       monitor on the arbiter's output reports) or counted in RX_LINK_DROPS,
       exactly on every port. RX_FRAMES is exact too unless a dropped frame
       started within 5 us of a link edge, where the card and the host see
       the edge at different times.
     - R8, D2
     - short
   * - ``lock_loss_rx_in_core``
     - The host holds its acknowledgements, so the card's replay buffer fills
       and the link stops taking packets in the middle of a frame of one
       port, while frames of the other ports wait in their steering units
       and buffers. The link is cut with no frame at the pins, and a frame
       of the round's port must be half passed to the link. One round per
       port with 1,514-byte frames, whose tail is still in the port's buffer,
       and one with frames of one packet (60 to 108 bytes), which can sit
       whole in the forwarder and the arbiter. RX_FRAMES and RX_LINK_DROPS
       of every port exact. Full: eight more rounds of 200 to 1,199 bytes.
     - Interface, Receive counters; B10
     - short
   * - ``lost_control``
     - One host control packet in three dropped, then one in five with a
       corrupted bit, then a corrupted length. One card control packet in
       four dropped or corrupted. All traffic completes.
     - R7
     - short
   * - ``data_errors``
     - One host data packet in 11 and one card data packet in 7 dropped or
       corrupted. LINK_CRC_ERRORS and LINK_REPLAYS count.
     - Acknowledgement and replay
     - short
   * - ``corrupt_header_length``
     - Header lengths corrupted in both directions, data and control. No
       loss of lock.
     - D3
     - short
   * - ``outstanding_128``
     - 200 register reads with the host's acknowledgements held. The card
       stops at 128, replays on its timer, and completes after release.
     - R9, rule 9 on the card
     - short
   * - ``mid_word_end``
     - Segments of 257 to 1,459 bytes with odd templates on all ports at
       once. No parity error.
     - R10
     - short
   * - ``b_template_256``
     - 256-byte templates, tunnel and plain. In A they are invalid.
     - R11
     - short
   * - ``invalid_send_over_64k``
     - Payloads of 65,537 bytes (257 packets) and 131,071 bytes (512
       packets) on queue 0, and one of 65,536 bytes with a 255-byte segment.
       Each completes with status 3, DROPPED_PACKETS does not move, every
       cell is credited back, and a later send completes.
     - Interface, Sends; Reference model, credit overrun
     - short
   * - ``link_counters_power_up``
     - LINK_CRC_ERRORS and LINK_REPLAYS read 0 after the first link-up, and
       the card asks for no replay. Meant for random initial values.
     - Interface, Register map
     - short
   * - ``descriptor_checks``
     - Every descriptor rule broken once, a disabled queue (status 4),
       INVALID_DESCRIPTORS, cells credited back.
     - Interface, Sends
     - short
   * - ``queue_disable``
     - Disabling a queue with a send outstanding, a refused remap, a later
       descriptor completing with status 4.
     - Queue configuration
     - short
   * - ``random_stalls``
     - Random idle gaps in the host's data, random interleaving, delayed
       buffer returns, random reads, lane skew. 150 random sends, UDP as in
       ``many_small_sends``.
     - Verification and flow
     - short
   * - ``drifting_clocks``
     - Host link 300 ppm fast swinging 150 ppm, PHY clocks swinging 100 ppm,
       clk25 70 ppm slow. 150 random sends, UDP as in ``many_small_sends``.
     - Clocks
     - short
   * - ``disabled_queue_counts``
     - Sixteen queues on port 0, each with a paused send. Queue 0 is disabled
       with its send open, and enabling queue 16 on port 0 is then refused
       (ERROR bit 0, REFUSED_WRITES). Once every send has completed, queue 16
       is accepted on port 0 and its send completes.
     - B1, Queue configuration
     - short
   * - ``credit_overrun``
     - The host ignores the cell credit of port 0 and streams four 64 KB
       sends on it (two with 1,460-byte and two with 256-byte segments)
       while a 30,000-byte send of port 1 is being sent. Every send that
       meets an empty store completes with status 5 and a prefix of its
       frames, ERROR bit 3 and DROPPED_PACKETS count, the port 1 send
       completes whole, and new sends on queues 0, 1 and 8 complete. Not in
       the self-test set, whose card has no shared store.
     - Interface, Completions (status 5)
     - short
   * - ``descriptor_no_cell``
     - The host overdraws port 0 with paused 64 KB sends that wait behind an
       open send of queue 0, releasing their packets no faster than cells
       come free, until the store is empty. A send of queue 1 then leaves,
       and the store's ports must show no free cell until its descriptor is
       decided (a measured latency later, three tries). It completes with
       status 5 and no frame after the earlier send of queue 1, no cell is
       taken for its payload, DROPPED_PACKETS rises by one for every send
       that ends with status 5, and ERROR bit 3 is set. Paused sends of
       ports 1 to 3, the filling sends and the queue's next send complete
       whole.
     - Interface, Completions (status 5); B9
     - short
   * - ``template_cell_refusal``
     - As ``descriptor_no_cell`` with one free cell: the descriptor takes it
       and its first payload packet finds none, which the store's ports must
       show, so the send closes on its template cell with status 5 and no
       frame, and the template cell is freed.
     - Specification, credit overrun
     - short
   * - ``full_window_ack``
     - Card control packets lost while the host fills its window of 128,
       then one acknowledgement of the oldest plus 128 frees them all.
     - Protocol models, full-window acknowledgement
     - short
   * - ``idle_link_recovery``
     - One corrupted control packet into an idle end, each direction. The
       next read completes within 20 us, without a timer replay. Weak, see
       below.
     - Protocol models, receiver left in recovery
     - short
   * - ``both_recovery``
     - One control packet corrupted in each direction at once on an idle
       link. The link recovers within 20 us. Weak, see below.
     - Protocol models, both receivers in recovery
     - short
   * - ``ack_during_replay``
     - The host times its held acknowledgement to reach the card in the
       idle run of its third timer replay. No acknowledged packet is resent.
     - Protocol models, freed packet resent
     - short
   * - ``segment_512``
     - 30 paused sends hold cells, a 512-byte-segment send pauses after its
       segment 0 has left, other sends reuse the store, then the rest
       follows. Link check of the cell monitor.
     - D4, no link out of a segment's last cell
     - short
   * - ``rx_frames``
     - TCP, UDP, other IPv4, ARP and IPv6 frames of 60, 61, 333 and 1,518
       bytes (1,522 tagged), each with and without a VLAN tag, IP options, a
       TCP header padded to 60 bytes, EtherType 0x0800 with version 6, on all
       four ports under a random RSS key and table. In-band status changes
       seen in PORT_STATUS. Full: 1,600 random frames more.
     - Interface, Received frames
     - short
   * - ``rx_errors``
     - Bad FCS, runts (1, 20 and 59 bytes), 1,519 bytes plain and 1,523
       tagged against 1,520 and 1,522 tagged kept, RX_ER mid-frame, on the
       last FCS byte, in a runt and in a long frame, false carrier of 1 and
       9 cycles, bursts without a start delimiter, good frames between.
       Every counter exact.
     - Receive counters
     - short
   * - ``rx_checksums``
     - Bad IPv4 header, TCP and UDP checksums, UDP checksum zero, fragments
       by MF and by offset, transport header outside the total length,
       padded UDP, with and without VLAN. RX_IPV4_ERRORS and RX_L4_ERRORS.
     - Receive rules
     - short
   * - ``rx_back_to_back``
     - 300 shortest frames, 24 longest, 12 longest tagged and 24 pairs of
       shortest and longest, 12-byte gaps, on all four ports at once with
       RXC at +100, -100, +45 and -70 ppm swinging 100 ppm. Full: 3,000 and
       150.
     - Clocks, Delivery
     - short
   * - ``rx_credit``
     - Host buffer limit zero from link-up: nothing is sent, two and then
       one buffers release exactly that many frames, a three-packet frame
       waits for its third buffer. Twenty 1,514-byte frames into port 2's
       buffer with no credit: exactly five are kept (a frame needs 193 free
       words at its start delimiter and takes 192), fifteen are counted in
       RX_FULL_DROPS, the five arrive in order once buffers are granted.
     - Credits, Delivery
     - short
   * - ``rx_steering``
     - Frames of many flows steered by a random key and table. Then frames
       wait for host buffers while all 128 INDIRECTION entries and the 10
       RSS_KEY words are rewritten, more frames arrive during the writes and
       after a read that confirms them. Every frame is checked against the
       versions that Requests that meet allows.
     - Requests that meet
     - short
   * - ``mdio``
     - Run with ``+mdio_delay_ns=295``. Identifier reads, a write and
       read-back on every PHY, all ones and all zeros, a read-only register,
       a PHY that is not there (0xFFFF), a command while busy (ignored,
       ERROR bit 4, MDIO_COMMAND unchanged, one transaction), MDIO_STATUS
       busy and read data. The model's timing checks run throughout.
     - MDIO
     - short
   * - ``port_speed``
     - Port 1's PHY moves to 100 Mb/s (RXC at 25 MHz, in-band status 100 Mb/s)
       and port 2's to 10 Mb/s (2.5 MHz) while ports 0 and 3 carry traffic at
       1000 Mb/s, and PORT_STATUS of every port is read back to back
       throughout. Bit 0 never clears, bit 5 rises once on ports 1 and 2
       within 50 us and never elsewhere, and SPEED_FAULTS counts one. Frames
       played on the slow ports (good, bad FCS, RX_ER) are neither kept nor
       counted. A paused send of port 1 completes with status 6 and the two
       frames that left before, new sends of ports 1 and 2 with status 6 and
       no frame, and TX_DOWN_DROPS counts every frame discarded while
       TX_FRAMES and TX_BYTES stay. Back at 1000 Mb/s bit 5 clears within
       200 us and both ports receive and send as before. Interface gives no
       entry or exit time yet, so the 50 and 200 us limits are the test's.
     - Interface, Port speed; B11
     - short
   * - ``rxc_stop``
     - Host buffers held, two whole frames wait in port 1's buffer, RXC
       stops for 20 us 300 bytes into the third and comes back at another
       phase. PORT_STATUS[1] shows RXC stopped, then running. Both whole
       frames and two later ones are delivered, the cut frame counted once in
       RX_CLOCK_DROPS[1]. Sends on all four ports are under way. Full: six
       rounds.
     - Resets, RXC domain alone, R6
     - short
   * - ``rxc_phase``
     - On every port: RXC stretched by 24 ns between frames (not a loss),
       then stopped for 1 to 2.5 us between frames and restarted at another
       phase with the next frame 20 to 60 cycles later, around the end of the
       port's abort. That frame may be lost whole and uncounted, every later
       one must arrive, RX_CLOCK_DROPS stays zero. Sends run throughout.
       Full: 16 rounds.
     - Resets, RXC domain alone
     - short
   * - ``rxc_stop_forwarding``
     - One round per port: two 1,514-byte frames, and RXC stops in the
       second (16 bytes in or later) as soon as the host has the first of
       the first frame's six packets. The stops last 20, 2, 0.5 and 0.2 us. A probe must see the core declare the loss while the
       forwarder is past the first packet of that port's frame. That frame
       arrives intact, the cut one is counted once in RX_CLOCK_DROPS, two
       later frames arrive, every counter exact, PORT_STATUS as in
       ``rxc_stop``. Sends and other ports' frames run throughout.
     - Resets, RXC domain alone, Delivery
     - short
   * - ``rx_full_all_ports``
     - Host buffers withheld while all four ports receive back to back
       until their buffers are full. Each port's first frame (60, 1,514,
       1,000 and 1,522 tagged bytes) is its head frame, and the probe says
       how many of its words the core has taken. Then port 0 is filled with
       60-byte frames to exactly 193 free words and its next frame is kept,
       port 1 with 1,516-byte frames to 192 free words and a 60-byte frame
       is dropped, and port 2 with 996-byte frames to 193 free words and a
       tagged 1,522-byte frame is kept, which leaves no word free. The last
       frame of each fill is cut to the words left. On port 3
       frames with a bad FCS, in the fill, at 193 free words and at the one
       word left after the next frame, must take no room. The test's own
       count, the buffer model, RX_FRAMES and RX_FULL_DROPS must agree
       exactly before any buffer is granted, and the core must take no
       further word. Then every kept frame arrives in order and every
       counter is exact.
     - Delivery, Receive counters
     - short
   * - ``udp_send``
     - UDP sends (descriptor bit 17) on four ports: whole segments, a short
       last segment, one segment of 1,460 bytes (a 1,502-byte frame), one
       byte (padded), 42-byte and longer templates with bytes after the UDP
       header, VLAN, IP options, 128 bytes (256 in B), protocol byte 6, and
       a UDP header placed so that ``l4 + 8 = T`` with ``l4 + 20 > T``. Each
       completion must count ``ceil(L / S)`` frames, and TX_FRAMES must add
       up to them. Full: a 64 KB send on every port.
     - Segment rules, UDP
     - short
   * - ``udp_checksum_zero``
     - Five UDP sends whose template checksum field is zero (odd
       ``T - l4``, VLAN, IP options, one byte). Every segment carries zero.
       Two later sends on the same queues compute their checksums again.
     - Checksum arithmetic
     - short
   * - ``udp_checksum_ffff``
     - Five one-segment UDP sends whose computed checksum is steered to zero
       through a payload word (the word at byte 1 when ``T - l4`` is odd),
       one with a 4-byte payload in a padded frame. Every one goes out as
       0xFFFF.
     - Checksum arithmetic
     - short
   * - ``udp_odd_header``
     - UDP sends with ``T - l4`` odd (9 to 93 bytes), odd segment sizes and
       lengths, VLAN, IP options, a zero checksum field, and IPv4 at offset
       15, so the payload sum enters byte-swapped.
     - Checksum arithmetic
     - short
   * - ``udp_descriptor_invalid``
     - A 41-byte UDP template with the usual offsets and with IPv4 at 13
       (only the length rule broken), ``l4 + 8 = T + 1``, a 53-byte template
       and ``l4 + 20 > T`` without bit 17, ``l3 + 20 > l4``, 59 + 1,460
       bytes, segment sizes 1,461 and 255, a template one byte over the
       variant's limit, and in A a UDP send in a tunnel. Each completes with
       status 3 and no frame, the model must agree, and a good UDP send on
       the same queue completes after it. A UDP send to a disabled queue
       gets status 4. INVALID_DESCRIPTORS, SENDS_COMPLETED, TX_FRAMES.
     - Interface, Sends
     - short
   * - ``udp_mixed``
     - UDP and TCP sends in turn on one queue, protocol bytes swapped, then
       120 random sends (600 in full) of both kinds on eight queues in
       random interleaving, tunneled in B.
     - Segment rules, UDP
     - short
   * - ``udp_tunnel``
     - B only. UDP inside the tunnel with the outer and inner checksum
       fields each set and zero, odd ``T - l4`` and ``T - outer_l4``, VLAN,
       IP options, a 256-byte template, a tunneled TCP send among them, a
       computed outer zero and two computed inner zeros, each sent as
       0xFFFF. The outer checksum covers the patched inner UDP header.
     - Segment rules, tunnel
     - short
   * - ``phy_reset``
     - Run with ``+phy_honour_reset``. PHYs in reset: no RXC in
       PORT_STATUS, MDIO reads 0xFFFF. ``phy_reset_n`` rises at 11 ms
       (within 10 us), then RXC, MDIO and received frames work.
     - PHY reset
     - full
   * - ``stamp_registers``
     - VERSION 0x00010002, the reset values of TIME_* and the latency
       registers, every read and write field, captures 20 us apart, a set
       near the top of the 48-bit seconds, steps of 123,456,789 and both
       limits, a set to 7 s 999,999,990 ns read across its rollover, and
       the commands that must be ignored (both bits, a set of 10^9 ns,
       steps of 10^9 either way, no bit), then a set to 41 s 600,000,000 ns
       and steps of +500,000,000 and -500,000,000 ns, each read back with
       its seconds exactly. Every capture against the host's copy of the
       clock.
     - Interface, Hardware clock; T9
     - short
   * - ``stamp_traffic``
     - Frames of 60 to 1,514 bytes with and without VLAN on every port with
       TIME_CONTROL clear, which must come in the two-word record of version
       1.1. Then stamps on with RX_LATENCY 250 and TX_LATENCY 150, a set,
       and frames on all ports with stamped segmented, UDP, Sync,
       Pdelay_Req and PTP-over-UDP sends. At least 80 receive and 80
       transmit stamps checked (400 each in full).
     - Interface, Time stamps, Received frames; T6
     - short
   * - ``stamp_rollover``
     - Background frames on every port and stamped sends every 10 us while
       the clock crosses 7 s to 8 s, then 0xFFFFFFFF s to 0x100000000 s,
       then four steps and a set land in mid-traffic, the steps of
       -999,999,999 and +999,999,999 ns across 0x100000000 s each followed
       by a capture whose seconds must match exactly, then RX_LATENCY[1]
       and TX_LATENCY[2] change in mid-traffic. Either value is taken
       inside each landing window. At least 100 receive and 300 transmit
       stamps.
     - Interface, Hardware clock, Time stamps; T6, T9
     - short
   * - ``stamp_increment``
     - TIME_INCREMENT at +1,000 ppm and then -1,000 ppm, 10 ms each, with
       background frames, a stamped Sync every 200 us and a capture every
       millisecond. The captured rate within 120 ppm of 1.001 and 0.999,
       and every stamp within its bound of the trimmed copy.
     - Interface, Hardware clock
     - full
   * - ``stamp_plain``
     - Plain sends on every port: stamped 802.1AS Sync and Pdelay_Req,
       PTP over UDP, ARP, IPv6 stamped and not, a 15-byte frame (padded),
       the variant's longest template and 1,518-byte frames, and a plain
       send between segmented ones of one queue, each byte for byte against
       the model and the testbench's own comparison. A template of 13
       bytes, one over the variant's limit, 1,519-byte frames both ways and
       plain sends with bit 16 or 17 complete with status 3 and no stamp,
       a stamped send to a disabled queue with status 4 and no stamp.
     - Interface, Plain frames, Transmit stamps; T2
     - short
   * - ``stamp_lock_loss``
     - Three rounds (eight in full): on every port a 20-segment send with a
       stamped Sync, a stamped one-segment send and a stamped Pdelay_Req
       behind it, lock lost 20 to 250 us later, and in odd rounds lost again
       0.1 to 2 us after the first, inside the flush. New stamped sends
       after each link-up. No stamp of a send from before a loss may come
       after the link-up, and every later stamp is checked.
     - Interface, Transmit stamps; T1
     - short
   * - ``stamp_backpressure``
     - 120 stamped 60-byte sends per port (400 in full) over eight queues a
       port, with the host's acknowledgements held for 50 us. Every stamp
       comes, exactly once.
     - T4
     - short
   * - ``stamp_fragments``
     - On every port, 12 rounds (40 in full) of a fragment of 1 to 10
       bytes behind 0 to 7 preamble bytes, sometimes with RX_ER, 1 to 12
       idle cycles, a good frame with 0 to 7 preamble bytes and a 60-byte
       frame. Then RXC stopped 2 to 39 bytes after a delimiter (to 63 in
       full), each followed by good frames. Every stamp right or, near a
       fragment or stop, marked invalid. Counters exact.
     - Interface, Received frames; T5
     - short
   * - ``rxc_stop_first_bytes``
     - RXC stopped after the first and the second byte behind a delimiter
       on every port. Each cut frame counted once in RX_CLOCK_DROPS.
     - Interface, Receive counters
     - short
   * - ``stamp_mark_delay``
     - ``stamp_traffic`` with each port's delimiter mark delayed in the RTL
       by a random amount within the mark's routed spread (below).
     - T3
     - short
   * - ``stamp_core_reset``
     - TIME_INCREMENT written to +1,000 ppm as the last clock command, then
       the core PLL unlocked for 2 us. After the link-up TIME_INCREMENT
       reads nominal, and two captures 4 ms apart differ from the
       testbench's time by less than 2 us.
     - Interface, Hardware clock
     - short
   * - ``ecp5_models``
     - The primitive models (once, with variant A).
     - sim/ecp5
     - short

``idle_link_recovery`` and ``both_recovery`` are weak tests. Each end of an
idle link sends a control packet every 8 us at most and idle words between
them, so a receiver in framing recovery always sees a run of 75 idle words
within a few microseconds, whether or not the card sends the idle run of
rule 12 (answering a request with nothing outstanding) or of rule 7 (idle
run ahead of each control packet while its own receiver is in recovery).
The tests check the outcome only and would pass with either rule removed.
At the pins the card cannot be made to send control packets closer than
that without traffic that also ends recovery. The rules are told apart in
the host link's unit test (below).

Stamp results
~~~~~~~~~~~~~

Run on 7f5ca4e (stamp-rx and stamp-tx merged), seed 1, variant A, the
short set. The offsets are in ns from the testbench's copy of the clock.
Within one epoch the receive stamps spread over 7.9 ns, the one 8 ns period
of the synchronizer, and the transmit stamps not at all.

======================  =========  =========  ====================================  ======================
Test                    Receive    Transmit   Errors against the copy (ns)          Offset left open
                        stamps     stamps
======================  =========  =========  ====================================  ======================
``stamp_traffic``       80         80         receive -252.0 to -244.2, transmit    -248.3 to -245.4
                                              -246.0
``stamp_rollover``      339        420        three sets, each as above (the 459    2.9 to 3.0 ns each
                                              us set 8 ns later)
``stamp_fragments``     210        0          receive -46,020.0 to -46,012.0,       -46,018.6 to -46,013.4
                                              none marked invalid
``stamp_lock_loss``     0          48         transmit -46,014.0, 12 stamps lost    -46,016.3 to -46,011.7
                                              with the link as Interface allows
``stamp_backpressure``  0          480        transmit -46,014.0, one card replay   -46,016.3 to -46,011.7
                                              while the host held its
                                              acknowledgements
``stamp_plain``         0          32         none for the invalid and disabled     -46,016.3 to -46,011.7
                                              sends
======================  =========  =========  ====================================  ======================

The first run with the transmit time stamp point at the TXD change itself
failed ``stamp_traffic`` with 80 errors and ``stamp_rollover`` with 6: the
transmit stamps sat at -243.0 and the receive stamps at -252.0 to -244.1,
so with Specification's bounds of 2.3 and 6.6 ns no offset fitted both, by
0.1 ns. Specification, Transmit stamp error, adds 3 ns for an output delay
that the zero-delay ODDRX1F model does not have, and the receive stamp
takes off 2 ns for route and insertion that the simulation does not have
either. With the transmit point moved by the 3 ns the offsets overlap by
2.9 ns. The receive stamps' own range in simulation is the -6 to +2 ns that
Specification quotes for the stamp unit test, so nothing in these runs
tells the receive error apart from the transmit one beyond that overlap.

``stamp_increment`` (full set, run alone on 7f5ca4e in A) measured the
captured clock at 1.0009216 and 0.9989261 times the testbench's time over
10.01 ms each, within the 120 ppm that the reads' windows leave, and all
4,349 receive and 100 transmit stamps of the 20 ms fitted one offset range
of 3.3 ns against the trimmed copy, which holds the trim to about 0.2 ppm.
``rate_stamp_peak`` (A, seed 1) ran every port at 1.000000 of line rate
with 12-byte gaps while all four ports received 387 frames of 1,269 bytes
each at 1.000000 of their cycles, none dropped, latency at most 9.15 us,
with 80 stamped sends and the host's link at 90.6% data and 8.0% control
words. With every send stamped (5c62683, seed 1) it gave the same figures
in both variants:

=========================  ==========================================================
Figure                     A and B
=========================  ==========================================================
transmit, every port       320 frames of 1,518 bytes, gaps of 12 bytes, 1.000000 of
                           line rate
receive, every port        387 frames of 1,269 bytes at 1.000000 of the port's
                           cycles, 387 delivered, none dropped
receive latency            mean 10.62 to 15.98 us, at most 24.26 us
stamps                     1,280 transmit stamps of 1,280 sends, 1,548 three-word
                           records, every stamp checked and none invalid
host to card               90.3% data and 8.2% control packets
=========================  ==========================================================

The receive latency is higher than the 9.15 us with one send in 16
stamped. The card-to-host link is then near the budget's 97.1%, where a
queue grows quickly, but we did not look further. The rest of the rate set
with stamps on was not run. These runs were at 1,269 bytes, the peak of the
budget before it counted the idle word after each packet and the card's own
control packets. The peak is now at 61 bytes (Rate sets with stamps on and
off).

The short set of variant A with ``--stamps on`` on 7f5ca4e gave 56 passed
and 8 failed. ``stamp_registers``, ``stamp_traffic`` and
``stamp_mark_delay`` failed because they begin with TIME_CONTROL clear, and
the stamps run now leaves the stamp tests out. ``link_reset`` and
``lock_loss_rx_in_core`` lost count of one frame a port because the
monitor at the link boundary read the frame number at the two-word offset.
With that fixed (acccda7) both pass with stamps on, and ``link_reset``,
``lock_loss``, ``lock_loss_rx_in_core`` and ``stamp_lock_loss`` pass
without. ``rxc_stop_first_bytes`` failed as without stamps.
``rx_steering`` timed out waiting for received frames and
``ack_during_replay`` saw the card resend two acknowledged packets. Both
were faults of the tests, given below, and both pass with stamps on in A
and B with the fixes of 232e6b8, as does the rest of the short set
(Misses).

``rx_steering`` grants one host buffer for each of its first 96 frames,
which it draws from 60 to 246 bytes. With the three-word record a frame of
245 or 246 bytes is 3 + 62 = 65 words and takes two packets (Interface,
Received frames), so the grants ran out one frame early and the rest
waited. The test now draws up to 244 bytes with stamps on, the longest
frame that fits one packet with three words. ``ack_during_replay`` counts
ten unacknowledged responses in each of the card's replays. In the stamps
run the host sets up the clock at link-up with nine writes and four reads,
and their responses still arriving after the test held its
acknowledgements joined the ten, so the measured replay period and the
release time were wrong. The test now completes a register read before it
holds acknowledgements. We did not rerun the old tests to confirm either
count, and the card's behaviour was not changed.

Stamp runs
~~~~~~~~~~

``--stamps on`` runs any set with ``+stamps``: the host writes TIME_CONTROL
bit 0, RX_LATENCY 250 and TX_LATENCY 150 of every port and reads the clock
at the first link-up and after every core reset, and one send in four asks
for a stamp (``+stamp_every=N`` changes it). Every test then checks every
received frame's stamp and every stamped send's stamp as above, on top of
its own checks. ``make release`` runs the full set and the rate set once
with it and once without, in both variants (``tb-full-stamps`` and
``rates-stamps``).

``rate_stamp_peak`` (rate set) receives frames of ``RX_PEAK_LENGTH`` bytes
(61, the card-to-host worst case with the three-word record, or
``+peak_length``) on all four ports while every port sends one-segment
sends, every one stamped (``STAMP_RATE_EVERY`` is 1, and ``+stamp_every=N``
stamps one in ``N``), which is the load that Specification, Budgets allows.

``stamp_mark_delay`` uses a hook in the RTL. In simulation only
(``ifndef SYNTHESIS``), the receive stamp logic of port ``p`` reads
``+stamp_mark_delay_ps<p>=N``, delays the mark on its way into the
synchronizer by ``N`` ps, and prints ``stamp mark delay port <p>: <N> ps``
once. The synthesized netlist does not change with it. The runner draws the four delays
from the run's seed between 0 and ``--mark-spread-ps`` (1,500 unless given,
the mark's routed bound of about 1.5 ns until the crossing list gives the
spread) and fails the test unless the log shows exactly those four lines. A
force from the testbench cannot delay a signal, so the hook is the RTL's.

Host link unit test
~~~~~~~~~~~~~~~~~~~

Two cases of the link's loopback test (``tb/unit/link``, two
``link_protocol`` ends joined word by word) need control that the pins do
not give.

============================  ==============================================================
Case                          What it checks
============================  ==============================================================
request at timer expiry       Review row B2. A's first data packet is lost, so B asks for a
                              replay, in control packets that the channel holds back. One
                              is released so that it reaches A in the cycles around A's
                              32 us timer expiry, first once to measure the latency (38
                              transmit cycles) and then 17 times, one cycle apart. Every
                              release must give exactly one replay within 20 us, and at
                              least one must apply the request on an expired timer (4 did)
both receivers in recovery    Rule 7. Both request flags are cleared by data each way, then
with busy control             both cores change a cell limit every few cycles, so each end
                              sends control packets a few words apart. One control packet
                              each way is corrupted. Both receivers must leave recovery
                              within 30 us while the control packets keep coming (1.1 us
                              in our run)
============================  ==============================================================

With the timer clear of the B2 fix removed, 7 of the 17 releases gave two
replays and the test failed. With rule 7 removed (no idle run ahead of a
control packet while the receiver recovers) both receivers stayed in
recovery for the 30 us and the test failed. With the rule-12 idle run
removed, the test's existing idle-end case failed. ``mutants.sh`` now
expects all five of its faults to be caught. We ran these three faults by
hand, and not ``mutants.sh`` as a whole.

Planted faults for the newer checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each was run once in variant A on a copy of the tree:

=====================================================  ====================================================
Fault                                                  Result
=====================================================  ====================================================
QUEUE_CONFIG counts only enabled queues (review B1)    ``disabled_queue_counts`` fails: QUEUE_CONFIG[16]
                                                       reads 0x1 after the write it must refuse
ingest emits no closing record at a credit overrun     ``credit_overrun`` fails: no send completes in
                                                       3,000 us
link transmitter lets a wanted control packet go       ``many_small_sends`` and ``lost_control`` fail on
ahead of a waiting data packet every time              the coalescing monitor. The host's check at the pins
                                                       passes
sender without its coalescing condition only           ``send_a_short``, ``many_small_sends`` and
                                                       ``lost_control`` pass: the sender takes a waiting
                                                       packet right after each control packet anyway, so
                                                       this fault shows only when the offer dips
receive buffer takes a frame only with 202 words free  ``rx_full_all_ports`` fails: port 0 RX_FRAMES rose
(``USED_LIMIT`` nine words lower)                      by 83 and RX_FULL_DROPS by 17 against the model's
                                                       84 and 16, port 3 by 5 and 7 against 6 and 6.
                                                       ``rx_credit`` passes
the same, one word lower (194 words free)              ``rx_full_all_ports`` passes: the words that the
                                                       steering unit has read hide it (the exact model
                                                       below catches it)
receive buffer flips bit 0 of every word it hands the  ``rxc_stop_forwarding`` fails: port 0's frame in
core while RXC is lost                                 the forwarder differs from byte 776. ``rxc_stop``
                                                       passes, ``rxc_phase`` fails too
``rxc_stop_forwarding`` stops RXC only after the host  fails on all four ports: the core lost RXC while
has the whole frame (testbench copy)                   the forwarder held no frame of the port
port 0's first frame 76 bytes long, so its buffer      ``rx_full_all_ports`` fails: the buffer model
holds 832 words when frame 84 starts (testbench copy)  cannot decide frame 84, 192 to 200 words free
=====================================================  ====================================================

The buffer model later came to count the words that the core takes
(Received frames), and ``rx_full_all_ports`` to fill each port to exactly
193 or 192 free words. We ran it again in variant A on copies of the tree
with that testbench and one fault each, none of them committed:

=====================================================  ====================================================
Fault                                                  Result
=====================================================  ====================================================
receive buffer takes a frame only with 194 words free  fails: port 0 RX_FRAMES rose by 66 and
(``<`` for ``<=`` in the room compare)                 RX_FULL_DROPS by 11 against the model's 67 and 10,
                                                       ports 2 and 3 likewise
receive buffer takes a frame with 192 words free       fails: port 1 RX_FRAMES rose by 6 and RX_FULL_DROPS
(``USED_LIMIT + 1`` in the room compare)               by 3 against 5 and 4, and frame 6 reached the host
                                                       although the model has it dropped
the probe not announced (testbench copy, self-test)    fails: the buffer model needs a probe of the words
                                                       taken from each receive buffer
no UDP send in the random mix (testbench copy,         ``many_small_sends`` fails: the random sends held no
self-test)                                             UDP send
=====================================================  ====================================================

The 200 ns window around a start delimiter, inside which a word taken
leaves the frame undecided, was never reached, so that check has not been
seen to fail.

The UDP checks were run against the behavioural card (``--set selftest``)
with one fault at a time planted in a copy of the reference model. The
expected frames then carry the fault too, so only the testbench's own
arithmetic can catch it. Each run covered both variants.

=====================================================  ====================================================
Fault                                                  Result
=====================================================  ====================================================
a computed UDP checksum of zero sent as zero           ``udp_checksum_ffff`` and ``udp_tunnel`` fail: UDP
                                                       checksum sent as zero, inner and outer, and too few
                                                       frames with 0xFFFF
a UDP checksum computed where the template's is zero   ``udp_checksum_zero``, ``udp_odd_header`` and
                                                       ``udp_tunnel`` fail: UDP checksum not zero as in
                                                       the template
UDP length one byte short                              every UDP test fails on the UDP length
protocol 6 in a UDP pseudo-header                      every UDP test fails: UDP checksum wrong
41-byte UDP templates accepted                         ``udp_descriptor_invalid`` fails: the model takes
                                                       the template at ``l3 = 13`` as valid
=====================================================  ====================================================

Against the release 1.0 RTL, which ignores bit 17, all thirteen UDP runs of
the short set failed. Templates under 54 bytes completed with status 3, and
longer ones had their UDP length and checksum patched as a TCP sequence
number. The header builder's unit test, built with the new send record
that the old builder ignores, failed in its two UDP phases and passed the
others.

Every test of the short set runs in both variants except ``udp_tunnel``, which
runs in B only. With five parallel jobs on a shared
machine the short set of both variants (87 runs) took 428 s, about 200 s of
it the two builds. Each receive or MDIO test of the short set takes 10 to 38 s.

Running
-------

.. code-block:: sh

   scripts/run_tb.sh --variant A --set short      # or B, or both
   scripts/run_tb.sh --set full                   # release sizes
   scripts/run_tb.sh --set selftest               # the testbench against the behavioural card
   scripts/run_tb.sh --variant A --test core_reset --trace
   scripts/run_tb.sh --variant both --coverage    # rtl/ line coverage
   scripts/run_tb.sh --variant A --set rate       # rates at the RGMII pins
   scripts/run_tb.sh --variant A --set smoke --netlist antwren_A_netlist.v

The build folder is ``$BUILD_DIR`` (``build/tb`` when unset). The runner
builds the reference model library with its own Makefile, verilates each
variant (``--timing``, no tracing unless asked), compiles the C++ at
``-O2``, runs the tests in parallel, longest first by their simulated time
limit, and prints one line per test and then ``N passed, M failed``. It
exits non-zero on any failure, crash, time-out, missing result line or
failed build. ``--stop-at-failure`` ends the run at the first failing test.
Each test has a simulated time limit inside the testbench and a wall-clock
limit in the runner. Logs are in ``$BUILD_DIR/logs``, one per test, with the
host's notes and every error with its time.

Verilator inlines every test task into the initial block that picks the
test, so the whole test program becomes one C++ coroutine, and Verilator
cannot split a coroutine. It cannot leave the tasks out of line either,
because a task that is not inlined may not touch the testbench's signals
(``IMPURE`` in Verilator 5.046). The runner therefore verilates without
building, finds that file (the one with an initial-block coroutine of
10,000 lines or more) and compiles it at ``-O0`` without the precompiled
header, which is built at ``-O2``. The build fails unless exactly one such
file is found.

The file has grown with the stamp tests to about 112,000 lines. On an idle
machine at 15ab34a it took 4 min 20 s at ``-Og`` and 50 s at ``-O0``, and
the whole build of A 304 s and 86 s. Under CI's load every build waited
for it: the short set's build of A took 18 minutes in the CI run of
5781f38. Four tests of A ran side by side from both builds, and at ``-O0``
``many_small_sends`` took 71 s against 62 s, while ``credit_overrun``,
``sixteen_queues`` and ``stamp_traffic`` were within 3 s, because the
simulation of the card is in the other files. Earlier, at 80,000 lines, the
file took 105 s at ``-Og`` and 23 s at ``-O0``, and the tests then ran 15 to
21% slower at ``-O0``, so it was compiled at ``-Og``.

A test can also be run by hand from the logs folder, for example
``../variant_A/obj/tb_sim +test=lock_loss +seed=3 +verbose``. Useful plusargs
are ``+seed``, ``+timeout_us``, ``+full``, ``+verbose`` (link state changes),
``+trace`` (FST file, with a ``--trace`` build), ``+mutate_expected`` (plants
a one-byte difference in the first expected frame, to see the comparison
fail), ``+allow_uncoalesced`` (reports the coalescing check as a note),
``+host_data_drops=N`` (the host drops one data packet in N),
``+mdio_delay_ns``, ``+phy_honour_reset``, ``+host_interleave_random`` (the
host sends packets of its open sends in random order), ``+stamps`` and
``+stamp_every=N`` (the stamps run), ``+stamp_rx_bound_ns`` and
``+stamp_tx_bound_ns`` (the stamp bounds), ``+mutate_stamp`` and the clock
and skew settings above. ``--set selftest`` with ``--test`` runs the named tests of any set
against the behavioural card. The runner passes
extra plusargs to every test with ``--plusargs``.

``--coverage`` builds with line coverage, writes the coverage of every file
under ``rtl/`` over all the tests run to ``$BUILD_DIR/coverage.txt`` and
fails below ``--coverage-minimum`` (90 unless given). Release checks, Line
coverage, says how the figure is formed.

CI
~~

``make ci``, which ``.ci/run`` calls on a clean checkout, builds the
reference model and then starts every other stage at once in one ``make -k
-j12``, the longest first. The testbench runs share the reference model's
build folder, which is why it goes ahead.

==========================  ====================================================================
Stage                       What runs
==========================  ====================================================================
``mutants``                 the planted faults of ``tests/mutants.csv`` (below)
``tb-short``                the short set of A and of B, each from one build
``tb-random-init``          the short set of B with random initial values
``unit-tests``              every unit testbench, each in its own build folder
``synth-A``, ``synth-B``    synthesis, then ``pack-A`` and ``pack-B``
others                      ``lint``, ``constraints``, ``crossing-cases``, ``shell-cases``,
                            ``pnr-cases`` (the place-and-route wrapper's legaliser watchdog)
==========================  ====================================================================

Each short set runs up to 15 tests at a time from its one build. The three
sets and the planted faults' builds run side by side, so on a loaded
machine a build can take several minutes of wall time for about 200 s of
CPU.

Planted faults
~~~~~~~~~~~~~~

``scripts/mutants.py run`` takes every active row of ``tests/mutants.csv``,
copies the tree (without ``.git`` and ``build``), plants the row's fault on
its anchor line and runs the row's check in the copy, with a build folder
of its own and without the calling make's flags. The rows run side by side,
eight at a time. A row passes only when its check fails, and the run fails
unless every row passes, at least three rows are active and one of them is
in constraints or flow settings. A fault in RTL needs its own testbench
build. A fault in constraints is checked by ``check_constraints.py`` and
needs no build at all.

================  ================================================================
Check             Command in the copy
================  ================================================================
``tb-short``      ``run_tb.sh --variant A --set short --stop-at-failure``
``tb-short-B``    the same for variant B
``tb-clock``      ``run_tb.sh --variant A`` with ``stamp_core_reset``, ``stamp_registers``
                  and ``stamp_rollover`` only, ``--stop-at-failure``
``tb-send``       the same with ``send_a_short`` and ``send_b_short``
``tb-stamps``     the same with ``stamp_traffic``, ``stamp_backpressure`` and ``stamp_plain``
``constraints``   ``check_constraints.py``
``lint``          ``lint.sh A``
``unit-rx``       ``make -C tb/unit/rx test``
``unit-clock``    ``make -C tb/unit/clock test`` (hardware clock and receive stamp)
``unit-gather``   ``make -C tb/unit/gather test`` (gather, port reader and stamp return)
================  ================================================================

One failing test is enough to catch a fault, so a testbench check stops
there. A check still running after 1,200 s is killed together with every
process it started, and its row counts as missed. A check that fails for any
reason counts as a catch, a failed build included, so a row whose fault
stops the copy from building would pass without any test having run. The
copies have no ``.git``, so the runner hands each one the commit as
``ANTWREN_BUILD_ID``. Run without it from outside make, every testbench
check once failed to compile and its row was caught in 3 s.
``--rows 8,9,10`` runs chosen rows and ``--tb-jobs N`` (8 unless given)
bounds the jobs of each testbench check. Each
of the seven rows was run once by hand with its output kept, and each was
caught by a failing test or, for the constraint row, by the constraint
check (``runs/2026-12-22-ci-time.md``).

Rows 10 and 11, both in the hardware clock, passed the short set at first.
Row 11 takes one off the seconds when a step forward crosses a second. The
only such steps came right before a set, so no capture or stamp ever read
the stepped time, although a step keeps the offset of its set in the
host's copy of the clock and any later reading would have failed. Now
``stamp_registers`` steps from 41 s 600,000,000 ns across the second and
back, and ``stamp_rollover`` steps back and forward across 0x100000000 s,
each step followed by a capture whose seconds must match exactly. Row 10
loads the increment and latency registers from the held command in every
cycle but the answer. A new value then lands one cycle late, which
Interface allows, so no check at the pins can see it in normal operation.
The held command has no reset, though, and after a core reset the fault
loads the increment or latency of the last command before it in place of
the reset value. ``stamp_core_reset`` makes +1,000 ppm that last command,
so the fault shows as about 4,000 ns gained over 4 ms, against 44 ns lost on
the clean RTL.

In the CI run of d0e84dc both rows still ran into the 1,200 s limit with
``tb-short``, on a machine with a load of 45 to 90, while eleven rows built
their testbenches side by side. Their check is now ``tb-clock``, the three
tests above, so that each row's time is mostly its build.

In the CI run of 15ab34a rows 1, 2, 8 and 9 ran into the limit the same
way with ``tb-short``. Each had been caught by it before (in 643 to 899 s in
the CI run of 5781f38). Rows 1 and 2 stop every send, so their check is
now ``tb-send``, and rows 8 and 9 break receive stamps and the stamp
count, so theirs is ``tb-stamps``. ``tb-short`` stays for rows to come.

In the CI run of e07e68a rows 1, 2 and 8 to 11 again ran into or close to
the limit (1,062 to 1,200 s), and the receive rows' unit check took 177 to
1,126 s against 43 to 156 s on an idle machine: six top-level builds of
the planted faults ran beside the three short sets' builds. The rows whose
unit lies in a unit testbench now run that testbench: row 2 (gather) and
row 9 (stamp return) ``unit-gather``, rows 8 (receive stamp), 10 and 11
(hardware clock) ``unit-clock``. Run by hand on an idle machine, row 2 was
caught in 84 s, row 8 in 26 s, row 9 in 81 s and row 11 in 17 s. Row 10
passed the clock's unit test, because its late write only shows after a
core reset. The unit test now checks that an increment or latency is in
force in the cycle that its answer is sent, which is the unit's own rule
(Interface allows 0.5 us), and row 10 was caught by it in 15 s. Row 1, in
the core's state machine, is the one row left with a top-level build, and
its check now runs eight jobs, four of them for the build.

Random initial values
~~~~~~~~~~~~~~~~~~~~~

The device starts every flip-flop at zero, or at its initial value where
the RTL gives one, and the ordinary builds do the same (``--x-initial 0``).
A register that relies on that instead of a reset works after configuration
but not after a core reset or a loss of lock, which leave it as it was.
``--random-init`` builds with ``--x-initial unique`` and ``--x-assign
unique`` under ``random_init_A`` or ``random_init_B``, and starts each test
with its own random values (``+verilator+rand+reset+2``), seeded from one
seed per run. The runner prints the seed, and ``--init-seed N`` repeats a
run. Registers with an initial value in the RTL keep it, as on the device.
The testbench's random choices follow ``+seed`` and do not change with it.

The RGMII pins are judged from the first release of the Ethernet transmit
reset on in these runs, because before it they show the power-up state of
the MAC and FIFO registers, which is zero on the device. The Ethernet
ports' registered reset copies power up deasserted, so with random values
the ports run one cycle on them before the reset arrives, and the PHY models
saw TX_ER and broken preambles at about 0.43 us in every test.

``make ci`` runs the short set of variant B this way with a new seed
(``make tb-random-init``).

A new seed each run finds a power-up fault only now and then, so the
``power_up`` set runs its two tests (``link_counters_power_up`` and
``link_clock_idle_power_up``) with random initial values on init seeds 1 to
8, in both variants, and ``--init-seeds 3,5`` does the same for any
selection of tests. The seeds are a fixed list because at ffbbf6c the
counters test failed on six of them and the idle test on four. ``make
release`` runs the set (``make tb-power-up``).

For the same reason the stamp checks in the Ethernet ports start only at
the port's first reset, and the receive stamp's sum check at its first
capture. In the CI run of d0e84dc (seed 581828280) every test of the
random-initial-value set stopped at 0.43 us on the transmit stamp's sum
check, and after that fix ``outstanding_128`` on the stamp FIFO's overflow
check, both on the power-up value of a valid flag.

What the runs found. The first run (seed 11) failed every test of both
variants. The registered copies of the core reset in ``core_top``
powered up deasserted, so in the first core cycle the units ran on random
state, which sim assertions caught as a store read missing its slot, a
record FIFO overflow and a release of a free cell, and the Ethernet ports
did the same with their copies. The core's copies now power up asserted.
The Ethernet ports' copies (``eth_tx_port``) still power up deasserted,
which the PHY models no longer judge (see above). With that, seed 11 of both
variants failed only ``register_access`` and ``outstanding_128`` and seed
4242 of variant B only ``register_access``, all on the coalescing monitor
(see Coalescing monitor), like the runs with zero initial values. The
gather's per-queue state, which has no reset, made no difference.

Checking the testbench
~~~~~~~~~~~~~~~~~~~~~~

The self-test set builds ``tb_top`` around ``tb/selftest/card_model.sv``
instead of the RTL: a card written in C++ on the same ``LinkEnd``, with
registers, queue rules, parity injection, per-segment cell release through
the reference model and RGMII output from the same PLL settings. On receive
it has a MAC that follows Interface, Receive counters, 8 KB port buffers
with the 193-word rule, round-robin forwarding under host buffer credit
with the reference model's record and queue, an RXC watchdog of 80 ns, and
an MDIO master stepped every 203 ns. Every test of the short set except
``ecp5_models`` and ``credit_overrun`` passes against it, and these runs must fail:

==================================================  ===============================================
Run                                                 Caught by
==================================================  ===============================================
``send_a_short +mutate_expected``                   frame comparison (planted difference)
``send_a_short +card_fault=flip_frame_byte``        frame comparison, payload and checksum checks
``send_a_short +card_fault=leak_cell``              STATUS free cells and the credit count
``send_a_short +card_fault=wrong_status``           completion status
``send_a_short +card_fault=link_clock_aligned``     link data changing at the forwarded clock edges
``send_a_short +card_fault=txc_aligned``            TXD changing at the TXC edges
``send_a_short +card_fault=back_to_back_controls``  coalescing (control packets back to back)
``link_training +card_fault=swap_lane_numbers``     the lane number of each lane's marker at alignment
``full_window_ack +host_without_ack_window``        the window never reopens
``ack_during_replay +card_fault=no_skip_acked``     acknowledged packets resent
``rx_frames +card_fault=flip_rx_byte``              received frame bytes against the model
``rx_frames +card_fault=rx_record_flag``            record word 0 against the model
``rx_frames +card_fault=rx_reorder``                per-port order (a frame missing, a later one came)
``rx_errors +card_fault=rx_miscount``               RX_FCS_ERRORS and RX_RUNTS against the frames sent
``rx_credit +card_fault=rx_ignore_credit``          packets beyond the host buffer limit
``rx_steering +card_fault=rx_late_table``           queue against the confirmed INDIRECTION version
``rxc_stop +card_fault=rx_clock_uncounted``         RX_CLOCK_DROPS against the cut frame
``mdio +card_fault=mdc_fast``                       the MDC period and high time checks
``mdio +card_fault=mdio_early_sample``              read data (the model drives wrong bits until 295 ns)
==================================================  ===============================================

The runner counts each of these as passed only when the test fails.

Release checks
--------------

``make release`` runs four checks on top of the full set, each through
``scripts/release_check.sh`` and each in its own folder under
``$BUILD_DIR``. Like the testbench itself, every one of them fails on a
missing tool or input, a failed build, a crash, a time-out or a result line
it cannot find.

==================  ==========================================  ===================================================
Target              What runs                                   Bar
==================  ==========================================  ===================================================
``coverage``        full set, both variants, line coverage      90% of the lines of ``rtl/``
``netlist-smoke``   four short tests on each variant's netlist  every test passes
``four-state``      variant A's netlist in Icarus, 80 us        no X or Z at an output after reset (MDIO may float)
``rates``           rate set, both variants (12 runs)           every port at line rate, receive at line rate
==================  ==========================================  ===================================================

Line coverage
~~~~~~~~~~~~~

The full set of both variants is built with ``--coverage-line``, and
``verilator_coverage --write-info`` merges the counts of every test into
one lcov file. A line counts when it lies inside the source range of one of
Verilator's line points and is covered when any instance of it ran in
either variant. Lines outside procedural code (continuous assignments,
declarations, instances) carry no point and are not counted, so files made
only of them show a dash. The table goes to ``coverage/coverage.txt`` with
the numbers of the lines that never ran.

Earlier runs quoted 89.7%. That figure counted Verilator's points, one per
block, by their first line, so a 20-line block weighed as much as a one-line
``else``. It is not a line measure and is no longer used.

Verilator 5.046 never counts a case item that leaves its function with
``return``, even when the function runs. A 20-line module shows it: the same
``case`` written with ``return r`` in each item reports zero for every
item, and written with ``r = ...; return r`` after the ``case`` reports the
real counts. The header builder's ``program_step`` is written the first way,
so its 51 item lines read as missed although every segment runs them. We
leave them in the figure as missed rather than credit them by hand.

Lines are left out only where they cannot run. Each is listed in
``tb/coverage_exclusions.txt`` by the text of its first and last line, so
an entry that no longer matches exactly one block stops the report.

==============================  ============================================================
Excluded lines                  Reason
==============================  ============================================================
``link_crc32`` ``serial()``,    constant functions that build the parity rows at elaboration.
``row()`` (11 lines)            The module's only run-time logic is the XOR assignments,
                                which carry no line point, so the file showed 0% with them
``gather`` state ``default``    the two-bit state has four named codes, all decoded
``header_builder`` state        the three-bit state has eight named codes, all decoded
``default``
``header_builder`` operand      no operand source has 15 in its low four bits
group 1 ``default``
``mac_tx`` state ``default``    the state register is only ever loaded with its six named states
==============================  ============================================================

Result of ``make coverage`` at 436f47f from a fresh clone (85 tests of the
full set passed, both variants):

==========================  ===========  =========  ===================================================
File                        Lines hit    Share      Lines never run
==========================  ===========  =========  ===================================================
``header_builder.sv``       424 / 475    89.3%      51 case items of ``program_step`` (artefact above)
``cdc_sync.sv``             6 / 7        85.7%      the loop over further stages (every instance has two)
``dispatch.sv``             61 / 66      92.4%      a beat outside a packet, a packet of unknown type
``link_rx_align.sv``        244 / 264    92.4%      a failed eye search and its restart
``link_replay.sv``          185 / 196    94.4%      a malformed packet from the core
``mac_tx.sv``               84 / 89      94.4%      the FIFO running dry in a frame (TX_ER)
``rx_forward.sv``           115 / 121    95.0%      a frame whose ``rd_last`` comes before its
                                                    record length (drain and padding), which the
                                                    buffer never gives
``rx_steer.sv``             47 / 49      95.9%      the default of its state decode
``rx_parse.sv``             115 / 118    97.5%      one arm of the checksum-completion function
``mac_rx.sv``               90 / 92      97.8%      the default of its state decode
``rx_buffer.sv``            290 / 293    99.0%      a frame of zero length at the fetch
other 35 files              2244 / 2248  99.8%      an ingest overrun line, one line of
                                                    ``tx_arbiter`` and two of ``link_train_detect``
**all of rtl/**             **3905 /**   **97.2%**  16 lines excluded
                            **4018**
==========================  ===========  =========  ===================================================

What the figure does not say: line coverage says nothing of values,
branches taken both ways or toggles.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``flow/netlist.sh`` reads a variant's synthesis result (the JSON that pack
and place and route read) and writes it as Verilog with ``write_verilog
-noattr`` to ``netlist-A/`` or ``netlist-B/``, so the flow itself is
unchanged. The runner's smoke set (``--set smoke --netlist FILE``) builds
``tb_top`` around that netlist with ``TB_NETLIST`` defined and runs
``link_training``, ``register_access``, ``send_a_short`` and
``send_b_short`` on it. The simulation models are:

==============================  ========================================================
Cells                           Model
==============================  ========================================================
LUT4, TRELLIS_FF, CCU2C,        Yosys's ``common_sim.vh`` and ``ccu2c_sim.vh``, read from
TRELLIS_DPR16X4 and the rest    Yosys's data directory
DP16KD                          ``sim/ecp5/DP16KD.sv``, because Yosys has the block RAM
                                only as a black box
PLLs, clock gates, dividers,    ``sim/ecp5``, as in the RTL runs
DDR cells, delays
==============================  ========================================================

``cells_sim.v`` itself is not read, because its DP16KD black box would
clash with ours. The DP16KD model holds 1024 words of 18 bits, takes
INITVAL, every width from 1 to 36 bits with the byte enables of the 18- and
36-bit widths, all three write modes and the output register (REGMODE
OUTREG, which the link's memories use), and stops on chip select decoding,
which the netlists do not use. The Icarus four-state run reads the same
model through ``tb/netlist/DP16KD.v``. A copy of the model that treated
OUTREG as NOREG failed the link loopback unit test and ``send_a_short``
(Host link). The netlist build compiles each generated file on
its own at ``-O1``, because grouped files at ``-O2`` took more than 25
minutes for one group. Its test program file is compiled at ``-Og`` like
that of every other build (Running).

The cell monitor is bound to ``cell_store``, which a flat netlist no longer
contains, so the netlist build leaves the monitor out and ``end_checks``
notes that it was skipped. The free count in ``STATUS``, the credits and
every other end check still run.

Result of ``make netlist-smoke`` (both variants built and run side by side,
9.5 minutes in all, about 6 of them the two builds):

===================  ==============  ==============  ===================================
Test                 Variant A       Variant B       Traffic
===================  ==============  ==============  ===================================
``link_training``    pass, 30 s      pass, 29 s      training only
``register_access``  pass, 28 s      pass, 22 s      59 read responses
``send_a_short``     pass, 32 s      pass, 25 s      7 sends, 12 frames, byte-exact
``send_b_short``     pass, 27 s      pass, 27 s      A refuses all 6 sends (status 3),
                                                     B sends 14 tunnel and plain frames
===================  ==============  ==============  ===================================

What it does not cover: no reference counting check inside the store, no
resets, errors or drifting clocks, and no timing, since the cell models have
no delays.

Four-state run
~~~~~~~~~~~~~~

Icarus 13 cannot compile the RTL (it rejects packed-array parameters) or the
models in ``sim/ecp5``, so ``scripts/four_state.sh`` runs the same netlist
with Yosys's cell models and our DP16KD in Icarus, under
``tb/four_state/four_state_tb.v`` and the plain Verilog primitive models in
``tb/four_state/ecp5_models.v``. Those models start every register at zero,
as the device does, and do not model phases, ALIGNWD or input delays, which
a four-state check does not need. The testbench drives ``clk25`` at 25 MHz,
the link's forwarded clock at 300 MHz with its data lanes held low, and the
four RXC pins at 125 MHz, with no DPI and no host model.

After the core, Ethernet transmit and link transmit resets are released
(read from the netlist's ``clocks.core_rst``, ``clocks.eth_tx_rst`` and
``link.logic_part.tx_rst``), every output bit is checked on every change:
RGMII TXC, TXD and TX_CTL, the link's eight lanes and clock, MDC and the
PHY reset must never be X or Z, and MDIO must never be X. Each bad bit is
reported once with the time it was first seen. The run also fails if the
resets are never released or if the link clock and TXC do not toggle
afterwards. It lasts 80 us of simulated time: the PLL models lock after
5 us and the lock filters hold the resets for a further 1024 reference
cycles, so about 34 us follow the release.

Result of ``make four-state`` (variant A). On an idle machine the compile
took 5 minutes and the run 5.5, alongside other runs 10 and 7. We kept the
full 80 us, because the compile costs more than the run.

==========================  ====================================================
Item                        Result
==========================  ====================================================
resets released             46.5 us
outputs X or Z after reset  none, from 46.5 us to 80 us
==========================  ====================================================

That is the run of ``make release`` at 40ccec6 from a fresh clone (``FOUR-STATE
PASS: no unknown output from 46.498 us to 80.000 us``). An earlier run had
caught MDIO driven with an unknown value, because synthesis had turned the
released pin into a plain output. MDIO is now driven by the MDIO master
through its own output enable.

What the run does not cover: it drives no link training and no traffic, so
it checks the outputs of an idle card only, and the simplified primitive
models cannot show an X that the real DDR cells, delays or PLL phases would
make.

Rates
~~~~~

Every rate test runs in variant B, and those without tunnel sends in
variant A as well. A monitor on each port counts byte times on
TXC (cycles with TX_CTL high make a frame, from the preamble on, the others a
gap) from the first frame start to the last one. A port is at line rate when
that time equals the frames' own byte times plus the 12-byte minimum gap
before each, within 100 ppm, the clock tolerance of Ethernet. The tests
print frames per second, the smallest, mean and largest gap and the share of
line rate per port.

On receive, the PHYs send frames back to back with 12-byte gaps on RXC
clocks 100 ppm apart at most. Every frame must reach the host and none may
be dropped. The tests print, per port, the frames per second at the pins
and at the host, the share of the port's cycles spent on frames and minimum
gaps, and the mean and largest latency from a frame's last byte at the pins
to its first packet at the host. They also print the host-to-card link's
share of words in data and control packets while the sends run.

========================  ==============================================================
Test                      Load
========================  ==============================================================
``rate_full_segments``    eight 64 KB sends of 1,460-byte segments on every port at once
``rate_one_segment``      320 sends of one 1,460-byte segment per port, over four queues
                          a port, so every frame costs a descriptor, a template and a
                          completion on the link (the host-to-card worst case)
``rate_receive_full``     ``rate_full_segments`` while every port receives 370 frames of
                          1,514 bytes (the card-to-host budget's large frames)
``rate_receive_small``    ``rate_one_segment`` while every port receives 5,800 frames of
                          60 bytes (64 with FCS), so the host acknowledges 6 million
                          card packets a second (design review, R12)
========================  ==============================================================

Variant B adds four runs of its tunnel path. Their tunnel template is 104
bytes (outer Ethernet, IPv4 and UDP headers, an 8-byte tunnel header and
the inner Ethernet, IPv4 and TCP headers), and with 1,410-byte segments it
makes the same 1,518-byte frames (with FCS) as variant A's 54-byte template
and 1,460-byte segments.

=============================  ==========================================================
Test                           Load
=============================  ==========================================================
``rate_tunnel_receive_full``   ``rate_receive_full`` with eight 64 KB tunnel sends a port,
                               47 frames each
``rate_tunnel_receive_small``  ``rate_receive_small`` with one-segment tunnel sends
``rate_template_256``          ``rate_receive_small`` with 256-byte tunnel templates and
                               1,262-byte segments, the longest template that B takes, so
                               every frame is 1,518 bytes before its FCS and every send
                               loads 32 template words through the port's store slot
``rate_mixed``                 on every port three plain and three tunnel 64 KB sends and
                               40 plain and 40 tunnel one-segment sends on four queues,
                               while every port receives 650 frames of 60 to 1,514 bytes
                               chosen at random. The one-segment queues finish first, so
                               the last frames come from the 64 KB queues
=============================  ==========================================================

Both variants add two runs of UDP sends. In A the template is 42 bytes
(Ethernet, IPv4 and UDP) with 1,460-byte segments, so a full frame is 1,506
bytes with FCS. In B it is a tunneled UDP send with a 92-byte template and
1,426-byte segments, 1,522 bytes with FCS, the longest frame.

==============================  ==========================================================
Test                            Load
==============================  ==========================================================
``rate_udp_receive_full``       ``rate_receive_full`` with eight 64 KB UDP sends a port
``rate_udp_receive_small``      ``rate_receive_small`` with one-segment UDP sends
==============================  ==========================================================

Run alone (``--test``) on 8b2114d with the UDP runs added, both variants
measured 1.000000 of line rate on every port with every gap at 12 bytes,
and every received frame reached the host (0 dropped, latency at most
10.30 us in the 64 KB runs and 1.92 us in the one-segment runs). The link
carried 87.4% to 90.6% data and 7.4% to 9.5% control words from the host.

Result of ``scripts/run_tb.sh --variant both --set rate --jobs 5``, which is
``make rates`` with five jobs, on 817639b with these tests added (seed 1).
The twelve runs took 496 s of wall time on a machine shared with other work,
178 s of it the two builds, and each run took 91 to 120 s. On twelve cores the set should take about the
build and the longest run, some 5 minutes, which we have not measured.

==============================  ========  ========================  =================  ==============
Test                            Variants  Frames (1,518 bytes)      Frames per second  Gap (bytes)
==============================  ========  ========================  =================  ==============
``rate_full_segments``          A, B      360 (352)                 81,444             12, 12.00, 12
``rate_one_segment``            A, B      320 (320)                 81,274             12, 12.00, 12
``rate_receive_full``           A, B      360 (352)                 81,444             12, 12.00, 12
``rate_receive_small``          A, B      320 (320)                 81,274             12, 12.00, 12
``rate_tunnel_receive_full``    B         376 (368)                 82,005             12, 12.00, 12
``rate_tunnel_receive_small``   B         320 (320)                 81,274             12, 12.00, 12
``rate_template_256``           B         320 (none, 1,522 each)    81,064             12, 12.00, 12
``rate_mixed``                  B         356 (350)                 81,567             12, 12.00, 12
==============================  ========  ========================  =================  ==============

The frames column gives every frame of one port and, in brackets, those of
1,518 bytes with FCS. The gaps are the smallest, mean and largest. Every port of every run
measured 1.000000 of line rate, every gap was the minimum, and the four
ports gave the same figures. The 64 KB sends reach more frames per second
than 81,274 because each send ends in a shorter frame (1,296 bytes of
payload in A, 676 in a tunnel send). In ``rate_mixed`` 279 to 331 of each
port's 356 frames followed a frame of the other kind, so the header
builders switched between plain and tunnel programs nearly frame by frame.
Variant B gave the same figures as A in the four runs that both make.

==============================  =================================  ==============  ========  ==================
Test                            Receive at the pins, a port        At the host     Latency   Host-to-card words
                                                                                   at most   (data, control)
==============================  =================================  ==============  ========  ==================
``rate_receive_full``           370 of 1,514 bytes,                all, 0 dropped  10.31 us  89.7%, 7.6%
                                81,267 to 81,277/s
``rate_receive_small``          5,800 of 60 bytes,                 all, 0 dropped  1.90 us   90.5%, 9.5%
                                1.488 million/s
``rate_tunnel_receive_full``    as in ``rate_receive_full``        all, 0 dropped  10.21 us  86.5%, 7.4%
``rate_tunnel_receive_small``   as in ``rate_receive_small``       all, 0 dropped  1.93 us   90.4%, 9.6%
``rate_template_256``           as in ``rate_receive_small``       all, 0 dropped  1.52 us   90.2%, 8.2%
``rate_mixed``                  650 of 60 to 1,514 bytes,          all, 0 dropped  14.00 us  92.0%, 8.0%
                                155,018 to 156,649/s
==============================  =================================  ==============  ========  ==================

Every port spent 1.000000 of its cycles on frames and minimum gaps. A
one-segment tunnel send costs the link the same 397 words as a plain one (a
32-word descriptor packet and 365 words in six payload packets), so
``rate_tunnel_receive_small`` has the margin that ``rate_receive_small``
has, below. A send with a 256-byte template is 396 words (a 70-word
descriptor packet and 326 words in five payload packets) and one control
packet per data packet adds 36, which is 347,000 sends a second against the
324,252 that four ports need at 81,063 frames a second, a margin of 7.1%.

``rate_receive_small`` is the host-to-card worst case. From 0.4 to 3.7 ms
(seed 1) the host sends no idle word at all, and 90.5% of its words are data
packets and 9.5% control packets, one after each data packet. These are the
397 data words and 42 control words per send that the specification counts,
so the link carries 150 M / 439 = 341,700 sends a second, 5.1% more than the
325,096 that four ports at line rate need. Every port reaches line rate only
if the host shares that margin between the ports.

The test first failed on port 0 (0.994979 of line rate, gaps up to 527
bytes) because the host model's round-robin skipped the next open send each
time a send finished. Between 0.4 and 2.5 ms port 0 got 81,429 sends a
second, 0.2% above line rate, while ports 1 to 3 got 86,667 to 87,143. Until
2.5 ms port 0 had two to five streamed sends waiting for the wire, against
up to 17 on the other ports, and each of its late frames ended 22.7 us after
its last payload packet left the host, which is the card's shortest time
from last payload word to frame end (the gather writes the whole frame into
the FIFO at 1.5 Gb/s before the MAC starts it). Ring entries and completions
were not the limit, because the link went idle for want of ring entries only
after 3.7 ms, when every queue had four sends outstanding. With the skip
fixed every port gets 84,286 sends a second and all four run at 1.000000.

In random order (``+host_interleave_random``) the ports still fall short,
at 0.9898 to 0.9985 of line rate. A random choice can leave one port below
its line rate for a while, and the 5.1% margin makes up the backlog only
slowly. This case is not in the rate set, and the tunnel runs have not been
tried in random order.

Rate sets with stamps on and off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``make release`` on d0e84dc five runs of ``rates-stamps`` lost frames
(``rate_receive_small`` and ``rate_udp_receive_small`` in A and B,
``rate_tunnel_receive_small`` in B). Each port's ``RX_FULL_DROPS`` rose by
35 to 67 of its 5,800 frames, and the host received 0.9768 to 0.9820 of the
frames a second that the pins carried, with latencies up to 69 us. The card
dropped them because the card-to-host link was full (design review, B33,
and Specification, Card-to-host link). The rate report now also prints the
card-to-host link's share of received-frame packets, other data packets,
control packets and idle words, in which each packet's own idle word counts
as idle.

``make rates`` and ``make rates-stamps`` (here ``scripts/run_tb.sh --variant
both --set rate --jobs 2 --no-build``, with and without ``--stamps on``, side
by side on d88330d, seed 1) passed 18 of 18 and 16 of 16. Every port of
every run sent at 1.000000 of line rate with every gap at 12 bytes, and every
received frame reached the host with none dropped. The table gives the
receive runs, A and B together where both run them, as the host's frame
rate over the pins' (which differs from 1 only where the two spans begin and
end), the largest latency and the card-to-host shares. Where A and B differ
by 0.1 in a share, the table gives B's.

=============================  ======  ===============  ========  ===============================
Test                           Stamps  Host over pins   Latency   Card to host: frames, other,
                                                        at most   control, idle
=============================  ======  ===============  ========  ===============================
``rate_receive_full``          off     0.9989-1.0007    10.01 us  84.9%, 0.0%, 3.7%, 11.4%
                               on      0.9989-1.0008    9.98 us   85.1%, 0.0%, 3.6%, 11.3%
``rate_receive_small``         off     1.0000-1.0001    1.29 us   75.4%, 0.9%, 11.2%, 12.6%
                               on      1.0000-1.0001    1.40 us   79.3%, 1.2%, 10.0%, 9.5%
``rate_udp_receive_full``      off     0.9989-1.0008    9.95 us   84.9%, 0.0%, 3.7%, 11.5%
                               on      0.9989-1.0008    10.00 us  85.1%, 0.0%, 3.7%, 11.2%
``rate_udp_receive_small``     off     1.0000-1.0001    1.29 us   75.4%, 0.9%, 11.3%, 12.5%
                               on      1.0000-1.0002    1.43 us   79.3%, 1.2%, 10.1%, 9.4%
``rate_tunnel_receive_full``   off     0.9990-1.0008    9.99 us   84.9%, 0.0%, 3.6%, 11.5%
                               on      0.9990-1.0008    10.00 us  85.1%, 0.0%, 3.6%, 11.3%
``rate_tunnel_receive_small``  off     1.0000-1.0002    1.32 us   75.4%, 0.9%, 11.3%, 12.4%
                               on      1.0000-1.0001    1.39 us   79.3%, 1.2%, 10.0%, 9.5%
``rate_template_256``          off     1.0000-1.0002    1.29 us   75.4%, 0.9%, 10.8%, 13.0%
                               on      1.0000-1.0001    1.34 us   79.3%, 1.2%, 9.8%, 9.7%
``rate_mixed``                 off     0.9996-1.0008    14.08 us  84.4%, 0.4%, 4.3%, 10.8%
                               on      0.9982-1.0019    11.22 us  84.9%, 0.6%, 4.2%, 10.3%
``rate_stamp_peak``            own     1.0000-1.0001    1.60 us   82.3%, 2.2%, 8.0%, 7.6%
=============================  ======  ===============  ========  ===============================

``rate_stamp_peak`` turns stamps on itself and runs only in ``make rates``.
It received 5,882 frames of 61 bytes a port with all 1,280 sends stamped.
On the tree before the fix, with only the report added, ``rate_receive_small``
in A measured 77.1%, 1.2%, 14.3% and 7.4% with stamps on (66 frames a port
dropped) and 75.4%, 0.9%, 14.6% and 9.2% with stamps off (none dropped,
latency at most 1.82 us). Each packet's own idle word is about 6.6% of the
link in these runs, so stamps off had 2.6% to spare and stamps on 0.9%.

The short sets on the same binaries passed 63 of 65 in A and 64 of 65 in B.
``build_id`` failed in both only because the binaries carry d88330d while
the checkout had moved on to 7a8b3ad, and ``ecp5_models`` (A) had no binary,
because ``--no-build`` does not build the primitive check. Built again on
77ea7ac, ``build_id`` passed in A and B and ``ecp5_models`` passed.

Seen to fail
~~~~~~~~~~~~

Each check was run once on a bad input:

======================================================  ======================================================
Run                                                     Result
======================================================  ======================================================
coverage of ``link_training`` alone                     70.2%, below the bar, the run fails
smoke set with a DP16KD model missing INITVAL           build failed, every smoke test failed
smoke set on a netlist with one FCS LUT inverted        ``send_a_short`` fails: bad FCS on port 0 and the
                                                        frame differs from the model at byte 1,054
four-state run on a netlist with ``mdc`` set to X       only MDC and MDIO reported, the run fails
four-state run with the link data lanes at X            only MDIO reported, the X reaches no output
``stamp_traffic +mutate_stamp`` (20 ns added to the     fails with 148 errors: the first stamp narrows the
first stamp checked)                                    offset around the planted one, and every later
                                                        receive and transmit stamp then misses it
``stamp_traffic`` with the transmit point at the TXD    fails with 80 errors, receive and transmit stamps
change, before the 3 ns output delay was added          fit no common offset by 0.1 ns (Stamp results)
``stamp_rollover`` extending the seconds from the       fails: stamps a second or 2^32 s off, from a reading
latest reading whatever its epoch (testbench copy)      taken after a set
``stamp_mark_delay`` on RTL without the mark hook       fails on the missing ``stamp mark delay`` lines
rate set with one host data packet in 40 dropped        ``rate_one_segment`` fails: port 0 at 0.996547 of
                                                        line rate, a largest gap of 708 bytes. The 64 KB
                                                        sends still reach line rate
rate set with one host data packet in three dropped     both tests fail on the time limit of their sends
the four tunnel runs with one host data packet in 40    ``rate_tunnel_receive_small`` fails at 0.974739 to
dropped                                                 0.974750 of line rate and ``rate_template_256`` at
                                                        0.993033 to 0.993280, gaps up to 1,310 bytes.
                                                        ``rate_tunnel_receive_full`` and ``rate_mixed``
                                                        still reach line rate, because their 64 KB sends
                                                        leave the link more room to replay
======================================================  ======================================================

Shell record cases
~~~~~~~~~~~~~~~~~~

The comparison with release 1.0's shell record (I/O timing, Record of
release 1.0) has its own cases in ``tests/cases/shell/run.sh``, which
``make shell-cases`` runs in CI after the comparison of two images. They
use the same small design: its images ``a`` and ``b`` are written as a
record, and edited copies of ``b``'s routed netlist or configuration are
compared with it. Each case must give its exit status and a line naming
the difference.

==================  ==========================================================  ====
Case                Input                                                       Exit
==================  ==========================================================  ====
record-write        ``a`` and ``b`` written as a record                         0
record-disagree     a record written from ``a`` and the fabric capture build    1
record-same         ``a`` and ``b`` against the record                          0
record-lane-delay   link lane 0's delay a tap longer in the routed netlist      1
record-lane-config  a link lane's delay word a tap longer in the configuration  1
record-lane-arc     a delay arc added in a routing tile beside a pin              1
record-pll-phase    the link PLL's ``CLKOP_CPHASE`` 4 instead of 3              1
record-pll-divider  the link PLL's ``CLKOP_DIV`` word for 5 instead of 4        1
record-moved        the link PLL on another site                                1
record-fabric       the fabric capture build (``rgmii_rxd[0]`` in the fabric)   1
record-output       ``rgmii_txd[0]`` driven from the fabric past its ODDRX1F    1
record-no-image     the second of two images missing                            2
record-no-record    no record                                                   2
record-no-section   the record without its ``clock`` lines                      2
record-hand-edit    the record with one ``delay`` line edited by hand           2
record-committed    ``constraints/shell_release_1.0.txt`` read whole            0
==================  ==========================================================  ====

With the comparison changed by hand to report no difference, the runner
failed seven cases: the five that expect exit 1 from a difference alone, and
``record-fabric`` and ``record-output``, which still exited 1 on the
register rule but lacked their difference line. The same kinds of fault
planted in the full-size images of 0e5e750 are in the run record Shell
record of release 1.0 (``runs/``).

Misses
------

The four misses found on 7f5ca4e are cleared:

==========================  ==============================================================
Test                        Cause and fix
==========================  ==============================================================
``rxc_stop_first_bytes``    RTL. A delimiter reaches ``frame_start`` two rising edges after
                            the IDDR outputs, so RXC stopping on byte 0 or 1 left
                            ``in_frame`` low and the core counted no clock-loss drop. The
                            MAC now flags a delimiter in its pipeline on the falling edge
                            (Receive path, Loss of RXC), 6629cf6
``stamp_mark_delay``        the RTL hook was missing. It is in ``rx_stamp`` (Stamp runs),
                            1687d26 and 5c62683
``rx_steering``, stamps on  the test. A 245 or 246-byte frame takes two packets with the
                            three-word record, 232e6b8 (Stamp results)
``ack_during_replay``,      the test. The stamps run's clock set-up at link-up was still
stamps on                   being answered when the test held its acknowledgements,
                            232e6b8 (Stamp results)
==========================  ==============================================================

On d16e7c1 (seed 1) the short set of B passed 64 of 64 on a fresh build.
The short set of A passed 62 of 64 on the binary of 6ad6ed5, whose RTL and
testbench are those of d16e7c1 in simulation. ``build_id`` failed there
because the commit had moved since that build, and ``ecp5_models`` because
``--no-build`` found no primitive build. Both passed on a fresh build of
d16e7c1. With ``--stamps on`` the short sets of A and B on the binaries of
d16e7c1 passed 55 of 56 each (the stamp tests are left out of that run).
The one failure in each was ``build_id``, because documents had been
committed since the build.

Assumptions
-----------

These rules are needed for the checks and are not stated in the documents.

* Interface does not give the number of CRC errors in a row that makes a
  receiver drop lock. The card's link unit and the host model both use
  eight. The injection rates make eight in a row unlikely (below one in a
  million packets).
* A control packet may be late by one packet of 74 words behind the 8 us
  limit.
* An access in the first cycle after a reset ends is exercised at the pins
  as the first packet the host sends after link-up. The internal ports of a
  domain are not visible to the testbench.
* A send may complete before its last frame has left the transmit FIFO. A
  core reset empties the FIFOs, so frames of a send completed just before it
  may never appear, and a frame cut by the reset (bad FCS, TX_ER) is
  accepted within 4 us of the PLL losing lock.
* The state-reset flag at the first link-up after power-up is only noted.
* SENDS_COMPLETED is checked only where every send has status 0.
* DELAYF steps on the falling edge of MOVE and goes up with DIRECTION low, as
  we read Lattice's description. The models lock in 5 us, far shorter than
  the data sheet's figure.
* A received frame whose last packet the card has passed to the link before
  a loss of lock is lost with the link and counted nowhere (Interface,
  Receive counters). The host learns which frames those are from the
  arbiter monitor, so netlist and self-test runs, which have no monitor,
  cannot check the receive counts exactly across a loss of lock.
* A frame whose RX_DV rises while its port is still in abort after RXC comes
  back may be lost and counted nowhere (receive path, Loss of RXC: the MAC
  takes no frame until it has seen RX_DV low). Only the first frame after a
  restart is allowed to vanish.
* The PHYs ignore ``phy_reset_n`` except in ``phy_reset``, so that tests need
  not wait 11 ms.
* A word that the core takes from a receive buffer is free for the room
  test of a frame whose start delimiter comes more than 200 ns later at the
  PHY's pins, and not for one whose delimiter comes more than 200 ns
  earlier. The documents give the crossing (a Gray read pointer, two flops)
  but not the time from the pins to the room test.
* While the host withholds its buffers, the core takes words of each
  port's head frame only. ``rx_full_all_ports`` fails if it takes any
  later, because its fill is worked out from the words taken after the
  head frame.

* The time stamp point at the pins is where the first nibble after the
  start delimiter appears on RXD or TXD, a quarter period (2 ns) before the
  RXC or TXC edge that samples it. Interface names the pins but not the
  edge, and a card that takes the clock edge instead is 2 ns off on that
  side, a quarter of the aim.
* A set, step, new increment or new latency takes effect no later than
  0.5 us after the host has the write's acknowledgement, because Interface
  bounds it from the write's execution, which comes before the
  acknowledgement. A stamp from 16 ns before the write leaves the host to
  16 ns after that may carry the old or the new value.
* A frame's record size may change only between the TIME_CONTROL write
  leaving the host and the response to a later read, because a frame whose
  first packet was formed before the write executed leaves before that
  response.
* A receive stamp may be marked invalid within 400 ns after a fragment,
  runt, RX_ER frame, false carrier or burst without delimiter, within 2 us
  before an RXC stop, and within 20 us of an in-band status change.
  Interface says only "a few cycles".
* A TIME_COMMAND that is sent again after a loss of lock because it had no
  acknowledgement could be applied twice. No test issues clock commands
  around a loss of lock.

Not covered yet
---------------

* The card's clock is seen only through stamps and captures, so every
  stamp of an epoch must fit one offset from the testbench's copy. A shift
  common to all stamps of an epoch, receive and transmit alike, is not seen
  as long as the receive and transmit errors still fit one offset. A shift
  of the receive stamps against the transmit ones shows (a 0.1 ns excess
  did, see Stamp results), but each side's own error is known only within
  the sum of the two bounds less the spread.
* A port held down during the receive stamp's handshake: ``stamp_fragments``
  stops RXC at every byte from 2 to 39 after a delimiter, but an in-band
  status change cannot be placed on a cycle, and no stamp test holds a
  port down.
* Rows 8 to 10 of the table (the stamp logic) were run with ``--rows``.
  Rows 8 and 9 were caught by the short set of A in 499 s and 329 s, and
  row 10 in 800 s with two jobs, after a run with one job ran out of its
  1,200 s with every finished test passing. These catches do not show that
  a test saw the fault. A copy has no ``.git``, so ``run_tb.py`` finds no
  commit, gives no ``+build_id`` and ``build_id`` fails in every copy. A
  testbench row is therefore caught at the latest when ``build_id`` runs,
  and the logs went with the copies. Row 10 writes the increment and the
  latencies a cycle after the answer instead of with it, and we expect no
  test to see it.
* The stamps run changes the record size, and the receive buffer model's
  193-word rule of ``rx_credit`` and ``rx_full_all_ports`` counts two
  record words. Whether the card's buffer rule changes with the stamp is
  in Receive path, not here.
* The self-test card has no clock, so the stamp tests do not run in
  ``--set selftest``, and the netlist smoke set has none.
* The 128 received-frame case of ``full_window_ack``, and
  ``both_recovery`` with the host buffer credit used up.
* In ``rxc_stop_forwarding`` RXC came back while the forwarder was still
  sending the port's frame only in the rounds of 0.5 and 0.2 us (a probe
  notes it, it is not required), and the frame that follows the restart
  always starts after the port has left its abort.
* RX_ER in the preamble, a shortened preamble, carrier extension, and
  in-band status other than in idle cycles.
* A frame that finds the buffer full while its port's head frame is being
  forwarded. ``rx_credit`` and ``rx_full_all_ports`` fill the buffers with
  the host's buffers withheld.
* ``lost_control``, ``data_errors`` and ``corrupt_header_length`` still
  draw TCP sends only, and ``udp_mixed`` draws its own mix.
* The first cycle after an RXC restart is aimed at, not hit: ``rxc_phase``
  starts a frame 20 to 60 cycles after the restart, and the end of the abort
  is not visible at the pins.
* The MDIO model sees the master only through a wire that Verilator resolves
  by OR, so a master that drives MDIO during a read is caught only where it
  drives a one against the PHY's zero (and in the wrong read data).
* ``phy_reset`` is in the full set only (11 ms of simulated time).
* Ring overruns by the host (ERROR bit 2) and the retraining they need.
* ``credit_overrun`` reaches three of the four ways a credit overrun can
  close a send in our run of variant A (two closing records with bytes, one
  mark on a queued segment, one empty closing job, as its note reports).
  The fourth, the close on a template cell, is reached by
  ``template_cell_refusal``, and a refused descriptor by
  ``descriptor_no_cell``.
* ``idle_link_recovery`` and ``both_recovery`` are weak (see Test plan).
* ``segment_512`` can hold at most 180 cells with paused sends (30 queues of
  six cells), so the free list is never short, and whether a freed cell is
  reused soon depends on the free list's order.
* ``ack_during_replay`` times its acknowledgement from the card's measured
  replay period. If the card's idle run is shorter than the host's control
  latency the test passes without hitting the run.
* The rate runs use one seed and a host that serves its open sends in turn.
  The tunnel runs have not been run with ``+host_interleave_random`` or with
  drifting PHY clocks beyond the 100 ppm of the rate set.
