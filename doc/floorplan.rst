Floorplan
=========

The floorplan holds the shell beside its I/O and the core in the rest of
the die. The host link and the register block sit along the left edge
beside the link banks, the four Ethernet ports and the hardware clock along
the top edge beside banks 0 and 1, and the core's logic and block RAMs
below and right of them. Both images use the same regions, so the shell
lands in the same place in A and B.

It is one nextpnr pre-place script, ``flow/floorplan.py``, which
``flow/pnr.sh`` hands to nextpnr-ecp5 for every variant and seed. The script
makes four main rectangular regions on the device's grid of 126 columns by
95 rows, with smaller boxes inside the top one for each port's receive
logic, each port's transmit MAC and the hardware clock, fixes each port's
receive mark beside its pins, and constrains cells to the regions by the
prefix of their instance names.
Coordinates are nextpnr's: column 0 is the left edge and row 0 the top edge,
as in the placement pictures below.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 11 11 42

   * - Region
     - Columns
     - Rows
     - LUT sites
     - EBR sites
     - Cells constrained to it
   * - ``shell_link``
     - 1 to 22
     - 21 to 93
     - 11,256
     - 36
     - logic, flip-flops and block RAMs of ``link.`` and ``core.regs.``,
       and every carry chain and LUT RAM of ``core.regs.``
   * - ``shell_mac``
     - 1 to 124
     - 1 to 26
     - 22,632
     - 52, none held
     - logic and flip-flops of ``g_port[``, the four transmit and receive
       ports with their copies of the time
   * - ``receive_0`` to ``receive_3``
     - 25 around the port's receive pins (3 to 27, 48 to 72, 68 to 92,
       98 to 122)
     - 1 to 26
     - 4,600 each
     - 10 or 11, none held
     - the port's receive MAC, receive copy of the time and latency, and
       receive stamp logic (``g_port[p].receive.mac.``,
       ``g_port[p].receive_time``, ``g_port[p].port_rx_latency``,
       ``g_port[p].receive.stamping.``, ``g_port[p].receive.stamp_reset.``)
   * - ``transmit_0`` to ``transmit_3``
     - the port's transmit pins and 8 columns either side (1 to 19, 10 to
       64, 61 to 84, 75 to 113)
     - 1 to 26
     - 3,312 (port 0) to 10,120 (port 1)
     - none held
     - the port's transmit MAC and its statistics (``g_port[p].transmit.mac.``)
   * - ``hardware_clock``
     - 40 to 86
     - 12 to 26
     - 5,264
     - none
     - logic and flip-flops of ``clock.``, the IEEE 1588 clock, except its
       two handshakes
   * - ``core_logic``
     - 23 to 124
     - 27 to 93
     - 50,592
     - none held
     - logic and flip-flops of ``core.``, except those of ``core.regs.``
   * - ``core_ram``
     - 23 to 124
     - 21 to 93
     - 54,672
     - 172
     - block RAMs of ``core.``, except those of ``core.regs.``

Every cell of the register block is held in the link region, the
counters' pending counts and scan (``core.regs.counters.``) included. They
had been the one part of the shell left free, because the strict legaliser
never finished with them in a region. The cause was in the floorplan, not
in the counters or the size of the region. nextpnr packs a LUT into one
slice with the flip-flop that its output feeds through DI, and the script
constrained each of the two by its own name. Yosys names a LUT after a net
near it, which can belong to another unit: the LUT in front of the
counters' ``rx_l4_error`` is ``g_port[3].receive.buffer.ev_l4_bad_LUT4_C``.
With the counters in the link region, 56 such pairs had the flip-flop in
``shell_link`` and the LUT in ``shell_mac``. No site meets both, and the
legaliser's search for those cells has no end, so the run stalled at
``Strict legalising ... cells...`` with no message. A LUT that feeds a held
flip-flop through DI now takes the flip-flop's region, and the script stops
with an error if any such pair is still split.

Three attempts were made. The first two, before this change, were stopped
in the legaliser. In the third we first looked for the cause with the
release netlist of ccdb502 and then with a netlist whose pending counts
share one set/reset net, all on variant A seed 1 (Register block in the
shell regions, ``runs/``):

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Counters' cells held in
     - Outcome
   * - ``shell_link``, columns 1 to 22, chains free (first attempt)
     - not finished after 35 minutes, and again after 15 in the third
   * - a strip of columns 23 to 34, rows 21 to 93 (second attempt)
     - not finished after 6 minutes
   * - ``shell_link``, with the register block's carry chains and LUT
       RAM held whole
     - not finished after 14 minutes
   * - ``shell_link``, pending counts on one set/reset net, chains free
       or held
     - not finished after 21 minutes, and after 40 (time-out)
   * - ``shell_link`` widened to columns 1 to 34, one set/reset net
     - not finished after 24 minutes
   * - a region of their own around the placer's choice (columns 35 to
       70, rows 21 to 50), one set/reset net
     - not finished after 10 minutes
   * - ``shell_link``, each LUT with its flip-flop's region, release
       counters or one set/reset net
     - legalised in 8 seconds, every clock met

The failed runs of the third attempt had 56 split pairs with the release
counters and 12 with one set/reset net, counted by a pre-place script that
ran the same rules. The netlists of the first two attempts were not kept,
so their pairs were not counted, but they constrained the same cells by the
same names. The clue was in a routed netlist with the counters free (A seed
1): each of its 10,653 flip-flops that a LUT feeds through DI shares that
LUT's slice, so to the legaliser a pair is one cluster.

The four receive ports share the top region with the transmit ports, and
the top region runs over the link region's columns, because port 0's receive
pins lie in columns 13 to 18. While the top region started at column 23,
port 0's RXC missed 125 MHz on four of the eight runs of the release netlist
(121.2 to 123.5 MHz). Its receive logic was packed against the region's left
edge, and nextpnr gives a logic tile's flip-flops one clock and one
set/reset net, so the strict legaliser found no room for part of
port 0's flip-flops near the rest: on A seed 3, 91 of its RXC flip-flops
(the byte assembly register, the clear and abort chains, header registers
and `publish`) sat at columns 89 to 100, 60 columns from the write side, and
the worst RXC path ran into them. The link region's rows 2 to 20 held 215
cells, since the link's logic sits in rows 40 to 90, so the top region took
them and the link region now starts at row 21 (Top region, Placement of
port 0).

Before that we tried a second RXC register on the abort and the read
pointer (kept), a region per receive port (the 30 columns of rows 1 to 20
nearest its receive pins) and one for the ports' flip-flops alone. With the
ports' LUTs and flip-flops in such regions the strict legaliser finished on
B seed 1 and A seed 2 but not on A seed 1, and with the flip-flops alone it
finished on A seeds 1 and 2 and B seed 2 but had not finished after 3 to 5
minutes on the other five. Both kinds of region were taken out.

Every region has as many flip-flop sites as LUT sites. Together the three
main regions cover all 83,640 LUT sites and all 208 EBR sites of the
LFE5U-85F, and the top region's rows 21 to 26 also lie in the other two. We
counted the sites with a throwaway pre-pack script that walks nextpnr's bels
(``nextpnr-ecp5 --85k --package CABGA381 --pack-only`` on a one-gate
design, nextpnr 0.11.1), not from a run record. The block RAMs lie in four
rows (22, 46, 70 and 82) of 52 sites each, nine of them in the link
region's columns. Rows 10, 34 and 58 hold DSP blocks and no logic.

LUTs in logic mode, flip-flops and block RAMs are constrained by the
prefix of their names, and a LUT that feeds a held flip-flop through DI
takes that flip-flop's region. A carry chain or a LUT RAM is placed as one
cluster, and a cluster split across two regions can never be legalised, so
the script follows each chain through its carry nets (which brings in the
feed cells that nextpnr adds without a hierarchical name) and each LUT RAM
by its name, and holds the whole cluster when all its named cells belong to
the register block. The link's and the ports' carry chains and LUT RAM are
still free, and the shell check counts how many of their cells lie outside
their unit's region (I/O timing, Shell of the two images).

The flip-flops of a region need more than their number of sites.
nextpnr-ecp5 0.11.1 accepts only one clock net and one set/reset net (none
counting as a net) among the flip-flops of a logic tile, and one clock
enable in a slice. We found this by binding pairs of flip-flops into one
tile through nextpnr's Python API and asking ``isBelLocationValid``. The
script prints, for each region, the least number of tiles that its
flip-flops need under these rules against the tiles it has. For A at
ccdb502 with the counters held, ``shell_link`` has 5,382 flip-flops on 188
pairs of clock and set/reset nets and needs at least 789 of its 1,407 tiles.

A region binds only the cells constrained to it. Until the core's logic
was held in ``core_logic``, it took tiles in the link and top regions
(Legaliser stalls, below). The cells still free are the clock generation,
the PHY reset, the hardware clock's two handshakes and the few flip-flops
that a free carry chain feeds.

A held cell could still end up outside its region, so a pre-route
hook, ``flow/keep_regions.py``, puts it back before routing. nextpnr's
simulated-annealing refinement runs after the strict legaliser and moves a
cell only to a site in the cell's own region. When that site is taken it
swaps the two cells, and it does not test the region of the one it
displaces (``try_swap_position`` in nextpnr's ``common/place/placer1.cc``,
read in the source and not traced in a run). A free core cell just right
of ``shell_link`` that moves onto a held cell's site sends the held cell to
the site it came from. In the eight runs at 031d5c5, 362 held cells lay
outside their regions, 282 of them one tile out and none more than eight.
Every one was a lone LUT or flip-flop. None was in a carry chain, a LUT RAM
or a LUT and flip-flop pair, because the refinement moves clusters with a
chain swap, which tests the region of every cell it moves. The carry chains
were therefore not the cause.

The hook moves each held cell outside its region to the nearest free site
inside it on which nextpnr's legality check passes, and prints each move.
A cell that shares its slice with another is left where it is, for the
shell check to fail. The hook reads ``REGIONS`` and ``region_of``, which
``flow/floorplan.py`` leaves in nextpnr's Python interpreter. Near the
region's right edge no site is often free and legal for the cell, so a
moved cell can land up to 13 tiles from where the placer put it. The router
sees the final sites, and every clock still meets (Register block in the
shell regions, ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 36 26 14 24

   * - Unit
     - Instance
     - Logic
     - Block RAMs
   * - host link
     - ``link``
     - ``shell_link``
     - ``shell_link``, 8
   * - register block
     - ``core.regs``
     - ``shell_link``, every cell
     - ``shell_link``, 1
   * - transmit port (MAC, transmit FIFO, RGMII cells)
     - ``g_port[p].transmit``
     - ``shell_mac``
     - free, 4 a port
   * - receive port (MAC, parser, receive buffer)
     - ``g_port[p].receive``
     - ``shell_mac``
     - free, 4 a port
   * - cell store
     - ``core.store``
     - free
     - ``core_ram``, 67
   * - header builders
     - ``core.g_port[p].builder``
     - free
     - ``core_ram``, 4 (A), 8 (B)
   * - queue scheduler
     - ``core.scheduler``
     - free
     - ``core_ram``, 3
   * - hardware clock
     - ``clock``
     - ``hardware_clock``
     - none
   * - dispatch, tx arbiter, MDIO master, ingest, gathers, port readers,
       steering units, forwarder, clocks
     - ``core.*``, ``clocks``
     - free
     - none

The block RAM counts are those of the per-unit table of Release 1.0
(``runs/``, commit 0e5e750). The transmit FIFOs
appear there with the gathers and the receive buffers with the receive row,
but both sit in the Ethernet ports' hierarchy at the top level.

Link region
-----------

The link region takes the left edge from row 21 to row 93, beside banks 6 and
7, which carry every link lane, below the link PLL in the upper-left corner
(Clock and reset plan, PLL placement). The lanes whose pins lie above row
21 keep their first registers beside their IOLOGIC (Link lanes), inside the
top region's columns, since those registers are fixed to sites and not
held by a region. The register block sits in the
core's hierarchy, but it is part of the shell and is placed with the link
(Specification, Shell and core).

The link's eight block RAMs are held in the region and the core's are kept
out of it. Before that rule the placer put a link receive buffer EBR at
column 69, 2.98 ns of route after its 4.26 ns clock-to-output, and the count
pipeline's owner-port RAM in the link's columns (Timing closure on the full
device, Causes and fixes, ``runs/``). The region has 36 EBR sites, so the
link uses fewer than a quarter of them.

The register block was the weak spot while its counters were flip-flops.
Its logic spread along the left edge, rows 40 to 85 in A on seed 1, and held
A's worst core path there, 10.28 ns with 8.99 ns of routing (Both variants
on four seeds, with the receive path). The counters are now in a block RAM
(Registers).

Link lanes
~~~~~~~~~~

On the seeds where B missed ``link_rx_clk``, the worst path ran from a
lane's input cell into the alignment logic and was mostly routing. Each
lane is now registered twice before any logic, and the floorplan fixes the
first register of every lane in the logic tile beside its IOLOGIC (column
2, the IOLOGIC's row, one flip-flop site each). The script finds these
flip-flops by their driver, an IOLOGIC, not by name, and stops if it finds
none. A region of 2 by 3 tiles per lane was tried first, and the strict
legaliser did not finish in 30 minutes (Host link, Timing).

Top region
----------

The top region runs from column 1 to column 124 and from row 1 to row 26,
beside banks 0 and 1, which hold every RGMII pin, and over the link region
(Placement of port 0). It holds both halves of
each Ethernet port: the transmit side (MAC, transmit FIFO control, the
registers behind the RGMII output cells, the transmit stamp logic with both
sides of its stamp FIFO's control, and the port's own reset copies) and
the receive side (MAC receiver, parser and receive buffer control, all on the
port's RXC). The stamp FIFO is under ``g_port[p].transmit`` and so falls in
the region by the same prefix, in both variants, with no change to
``flow/floorplan.py``. Its three block RAMs per port are not constrained,
like the transmit FIFO's, and the port's ``stamp_return`` belongs to the
core.

The region was first 12 rows deep and held the transmit ports only. With the
receive ports added to it, nextpnr's strict legaliser had not finished after
18 minutes in either variant (Both variants on four seeds, with the receive
path, First attempt). The same netlist legalised in the usual time with the
region 20 rows deep, or with only the transmit ports constrained. We kept 20
rows, so the receive ports stay next to their pins and the core keeps rows 21
to 93.

Release 1.2 added the stamp logic to the ports, and at the merge the top
region held 16,848 cells in 20 rows, 48% of its sites. Its flip-flops, on
214 pairs of clock and set/reset nets, needed at least 1,499 of its 2,214
logic tiles (68%), and A seed 1 sat in the strict legaliser for 17 minutes
and was stopped (Stamp timing after the release 1.2 merge, ``runs/``). The
region now runs down to row 26. Rows 21 to 26 also belong to the link
region (columns 1 to 22) and to the core, whose block RAM row 22 lies
among them. The top region holds no block RAM, and the core's logic may
still use the rows. With the ports' copies of the time added the
flip-flops need at least 1,583 of 2,829 tiles (56%).

The constrained cells are LUTs and flip-flops, so their share is taken
against both kinds of site together:

.. list-table::
   :header-rows: 1
   :widths: 32 10 16 14 8 20

   * - Top region
     - Rows
     - LUT and flip-flop sites
     - Constrained cells
     - Share
     - Strict legaliser
   * - transmit ports only
     - 1 to 12
     - 16,320
     - about 2,800
     - 17%
     - finished
   * - transmit and receive ports
     - 1 to 12
     - 16,320
     - 11,354
     - 70%
     - not finished after 18 minutes
   * - transmit and receive ports, columns 23 to 124
     - 1 to 20
     - 29,376
     - 11,354
     - 39%
     - finished
   * - transmit and receive ports, columns 1 to 124 (0e5e750)
     - 1 to 20
     - 35,424
     - 12,111 (A), 12,157 (B)
     - 34%
     - finished
   * - the same with the stamp logic (release 1.2 merge, d0e84dc)
     - 1 to 20
     - 35,424
     - 16,848 (A)
     - 48%
     - finished on B seed 1, not finished after 17 minutes on A seed 1
   * - the same with the ports' copies of the time, as committed
     - 1 to 26
     - 45,264
     - 17,484 (A)
     - 39%
     - finished

The 12-row region has ten rows of logic (rows 2 to 12 less the DSP row 10),
102 columns of eight LUTs each, and the 20-row region has 18. The run record
gives the 11,354 cells and "four times what it held before", from which the
first row's figure comes. So the limit we know is a top region filled to
70% that does not legalise and one filled to 39% that does. We did not look
for the point in between, and a change to the shell should keep the region
near its present share.

The counts of the last three rows are those that ``flow/floorplan.py``
prints, with the receive and mark boxes counted in the top region. The
ports grew since the 11,354 of the first receive runs.

Placement of port 0
~~~~~~~~~~~~~~~~~~~

Port 0's receive pins lie in columns 13 to 18, above the link region. While
the top region began at column 23, the placer packed port 0's receive
logic against that edge: on A seed 3 of the release netlist of 03bbb34,
columns 23 to 52 of the top rows held 3,154 LUTs and 3,153 flip-flops in
4,320 sites of each kind. nextpnr gives a logic tile's flip-flops one clock
and one set/reset net (Regions), and the strict legaliser put 91
of port 0's 798 RXC flip-flops in columns 89 to 100: all 64 bits of the byte
assembly register, the clear and abort chains, the accept and event pointer
synchronizers, 12 header register bits and one bit of ``publish``. Their
LUTs stayed by the write side, and the worst RXC paths ran into them. The
link region's rows 2 to 20 held only 215 cells, so the top region now takes
columns 1 to 22 of its rows and the link region starts at row 21. With the
same netlists and only this change, port 0's RXC on the four runs that had
missed rose from 121.2 to 123.5 MHz to 158.0 to 181.8 MHz (Port 0's RXC,
the link sender and the gather, ``runs/``).

The top region contains no EBR row, and the ports' 32 block RAMs (four for
each transmit FIFO and four for each receive buffer) are not constrained.
They take sites in the core's rows. Row 22, the nearest, holds 32 block RAMs
in both seed-1 pictures, though the pictures do not tell owners apart.

Receive boxes and the hardware clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 put a clock on ``eth_tx_clk`` into the shell and stamp logic
into every port, and at the merge none of it had a region of its own. The
clock (1,289 logic cells) sat in columns 14 to 34 beside the register
block, with one copy of the time next to it, because synthesis had merged
the four ports' copies (Clock and reset plan, Hardware clock). Every port's
stamp logic followed that copy. Port 3's pending receive stamp sat in
column 10, 90 columns from the logic that feeds it, and port 2's and port
3's aborts, which
the stamp logic also reads, were placed at the left edge with their loads
in columns 75 to 121 (B seed 1 at d0e84dc, ``rgmii_rxc[2]`` 118.0 MHz,
``rgmii_rxc[3]`` 107.2 MHz).

Each port now has two copies of the time, and its receive MAC, receive
copy, latency and receive stamp logic are held in a box 25 columns wide
around its receive pins, rows 1 to 26. The box is found from the pins'
sites, so both variants get the same one. The receive MAC is in the box
because it copies the IDDR outputs on the falling edge of RXC, a half
cycle.

The mark's seven cells of each port (the two RXC flip-flops of the Gray
mark, the LUT in front of one of them, and the two eth_tx_clk stages of its
synchronizer) are fixed in row 2, the RXC half in slice A of the tile in
the middle column of the port's receive input registers and the
synchronizer in slices A and B of the tile to its right. The mark's route
is then one tile long on every run, well within its 1.5 ns in the crossing
list. They had a 9 by 8-tile region of their own, which the port's RXC
logic could fill before the legaliser reached them.

Each port's transmit MAC, with its statistics, is held in a box over its
transmit pins and 8 columns either side, rows 1 to 26. Without it the
statistics followed the statistics handshake towards the register block,
and port 3's byte count ran from column 103 to column 12 and back to the
MAC's state (``eth_tx_clk`` 115.4 MHz on B seed 1 of the first trial in
Legaliser stalls, below). The transmit FIFO, the transmit copy of the time
and the transmit stamp logic are left to follow the MAC in the top region.

The clock is held in columns 40 to 86, rows 12 to 26, in the middle of the
top region, which keeps every copy within about 50 columns of it. Its box
had been 27 by 11 tiles at rows 23 to 33, across the top region's foot,
and on every routed image of that floorplan the core's ``core_clk``
flip-flops held 113 to 188 of its 297 tiles and left 1 to 6 empty, so that
the clock's own flip-flops could find no tile (Legaliser stalls). Its two
handshakes with the register block are left free. Synthesis merges the core side's gates into the register
block's enables and names the merged LUT after the handshake, so with the
handshakes held a LUT of the register block's ``capture_waiting`` enable
sat in the clock's box, 30 columns out and back (10.15 ns on A seed 2 in
Stamp timing after the release 1.2 merge, ``runs/``).

The receive MAC registers on the falling edge of RXC whether a delimiter
is on its way, so that a frame cut by a stopped RXC is still counted. The
flag is taken from the IDDR outputs through three LUT levels in half a
period, 4.0 ns, and in the receive box it took 4.17 to 4.37 ns on A seeds
1 and 2 (Stamp timing after the release 1.2 merge, ``runs/``). A box of 13
columns and 10 rows at the pins for the flag and its last three LUT levels,
and then for the two levels nearest the IDDR alone, left the strict
legaliser unfinished after 8 to 17 minutes on three of five runs each
time, while the step before, without the box, legalised on all four of its
runs. The box was taken out. Since 264ce57 the falling edge takes plain
copies of the IDDR outputs and of registers, with no LUT between, and the
decision is made on the rising edge and in the core (Receive path, Loss of
RXC). No full-device run has been made with that change, so its routed
half-cycle figures are not known.

Core region
-----------

``core_ram`` covers everything to the right of the link region and below
row 20, and ``core_logic`` the same columns below the top region. The core's
logic and flip-flops are held in ``core_logic``, and its carry chains and LUT
RAM follow the flip-flops they feed (Legaliser stalls). ``core_ram``
constrains block RAMs only: the 74 of the core in A and 78 in
B (cell store 67, template slots 4 or 8, scheduler 3). The ports' 32 are
free and take sites in the same rows (Top region), so 106 (A) and 110 (B)
block RAMs compete for the region's 172 sites. Seed 1 of ``make release``
at 0e5e750 placed every block RAM by row so:

======================  ====  ====  ====  ====  ====
EBR row                 22    46    70    82    All
======================  ====  ====  ====  ====  ====
sites in ``core_ram``   43    43    43    43    172
used, A                 33    40    38    4     115
used, B                 34    43    41    1     119
======================  ====  ====  ====  ====  ====

The "used" rows count every block RAM in the row, the link's eight and the
counters' one in the link region's columns included (15 in A and 13 in B
lie in columns 0 to 22).

The cell store's eight banks are not pinned to rows. Its write and read trees
have one register stage per pair of banks, planned for two banks in each EBR
row (Cell store, Writes), and the placer decides where they go. A spread of
two banks a row was tried only with the store placed out of context (Cell
store, Resources and timing).

The core's logic is not constrained at all. Before the receive path was
built we tried bands of columns for each port's gather and port reader below
its MAC, and the strict legaliser had not finished after 13 minutes. A band
for each reader alone fixed one seed and broke another through the
Ethernet port's reset, so the floorplan was left as it was (Timing closure on
the full device, A port's gather and its reader far apart).

Legaliser stalls
----------------

nextpnr's static placer spreads cells by density alone, without regard to
regions, and its strict legaliser then takes one cell at a time and tries
random sites around the cell's spread position, in a radius that grows,
until it finds a legal one in the cell's region. It has no way out: a cell
for which no legal site is left is searched for without end, and the run
sits at ``Strict legalising ... cells...`` with no further message. A site
is legal only where the logic tile's flip-flops share one clock and one
set/reset net. With release 1.2's stamp logic the stamped tree stalled on
about half the runs, in both variants, while the same runs that finished
did so in 2 to 5 minutes even on a loaded machine.

We tried the floorplans below on the netlists of 5781f38, each on the same
seeds, and stopped a run that had not finished legalising after 8 minutes
or more (HeAP is nextpnr's other placer, ``--placer heap``):

.. list-table::
   :header-rows: 1
   :widths: 58 42

   * - Floorplan
     - Legaliser
   * - 5781f38 (clock box at rows 23 to 33, mark regions)
     - A seeds 1 and 2 finished, B seeds 1 and 2 stalled
   * - the clock box cut out of every other region and the core held in
       the rest of the die, clusters held by unit
     - A seeds 1 and 2 stalled, B seeds 1 and 2 finished
   * - 5781f38 with the clock box at columns 40 to 86, rows 8 to 30
     - A and B seed 1 stalled, seed 2 finished
   * - as above, with the marks fixed, transmit boxes, and each carry
       chain and LUT RAM following the flip-flops it feeds
     - A seed 1 stalled, B seed 1 finished
   * - as above, without the receive boxes
     - A seed 1 finished
   * - as above, without the transmit boxes and the following clusters
     - A seed 1 finished
   * - as above, with the clock box at rows 23 to 33
     - A seed 1 stalled
   * - as above, HeAP
     - A seed 1 stopped: no legal site for
       ``g_port[3].receive.buffer.read_kind`` after 10,001 attempts, a
       ``core_clk`` flip-flop whose set/reset is a LUT output of its own
   * - as above, the core's logic held below the top region
     - seven of eight runs finished, A seed 2 stalled
   * - as above, the core also kept out of the link region (committed)
     - A seed 2, the one run that had stalled, finished. With the merged
       tree's netlists (9e36b3b) A seed 1 and B seeds 1, 2 and 4 finished
       and A seeds 2 to 4 and B seed 3 stalled; HeAP named
       ``core.regs.clock_command_value``
   * - the merged tree, the core back in the link region's columns
     - B seeds 1, 3 and 4 finished, every A seed and B seed 2 stalled
   * - the committed floorplan, with every synchronous reset that fewer
       than eight flip-flops of one clock share made a gate in front of D
       (RTL of 8f8c775)
     - seven of eight finished, each in a few minutes, and met every clock;
       A seed 3 stalled

The routed images of the first floorplan explain the clock box. The
core's ``core_clk`` flip-flops held 113 to 188 of its 297 tiles and left 1
to 6 empty, so the clock's ``eth_tx_clk`` flip-flops had few tiles left,
and B, whose core is larger, stalled. No single box was the cause, though:
with any of the ports' boxes taken away one stalled run finished, and with
the clock box moved another stalled. What the stalled runs share is that
the core's logic was free. It took 155 to 250 tiles of the top region and
95 of the link region on A seed 1 of 5781f38, spread there by density,
and every flip-flop of the shell on a clock and set/reset pair of its own
(the top region has 214 such pairs, the link region 195) needs a tile that
no other pair holds. The core's logic is now held in ``core_logic``, which
shares no tile with the link and top regions, and a carry chain or LUT RAM
is held with the flip-flops it feeds through DI, because those share its
slices.

Control sets
~~~~~~~~~~~~

A pre-place count of the merged tree's control sets found where the tiles
went. In the link region the register block's per-queue flags
(``core.regs.placed``) had a synchronous clear per pair of flip-flops, and
the counters' pending counts one per few bits, so that 195 clock and
set/reset pairs held 6,034 flip-flops, 170 of them pairs of eight or fewer,
each taking a whole tile's flip-flops for its few. The top region had 162
pairs, 92 of eight or fewer. Yosys makes a synchronous reset of any
condition that forces a register to a constant, so such pairs come from
ordinary RTL.

Synthesis now stops before it maps flip-flops (``flow/synth.tcl``), and
``flow/control_sets.py`` groups every flip-flop with a synchronous reset by
clock and reset net. A group of fewer than eight (``CONTROL_SET_LEAST``)
gets its reset as a gate in front of D (``dffunmap -srst-only``), and
synthesis goes on. At 8f8c775 that is 1,411 flip-flops of 492 groups in A
and 1,423 of 504 in B, for 625 LUT4 more in A and 708 in B, and the link
region's pairs fell from 195 to 36, the top region's from 214 to 114
(counted on the whole unit's prefix) and the core's from 266 to 93.
Asynchronous resets are left as they are. The reset gate can lie on a
crossing's capture register only where that register has a synchronous
reset of its own in the RTL, and the crossing check passed on every routed
image of the trial.

``flow/pnr.sh`` stops a run whose log has stood at the strict legaliser for
40 minutes (``LEGALISE_LIMIT``) and fails it, so that ``make release``
cannot wait on a stalled seed. ``tests/cases/pnr`` runs it against a
stand-in nextpnr that stalls, which must fail, and one that fails at once.

Placement
---------

The pictures come from ``flow/dump_placement.py``, a pre-route hook that
writes every placed cell's location, and ``scripts/placement_png.py``. A
tile is a block of 4 by 4 pixels, drawn in the colour of the last cell
written to it. Both are seed 1 of ``make release`` at commit 0e5e750, the
run Release 1.0 (``runs/``).

===================  ===========================================================
Colour               Cells
===================  ===========================================================
red                  host link
yellow               register block, dispatch and tx arbiter
blue                 ingest
purple               cell store
orange               queue scheduler
light green          header builders
dark green           gathers and port readers
magenta              Ethernet ports (``g_port[p]`` of the top level)
black                block RAMs
grey                 everything else: steering units, forwarder, MDIO master,
                     clocks, I/O cells
===================  ===========================================================

.. figure:: ../runs/2026-12-22-release10-A1.png
   :alt: placement of variant A, seed 1

   Variant A, seed 1. Every clock met, ``core_clk`` at 105.4 MHz.

.. figure:: ../runs/2026-12-22-release10-B1.png
   :alt: placement of variant B, seed 1

   Variant B, seed 1. Every clock met, ``core_clk`` at 108.7 MHz.

The yellow block in the middle of the die, right of the link region, is the
register block's counter logic (``core.regs.counters``), which was not
constrained in that run, together with dispatch and the tx arbiter. The
counters are now held in the link region, and the run record Register
block in the shell regions (``runs/``) has pictures of seed 1 with them
there. The magenta tiles in rows 21 to 24 can only be the ports'
unconstrained cells, their carry chains and LUT RAM.

Variant B
---------

Variant B's header builders close inside the same core region as A's, from
the same floorplan file. We read ``flow/floorplan.py`` and ``flow/pnr.sh``
for anything that differs between the variants and found nothing. The script
reads no parameter, argument or environment variable. Its only decisions are
on a cell's type and the prefix of its name, and ``pnr.sh`` passes the same
script whatever the variant. The prefixes match in both images because
``VARIANT_B`` changes what is inside ``core.g_port[p].builder``, not the
hierarchy around it.

That B closes in the region rests on these points:

* The builders' logic is not constrained, and their block RAMs go to
  ``core_ram`` like every other core RAM. B's builders are 2,876 LUTs and 4
  EBRs larger than A's (per-unit table of Release 1.0: 10,921 LUTs and 8
  EBRs against 8,156 and 4), and the region has 54,672 LUT sites and 172 EBR
  sites, of which B uses 119 with the ports' and the link's.
* B meets ``core_clk`` on all four seeds of ``make release`` at 0e5e750, at
  108.7, 107.6, 108.4 and 99.6 MHz, against A's 105.4, 104.5, 103.0 and
  106.2 MHz on the same seeds. No worst core path of B's four runs passes
  through a header builder: seed 1's runs from the scheduler's ring count
  into ingest, seeds 2 to 4's through the register block.
* In the placements of seed 1 of that run (``placement.csv``, not kept), none
  of the builders' 14,363 cells in A and 17,977 in B lies in the link
  region, and 64 in A and 587 in B lie in rows 1 to 20 under the top region,
  which binds only the shell's cells.

In the runs of 247ebc9 B missed ``link_rx_clk`` on seeds 3 and 4 (144.4
and 148.6 MHz), on a path from a receive lane's input cell into the link's
alignment logic, not through the builders. With the lane registers beside
their IOLOGIC (Link lanes) B meets it on all four seeds of the release run,
at 165.2 to 183.2 MHz.
