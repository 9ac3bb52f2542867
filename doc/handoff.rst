Hand-off
========

This note is for the designers of the board, the PHY set-up and the host
driver. The card is an LFE5U-85F-8 in CABGA381 with the host link on its left
edge and four RGMII gigabit PHYs on its top edge, sharing one MDIO bus. Both
images (A, plain TCP, and B, with the UDP tunnel) have the same shell, so one
board, one pin plan and one set of I/O timing budgets serve both, and the
driver tells them apart by the ID register. Every figure below names the
document and section it comes from, and the formats and rules behind it are
in Interface.

Pins and banks
--------------

The host link takes the two left banks, all four RGMII ports and the 25 MHz
reference take the two top banks, and the right and bottom banks carry
nothing of ours (Pin and bank plan, Banks). Every bank in use runs at VCCIO
2.5 V.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Bank
     - Side
     - VCCIO
     - Pins used
     - Use
   * - 7
     - left, upper
     - 2.5 V
     - 20 of 32
     - link receive (eight data pairs and the forwarded clock), link
       transmit clock pair
   * - 6
     - left, lower
     - 2.5 V
     - 16 of 33
     - link transmit (eight data pairs)
   * - 0
     - top, left
     - 2.5 V
     - 25 of 27
     - RGMII ports 0 and 1, ``clk25``
   * - 1
     - top, right
     - 2.5 V
     - 27 of 33
     - RGMII ports 2 and 3, ``mdc``, ``mdio``, ``phy_reset_n``
   * - 2, 3
     - right
     - 3.3 V
     - none
     - unused
   * - 8
     - bottom
     - 3.3 V
     - none of 13
     - configuration flash only

Every pin, with both pins of each LVDS pair, is listed in Pin and bank plan
(Host link, RGMII and management), and ``constraints/antwren.lpf`` is
generated from the same rules. The points that matter to the board are these:

* The card's LVDS inputs have their 100 ohm differential termination
  switched on. Link transmit lanes use true LVDS outputs on A/B pairs (Pin
  and bank plan, Host link).
* RGMII outputs are LVCMOS25 with fast slew and the default drive, because
  the tools set drive strength only on 3.3 V banks. RGMII inputs have no
  pull (Pin and bank plan, RGMII and management, Drive strength).
* ``mdc``, ``mdio`` and ``phy_reset_n`` have slow slew, and ``mdio`` has the
  weak pull-up switched on. The budgets assume one MDIO bus to all four PHYs
  (I/O timing, MDIO and PHY reset). Each PHY's address is set by the board,
  and the driver must know it (Interface, MDIO).
* ``clk25`` must come in on A6, the dedicated input of the link PLL, and B6
  beside it stays free (Pin and bank plan, RGMII and management).

All four PHYs sit on the top banks. The bottom edge of the LFE5U-85F in this
package bonds only configuration bank 8, whose 13 pins are the flash and
configuration pins and include no clock-capable input. An RGMII port needs 12
pins, one of them a clock-capable RXC input, so no port fits there, and the
board has to route the two lower PHYs to the top edge (Specification,
Ethernet pin banks). Banks 0 and 1 each have six clock-capable pins, enough
for two RXC inputs, and every RXC sits on one.

Clocks and resets
-----------------

The board supplies three kinds of clock, and the card makes the rest with two
PLLs (Clock and reset plan, Clocks).

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 34

   * - Clock at the pins
     - Frequency
     - From
     - Notes
   * - ``clk25``
     - 25 MHz
     - oscillator, A6
     - both PLLs and the PHY reset count
   * - ``link_rx_clk_p/n``
     - 300 MHz
     - host, forwarded
     - data on both edges, 600 Mb/s a lane, clock edges in the middle of
       the data eye (Interface, Host link physical layer)
   * - ``rgmii_rxc[p]``
     - 125 MHz
     - PHY of port p
     - delayed by the PHY (RGMII-ID), so it arrives centred in the data
       (Interface, RGMII)
   * - ``link_tx_clk_p/n``
     - 300 MHz
     - card, link PLL
     - edges 0.833 ns after each data transition (I/O timing, Host link
       transmit)
   * - ``rgmii_txc[p]``
     - 125 MHz
     - card, core PLL
     - 2.0 ns after the data, so the PHY needs no transmit delay (I/O
       timing, RGMII transmit)
   * - ``mdc``
     - 2.47 MHz
     - card
     - runs only during a transaction and is low otherwise (Interface, MDIO)

Inside, the core runs at 93.75 MHz and the link logic at 150 MHz on each
side. There is no reset pin. Each clock domain has its own reset, made from
PLL lock, link state or RXC activity (Clock and reset plan, Resets), and a
PLL counts as locked once LOCK has held for 1,024 reference cycles (41 us).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - What the host and the board see
   * - configuration ends
     - ``phy_reset_n`` is held low for 11 ms and then released, once. It is
       not driven before configuration ends and does not follow any later
       reset (I/O timing, MDIO and PHY reset).
   * - core PLL loses lock
     - The card restarts and its registers and counters take their reset
       values. The card's forwarded clock stops, the link trains again, and
       the card's training carries the state-reset flag (Specification,
       Resets and link loss, and Host link, Clocks and start-up).
   * - loss of link lock, or the link PLL loses lock
     - Every send in flight is dropped without a completion and every cell
       returned. Registers and counters are kept and the Ethernet links stay
       up. The card is ready again about 6.2 us after the loss, well inside
       the 1 ms allowed after retraining (Specification, Flush after a loss
       of lock).
   * - RXC of a port stops
     - The partial frame is dropped and counted in RX_CLOCK_DROPS, and
       earlier frames are kept (Clock and reset plan, Resets).

The card drops lock when the forwarded clock stops, after eight CRC errors in
a row, after about 100 us without a good packet, or when the host restarts training
(Host link, Training). A host that
reboots sets the state-reset flag in its own training (Interface, Training).

Floorplan
---------

The shell is placed in fixed regions, the host link and register block
along the left edge and the four Ethernet ports along the top edge, each
beside its pins, and the core takes the rest of the die. Floorplan gives the
regions, what sits in each and why, and the placement of both images.

I/O timing
----------

Each external interface has a hand-worked budget (I/O timing). All 14 have a
positive margin. ``scripts/check_io_budgets.py`` reported these margins
with no error at 48ed735, where it runs in CI (README, Status).

=============================================  ===========
Budget                                         Margin
=============================================  ===========
Link receive eye at the IDDRX2F                0.577 ns
Link receive delay range                       1.508 ns
Link receive lane skew                         13.658 ns
Link transmit setup at the host                0.123 ns
Link transmit hold at the host                 0.123 ns
RGMII transmit, TXC early limit                0.500 ns
RGMII transmit, TXC late limit                 0.100 ns
RGMII receive setup                            0.630 ns
RGMII receive hold                             0.630 ns
MDIO write setup at the PHY                    176.000 ns
MDIO write hold at the PHY                     197.333 ns
MDIO read setup at the card                    70.000 ns
MDIO read hold at the card                     20.333 ns
PHY reset pulse                                0.999 ms
=============================================  ===========

These margins hold only if the board, the host, the PHYs and the FPGA meet
every figure below. Each one is a requirement on its owner. The assumed ones
were fixed by neither a standard nor the data sheet and must be confirmed
once the host, the board and the PHYs are chosen, and none was measured on
hardware (I/O timing, Sources of the figures, What the budgets leave out).
The last column names a table of I/O timing unless it names a document.

.. list-table::
   :header-rows: 1
   :widths: 10 44 14 12 20

   * - Owner
     - Requirement
     - Figure
     - Kind
     - Budget
   * - host
     - transmitter jitter and duty-cycle distortion, peak to peak
     - at most 0.150 ns
     - assumed
     - Link receive eye
   * - host
     - lane-to-lane skew at the transmitter
     - at most 1.000 ns
     - assumed
     - Link receive lane skew
   * - host
     - receiver setup time on the card's lanes
     - at most 0.250 ns
     - assumed
     - Link transmit setup at the host
   * - host
     - receiver hold time on the card's lanes
     - at most 0.250 ns
     - assumed
     - Link transmit hold at the host
   * - host
     - acknowledgement latency, and the latency of its credit updates
     - at most 4 us
     - assumed
     - Specification, Replay buffer, Cells per port
   * - board
     - intersymbol interference and crosstalk on the host-to-card lanes
     - at most 0.100 ns
     - assumed
     - Link receive eye
   * - board
     - lane-to-lane mismatch, host to card
     - at most 0.500 ns
     - assumed
     - Link receive lane skew
   * - board
     - clock-to-data mismatch, card to host
     - at most 0.100 ns
     - assumed
     - Link transmit setup and hold
   * - board
     - link flight time, both directions together
     - at most 2 link words (13.3 ns)
     - assumed
     - Specification, Replay buffer
   * - board
     - TXC-to-TXD mismatch
     - at most 0.050 ns
     - assumed
     - RGMII transmit, both limits
   * - board
     - RXC-to-RXD mismatch
     - at most 0.050 ns
     - assumed
     - RGMII receive setup and hold
   * - board
     - MDC-to-MDIO skew
     - at most 1.000 ns
     - assumed
     - MDIO write setup and hold
   * - board
     - MDC trace to the farthest PHY, and MDIO trace back
     - at most 2.000 ns each
     - assumed
     - MDIO read setup at the card
   * - board
     - 25 MHz oscillator tolerance
     - at most 100 ppm
     - assumed
     - PHY reset pulse
   * - PHY
     - minimum reset pulse
     - at most 10 ms
     - assumed
     - PHY reset pulse
   * - PHY
     - receive data valid before and after each RXC edge at the card's pins
       (TsetupT and TholdT, integrated delay)
     - at least 1.2 ns
     - standard
     - RGMII receive setup and hold
   * - PHY
     - accepts TXC after the data with no internal delay (TskewR)
     - 1.0 to 2.6 ns
     - standard
     - RGMII transmit, both limits
   * - PHY
     - MDIO setup and hold around MDC rising
     - at most 10 ns
     - standard
     - MDIO write setup and hold
   * - PHY
     - MDIO output delay after MDC rising
     - 0 to 300 ns
     - standard
     - MDIO read setup and hold
   * - FPGA
     - IDDRX2F setup and hold (GDDRX2_RX.ECLK.Centered)
     - at most 0.320 ns each
     - data sheet
     - Link receive eye
   * - FPGA
     - ODDRX2F data invalid before and after the clock
       (GDDRX2_TX.ECLK.Aligned)
     - at most 0.160 ns
     - data sheet
     - Link transmit setup and hold
   * - FPGA
     - ODDRX1F data invalid before and after the clock
       (GDDRX1_TX.SCLK.Aligned), not yet compared with the data sheet
     - at most 0.300 ns
     - data sheet
     - RGMII transmit, both limits
   * - FPGA
     - IDDRX1F setup and hold (GDDRX1_RX.SCLK.Centered), not yet compared
       with the data sheet
     - at most 0.520 ns each
     - data sheet
     - RGMII receive setup and hold
   * - FPGA
     - DELAYF tap step (127 steps must cover one 1.667 ns unit interval)
     - about 25 ps, at least 13.1 ps
     - assumed
     - Link receive delay range, eye and lane skew
   * - FPGA
     - ALIGNWD moves the word boundary by one bit a pulse (a two-bit move is
       covered by the fabric slip)
     - one bit
     - assumed
     - Host link, Word alignment
   * - FPGA
     - drift of DELAYF and the clock path with voltage and temperature after
       training
     - at most 0.150 ns
     - assumed
     - Link receive eye
   * - FPGA
     - skew between the bank 6 and bank 7 edge clocks
     - at most 0.150 ns
     - assumed
     - Link transmit setup and hold
   * - FPGA
     - link PLL phase error, CLKOP to CLKOS
     - at most 0.050 ns
     - assumed
     - Link transmit setup and hold
   * - FPGA
     - core PLL phase error, CLKOS to CLKOS2
     - at most 0.050 ns
     - assumed
     - RGMII transmit, both limits
   * - FPGA
     - skew between ``eth_tx_clk`` and ``eth_txc_clk`` on two primary clock
       nets
     - at most 0.100 ns
     - assumed
     - RGMII transmit, both limits
   * - FPGA
     - MDC-to-MDIO skew at the card's pins
     - at most 5 ns
     - assumed
     - MDIO write setup and hold
   * - FPGA
     - MDC register to pin
     - at most 6 ns
     - assumed
     - MDIO read setup at the card
   * - FPGA
     - MDIO pin to the first synchronizer stage
     - at most 4 ns
     - assumed
     - MDIO read setup at the card
   * - FPGA
     - hold of the first synchronizer stage, with clock skew
     - at most 1 ns
     - assumed
     - MDIO read hold at the card
   * - FPGA
     - flip-flop hold time, and primary clock skew between two tiles
     - at most 0.10 ns and 0.30 ns
     - assumed
     - I/O timing, Hold inside the device

The tightest margins are the link transmit window at the host (0.123 ns a
side) and the late limit of RGMII transmit (0.100 ns). A host that runs an
eye search like the card's needs only the width of the card's window,
0.747 ns, rather than the setup and hold assumed above (I/O timing, Host link
transmit). Moving the TXC shift to 1.833 ns would give 0.333 ns early and
0.267 ns late (I/O timing, RGMII transmit).

Registers
---------

Registers are 32 bits at 16-bit word addresses, reached by register packets
over the link. Interface, Register map gives every field and reset value,
and the groups are these:

==============  =================================================================
Addresses       Contents
==============  =================================================================
0x000 to 0x008  ID, VERSION, STATUS, SCRATCH, INJECT, ERROR, MDIO_COMMAND,
                MDIO_STATUS, BUILD_ID
0x010 + p       PORT_STATUS of port p
0x020 + q       QUEUE_CONFIG of queue q (enable, port)
0x040 + q       QUEUE_STATUS of queue q (sends outstanding)
0x100 to 0x109  card counters (parity, descriptors, link errors, sends, drops)
0x110 to 0x153  per-port transmit and receive counters
0x180 to 0x18A  hardware clock: control, command, captured time, set value,
                step, increment
0x190 + p       RX_LATENCY of port p
0x194 + p       TX_LATENCY of port p
0x300 + i       RSS_KEY, ten words
0x380 + i       INDIRECTION, 128 entries
==============  =================================================================

A read of an undefined address returns zero and a write to it is ignored.
Counters are cleared only by a core reset (Interface, Register map).

Bring-up
--------

From power-up the card and its host go through these steps:

1. The FPGA configures from the flash on bank 8. When configuration ends,
   ``phy_reset_n`` goes low and stays low for 11 ms, counted on ``clk25``
   (I/O timing, MDIO and PHY reset).
2. Both PLLs lock and the resets are released once each lock has held for
   41 us (Clock and reset plan, Resets). In the four-state simulation, whose
   PLL models lock in 5 us, the resets were released 46.5 us after start
   (Verification, Four-state run). The real PLLs take the data sheet's lock
   time.
3. The card sends training blocks and its forwarded clock from reset. The
   host sends its forwarded clock and training blocks, with its lanes within
   three words of each other (Interface, Host link physical layer). The card
   sweeps each lane's input delay, finds the word boundary and deskews the
   lanes, which took 0.25 ms in the link's PHY test (Host link, Receive
   alignment).
4. Once each end is aligned, has sent a block with aligned and ready set and
   has seen one from the other, it sends at least 75 idle words and then its
   first control packet. The card's carries 8 register slots and 128 cells
   for each port. The host's
   carries its receive buffer limit, which the card takes as zero until it
   arrives (Host link, Control packets and credits). Neither end sends data
   packets before it has the other's first control packet (Interface,
   Training, Credits). The card reports ready only when all 512 cells are
   free (Interface, Training).
5. Power-up is a core reset (Clock and reset plan, Resets), so the card's
   first training carries the state-reset flag, and the host loads every
   register before it sends anything else (Interface, Training).
6. The driver reads ID, VERSION, BUILD_ID and STATUS:

   =======  ===========  ==========================================================
   Address  Register     Expected
   =======  ===========  ==========================================================
   0x000    ID           ``0x414E5741`` in image A, ``0x414E5742`` in image B
   0x001    VERSION      ``0x00010002`` (0x00010001 in release 1.1, 0x00010000 in release 1.0)
   0x008    BUILD_ID     the first 32 bits of the commit the image was built from
   0x002    STATUS       bit 0 (link up) set, bit 1 (flushing) clear, bits 25:16
                         (free cells) 512
   =======  ===========  ==========================================================

7. The driver sets up each PHY over MDIO once ``phy_reset_n`` has been high
   for as long as the PHY needs. Until then an MDIO read returns 0xFFFF, the
   value of a bus that no PHY drives (Interface, MDIO). For each port it
   writes MDIO_COMMAND (0x006) with the PHY address in bits 25:21, the PHY
   register in bits 20:16, the data in bits 15:0 and bit 26 set for a read,
   and waits for MDIO_STATUS (0x007) bit 0 (busy) to clear before the next
   command. A transaction takes about 26 us, read data is in MDIO_STATUS bits
   31:16, and a command written while busy is ignored and sets ERROR bit 4.
   Every PHY is set to advertise and accept 1000 Mb/s only, with its RXC
   delayed and no transmit delay (Interface, Port speed, RGMII).
8. The driver reads PORT_STATUS (0x010 + p) until bit 0 (RXC running) and bit
   1 (in-band link) are set with the in-band speed at 1000 Mb/s. Bit 5 means
   the port is held down at another speed. Such a port receives nothing and
   discards its frames, and its sends complete with status 6 (Interface,
   Port speed).
9. The driver writes RSS_KEY, INDIRECTION and QUEUE_CONFIG, grants receive
   buffers in its control packets, and starts sending.

Host driver
-----------

The rates of Specification, Budgets and of the rate runs in Verification,
Rates hold for a host that follows the rules below. The host link model of
the testbench follows them (Verification, Host link model).

Credits and sends
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Credit
     - Rule (Interface, Credits)
   * - register slots
     - 8 at link-up. Each register write or read uses one.
   * - cells of port p
     - 128 at link-up. Each descriptor and each payload packet of a queue
       mapped to port p uses one.
   * - ring entries
     - 4 per queue. Each descriptor uses one, and its completion returns it.
   * - host buffers
     - Granted by the host in word 1 of its control packets. Each
       received-frame packet uses one. A limit is never granted more than
       32,767 ahead of use. The test host grants 64 ahead (Verification,
       Host link model).

* A send is one descriptor and then payload packets of exactly 256 bytes,
  all but the last (Interface, Sends).
* A queue has one open send. The next descriptor of a queue must not start
  before the last payload packet of the send before it, while packets of
  different queues interleave freely (Interface, Sends).
* At most 16 queues are enabled on a port, counting disabled queues that
  still have sends outstanding. Sixteen queues each waiting for payload hold
  at most 112 cells, and seven more are in flight in a credit round trip of
  14.5 us, which leaves 9 of the port's 128 spare (Specification, Cells per
  port).
* The host never exceeds a credit. A host over its cell credit can find
  the store empty, and a payload packet that does ends its send with
  status 5 (Interface, Completions), and so does a descriptor that finds no
  free cell, with a frame count of zero.

Serving open sends
~~~~~~~~~~~~~~~~~~

The host sends one payload packet of each open send in turn, round-robin,
and when a send finishes, the send that takes its place gets its turn in
order. The rate runs meet line rate on every port with this order, and the
two other orders tried fell short (Verification, Rates).

The margin is small. With one-segment sends on all four ports while every
port receives 60-byte frames, the host's link carried no idle word from 0.4
to 3.7 ms of the run, 90.5% data and 9.5% control. That is 341,700
sends a second against the 325,096 that four ports at line rate need, 5.1%
to spare, and every port reaches line rate only if the host shares that
margin between the ports (Verification, Rates). Two ways of serving the
sends have been seen to fail:

* A round-robin that skipped the next open send each time a send finished
  starved port 0, which ran at 0.994979 of line rate with gaps of up to 527
  bytes, until the skip was fixed (Verification, Rates).
* With the open sends picked at random (``+host_interleave_random``) the
  same run falls to 0.990 to 0.998 of line rate on some ports, because the
  link's 5.1% of headroom refills a port's backlog slowly once a random pick
  has left it short (README, Known issues). This case is not in the rate set
  or in ``make release``, and neither document names the commit it ran on.

Acknowledgements
~~~~~~~~~~~~~~~~

* The host sends a control packet at least every 8 us, idle or not, and as
  soon as it can after delivering data packets (Interface, Acknowledgement
  and replay).
* It coalesces them: while a data packet waits, at most one control packet
  goes before it, and two control packets with no data packet between them
  are at least one idle word apart (Interface, Acknowledgement and replay).
  The host-to-card budgets count exactly one host control packet per host
  data packet (Specification, Budgets).
* The card spaces its own control packets to one per four of its data
  packets while data waits, so its acknowledgements and cell limits can
  reach the host up to four packets (1.8 us) late (Interface,
  Acknowledgement and replay).
* The card's 8 KB replay buffer covers a host acknowledgement latency of up
  to 12.3 us, against the 4 us assumed, and one that acknowledges only in
  its periodic control packet still fits (Specification, Replay buffer).

Link load
~~~~~~~~~

==========================================  ===================  ====================
Case (Specification, Budgets)               Host to card         Card to host
==========================================  ===================  ====================
64 KB sends, periodic control only          82.2%
64 KB sends, an ack per data packet         89.1%
one-segment sends, without and with acks    86.0% and 95.1%
1,514-byte received frames, worst                                90.9%
60-byte received frames, worst                                   88.5%
61-byte frames, three words, stamps                              97.2%
==========================================  ===================  ====================

Link loss and resets
~~~~~~~~~~~~~~~~~~~~

* After a loss of lock the host treats every send without a completion as
  dropped, and its ring entries and cell credits restart with the link
  (Interface, Completions). A register read without a response is sent
  again after link-up (Interface, Requests that meet).
* After a link-up with the state-reset flag the host reloads every register,
  the queue configuration and the steering tables included, before it
  resumes sending (Interface, Training).
* Register requests take effect in link order with the sends around them,
  so a descriptor after an enabling write sees its queue enabled (Interface,
  Register access).

Time stamps
~~~~~~~~~~~

* Receive stamps stay off after reset, and the record is then the two words
  of version 1.1. A driver that knows stamps sets TIME_CONTROL bit 0 and
  then reads a three-word record for every frame whose first packet is
  formed after the write (Interface, Requests that meet).
* A receive stamp holds the two low bits of the seconds. The driver keeps a
  reading of the clock no older than about half a second and takes the
  stamp's seconds as the one value from two below to one above the reading
  whose two low bits match (Interface, Received frames). A stamp whose valid
  bit is clear is not used.
* RX_LATENCY and TX_LATENCY are the PHY's own latencies in nanoseconds, both
  positive: the card subtracts the receive latency and adds the transmit
  latency, so every stamp refers to the wire beyond the PHY (Interface,
  Time stamps). A PHY with 250 ns of receive latency is written as 250.
* The clock is read by a read of TIME_NANOSECONDS first, which captures the
  whole time, and then of the fraction and seconds. It is set with the three
  TIME_SET registers and TIME_COMMAND bit 0, stepped with TIME_STEP and bit
  1, and trimmed with TIME_INCREMENT (Interface, Hardware clock).
* A stamped send gives one transmit stamp packet, paired with the send by
  queue and cookie, in any order against the completions. Sends that
  complete with status 3 or 4 give none, and a stamp packet with status 1
  says the first frame never left (Interface, Transmit stamps).
* A loss of lock loses every transmit stamp not yet delivered. After
  link-up the driver treats every stamped send without its stamp packet as
  unstamped. The clock itself keeps running through the loss and through a
  host reboot, and only a core reset clears it.

