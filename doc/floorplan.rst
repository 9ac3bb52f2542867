Floorplan
=========

The floorplan holds the shell beside its I/O and leaves the core to the
placer. The host link and the register block sit along the left edge beside
the link banks, the four Ethernet ports along the top edge beside banks 0
and 1, and the core's block RAMs in the rest of the die. Both images use the
same regions, so the shell lands in the same place in A and B.

It is one nextpnr pre-place script, ``flow/floorplan.py``, which
``flow/pnr.sh`` hands to nextpnr-ecp5 for every variant and seed. The script
makes three rectangular regions on the device's grid of 126 columns by 95
rows and constrains cells to them by the prefix of their instance names.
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
     - 2 to 93
     - 14,280
     - 36
     - logic, flip-flops and block RAMs of ``link.`` and ``core.regs.``
   * - ``shell_mac``
     - 23 to 124
     - 1 to 20
     - 14,688
     - 0
     - logic and flip-flops of ``g_port[``, the four transmit and receive
       ports
   * - ``core_ram``
     - 23 to 124
     - 21 to 93
     - 54,672
     - 172
     - block RAMs of ``core.``, except those of ``core.regs.``

The register block's pending counts and scan (``core.regs.counters.``)
are the one part of the shell that is left free, while their block RAM
stays in the link region. With them in the link region the strict
legaliser did not finish in 35 minutes, and with them in a strip of 12
columns beside it (columns 23 to 34, rows 21 to 93) not in 6 minutes.

The four receive ports share the top region with the transmit ports. Port
0's receive pins lie in columns 13 to 18, and the placer puts its buffer's
core side and the RXC registers at its crossings near the core, 60 columns
from its write side, so its RXC misses on some seeds (``runs/``, closure
record). We tried a region per receive port, the 30 columns of rows 1 to 20
nearest its receive pins. With the ports' LUTs and flip-flops in them the
strict legaliser finished on B seed 1 and A seed 2 but not on A seed 1, and
with the flip-flops alone it finished on A seeds 1 and 2 and B seed 2 but
had not finished after 3 to 5 minutes on the other five. Both were taken
out, and the miss is a known issue.

Every region has as many flip-flop sites as LUT sites. Together the three
cover all 83,640 LUT sites and all 208 EBR sites of the LFE5U-85F. We
counted the sites with a throwaway pre-pack script that walks nextpnr's bels
(``nextpnr-ecp5 --85k --package CABGA381 --pack-only`` on a one-gate
design, nextpnr 0.11.1), not from a run record. The block RAMs lie in four
rows (22, 46, 70 and 82) of 52 sites each, nine of them in the link
region's columns. Rows 10, 34 and 58 hold DSP blocks and no logic.

Only three kinds of cell are constrained: LUTs in logic mode, flip-flops and
block RAMs. Carry chains and LUT RAM are left free, because nextpnr places
each as one cluster, and a cluster with some of its cells inside a region
and some outside can never be legalised. The register block's counters are
in a block RAM, which stays in the link region, but their pending counts
and scan (``core.regs.counters.``) are left free: with them in the region
the strict legaliser did not finish in 35 minutes on variant A, seed 1.

A region binds only the cells constrained to it. Every other cell may go
anywhere, shell regions included, and in the seed-1 pictures a few tiles of
the cell store, ingest and the header builders sit in the link region's
columns.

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
     - ``shell_link``
     - none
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
   * - dispatch, tx arbiter, MDIO master, ingest, gathers, port readers,
       steering units, forwarder, clocks
     - ``core.*``, ``clocks``
     - free
     - none

The block RAM counts are those of the per-unit table in Both variants on four
seeds, with the receive path (``runs/``, commit 247ebc9). The transmit FIFOs
appear there with the gathers and the receive buffers with the receive row,
but both sit in the Ethernet ports' hierarchy at the top level.

Link region
-----------

The link region takes the left edge from row 2 to row 93, beside banks 6 and
7, which carry every link lane, and around the link PLL in the upper-left
corner (Clock and reset plan, PLL placement). The register block sits in the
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

The top region runs from column 23 to column 124 and from row 1 to row 20,
beside banks 0 and 1, which hold every RGMII pin. It holds both halves of
each Ethernet port: the transmit side (MAC, transmit FIFO control, the
registers behind the RGMII output cells and the port's own reset copies) and
the receive side (MAC receiver, parser and receive buffer control, all on the
port's RXC).

The region was first 12 rows deep and held the transmit ports only. With the
receive ports added to it, nextpnr's strict legaliser had not finished after
18 minutes in either variant (Both variants on four seeds, with the receive
path, First attempt). The same netlist legalised in the usual time with the
region 20 rows deep, or with only the transmit ports constrained. We kept 20
rows, so the receive ports stay next to their pins and the core keeps rows 21
to 93.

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
   * - transmit and receive ports, as committed
     - 1 to 20
     - 29,376
     - 11,354
     - 39%
     - finished

The 12-row region has ten rows of logic (rows 2 to 12 less the DSP row 10),
102 columns of eight LUTs each, and the 20-row region has 18. The run record
gives the 11,354 cells and "four times what it held before", from which the
first row's figure comes. So the limit we know is a top region filled to
70% that does not legalise and one filled to 39% that does. We did not look
for the point in between, and a change to the shell should keep the region
near its present share.

The top region contains no EBR row, and the ports' 32 block RAMs (four for
each transmit FIFO and four for each receive buffer) are not constrained.
They take sites in the core's rows. Row 22, the nearest, holds 32 block RAMs
in both seed-1 pictures, though the pictures do not tell owners apart.

Core region
-----------

``core_ram`` covers everything to the right of the link region and below the
top region. It constrains block RAMs only: the 74 of the core in A and 78 in
B (cell store 67, template slots 4 or 8, scheduler 3). With the ports' 32,
the pictures show 106 (A) and 110 (B) block RAMs in the region, against its
172 sites:

======================  ====  ====  ====  ====  ====
EBR row                 22    46    70    82    All
======================  ====  ====  ====  ====  ====
sites in ``core_ram``   43    43    43    43    172
used, A                 32    26    44    12    114
used, B                 32    30    44    12    118
======================  ====  ====  ====  ====  ====

The "used" rows count every block RAM in the row, the link's eight in the
link region's columns included.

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

Placement
---------

The pictures come from ``flow/dump_placement.py``, a pre-route hook that
writes every placed cell's location, and ``scripts/placement_png.py``. A
tile is a block of 4 by 4 pixels, drawn in the colour of the last cell
written to it. Both are seed 1 at commit 247ebc9, the run Both variants on four
seeds, with the receive path.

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

.. figure:: ../runs/2026-12-21-full-device-A1.png
   :alt: placement of variant A, seed 1

   Variant A, seed 1. Every clock met, ``core_clk`` at 97.2 MHz.

.. figure:: ../runs/2026-12-21-full-device-B1.png
   :alt: placement of variant B, seed 1

   Variant B, seed 1. Every clock met, ``core_clk`` at 102.2 MHz.

The yellow tiles that reach column 51 in A are the register block's free
carry chains together with dispatch and the tx arbiter, which are not
constrained. The magenta tiles in rows 21 to 24 can only be the ports'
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
  EBRs larger than A's (per-unit table of Both variants on four seeds, with
  the receive path), and the region has 54,672 LUT sites and 172 EBR sites,
  of which B's pictures show 110 in use.
* B meets ``core_clk`` on all four seeds, at 102.2, 101.1, 103.9 and
  107.2 MHz, above A's 97.2, 97.2, 100.3 and 97.3 MHz on the same seeds (Both
  variants on four seeds, with the receive path). B's worst core path on
  seed 1 runs from a gather into its header builder's staging read, 9.78 ns
  with 8.13 ns of routing.
* In the pictures, 2 of the 1,604 tiles drawn in the builders' colour in A and
  4 of the 2,127 in B lie in the link region's columns, and every other one
  inside ``core_ram``. We counted them by decoding the committed pictures
  (the placements themselves are not kept), so a tile shared with another
  unit counts for whichever cell was drawn last.

B misses ``link_rx_clk`` on seeds 3 and 4 (144.4 and 148.6 MHz). That path
runs from a receive lane's input cell into the link's alignment logic, not
through the builders, and it is what the link lane region above is for.
