# Port 0's RXC, the link sender and the gather: every seed

The release run of 03bbb34 missed a clock on five of its eight place-and-route
runs: port 0's RXC on A seeds 1 and 3 and B seeds 1 and 4 (121.2 to
123.5 MHz), and `link_tx_clk` on B seeds 1 and 2 (146.0 and 146.7 MHz). This
record covers the causes, the fixes and the runs after them. Every run is
Yosys 0.69 `synth_ecp5 -nowidelut` and nextpnr-ecp5 0.11 `--placer static`,
with no allow-fail or allow-unconstrained option. `make seeds` places and
routes seeds 1 to 4 of both variants side by side and fails unless all eight
runs meet every clock and the hold bound.

## Port 0's RXC

`make seeds` on a worktree of 9cdca51 (the release netlist with BUILD_ID
changed) gave exactly the release run's figures. We read the placement of
A seed 3 (`placement.csv`, `routed.json`) cell by cell. Of port 0's 798 RXC
flip-flops, 707 sat in columns 23 to 60 beside its logic, and 91 sat in
columns 89 to 100, 60 columns away: all 64 bits of the byte assembly
register, the clear and abort chains (seven), the accept and event
pointer synchronizers (six), 12 header register bits, one bit of `publish`
and one of the MAC's byte register. Their LUTs stayed near the write side. Nothing connects the
assembly register to the core, so it was not pulled there: the strict
legaliser had put it in the nearest free sites it could use.

Port 0's receive pins lie in columns 13 to 18, and the top region started
at column 23, so the placer packed port 0's receive logic against the
region's left edge. Columns 23 to 52 of rows 1 to 20 held 3,154 LUTs and
3,153 flip-flops in 4,320 sites of each kind (73%), and a logic tile takes only two
clocks and two set/reset signals (and four clock enables). The link region
beside it held only 215 cells in rows 2 to 20, since the link's logic lies
in rows 40 to 90.

The fix gives the top region the link region's top rows: `shell_mac` now
runs from column 1 to column 124 (17,712 LUT sites, 12,111 constrained
cells in A and 12,157 in B), and `shell_link` from row 21 to row 93
(11,256 LUT sites, 8,785 and 8,855 cells). With the release netlists and
only this change, standalone nextpnr runs gave:

| Variant, seed | core_clk | link_rx_clk | link_tx_clk | eth_tx_clk | rgmii_rxc 0 | 1 | 2 | 3 |
|---|---|---|---|---|---|---|---|---|
| A, 1 | 108.6 | 184.9 | 189.7 | 141.1 | 164.5 | 154.2 | 135.7 | 153.2 |
| A, 3 | 97.9 | 167.1 | 175.2 | 158.3 | 181.8 | 171.8 | 137.7 | 148.1 |
| B, 1 | 97.4 | 180.6 | 169.0 | 148.5 | 158.0 | 150.7 | 165.6 | 140.6 |
| B, 4 | 106.5 | 178.2 | 150.7 | 146.8 | 159.6 | 145.3 | 149.1 | 148.5 |

Port 0 went from 123.3, 123.5, 121.2 and 121.3 MHz to 158 to 182 MHz.

## The link sender and the replay store

B seed 1's worst `link_tx_clk` path ran from the sender's `count` through
the decode of the control header's state and count into the synchronous
reset of `data_since_control`, six LUT levels (5.27 ns of routing). The
period now restarts from `control_start`, a cycle later, with
`since_control` set to 1, the count it would have had; both registers are
read only outside the CONTROL state, in which the sender still is in that
cycle. A bounded equivalence check of the old and new sender (SymbiYosys
with yices, 80 cycles, control period 10, idle run 3, the CRC step replaced
by the same stand-in in both) found no difference; it compared against the
file as it was at 9cdca51 and is not committed. The link loopback test and
its five planted faults pass, `recovery_idle` included, which an earlier
period change of one cycle had let through (link timing record).

B seed 2's worst path ran from the skid buffer's `beat_sop` through the
replay store's take decision (the start of packet, the header check, room,
and no commit in this or the two cycles before) into the enables of the
skid buffer's 140 registers, seven LUT levels. The start of packet and the
header check are now one bit made before the skid buffer, and the three
commit registers one `quiet` register set from the next commit, with an
assertion that it equals them; a planted fault in `quiet` fails the
loopback test at that assertion.

## First run with all three (0d1c1b0)

`make seeds` on a worktree of 7ab8765, whose tree is that of 0d1c1b0, took
18 minutes. Every run met every clock and the hold bound:

| Variant, seed | core_clk | link_rx_clk | link_tx_clk | eth_tx_clk | rgmii_rxc 0 | 1 | 2 | 3 | Worst hold margin |
|---|---|---|---|---|---|---|---|---|---|
| A, 1 | 110.6 | 178.9 | 165.3 | 149.4 | 154.0 | 145.2 | 139.1 | 141.6 | 0.108 ns |
| A, 2 | 101.6 | 175.9 | 159.9 | 141.6 | 148.3 | 157.8 | 153.1 | 128.5 | 0.108 ns |
| A, 3 | 105.1 | 178.2 | 181.9 | 156.5 | 172.6 | 134.9 | 156.4 | 139.5 | 0.108 ns |
| A, 4 | 111.0 | 178.5 | 167.8 | 155.4 | 152.1 | 145.8 | 157.1 | 139.9 | 0.166 ns |
| B, 1 | 95.7 | 172.9 | 179.4 | 168.6 | 156.3 | 148.3 | 145.7 | 129.9 | 0.166 ns |
| B, 2 | 102.3 | 179.9 | 171.0 | 153.1 | 151.8 | 153.9 | 137.3 | 135.2 | 0.108 ns |
| B, 3 | 110.0 | 173.3 | 177.6 | 151.8 | 151.5 | 147.3 | 146.1 | 131.6 | 0.166 ns |
| B, 4 | 97.6 | 171.0 | 177.8 | 152.5 | 141.6 | 142.5 | 146.5 | 146.1 | 0.108 ns |

Worst path of every clock on seed 1, total and routing:

```
A  core_clk       core.g_port[3].gather.meta_cell_end[2] -> gather.chunk_count        9.04 ns (7.21)
A  link_rx_clk    receiver.framer.crc -> receiver.framer.recovering                   5.59 ns (3.93)
A  link_tx_clk    protocol.core_skid.out_valid -> protocol.replay.quiet               6.05 ns (4.40)
A  eth_tx_clk     g_port[3].transmit.statistics.reset_bridge.b_req_late -> .req       6.70 ns (5.58)
A  rgmii_rxc[0]   g_port[0].receive.buffer.taking -> buffer.word_pointer              6.49 ns (4.48)
B  core_clk       core.g_port[3].gather.response_ptr -> gather.chunk_count           10.45 ns (8.79)
B  link_tx_clk    protocol.sender.link_up -> protocol.replay.written                  5.57 ns (4.28)
B  rgmii_rxc[0]   g_port[0].receive.buffer.lane -> buffer.data_words                  6.40 ns (4.74)
```

B's core clock on the committed seed had 2.1% margin. Its worst path, and
those of B seed 4 and A seed 2, ran from the gather's read buffer pointers
through their comparison and the pop into the enables of the chunk's 80
registers, seven LUT levels with up to 8.8 ns of routing.

## The gather

Whether a read buffer entry waits and whether the release queue has room
are now registers set from the pointers' next values, with assertions that
they equal the comparisons (each seen to fail on a planted fault). The
gather unit test gained a case that holds the release stream for 3,000
cycles and checks that the queue was full for at least 1,000 of them;
before it no unit test filled that queue, and the planted fault in
`release_room` passed.

## Second run (c7e7a5e)

`make seeds` on a worktree of c7e7a5e. B's core clock on seed 1 rose from
95.7 to 107.4 MHz, but the netlist change moved every placement, and two
runs missed on other deep paths:

| Variant, seed | core_clk | link_rx_clk | link_tx_clk | eth_tx_clk | rgmii_rxc 0 | 1 | 2 | 3 | Worst hold margin |
|---|---|---|---|---|---|---|---|---|---|
| A, 1 | 109.0 | 178.6 | 176.2 | 142.4 | 171.5 | 147.5 | 157.9 | 137.0 | 0.159 ns |
| A, 2 | **93.55** | 184.5 | 185.5 | 144.8 | 143.4 | 162.9 | 144.5 | 147.7 | 0.027 ns |
| A, 3 | 103.5 | 185.4 | 179.3 | 139.6 | 152.4 | 145.4 | 162.3 | 153.4 | 0.027 ns |
| A, 4 | 105.9 | 182.2 | 169.0 | 162.8 | 143.6 | 146.2 | 139.7 | 155.7 | 0.108 ns |
| B, 1 | 107.4 | 169.0 | 184.3 | 151.2 | 143.5 | 139.1 | 147.5 | **123.3** | 0.166 ns |
| B, 2 | 97.3 | 169.9 | 161.2 | 152.0 | 153.4 | 156.0 | 175.6 | 145.0 | 0.108 ns |
| B, 3 | 103.4 | 179.2 | 183.0 | 147.8 | 157.8 | 141.2 | 138.8 | 139.3 | 0.027 ns |
| B, 4 | 102.5 | 177.5 | 170.2 | 148.5 | 158.6 | 160.0 | 151.8 | 139.1 | 0.108 ns |

```
A2 core_clk      core.regs.s1_data -> core.regs.placed                     10.69 ns (8.67), 7 LUT levels
B1 rgmii_rxc[3]  g_port[3].receive.mac.line_data -> mac.tag_high             8.11 ns (6.63), 6 LUT levels
```

The register block's path runs from the written data through the refusal
test (port change, held place, port full) into the enables of the queue's
port and the place registers. The MAC receiver's runs from the line byte
through the start delimiter compare and the count compare into the VLAN
tag's enable, its cells spread over columns 64 to 105. Both tests now read
registers: the register block sets the write's group, port change and
held-place tests in s0 from the request and the queue's state (the state
that `s1_old_*` already held) and registers `port_full` with its count; the
MAC receiver decodes the bytes it looks for as the byte is registered and
keeps flags for the counts 12, 13, 1522 and 1526 set a byte ahead. Each new
register has an assertion against what it stands for, and a planted fault
in each unit fails its unit test there.

## Third run (4257ccd)

Every run met every clock and the hold bound, with the core clock at 100.9
MHz or better. The RXC paths of the receive buffer's write side now limited
the ports, port 2 at 128.2 MHz on the committed seed of A (2.5% of margin)
and 127.1 and 127.3 MHz on B seed 4 and A seed 4:

| Variant, seed | core_clk | link_rx_clk | link_tx_clk | eth_tx_clk | rgmii_rxc 0 | 1 | 2 | 3 | Worst hold margin |
|---|---|---|---|---|---|---|---|---|---|
| A, 1 | 103.8 | 184.1 | 183.2 | 147.6 | 157.4 | 134.4 | 128.2 | 145.4 | 0.108 ns |
| A, 2 | 104.4 | 167.0 | 174.3 | 150.4 | 161.6 | 137.0 | 155.2 | 153.3 | 0.027 ns |
| A, 3 | 101.6 | 183.3 | 163.6 | 154.8 | 165.3 | 151.7 | 136.0 | 142.1 | 0.108 ns |
| A, 4 | 100.9 | 167.7 | 188.7 | 144.8 | 151.0 | 138.4 | 127.3 | 154.3 | 0.027 ns |
| B, 1 | 104.9 | 170.2 | 175.6 | 150.3 | 167.4 | 153.2 | 132.0 | 139.7 | 0.108 ns |
| B, 2 | 105.1 | 173.5 | 181.9 | 160.0 | 167.3 | 157.5 | 144.2 | 151.2 | 0.166 ns |
| B, 3 | 104.1 | 181.5 | 177.8 | 150.7 | 168.1 | 141.7 | 143.7 | 158.9 | 0.108 ns |
| B, 4 | 106.0 | 175.2 | 161.9 | 142.6 | 159.1 | 163.2 | 127.1 | 137.9 | 0.108 ns |

```
A1 rgmii_rxc[2]  g_port[2].receive.mac.frame_end -> buffer.word_pointer    7.80 ns (5.79), 7 LUT levels and a carry chain
B4 rgmii_rxc[2]  g_port[2].receive.buffer.taking -> buffer.data_words       7.87 ns (6.03), 7 LUT levels
```

A `make release` on a fresh clone of 4257ccd gave the same eight rows to
the last digit and passed the full top-level set (99 of 99); it was stopped
in its rate runs, once the fourth run below had met with more room, and
its other figures are not used.

The write side's word write, overflow and commit were decided from
`receiving`, `taking`, `overrun` and `lane` in line. `receiving && taking
&& !overrun` is now the register `writing`, and `lane != 0` the register
`lane_nonzero`, with assertions that they equal what they stand for (each
seen to fail on a planted fault), so the three decisions take two LUT
levels. Out of context (`tb/unit/rxbuf/timing.sh`, seeds 1 and 2) the RXC
side went from 181.2 and 169.3 to 199.2 and 215.2 MHz.

## Fourth run (0e5e750)

`make seeds` on a worktree of 0e5e750. Every run met every clock and the
hold bound, and every RXC reached 155.3 MHz or better:

| Variant, seed | core_clk | link_rx_clk | link_tx_clk | eth_tx_clk | rgmii_rxc 0 | 1 | 2 | 3 | Worst hold margin |
|---|---|---|---|---|---|---|---|---|---|
| A, 1 | 105.4 | 183.4 | 183.1 | 145.0 | 179.0 | 183.3 | 181.9 | 155.3 | 0.108 ns |
| A, 2 | 104.5 | 174.9 | 177.5 | 148.8 | 187.8 | 166.0 | 162.5 | 165.6 | 0.027 ns |
| A, 3 | 103.0 | 175.0 | 175.2 | 153.8 | 186.2 | 165.9 | 191.0 | 168.4 | 0.027 ns |
| A, 4 | 106.2 | 183.8 | 182.2 | 147.1 | 174.7 | 166.9 | 155.7 | 167.5 | 0.027 ns |
| B, 1 | 108.7 | 183.2 | 178.9 | 145.2 | 182.9 | 171.9 | 174.6 | 180.2 | 0.108 ns |
| B, 2 | 107.6 | 173.6 | 182.8 | 145.6 | 189.8 | 175.2 | 171.5 | 164.6 | 0.027 ns |
| B, 3 | 108.4 | 178.1 | 170.0 | 147.7 | 182.6 | 169.5 | 175.1 | 159.2 | 0.108 ns |
| B, 4 | 99.6 | 165.2 | 166.1 | 154.0 | 179.5 | 167.1 | 169.8 | 157.5 | 0.027 ns |

Worst path of every clock on seed 1, total and routing:

```
A  core_clk       core.regs.port_full -> core.regs.placed                           9.49 ns (7.18)
A  link_rx_clk    receiver.buffer.crossing.rd_pointer_sync -> buffer.skid.in_ready  5.45 ns (3.80)
A  link_tx_clk    protocol.replay.timer_expired -> protocol.replay.timer            5.46 ns (4.24)
A  eth_tx_clk     g_port[1].transmit.mac.last -> transmit.mac.count                 6.89 ns (5.06)
A  rgmii_rxc[3]   g_port[3].receive.buffer.at_limit -> buffer.publish               6.44 ns (5.04)
B  core_clk       core.scheduler.ring_count -> core.ingest.out_record               9.20 ns (7.37)
B  link_rx_clk    receiver.framer.idle_run -> receiver.framer.state                 5.46 ns (3.80)
B  link_tx_clk    protocol.replay.room -> protocol.replay.written                   5.59 ns (4.11)
B  eth_tx_clk     g_port[0].transmit.mac.last -> transmit.mac.count                 6.89 ns (4.87)
B  rgmii_rxc[1]   g_port[1].receive.mac.end_code -> buffer.word_pointer             5.82 ns (4.34)
```

On the committed seed the least margin is A's core clock, 12.4% (105.4
against 93.75 MHz). Across all eight runs it is B seed 4's core clock,
6.2%. The worst hold margin, 0.027 ns, is at block RAM address inputs (the
cell store's banks, its allocator's list and the link's receive buffer),
with the assumed 0.30 ns of clock skew (I/O timing, Hold inside the device).

`make release` on two fresh clones of 0e5e750 gave these eight rows again
and passed end to end (Release 1.0 record). The figures are
`scripts/seed_summary.py`'s, which rounds the reports' two decimals to one.
