Clock and reset plan
====================

One 25 MHz oscillator feeds two PLLs. The core PLL runs the core and the
Ethernet transmitters, and the link PLL runs the link transmitter's edge
clocks. Every other clock comes in on a pin: the host's forwarded link clock
and the four PHY receive clocks. None of these domains has a fixed phase to
another, so every signal that leaves its domain goes through one of the
synchronizers of ``rtl/common`` listed under Crossings.

Clocks
------

=================  ==========  ==========================================  ==========================================
Clock              Frequency   Source                                      Logic
=================  ==========  ==========================================  ==========================================
``clk25``          25 MHz      pin A6, dedicated input of the link PLL     link PLL, and through a DCCA the core PLL and lock qualification
``core_clk``       93.75 MHz   core PLL CLKOP                              core units, registers, FIFO write sides
``eth_tx_clk``     125 MHz     core PLL CLKOS                              MAC transmitters, FIFO read sides
``eth_txc_clk``    125 MHz     core PLL CLKOS2, +90 degrees                the four TXC output cells only
``link_tx_eclk``   300 MHz     link PLL CLKOP                              link transmit data lanes (ODDRX2F)
``link_txc_eclk``  300 MHz     link PLL CLKOS, +90 degrees                 link transmit clock lane (ODDRX2F)
``link_tx_clk``    150 MHz     CLKDIVF of ``link_tx_eclk``                 link transmitter
``link_rx_eclk``   300 MHz     ``link_rx_clk_p`` through ECLKSYNCB         link receive lanes (IDDRX2F)
``link_rx_clk``    150 MHz     CLKDIVF of ``link_rx_eclk``                 link receiver
``rgmii_rxc[p]``   125 MHz     PHY RXC pin of port p                       receive MAC, parser, buffer write side
=================  ==========  ==========================================  ==========================================

The two link clocks from CLKDIVF and the receive clocks belong to the host
link and the receive path. They are listed here so the table is whole.

PLL settings
~~~~~~~~~~~~

Both PLLs use internal feedback from CLKOP, so the feedback divider counts
CLKOP cycles and the VCO runs at CLKOP times its divider.

============  =======  ==========  =======  ===========================================
PLL           Input    PFD         VCO      Outputs
============  =======  ==========  =======  ===========================================
core          25 / 4   6.25 MHz    750 MHz  CLKOP /8, CLKOS /6, CLKOS2 /6 shifted
link          25 / 1   25 MHz      600 MHz  CLKOP /2, CLKOS /2 shifted
============  =======  ==========  =======  ===========================================

The core VCO is 6.25 MHz x 15 x 8 = 750 MHz. The +90 degree output has the
same divider as ``eth_tx_clk`` and one more coarse phase step plus four fine
steps (1/8 VCO period each), which is 1.5 VCO periods or 2 ns, a quarter of
8 ns. The link VCO is 25 MHz x 12 x 2 = 600 MHz, and four fine steps are half
a VCO period, 0.83 ns, a quarter of the 3.33 ns edge clock period. Only the
difference between two outputs' phase settings matters. The zero-phase
outputs carry a coarse phase of their divider minus one, and the shifted
outputs add their shift to that.

PLL placement
~~~~~~~~~~~~~

``clk25`` sits on A6, which the Trellis database names ULC_GPLL1T_IN, the
dedicated reference input of the upper-left PLL. Only one PLL can take it
that way, and we give it to the link PLL, because the link PLL's jitter goes
straight into the 600 Mb/s lanes, where a bit lasts 1.67 ns and the card's
eye at the host is what is left of it. The core PLL's outputs clock logic at
93.75 MHz and the RGMII transmit pins at 125 MHz, where TXC and its data come
from the same PLL, so jitter common to both does not close the PHY's window.

================  =====================  =================================================================
PLL               Site                   Reference path
================  =====================  =================================================================
link              X1/Y4, EHXPLL_UL       A6 straight into the PLL's reference mux, no global on the way
core              X2/Y94, EHXPLL_LL      A6 over general routing into a DCCA, then the primary clock network
================  =====================  =================================================================

The link PLL also has to stay on the left side, next to the banks whose edge
clocks it drives. In our runs nextpnr could not route it from the
upper-left corner to a right-side bank's edge clock (Pin and bank plan,
Checking the plan). The core PLL drives only primary clocks, so any corner
serves. We keep the lower-left one, where every earlier place and route had
put it.

``clock_reset`` feeds the link PLL from the pin and everything else from a
DCCA of its own (``clocks.clk25_global``). This matters because nextpnr
moves every user of a pad net that clocks five or more flip-flops onto a
global, a PLL's reference input included, and then no PLL uses its dedicated
input.

Both sites are fixed with ``BEL`` attributes on the two EHXPLLL instances.
nextpnr's LPF reader accepts ``LOCATE COMP "clocks.link_pll" SITE ...``, but
its packer reads the resulting ``LOC`` only on I/O cells and places PLLs by
``BEL`` alone, so a pack run with such a line (any of ``EHXPLL_LR``,
``X124/Y94/EHXPLL_LR`` or ``PLL_BR0``) still put the core PLL in the
upper-right corner. ``scripts/check_constraints.py`` checks the attributes
against the database: the link PLL's site is the corner of ``clk25``'s
dedicated input and its reference is the pin itself, the core PLL is in
another corner behind a DCCA, and nothing else uses the pin. The pin check
(``scripts/pinplan.py --nextpnr``) confirms the sites and the reference path
in a routed design. We saw both fail once with the link PLL's reference
moved to the buffered copy, and ``check_constraints.py`` also with the two
sites swapped.

In a place and route of variant A with the PHY reset counter moved to the
buffered copy (seed 1), the link PLL's reference ran from the pad through
JREFCLK1, REFCLK1 and the PLLREFCS mux to CLKI_PLL at X1/Y4, the core PLL's
came from ``clocks.reference_buffer``, and every clock met its target
(``core_clk`` 102.3, ``link_rx_clk`` 167.9, ``link_tx_clk`` 154.2,
``eth_tx_clk`` 147.2 MHz). The counter now runs on the buffered copy
(``reference_clk``), so the pin feeds the link PLL alone.

RGMII transmit timing
~~~~~~~~~~~~~~~~~~~~~

TXD and TX_CTL leave through ODDRX1F cells clocked by ``eth_tx_clk``, the
low nibble and TX_EN while the clock is high, the high nibble and
TX_EN xor TX_ER while it is low. TXC leaves through an ODDRX1F clocked by
``eth_txc_clk`` with a constant 1 and 0, so it follows ``eth_txc_clk`` with
the same cell delay as the data and its edges fall 2 ns into each 4 ns data
half. The PHY needs no internal transmit delay (Interface, RGMII). The skew
between the TXC pin and its data pins is set by the PLL phase and the pin
routing only, and nextpnr does not report it. I/O timing budgets it against
the PHY's TskewR.

Resets
------

Each clock domain has its own synchronous reset, named ``rst`` inside units.
``clock_reset`` synchronizes each PLL's LOCK into the ``clk25`` domain (on the
DCCA copy), which runs whenever the board is powered, and ``lock_filter``
calls the PLL locked
once LOCK has held for 1,024 reference cycles (41 us). Any drop of LOCK
unlocks it at once. ``reset_sync`` then asserts the domain reset
asynchronously, because the PLL output may be stopped or out of
specification, and releases it on the third edge of the domain's own clock.
The chain and the filter power up in reset. Each Ethernet port registers
``core_rst`` and ``eth_tx_rst`` once more and resets its own logic from these
copies, because the reset nets have to cross the die to reach the top edge.
A port therefore enters and leaves reset one cycle after its domain. Each core
unit likewise takes its own registered copy of ``core_rst`` from
``core_top``, and the link-loss flush reaches the units through a two-level
register tree, so every core unit enters and leaves reset, and flush, one
cycle after the core's own state. The core's copies power up asserted, like
the chain, so no core unit runs a cycle on its power-up state before the
reset reaches it. The Ethernet ports' copies still power up deasserted.

==============  =================================  ==============================
Reset           Asserted when                      Made by
==============  =================================  ==============================
``core_rst``    power-up, core PLL loses lock      ``clock_reset``
``eth_tx_rst``  power-up, core PLL loses lock      ``clock_reset``
link resets     lock loss, link PLL loses lock     host link, from ``link_pll_lock``
receive resets  RXC of the port stops              receive path
==============  =================================  ==============================

A reset of one domain alone does the following. In every case no port takes
a transfer while the logic behind it is in reset.

================================  =====================================================================================================================================================================================================================================================================================================================================================================================
Domain reset alone                Effect
================================  =====================================================================================================================================================================================================================================================================================================================================================================================
``core_clk``, ``eth_tx_clk``      Everything restarts and registers take their reset values. The link domains are held in training until the core reset ends, and the card's training sequence then carries the state-reset flag, so the host reloads the registers (Interface, Training). The transmit FIFOs empty. A frame on the wire is cut short, with a last byte carrying TX_ER if only the core side was reset.
``link_rx_clk``, ``link_tx_clk``  The link retrains and the core runs its flush (every send in flight dropped, all 512 cells returned). Frames already in the transmit FIFOs keep going out, since the FIFOs are not reset, and the Ethernet links stay up.
``rgmii_rxc[p]``                  A clock-loss detector in the core domain drops and counts the partial frame, and the receive buffer rewinds to its last whole frame.
================================  =====================================================================================================================================================================================================================================================================================================================================================================================

The core and Ethernet transmit resets come from one lock, so in the product
they are asserted together. The unit tests still reset each side of every
FIFO alone, because the FIFO must not rely on that.

Dual-clock structures
~~~~~~~~~~~~~~~~~~~~~

Every dual-clock FIFO and handshake is reset from both sides together through
``cdc_reset``. A reset on side A raises A's request, and A holds itself (not
ready, nothing valid) from that cycle on. Side B sees the request through a
two-flop synchronizer, holds itself, clears its own pointers and
acknowledges. When A sees the acknowledge it clears its own pointers and
drops the request. B stays held until its synchronizer shows the request
gone and one cycle more, then lets go and drops its acknowledge. A stays held
until it sees the acknowledge gone.

A pointer that jumps back to zero is not a one-step Gray change, so each side
clears its pointers only while the far side is known to be held, and the far
side samples the cleared pointer only after it has settled. The extra cycle
before B lets go covers a cleared pointer that was launched on the same edge
as the dropped request. A request rises only once the far acknowledge is low
and drops only once it is high, so the far side sees every level, however
short the reset, and a second reset in the tail of the first starts a whole
new exchange. For example, in a simulation of ``async_fifo`` with
``wr_clk`` at 125 MHz and ``rd_clk`` at 93.75 MHz, a one-cycle ``wr_rst``
held the write side for 12 write cycles and the read side for 5 read cycles,
and a one-cycle ``rd_rst`` held the write side for 7 and the read side for 9.

Both clocks must run for the exchange to finish. That holds for the transmit
FIFOs, whose clocks come from one PLL, and for the link FIFOs, whose clocks
the host link restarts before releasing them. It does not hold for a stopped
RXC, which is why the receive path has its own clock-loss detector.

Transmit FIFO
~~~~~~~~~~~~~

The gather writes a frame's words into the 8 KB memory and then commits the
frame with its length or discards it. A discard rewinds the write pointer to
the last commit and never leaves the core side. A commit pushes the length
into a 32-entry length FIFO, and the MAC starts a frame only when its length
reaches the head, so the whole frame is already in memory. The committed
write pointer jumps by a whole frame at each commit and would not be safe as
a Gray code, so it never crosses. The MAC side learns of frames only through
the length FIFO's write pointer, which steps by one per commit, and the core
side learns of free space only through the data read pointer, which steps by
one per word. The core side takes a word only when the data memory has room
and the length FIFO can take the frame's commit. Both checks are registered
and ask for room for two, so a word or commit in the same cycle cannot
overrun. The FIFO therefore holds at most 1,023 words and 31 frames.

If the MAC side is reset while the core side has a frame open, the frame's
first words are lost with the clear, so the core side takes and drops the
rest of that frame up to its commit or discard.

Each length entry also holds the frame's stamp request (stamp bit, link
epoch, queue and cookie, 23 bits), so the request crosses with the length
and is read on the MAC side only after the length FIFO's pointer has. The
epoch is never sampled as a live signal on the MAC side.

Transmit stamps
~~~~~~~~~~~~~~~

Each port's stamps go back to ``core_clk`` through an ``async_fifo`` of 64
entries of 100 bits (``transmit.stamps``), written on ``eth_tx_clk`` by the
port's stamp logic and read by the port's ``stamp_return`` in the core. It
is reset from both sides together like every dual-clock FIFO, with the
port's two registered resets. The core side counts the stamps it has
committed and not yet read, so the write side never finds the FIFO full
(Specification, Transmit stamp FIFO). A stamp taken while a reset holds the
FIFO is lost with that reset. This accounting assumes that the core and
Ethernet transmit resets come together, as they do, since a lone
``eth_tx_clk`` reset would empty the transmit FIFO and leave its stamps
counted on the core side until the next core reset.

Statistics handshake
~~~~~~~~~~~~~~~~~~~~

Each frame that leaves sends its length to the counters through the
``transmit.statistics`` handshake. Its reset bridge holds the core side
while either side is in reset. The hold used to gate ``ev_tx_frame`` at
once, and that put the bridge's logic in front of a route from the top edge
to the register block (11.73 ns on A seed 1 of 60e2edd). The handshake is
now built with ``REGISTERED_HOLD``, so the hold gates ``ev_tx_frame``
through a register, a cycle late, and only the core side's own reset gates
it at once. The counters register the event again on arrival.

The late cycle is safe. A value can be valid in the first cycle of a hold
only if it was captured in the cycle before, while the hold was low, and so
it was handed over whole before the far side's reset was seen. It is
delivered once, because the far side's clear drops it at the next edge, and
the counters count a frame that did leave. No new value is captured while
the hold is up, and ``valid_q`` is clear by the time the hold drops, so the
extra cycle at the end masks nothing. ``tb_cdc`` runs with the option too
and checks order, no repeats and no value during the reader's reset across
resets of either side.

The MAC gives a one-cycle strobe with the frame's byte count at the end of
the FCS, and the port holds both in a register stage (``stat_valid``,
``stat_held``) until the handshake takes them. The handshake's ready then
reaches only that stage. When it cleared a valid flag inside the MAC, the
flag's logic merged with the MAC's count and state and was placed up to 50
columns from the MAC, towards the counters (B seed 2 of aedebd8). Frames are
at least 84 byte times apart and a handshake takes far fewer, so the stage
never holds two events, and a simulation check in the port reports one that
would be lost.

The held-down state adds no crossing for stamps. The gather decides from
``port_held_down``, which is registered in the core from the receive port's
speed detector as before, and a frame in the transmit FIFO leaves whatever
that state, so its stamp is always taken.

Crossings
---------

All synchronizer flip-flops are in ``cdc_sync`` (two stages) or
``reset_sync`` (three stages). The first stage of ``cdc_sync`` is named
``cdc_capture`` and the chain of ``reset_sync`` ``cdc_release``, and the
register that samples a handshake's held value is ``cdc_data_capture``. The
crossing check treats a path between unrelated clocks as legal only if it
ends on one of these, on a dual-clock memory read, or in a FIFO read
register listed below.

The bound is the largest routed delay, source register to first stage, that
the crossing can take. For a Gray-coded bus it also bounds the skew between
its bits, so two steps can never be captured in one sample. For a handshake
it keeps the held value settled before the request reaches the second stage.

======================================================================  ==============  ==============  ===========================  ======================
Crossing (instance)                                                     From            To              Synchronizer                 Bound
======================================================================  ==============  ==============  ===========================  ======================
``clocks.lock_sync``, both PLL LOCK outputs                             PLL             ``clk25``       two-flop, quasi-static       none
``clocks.core_reset``, qualified core lock                              ``clk25``       ``core_clk``    reset synchronizer           none
``clocks.eth_tx_reset``, qualified core lock                            ``clk25``       ``eth_tx_clk``  reset synchronizer           none
``link_pll_lock`` into the host link                                    ``clk25``       link domains    the host link's own          none
``transmit.fifo.reset_bridge``, request and acknowledge                 both ways                       ``cdc_reset``                one destination period
``transmit.fifo.word_rd_sync``, data read pointer (11 bits)             ``eth_tx_clk``  ``core_clk``    Gray, two-flop               10.6 ns
``transmit.fifo.length_wr_sync``, length write pointer (6 bits)         ``core_clk``    ``eth_tx_clk``  Gray, two-flop               8.0 ns
``transmit.fifo.length_rd_sync``, length read pointer (6 bits)          ``eth_tx_clk``  ``core_clk``    Gray, two-flop               10.6 ns
``transmit.fifo.words``, 8 KB data memory (EBR)                         ``core_clk``    ``eth_tx_clk``  read after pointer crossing  none
``transmit.fifo.lengths`` to ``frame_len`` and the request (LUT RAM)    ``core_clk``    ``eth_tx_clk``  read after pointer crossing  8.0 ns
``transmit.stamps``, ``cdc_reset``, request and acknowledge             both ways                       ``cdc_reset``                one destination period
``transmit.stamps.wr_pointer_sync``, write pointer (7 bits)             ``eth_tx_clk``  ``core_clk``    Gray, two-flop               10.6 ns
``transmit.stamps.rd_pointer_sync``, read pointer (7 bits)              ``core_clk``    ``eth_tx_clk``  Gray, two-flop               8.0 ns
``transmit.stamps.memory``, 64 x 100 bits (EBR)                         ``eth_tx_clk``  ``core_clk``    read after pointer crossing  none
``transmit.statistics``, request and acknowledge                        both ways                       toggle handshake             one destination period
``transmit.statistics``, frame bytes (11 bits) to ``cdc_data_capture``  ``eth_tx_clk``  ``core_clk``    held by the handshake        10.6 ns
======================================================================  ==============  ==============  ===========================  ======================

The instance paths under ``transmit`` are per port, below ``g_port[p]`` of
``antwren_top``. ``async_fifo``, ``cdc_handshake`` and ``cdc_pulse`` add their
own rows wherever other units instantiate them:

=====================  ===========================================  ==========================================================
Library unit           Crossings                                    Bound
=====================  ===========================================  ==========================================================
``async_fifo``         Gray write and read pointers, ``cdc_reset``  one destination period each
``async_fifo`` memory  write side to ``rd_data``                    none for EBR, one read period for LUT RAM
``cdc_handshake``      request and acknowledge toggles, held value  one destination period each
``cdc_pulse``          toggle                                       none, with pulses at least three destination periods apart
``reset_sync``         asynchronous assertion                       none
=====================  ===========================================  ==========================================================

A two-flop synchronizer on a quasi-static bit needs no bound, because the
value is sampled again on the next cycle. The memory reads need none for EBR
because the read comes at least two destination cycles after the pointer step
that announced the word, and EBR write to read is inside the block. For LUT
RAM the path from the write to the read register is routed fabric, so it gets
the pointer's bound. nextpnr reports these paths as cross-domain paths but
does not constrain them, so the bounds have to be checked on the routed
design by the crossing check. In a place-and-route run of the top level with
stand-ins for the link and the core (``make -C tb/unit/eth timing``, seed 1),
the longest ``core_clk`` to ``eth_tx_clk`` path was 1.17 ns and the longest
path the other way 1.20 ns, and both clocks met their frequencies
(``eth_tx_clk`` 174 MHz, ``core_clk`` 148 MHz).

Hardware clock
--------------

The IEEE 1588 clock (``clock``, ``rtl/top/hardware_clock.sv``) runs on
``eth_tx_clk`` and is reset only with it, which happens only with the core
reset, so it keeps running through losses of link lock and host reboots.
Each port registers the time twice, the whole time for its transmit stamps
(``g_port[p].port_time``) and the two low bits of the seconds with the
nanoseconds for its receive stamps (``g_port[p].receive_time``), and takes
its own copies of its latencies. The transmit MAC and the receive logic of
port 0 or 1 can sit 50 columns apart (Floorplan), so each copy is placed
with the logic that reads it. Both copies are one cycle behind the clock,
which the stamp corrections already take off. The copies carry ``keep`` on
their processes. Until the release 1.2 timing work it was on the signals
only, and synthesis merged the four copies into one register that fed every
port from one place.
Each port's receive stamp logic has an ``eth_tx_clk`` side, reset from that
port's abort through ``g_port[p].receive.stamp_reset``.
