# Closing both variants on every seed

This record follows the full-device runs from the merge of the counter RAM,
the link's lane registers and output registers, the held-down port and the
receive drops inside the core, to the release run. Every run is Yosys 0.69
`synth_ecp5 -nowidelut` and nextpnr-ecp5 0.11 `--placer static`, through
`make seeds` (seeds 1 to 4 of both variants side by side, eight runs) on a
fresh worktree with an empty build folder, with no allow-fail or
allow-unconstrained option. `scripts/seed_summary.py` now fails unless all
eight runs meet every clock and the hold bound.

## First run: port 0's RXC (bedf621)

Synthesis and the eight runs took 16 minutes 47 seconds. The core and the
link closed with room on every seed, but port 0's RXC missed on six runs and
B seed 2 missed `link_tx_clk`.

| Variant, seed | core_clk | link_rx_clk | link_tx_clk | eth_tx_clk | rgmii_rxc 0 | 1 | 2 | 3 |
|---|---|---|---|---|---|---|---|---|
| A, 1 | 102.7 | 176.4 | 160.3 | 146.1 | **116.5** | **124.8** | 146.6 | 152.5 |
| A, 2 | 103.5 | 186.7 | 153.8 | 149.4 | 127.8 | 145.6 | 147.7 | 157.5 |
| A, 3 | 102.1 | 185.5 | 159.3 | 142.8 | **117.1** | 130.1 | 163.0 | 130.8 |
| A, 4 | 101.9 | 191.8 | 163.0 | 140.5 | 132.6 | 140.2 | 152.8 | 149.6 |
| B, 1 | 105.0 | 187.2 | 174.9 | 160.1 | **117.9** | 140.3 | 159.8 | 152.9 |
| B, 2 | 105.2 | 183.9 | **147.9** | 155.8 | **109.3** | 146.5 | 161.6 | 140.4 |
| B, 3 | 99.7 | 185.1 | 163.1 | 155.6 | **118.1** | 155.9 | 148.9 | 151.9 |
| B, 4 | 103.0 | 175.8 | 169.3 | 134.3 | **120.5** | 137.6 | 151.7 | 151.3 |

Against the run of 247ebc9, A's core clock on seed 1 went from 97.2 to
102.7 MHz (the register block's counters in a block RAM) and B's
`link_rx_clk` on seeds 3 and 4 from 144.4 and 148.6 to 185.1 and
175.8 MHz (the lane registers beside their IOLOGIC and the link's block
RAMs read through their output registers). Every port 0 miss was one path:

```
Info:   clk-to-q  0.40  0.40 Source g_port[0].receive.abort_TRELLIS_FF_Q.Q
Info:    routing  3.45  3.84 Net g_port[0].receive.abort (100,4) -> (33,9)
Info:    routing  2.82  8.86 Net g_port[0].receive.buffer.publish_TRELLIS_FF_Q_LSR (33,7) -> (103,7)
Info: 1.40 ns logic, 7.74 ns routing
```

Port 0's receive pins are in columns 13 to 18, and its write side sat
around column 30, but the placer put 304 of its cells, the buffer's core
side and the RXC registers at the crossings (the abort chain, `publish`,
the read pointer's synchronizer), near column 93, 60 columns away, pulled
by the core. The other ports' pins lie nearer the middle, so their two
halves were close.

## Second run: registers at the crossings (3fe63a1)

The abort and the read pointer were registered once more on RXC, so that
each long route became a path of its own. Every RXC port 0 figure rose,
but not enough, because `publish` and the event registers still sat with
the core side, and B seeds 1 and 2 missed `link_tx_clk` (146.0 and
146.7 MHz, six LUT levels in the link sender, 5.27 ns of routing).

| Variant, seed | core_clk | link_rx_clk | link_tx_clk | eth_tx_clk | rgmii_rxc 0 | 1 | 2 | 3 |
|---|---|---|---|---|---|---|---|---|
| A, 1 | 106.3 | 175.7 | 174.2 | 148.2 | **123.3** | 134.1 | 161.7 | 155.4 |
| A, 2 | 100.0 | 186.1 | 172.1 | 152.4 | 139.5 | 136.4 | 140.4 | 128.0 |
| A, 3 | 101.0 | 174.7 | 173.6 | 148.3 | **123.5** | 147.4 | 136.1 | 149.1 |
| A, 4 | 94.4 | 170.2 | 172.1 | 146.2 | 134.0 | 149.1 | 130.6 | 151.3 |
| B, 1 | 101.0 | 174.2 | **146.0** | 146.8 | **121.2** | 145.2 | 152.4 | 138.6 |
| B, 2 | 99.1 | 163.1 | **146.7** | 138.4 | 129.8 | 125.3 | 154.7 | 144.1 |
| B, 3 | 102.0 | 169.9 | 160.8 | 136.1 | 126.9 | 138.4 | 148.8 | 139.4 |
| B, 4 | 102.8 | 172.8 | 156.4 | 143.6 | **121.3** | 142.7 | 151.4 | 148.5 |

Hold passed on all eight runs. The crossing check on these routings found
eight reconvergent meetings that were not listed, two per port, from the
held-down detector (the speed bit with the RXC toggle, and the event FIFO's
bridge with the state and toggle synchronizers). Both are now listed with
their rules in Clock crossings. With them, 175 crossings and 83 meetings
per variant pass, and the shell check passes (every RGMII receive DELAYG
at its 39 taps of SCLK_CENTERED).

## Floorplan: the receive ports by their pins

Each port's receive unit is now held in the 30 columns of the top region
nearest its receive pins (`shell_rx0` to `shell_rx3`, Floorplan). We also
tried to give the counters' pending counts a strip of their own beside the
link region (columns 23 to 34, rows 21 to 93), because the shell should
hold the whole register block. On B seed 1 of 3fe63a1's netlist the strict
legaliser had not finished after 6 minutes with the strip, alone or with the
receive regions, and finished at once with the receive regions alone. The
counters stay free, as in the second run.
We then tried the receive regions for the ports' flip-flops alone, with
their LUTs anywhere in the top region. The legaliser finished on A seeds 1
and 2 and B seed 2, and had not finished after 3 to 5 minutes on the other
five. Both kinds of receive region were taken out, and the floorplan of the
release is that of the second run.

## Release run (03bbb34)

`make release` on a fresh clone gave exactly the second run's figures on
every seed, so BUILD_ID, the only change to the netlist, moved nothing. Five
of the eight runs miss a clock, and `seed_summary.py` fails:

| Variant, seed | core_clk | link_rx_clk | link_tx_clk | eth_tx_clk | rgmii_rxc 0 | 1 | 2 | 3 | Every clock |
|---|---|---|---|---|---|---|---|---|---|
| A, 1 | 106.3 | 175.7 | 174.2 | 148.2 | **123.3** | 134.1 | 161.7 | 155.4 | not met |
| A, 2 | 100.0 | 186.1 | 172.1 | 152.4 | 139.5 | 136.4 | 140.4 | 128.0 | met |
| A, 3 | 101.0 | 174.7 | 173.6 | 148.3 | **123.5** | 147.4 | 136.1 | 149.1 | not met |
| A, 4 | 94.4 | 170.2 | 172.1 | 146.2 | 134.0 | 149.1 | 130.6 | 151.3 | met |
| B, 1 | 101.0 | 174.2 | **146.0** | 146.8 | **121.2** | 145.2 | 152.4 | 138.6 | not met |
| B, 2 | 99.1 | 163.1 | **146.7** | 138.4 | 129.8 | 125.3 | 154.7 | 144.1 | not met |
| B, 3 | 102.0 | 169.9 | 160.8 | 136.1 | 126.9 | 138.4 | 148.8 | 139.4 | met |
| B, 4 | 102.8 | 172.8 | 156.4 | 143.6 | **121.3** | 142.7 | 151.4 | 148.5 | not met |

Worst path of every clock on seed 1, total and routing:

```
A  core_clk       clocks.core_reset.rst -> core.rx_link_drops.held            9.40 ns (7.75)
A  link_rx_clk    link.logic_part.align.block_good -> align.wait_value.CE     5.69 ns (4.04)
A  link_tx_clk    link.logic_part.protocol.sender.count -> sender.count       5.74 ns (3.90)
A  eth_tx_clk     g_port[2].transmit.mac.last -> transmit.mac.count           6.76 ns (4.74)
A  rgmii_rxc[0]   g_port[0].receive.buffer.overrun -> buffer.publish.LSR      8.11 ns (6.35)
A  rgmii_rxc[1]   g_port[1].receive.buffer.lane -> buffer.publish.LSR         7.46 ns (5.70)
A  rgmii_rxc[2]   g_port[2].receive.buffer.taking -> buffer.publish.LSR       6.18 ns (4.24)
A  rgmii_rxc[3]   g_port[3].receive.mac.line_data -> mac.error.CE             6.43 ns (5.14)
B  core_clk       g_port[0].receive.buffer.stage_kind -> buffer.data_left     9.91 ns (7.89)
B  link_rx_clk    receiver.framer.idle_run -> framer.state                    5.74 ns (4.09)
B  link_tx_clk    sender.count -> sender.data_since_control.LSR               6.85 ns (5.27)
B  eth_tx_clk     g_port[0].transmit.mac.count -> transmit.mac.count          6.82 ns (4.80)
B  rgmii_rxc[0]   g_port[0].receive.buffer.abort_copy -> buffer.event_word.LSR 8.25 ns (6.85)
B  rgmii_rxc[1]   g_port[1].receive.buffer.overrun -> buffer.publish.LSR      6.89 ns (5.13)
B  rgmii_rxc[2]   g_port[2].receive.mac.frame_end -> buffer.word_pointer      6.57 ns (4.73)
B  rgmii_rxc[3]   g_port[3].receive.buffer.lane -> buffer.publish.LSR         7.21 ns (5.45)
```

Hold passes on all eight runs, worst margin 0.108 ns (a cell store block
RAM address pin) with the database's hold times and an assumed skew of
0.30 ns. The crossing check found 175 crossings and 83 meetings per variant
with no failure, and the shell check compared 170 I/O, edge clock and PLL
tile sections and 141 cells with no difference.

Placement of seed 1, A then B (link and registers left, ports along the
top, core RAMs below):

![A seed 1](2026-12-22-release-A1.png) ![B seed 1](2026-12-22-release-B1.png)

## Resources against the estimates

`flow/unit_stat.sh` (hierarchy kept) at 03bbb34, LUTs and EBRs:

| Unit | A LUTs | B LUTs | Estimate A / B | EBRs A / B | Estimate |
|---|---|---|---|---|---|
| Host link | 3,762 | 3,762 | 3,500 | 8 / 8 | 8 |
| Registers, queue rings, completions | 5,141 | 5,136 | 3,000 | 1 / 1 | 6 |
| Ingest | 2,846 | 2,890 | 4,500 | 0 / 0 | 6 |
| Cell store | 1,299 | 1,299 | 3,500 | 67 / 67 | 68 |
| Header builders (4) | 8,191 | 10,852 | 11,200 / 16,000 | 4 / 8 | 8 / 12 |
| Gathers (4) | 6,625 | 6,625 | 8,000 | 16 / 16 | 16 |
| MACs (4) | 1,696 | 1,696 | 8,000 | 0 / 0 | 8 |
| Receive (4) | 8,976 | 8,976 | 6,000 | 16 / 16 | 24 |
| Scheduler | 2,235 | 2,235 | 2,500 | 3 / 3 | 4 |
| Total | 41,069 | 43,769 | 50,200 / 55,000 | 115 / 119 | 148 / 152 |

After place and route on seed 1: A 42,355 TRELLIS_COMB, 29,888 flip-flops,
115 EBRs; B 45,210, 30,686 and 119.

## What is open

Port 0's RXC misses on A seeds 1 and 3 and B seeds 1 and 4 (121.2 to
123.5 MHz), and B's `link_tx_clk` on seeds 1 and 2 (146.0 and 146.7 MHz).
Three fixes were tried for port 0 (registers at the crossings, regions with
the ports' LUTs and flip-flops, regions with their flip-flops), and the
limit is the strict legaliser, which stalls with a small region. The link
sender's path was not worked on. Out of context the link reaches 176 to
213 MHz (Host link, Timing).
