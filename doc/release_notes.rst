Release notes
=============

Release 1.0
-----------

Release 1.0 is both images of the card, A (plain TCP over IPv4) and B (A
plus TCP in a UDP tunnel). VERSION reads 0x00010000 and BUILD_ID the first
32 bits of the commit an image is built from.

Release 1.0 is not cut yet. The release run of 03bbb34 passed every
simulation and every check of the routed designs, but five of its eight
place-and-route runs miss a clock (port 0's RXC on four, B's link transmit
clock on two), so the committed seed gave no bitstream. Until both variants
meet every clock on every seed, the images below are candidates.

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

Measured figures
~~~~~~~~~~~~~~~~

From ``make release`` on a fresh clone of 03bbb34 (``runs/``, release and
closure records of 2026-12-22).

==========================================  ==========================================
Item                                        Figure
==========================================  ==========================================
Full top-level set                          99 of 99 (50 in A, 49 in B)
Line coverage                               96.8% of RTL lines, bar 90%
Rate runs                                   12 of 12 at line rate on every port
Netlist smoke test                          4 of 4 on each variant
core_clk, target 93.75 MHz                  94.4 to 106.3 MHz on every seed
link_rx_clk, target 150 MHz                 163.1 to 186.1 MHz on every seed
link_tx_clk, target 150 MHz                 156.4 to 174.2 MHz, 146.0 and 146.7 on B seeds 1 and 2
eth_tx_clk, target 125 MHz                  136.1 to 152.4 MHz on every seed
RXC of ports 1 to 3, target 125 MHz         125.3 MHz or better on every seed
RXC of port 0, target 125 MHz               121.2 to 123.5 MHz on four runs, 126.9 to 139.5 on four
Hold                                        worst margin 0.108 ns, every run
Clock crossings                             175 per variant, none failed
Shell alike in A and B                      no difference
Resources, seed 1                           A 42,355 LUTs and 115 EBRs, B 45,210 and 119
==========================================  ==========================================

Known issues
~~~~~~~~~~~~

The README lists every known issue with its figure and cause. The ones that
matter to a user of the card are:

* The timing misses above, with their causes and the fixes tried.
* A host that serves its open sends at random rather than in turn can leave
  a port slightly below line rate (0.990 to 0.998) in the one-segment
  receive run.
* A port held down at another speed follows every change of the PHY's
  in-band status, and frames already in its transmit FIFO still leave.
* Every host, board, PHY and primitive figure of the I/O budgets is assumed
  (Hand-off lists them as requirements), and nothing has run on hardware.

Reproducing the figures
~~~~~~~~~~~~~~~~~~~~~~~

``make release`` on a fresh clone of 03bbb34 with an empty build
folder runs every check behind the figures above. Bitstreams are not kept
in the repository. A second clone of 03bbb34 gave a
byte-identical routed netlist and configuration for B seed 1, and both pack
to the same bitstream.
