Release notes
=============

Mends after release 1.2
-----------------------

Commit 5320646 mends four defects of release 1.2 and changes nothing else
that a host can see. VERSION still reads 0x00010002, and BUILD_ID tells the
images apart (Design review, rows B42 to B45).

* The card trains again after the host's forwarded clock stops while the
  host retrains, and after a core reset with the host's clock stopped. It
  used to finish training on receive flags left from the old link and stay
  dead once the host's clock returned.
* The card drops lock after 14,336 to 16,384 words with neither a good
  packet nor training (Interface, Framing recovery). A host reboot that
  shifted its lanes by one to three bits used to leave the link dead.
* The payload packets of an invalid send of 65,537 to 131,071 bytes are
  dropped without being counted in DROPPED_PACKETS.
* LINK_CRC_ERRORS and LINK_REPLAYS no longer count the link's power-up
  state.

``make release`` on a fresh clone of 5320646 (``runs/``, Link and ingest
mends) passed every step but the crossing check, which failed on all eight
images on one reconvergence row that the mends had made stale (listed but
not found). With the row removed at 6fd00f9 the check passes on the same
images: 234 crossings and 116 reconvergences. The full sets with stamps off
(72 of 72 a variant) and on (62 of 62), the ``power_up`` set (32 of 32),
line coverage 97.1%, the rate runs (18 and 16) at line rate with nothing
dropped, netlist smoke and four-state runs, the shell against release 1.0
and every clock on seeds 1 to 4 of both variants (least margin 6.3%, B
seed 1's ``core_clk``) passed. Bitstreams of seed 1 (SHA-256):

* A: ``174eb1477a2fa332bce3e1e10557f380ba1582413cdede37ad3be10256c2e552``
* B: ``34f201ced6576ac095bb981206638b1b81b5a925694201e3a197a1ed14f096ef``

Release 1.2
-----------

Release 1.2 adds an IEEE 1588 hardware clock, time stamps and plain frame
sends to both variants and reads 0x00010002 in VERSION. It is commit
fb9d997.

* A send with descriptor bit 18 set leaves exactly as the host gave it, up
  to 1,518 bytes before the FCS, padded to 60 bytes by the MAC. It can carry
  any EtherType (ARP, IPv6, LLDP, IEEE 802.1AS).
* The hardware clock runs on ``eth_tx_clk`` with 48-bit seconds, 30-bit
  nanoseconds and a 32-bit fraction. The host reads it atomically, sets it,
  steps it and trims its increment (Interface, Registers).
* With TIME_CONTROL bit 0 set every received frame's record is three words,
  the third holding its stamp at the message timestamp point at the pins.
* A send with descriptor bit 19 set stamps its first segment as it leaves,
  and the card returns the stamp in a transmit stamp packet. A loss of lock
  loses every stamp not yet delivered.
* The clock, its registers and the stamps are in the shell, alike in both
  variants. The board-facing shell is unchanged from release 1.0.

* Synthesis gives a synchronous reset that fewer than eight flip-flops
  share to the logic in front of D, so that nextpnr's strict legaliser
  finds room in the shell regions (Floorplan, Control sets).

``make release`` on a fresh clone of fb9d997 passed end to end in 3 h 15 min
(``runs/``, Release run of fb9d997): the full sets with stamps off (67 of
67 a variant) and on (57 of 57), line coverage 97.0%, 18 rate runs with
stamps off and 16 with stamps on at line rate with nothing dropped, the
netlist smoke and four-state runs, every clock on seeds 1 to 4 of both
variants (least margin 6.6%, A seed 2's ``core_clk``), hold, 233 crossings
on every image, the shell against release 1.0 on every image, the I/O
budgets and the units out of context (the hardware clock 182.6 to 192.0
MHz against 167). Bitstreams of seed 1 (SHA-256):

* A: ``e8f135674446be96e2e32833a1eecfad5ce4c773988c3ec9f6aa2bb23861d2b1``
* B: ``e6f1d8d6f5a4130aec29f7e61bc9bf9eea3cac9a7384c169726d8e0d6ec12cf4``

The host link alone out of context is 190.4 to 203.1 MHz on
``link_rx_clk`` and 197.4 to 230.8 MHz on ``link_tx_clk``, short of the
200 MHz aimed at on some seeds, and meets its clocks on the full device
with 10% margin or more (README, Known issues).

Version 1.1
-----------

Version 1.1 adds UDP segmentation to both variants and reads 0x00010001 in
VERSION. It is commit ccdb502. It changes the header builders, ingest's descriptor checks and the
scheduler's ring entry, and nothing in the shell.

* A send with descriptor bit 17 set is cut into UDP datagrams. Each segment
  gets its IPv4 total length, identification and checksum as a TCP segment
  does, and its UDP length and checksum. A template whose UDP checksum is
  zero gives segments without a checksum, and a computed zero goes out as
  0xFFFF. In B a UDP send can ride inside the tunnel (Interface, Sends;
  Specification, Segment rules).
* A UDP template can be as short as 42 bytes. The segment size stays at 256
  to 1,460 bytes.
* The header builders grew by 2.6% (A) and 3.9% (B) against the tenth
  allowed, with no new block RAM.

``make release`` on a fresh clone of ccdb502 passed: the full top-level set
(112 of 112), line coverage 96.8%, 16 rate runs at line rate on every port with nothing dropped (the four new ones with UDP sends), the netlist smoke and
four-state runs, every clock on seeds 1 to 4 of both variants (least margin
3.4%, B seed 3's ``link_tx_clk``), hold, crossings, the shell comparison
and the I/O budgets (``runs/``, UDP segmentation). Its seed-1 images match
release 1.0's shell in every I/O, edge clock and PLL setting, a comparison
run by hand. Bitstreams of seed 1 (SHA-256):

* A: ``2ba515aafe32279658c705d5c01420a55281497ffac5aca6e7cb0c9752111432``
* B: ``f10600b3148456f8dc9f35659460c987b9595e511beab0dc168054aa5a5550b6``

Release 1.0
-----------

Release 1.0 is both images of the card, A (plain TCP over IPv4) and B (A
plus TCP in a UDP tunnel). VERSION reads 0x00010000 and BUILD_ID the first
32 bits of the commit an image is built from.

Release 1.0 is cut at commit 0e5e750. ``make release`` on a fresh clone of
that commit passed every simulation, rate, coverage and netlist check, and
both variants met every clock and the hold bound on all four seeds. The
images are those of seed 1.

What it contains
~~~~~~~~~~~~~~~~

* Segmentation of sends of up to 64 KB on 32 queues and four gigabit RGMII
  ports, with segments of 256 to 1,460 bytes behind templates of 54 to
  128 bytes (A) or 256 bytes (B), and in B the outer IPv4 and UDP headers
  of a tunneled send (Interface, Specification, Segment rules).
* Reception on the four ports with FCS, length and RX_ER checks, IPv4 and
  TCP or UDP checksum status, a Toeplitz hash over a 40-byte key and a
  128-entry indirection table, an 8 KB buffer per port and host buffer
  credits (Interface, Received frames).
* The host link: eight LVDS pairs each way at 600 Mb/s, training with
  per-lane delay search, CRC and replay, coalesced acknowledgements and
  credits, and recovery from a loss of lock by retraining (Host link).
* Registers: identity, VERSION and BUILD_ID, status, queue configuration,
  parity injection, MDIO, port status, and counters kept in a block RAM
  (Interface, Register map; Registers).
* Error handling: template and payload parity, invalid descriptors, queue
  refusals, credit overruns closed with status 5 (a refused descriptor
  included), ports held down at any speed but 1000 Mb/s with status 6,
  received frames cut by a loss of RXC or of lock counted, and every cell
  freed exactly once through resets, loss of lock and parity errors
  (Specification, Errors and counters).
* Documents for the board, PHY and host-driver designers (Hand-off), the
  pin plan, clock and reset plan, floorplan, clock crossings and I/O timing
  budgets.

Changes since the runs of 2026-12-21
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A descriptor that finds no free cell now completes with status 5, where it
  was dropped without a completion.
* Received frames cut inside the core by a loss of lock are counted in
  RX_LINK_DROPS.
* A port whose PHY links at 10 or 100 Mb/s is held down (PORT_STATUS bit 5,
  TX_DOWN_DROPS, SPEED_FAULTS, completion status 6) instead of flickering
  between a running and a lost clock.
* BUILD_ID (0x008) holds the commit.
* The counters moved into a block RAM, the link's lane registers sit beside
  their IOLOGIC and its block RAMs are read through their output registers,
  and the RGMII receive inputs now get the 39 taps of SCLK_CENTERED that the
  netlist's DEL_VALUE had overridden.
* The top placement region runs over the link region's empty top rows, so
  that port 0's receive logic has room beside its pins (Floorplan, Placement
  of port 0); port 0's RXC went from 121.2 to 123.5 MHz on four seeds to
  174.7 MHz or more on all eight runs.
* The link sender restarts its control period from ``control_start``, and
  the replay store takes its header decision from one register (Host link,
  Transmit decisions from registers).
* The gather, the queue configuration write, the MAC receiver and the
  receive buffer decide from registers set a cycle ahead, each checked by a
  simulation assertion.

Measured figures
~~~~~~~~~~~~~~~~

From ``make release`` on a fresh clone of 0e5e750 (``runs/``, Release 1.0).

==========================================  ==========================================
Item                                        Figure
==========================================  ==========================================
Full top-level set                          99 of 99 (50 in A, 49 in B)
Line coverage                               96.8% of RTL lines, bar 90%
Rate runs                                   12 of 12 at line rate on every port
Netlist smoke test                          4 of 4 on each variant
Four-state run                              no unknown output, both variants
core_clk, target 93.75 MHz                  99.6 to 108.7 MHz on every seed
link_rx_clk, target 150 MHz                 165.2 to 183.8 MHz on every seed
link_tx_clk, target 150 MHz                 166.1 to 183.1 MHz on every seed
eth_tx_clk, target 125 MHz                  145.0 to 154.0 MHz on every seed
RXC of the four ports, target 125 MHz       155.3 to 191.0 MHz on every seed
Hold                                        worst margin 0.027 ns, every run
Clock crossings                             175 per variant, none failed
Shell alike in A and B                      no difference
I/O timing budgets                          14, every margin positive
Resources, seed 1                           A 42,457 LUTs and 115 EBRs, B 45,257 and 119
==========================================  ==========================================

Bitstreams of seed 1 (SHA-256):

* A: ``257f213066b1cb74fe7244d3def2c192425b4442d3a643dc4770820be44307bd``
* B: ``5c3651917a40453d11302f25773c64f921b72dc2032e607e1f2b835eb09a3d84``

Known issues
~~~~~~~~~~~~

The README lists every known issue with its figure and cause. The ones that
matter to a user of the card are:

* The least timing margin is 6.2% (B seed 4, core clock), and the link
  alone reaches the 200 MHz aimed at out of context on one figure of eight.
* A host that serves its open sends at random rather than in turn can leave
  a port slightly below line rate (0.990 to 0.998) in the one-segment
  receive run.
* A port held down at another speed follows every change of the PHY's
  in-band status, and frames already in its transmit FIFO still leave.
* Every host, board, PHY and primitive figure of the I/O budgets is assumed
  (Hand-off lists them as requirements), and nothing has run on hardware.

Reproducing the figures
~~~~~~~~~~~~~~~~~~~~~~~

``make release`` on a fresh clone of 0e5e750 with an empty build folder
runs every check behind the figures above and packs both bitstreams.
Bitstreams are not kept in the repository. Two release runs on two fresh
clones, and ``make pnr-A`` on a third, gave A's bitstream byte for byte.
