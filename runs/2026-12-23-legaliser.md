# Legaliser stalls of the stamped tree

On the stamped tree nextpnr's strict legaliser stalled on about half the
runs, in both variants, and `make release` would have waited on them for
ever. Every trial below placed the netlists of 5781f38 (synthesis of that
commit, the same RTL as 15ab34a) with `flow/pnr.sh`, nextpnr-ecp5 0.11
`--placer static`, on a machine shared with CI runs and other place and
route jobs (load 10 to 80). A run that had not finished legalising after 8
minutes or more was stopped; the runs that finished did so in 2 to 5
minutes. HeAP is `--placer heap`.

| Floorplan | Runs | Legaliser |
|---|---|---|
| 5781f38: clock box at columns 50 to 76, rows 23 to 33; mark regions | A1, A2, B1, B2 | A finished, B stalled (31 min) |
| clock box cut out of every region, core held in the rest, clusters held by unit | A1, A2, B1, B2 | A stalled, B finished |
| 5781f38 with the clock box at columns 40 to 86, rows 8 to 30 | A1, A2, B1, B2 | seed 1 stalled in A and B, seed 2 finished |
| as above, marks fixed, transmit boxes, clusters follow their flip-flops | A1, B1 | A1 stalled, B1 finished |
| as above, no receive boxes | A1 | finished |
| as above, no transmit boxes or following clusters | A1 | finished |
| as above, clock box back at rows 23 to 33 | A1 | stalled |
| as above, HeAP | A1 | error: no legal site for `g_port[3].receive.buffer.read_kind` |
| core's logic held in rows 27 to 93 | all eight | seven finished, A2 stalled (30 min) |
| same, HeAP | A2 | error: no legal site for `core.regs.indirection` |
| core's logic also out of the link region (committed, d857b04) | A2 | finished |

The legaliser takes one cell at a time and tries random sites in a growing
radius around the cell's spread position, and has no way out when no legal
site is left in the cell's region. nextpnr gives a logic tile's flip-flops
one clock and one set/reset net, so each of the shell's clock and
set/reset pairs (214 in the top region, 195 in the link region) needs
tiles of its own. The core's logic was free and the static placer spreads
by density alone: on A seed 1 of 5781f38 the core held 155 to 250 tiles of
the top region and 95 of the link region, and in the clock's box 113 to 188
of 297 tiles on every routed image, with 1 to 6 left empty. HeAP, which
stops with the name of the cell it cannot place, named a port flip-flop and
a register-block flip-flop, each with a set/reset net of its own, in the two
regions the core had spilled into. Each trial that took cells out of the
crowded region finished, and each that only moved a box still stalled.

The committed floorplan holds the core's logic in `core_logic` (columns 23
to 124, rows 27 to 93), fixes each port's mark in two tiles beside its
receive pins, boxes each transmit MAC, moves the clock's box into the top
region and holds every carry chain and LUT RAM with the flip-flops it
feeds through DI. `flow/pnr.sh` now stops a run whose legaliser has logged
nothing for 40 minutes.

## Timing of the seven runs that finished

Core held in rows 27 to 93 (the trial before the committed floorplan),
5781f38 netlists, MHz:

| Clock | target | A1 | A3 | A4 | B1 | B2 | B3 | B4 |
|---|---|---|---|---|---|---|---|---|
| `core_clk` | 93.75 | 99.76 | 101.63 | 100.30 | 99.13 | 96.67 | 99.34 | 96.89 |
| `eth_tx_clk` | 125 | 136.20 | 140.55 | **124.50** | 133.08 | 143.70 | 140.57 | 134.61 |
| `link_rx_clk` | 150 | 172.41 | 183.59 | 189.36 | 173.70 | 178.79 | 184.47 | 175.84 |
| `link_tx_clk` | 150 | 184.64 | 159.13 | 195.92 | 186.39 | 180.15 | 161.97 | 169.35 |
| `rgmii_rxc[0]` | 125 | 160.72 | 143.60 | 150.11 | 152.95 | 142.73 | 174.16 | 156.23 |
| `rgmii_rxc[1]` | 125 | 138.05 | 126.07 | 150.56 | 151.70 | 153.42 | 133.40 | 153.80 |
| `rgmii_rxc[2]` | 125 | 155.23 | 149.97 | 132.80 | 155.18 | 141.92 | 144.38 | 147.54 |
| `rgmii_rxc[3]` | 125 | 138.16 | 147.67 | 131.41 | 147.23 | 150.69 | 144.72 | 159.13 |

Hold passed on all seven. Six of seven meet every clock; A seed 4 misses
`eth_tx_clk` by 0.4%, on the eth_tx_clk reset's route into the clock's
handshake. `core_clk` has 3.1% to 8.4% margin, its worst path still the
arbiter's count into a port's stamp room. The least RXC margin (A3 port 1,
0.9%) is the receive MAC's falling-edge flag. Before the core was held,
`eth_tx_clk` reached only 115.4 to 120.8 MHz on B seeds 1 and 2 of the
second trial, on the MAC's statistics 90 columns out. The picture is
`2026-12-23-legaliser-A1.png` (A seed 1).

The committed floorplan on A seed 2 met every clock but `eth_tx_clk`
(121.76 MHz), on the same reset route: the register that drives
`eth_tx_rst` sat at column 6, row 85, 4.4 ns from the clock's handshake
enables. That register is now held in the clock's box (7e67f52).

## Merged tree

With the netlists of 9e36b3b (the transmit paths, delimiter copies and
clock step merged) and the core kept out of the link region too, A seed 1
and B seeds 1, 2 and 4 legalised and A seeds 2 to 4 and B seed 3 stalled.
The four that routed (MHz, hold passed on all):

| Clock | A1 | B1 | B2 | B4 |
|---|---|---|---|---|
| `core_clk` | 102.31 | 99.66 | 99.73 | 100.45 |
| `eth_tx_clk` | 126.47 | **111.19** | **123.55** | **113.75** |
| `link_rx_clk` | 179.69 | 178.95 | 184.43 | 173.49 |
| `link_tx_clk` | 169.87 | 183.12 | 166.97 | 181.95 |
| RXC, least | 161.08 | 153.87 | 151.93 | 166.36 |

`eth_tx_clk` missed on the `eth_tx_rst` route. With the reset register
held in the clock's box and the core allowed into the link region's
columns again, B seeds 1, 3 and 4 routed with `eth_tx_clk` 150.72, 157.33
and 143.47 MHz, `core_clk` 98.80, 98.44 and 94.08 MHz and RXC 134.35 MHz or
more, and every A seed and B seed 2 stalled. HeAP on A seed 2 of the
committed floorplan named `core.regs.clock_command_value` as the cell it
could not place. The picture of A seed 1 is `2026-12-23-merged-A1.png`.

## Not checked

These runs used the 5781f38 netlists, before the transmit path, delimiter
and clock step changes. The crossing and shell checks were run only on the
seed-1 images of the row before the committed one, where the shell check
found four link read registers one column out of their region (fixed in
the committed floorplan). The committed floorplan itself was run on A seed
2 only before the seeds of the merged tree.
