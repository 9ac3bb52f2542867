# Release 1.0: make release at 0e5e750

`make release` ran on a fresh clone of 0e5e750 with an empty build folder,
started at 13:42 UTC, and passed (every step below, exit status 0) in
46 minutes 12 seconds on 15 cores, with a per-unit synthesis of the same
tree running beside it. An earlier `make release` of the same commit on
another fresh clone passed in 39 minutes 19 seconds with the same figures
in every row below. Tools: Yosys 0.69 (`synth_ecp5 -nowidelut`),
nextpnr-ecp5 0.11 (`--placer static`, no allow-fail or
allow-unconstrained option), Verilator 5.046, Icarus Verilog 13.

| Step | Result |
|---|---|
| lint, documents, reference model | pass (21 documents, 103 model cases) |
| full top-level set | 50 of 50 (A), 49 of 49 (B) |
| line coverage | 96.8% (4,117 of 4,252 lines, 16 excluded), bar 90% |
| rates | 12 of 12 at 1.000000 of line rate on every port, nothing dropped, both variants, B's tunnel runs included |
| place and route, seeds 1 to 4 | all eight runs meet all eight clocks |
| hold | pass on all eight, worst margin 0.027 ns (a block RAM address input, A seeds 2 to 4 and B seeds 2 and 4) |
| crossings | 175 crossings and 83 reconvergent meetings per variant, no failure; the check's own cases pass |
| shell | pass: 170 I/O, edge clock and PLL tile sections and 141 shell cells alike in A and B; 61 link and RGMII pins with their register in the IOLOGIC in each image; 56 input and output delays checked |
| I/O budgets | 14 budgets, 0 errors; 18 of 18 planted cases caught |
| bitstreams of seed 1 | packed, SHA-256 below |
| netlist smoke | 4 of 4 on each variant |
| four-state (Icarus, A and B) | pass, no unknown output from reset release (46.498 us) to 80 us in either |

```
257f213066b1cb74fe7244d3def2c192425b4442d3a643dc4770820be44307bd  pnr-A-seed1/antwren_A.bit
5c3651917a40453d11302f25773c64f921b72dc2032e607e1f2b835eb09a3d84  pnr-B-seed1/antwren_B.bit
```

A's bitstream was also built by `make pnr-A` on a second fresh clone of
0e5e750, byte for byte the same.

## Every seed (MHz)

| Variant, seed | core_clk | link_rx_clk | link_tx_clk | eth_tx_clk | rgmii_rxc 0 | 1 | 2 | 3 |
|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 150 | 125 | 125 | 125 | 125 | 125 |
| A, 1 | 105.4 | 183.4 | 183.1 | 145.0 | 179.0 | 183.3 | 181.9 | 155.3 |
| A, 2 | 104.5 | 174.9 | 177.5 | 148.8 | 187.8 | 166.0 | 162.5 | 165.6 |
| A, 3 | 103.0 | 175.0 | 175.2 | 153.8 | 186.2 | 165.9 | 191.0 | 168.4 |
| A, 4 | 106.2 | 183.8 | 182.2 | 147.1 | 174.7 | 166.9 | 155.7 | 167.5 |
| B, 1 | 108.7 | 183.2 | 178.9 | 145.2 | 182.9 | 171.9 | 174.6 | 180.2 |
| B, 2 | 107.6 | 173.6 | 182.8 | 145.6 | 189.8 | 175.2 | 171.5 | 164.6 |
| B, 3 | 108.4 | 178.1 | 170.0 | 147.7 | 182.6 | 169.5 | 175.1 | 159.2 |
| B, 4 | 99.6 | 165.2 | 166.1 | 154.0 | 179.5 | 167.1 | 169.8 | 157.5 |

The least margin is B seed 4's core clock, 6.2%. On the committed seed
(seed 1) it is A's core clock, 12.4%.

Resources, seed 1: A 42,457 LUTs (TRELLIS_COMB), 29,933 flip-flops, 673
LUT RAM write cells and 115 EBRs of 208; B 45,257, 30,731, 801 and 119.
The floorplan constrained 8,848 cells to `shell_link`, 12,159 to
`shell_mac` and 74 block RAMs to `core_ram` in A, and 8,829, 12,192 and 78
in B.

## Worst path of every clock

From each run's `pnr.log` (critical path reports after routing): source,
sink, the number of logic cells on the path and its split. `_TRELLIS_FF_Q`
suffixes are cut and `link.logic_part.protocol.` is shortened to
`link..protocol.`.

```
## pnr-A-seed1
link_tx_clk link..protocol.replay.timer_expired.Q -> link..protocol.replay.timer.LSR | 3 logic cells | 1.22 ns logic, 4.24 ns routing
link_rx_clk link..protocol.receiver.buffer.crossing.rd_pointer_sync.cdc_stage.Q -> link..protocol.receiver.buffer.skid.in_ready.DI | 7 logic cells | 1.65 ns logic, 3.80 ns routing
rgmii_rxc[3] g_port[3].receive.buffer.at_limit.Q -> g_port[3].receive.buffer.publish.LSR | 4 logic cells | 1.40 ns logic, 5.04 ns routing
rgmii_rxc[2] g_port[2].receive.mac.end_code.Q -> g_port[2].receive.buffer.word_pointer.DI | 6 logic cells | 1.48 ns logic, 4.02 ns routing
rgmii_rxc[1] g_port[1].receive.mac.end_code.Q -> g_port[1].receive.buffer.word_pointer.DI | 6 logic cells | 1.48 ns logic, 3.98 ns routing
rgmii_rxc[0] g_port[0].receive.buffer.read_local.Q -> g_port[0].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.57 ns routing
eth_tx_clk g_port[1].transmit.mac.last.Q -> g_port[1].transmit.mac.count.DI | 8 logic cells | 1.84 ns logic, 5.06 ns routing
core_clk core.regs.port_full.Q -> core.regs.placed.LSR | 9 logic cells | 2.30 ns logic, 7.18 ns routing
## pnr-A-seed2
link_tx_clk link..protocol.ack_to_tx.dst_rst.Q -> link..protocol.core_skid.g_registered.spare_data.CE | 4 logic cells | 1.12 ns logic, 4.52 ns routing
link_rx_clk link..protocol.receiver.framer.crc.Q -> link..protocol.receiver.framer.recovering.CE | 6 logic cells | 1.48 ns logic, 4.24 ns routing
rgmii_rxc[3] g_port[3].receive.buffer.abort_copy.Q -> g_port[3].receive.buffer.publish.LSR | 3 logic cells | 1.22 ns logic, 4.82 ns routing
rgmii_rxc[2] g_port[2].receive.parse.at_ip.Q -> g_port[2].receive.parse.transport_sum.CE | 4 logic cells | 1.12 ns logic, 5.04 ns routing
rgmii_rxc[1] g_port[1].receive.mac.end_code.Q -> g_port[1].receive.buffer.data_words.CE | 5 logic cells | 1.29 ns logic, 4.73 ns routing
rgmii_rxc[0] g_port[0].receive.buffer.read_local.Q -> g_port[0].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.31 ns routing
eth_tx_clk g_port[2].transmit.mac.last.Q -> g_port[2].transmit.mac.count.DI | 8 logic cells | 1.84 ns logic, 4.88 ns routing
core_clk link..protocol.core_to_tx.wr_gray.Q -> core.rx_link_drops.held.DI | 9 logic cells | 2.02 ns logic, 7.55 ns routing
## pnr-A-seed3
link_tx_clk link..protocol.core_skid.out_valid.Q -> link..protocol.replay.quiet.DI | 7 logic cells | 1.65 ns logic, 4.05 ns routing
link_rx_clk link..protocol.receiver.training.want.Q -> link..protocol.receiver.training.run.DI | 7 logic cells | 1.65 ns logic, 4.06 ns routing
rgmii_rxc[3] g_port[3].receive.buffer.read_local.Q -> g_port[3].receive.buffer.read_binary.DI | 8 logic cells | 1.84 ns logic, 4.10 ns routing
rgmii_rxc[2] g_port[2].receive.mac.byte_data.Q -> g_port[2].receive.parse.transport_sum.DI | 13 logic cells | 1.84 ns logic, 3.39 ns routing
rgmii_rxc[1] g_port[1].receive.buffer.read_local.Q -> g_port[1].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 4.01 ns routing
rgmii_rxc[0] g_port[0].receive.buffer.read_local.Q -> g_port[0].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.36 ns routing
eth_tx_clk g_port[2].transmit.mac.count.Q -> g_port[2].transmit.mac.count.DI | 8 logic cells | 1.84 ns logic, 4.67 ns routing
core_clk core.regs.port_full.Q -> core.regs.placed.LSR | 9 logic cells | 2.30 ns logic, 7.41 ns routing
## pnr-A-seed4
link_tx_clk link..protocol.replay.written.Q -> link..protocol.replay.quiet.DI | 10 logic cells | 2.03 ns logic, 3.46 ns routing
link_rx_clk link.logic_part.align.tap.Q -> link.logic_part.align.delay_move.DI | 7 logic cells | 1.65 ns logic, 3.79 ns routing
rgmii_rxc[3] g_port[3].receive.buffer.at_limit.Q -> g_port[3].receive.buffer.at_limit.CE | 5 logic cells | 1.29 ns logic, 4.68 ns routing
rgmii_rxc[2] g_port[2].receive.parse.at_ip.Q -> g_port[2].receive.parse.transport_sum.CE | 4 logic cells | 1.12 ns logic, 5.31 ns routing
rgmii_rxc[1] g_port[1].receive.buffer.read_local.Q -> g_port[1].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.98 ns routing
rgmii_rxc[0] g_port[0].receive.buffer.read_local.Q -> g_port[0].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.71 ns routing
eth_tx_clk g_port[3].transmit.mac.count.Q -> g_port[3].transmit.mac.count.DI | 9 logic cells | 2.02 ns logic, 4.78 ns routing
core_clk core.regs.port_full.Q -> core.regs.placed.LSR | 9 logic cells | 2.30 ns logic, 7.12 ns routing
## pnr-B-seed1
link_tx_clk link..protocol.replay.room.Q -> link..protocol.replay.written.CE | 6 logic cells | 1.48 ns logic, 4.11 ns routing
link_rx_clk link..protocol.receiver.framer.idle_run.Q -> link..protocol.receiver.framer.state.DI | 7 logic cells | 1.65 ns logic, 3.80 ns routing
rgmii_rxc[3] g_port[3].receive.buffer.read_local.Q -> g_port[3].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.53 ns routing
rgmii_rxc[2] g_port[2].receive.buffer.read_local.Q -> g_port[2].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.71 ns routing
rgmii_rxc[1] g_port[1].receive.mac.end_code.Q -> g_port[1].receive.buffer.word_pointer.DI | 6 logic cells | 1.48 ns logic, 4.34 ns routing
rgmii_rxc[0] g_port[0].receive.buffer.read_local.Q -> g_port[0].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.45 ns routing
eth_tx_clk g_port[0].transmit.mac.last.Q -> g_port[0].transmit.mac.count.DI | 9 logic cells | 2.02 ns logic, 4.87 ns routing
core_clk core.scheduler.ring_count.Q -> core.ingest.out_record.CE | 8 logic cells | 1.84 ns logic, 7.37 ns routing
## pnr-B-seed2
link_tx_clk link..protocol.replay.written.Q -> link..protocol.replay.quiet.DI | 8 logic cells | 1.98 ns logic, 3.49 ns routing
link_rx_clk link..protocol.receiver.buffer.crossing.wr_gray.Q -> link..protocol.receiver.buffer.skid.in_ready.DI | 7 logic cells | 1.65 ns logic, 4.10 ns routing
rgmii_rxc[3] g_port[3].receive.buffer.writing.Q -> g_port[3].receive.buffer.publish.LSR | 3 logic cells | 1.22 ns logic, 4.86 ns routing
rgmii_rxc[2] g_port[2].receive.buffer.read_local.Q -> g_port[2].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.82 ns routing
rgmii_rxc[1] g_port[1].receive.buffer.abort_copy.Q -> g_port[1].receive.buffer.event_word.LSR | 4 logic cells | 1.40 ns logic, 4.30 ns routing
rgmii_rxc[0] g_port[0].receive.buffer.read_local.Q -> g_port[0].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.25 ns routing
eth_tx_clk g_port[2].transmit.mac.count.Q -> g_port[2].transmit.mac.count.DI | 9 logic cells | 2.02 ns logic, 4.85 ns routing
core_clk core.regs.port_full.Q -> core.regs.placed.LSR | 9 logic cells | 2.30 ns logic, 6.99 ns routing
## pnr-B-seed3
link_tx_clk link..protocol.replay.store.Q -> link..protocol.replay.written.CE | 7 logic cells | 1.65 ns logic, 4.23 ns routing
link_rx_clk link..protocol.receiver.buffer.crossing.rd_pointer_sync.cdc_stage.Q -> link..protocol.receiver.buffer.skid.in_ready.DI | 7 logic cells | 1.65 ns logic, 3.96 ns routing
rgmii_rxc[3] g_port[3].receive.mac.end_code.Q -> g_port[3].receive.buffer.publish.LSR | 4 logic cells | 1.40 ns logic, 4.88 ns routing
rgmii_rxc[2] g_port[2].receive.mac.byte_data.Q -> g_port[2].receive.parse.transport_sum.DI | 6 logic cells | 1.62 ns logic, 4.09 ns routing
rgmii_rxc[1] g_port[1].receive.buffer.read_local.Q -> g_port[1].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.88 ns routing
rgmii_rxc[0] g_port[0].receive.parse.odd.Q -> g_port[0].receive.parse.transport_sum.DI | 12 logic cells | 1.81 ns logic, 3.67 ns routing
eth_tx_clk g_port[2].transmit.fifo.reset_bridge.a_req_seen.Q -> g_port[2].transmit.mac.count.LSR | 7 logic cells | 1.94 ns logic, 4.83 ns routing
core_clk core.regs.s1_data.Q -> core.regs.placed.LSR | 9 logic cells | 2.30 ns logic, 6.92 ns routing
## pnr-B-seed4
link_tx_clk link..protocol.core_skid.out_valid.Q -> link..protocol.replay.quiet.DI | 7 logic cells | 1.65 ns logic, 4.36 ns routing
link_rx_clk link..protocol.receiver.framer.word_q.Q -> link..protocol.receiver.framer.recovering.CE | 7 logic cells | 1.65 ns logic, 4.40 ns routing
rgmii_rxc[3] g_port[3].receive.buffer.read_local.Q -> g_port[3].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 4.34 ns routing
rgmii_rxc[2] g_port[2].receive.buffer.read_local.Q -> g_port[2].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.88 ns routing
rgmii_rxc[1] g_port[1].receive.buffer.read_local.Q -> g_port[1].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.97 ns routing
rgmii_rxc[0] g_port[0].receive.buffer.read_local.Q -> g_port[0].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.56 ns routing
eth_tx_clk g_port[1].transmit.mac.count.Q -> g_port[1].transmit.mac.state.DI | 7 logic cells | 1.65 ns logic, 4.84 ns routing
core_clk core.regs.port_full.Q -> core.regs.placed.LSR | 9 logic cells | 2.30 ns logic, 7.74 ns routing
```

Six of the eight core paths run through the register block's queue
configuration write (`port_full` or `s1_data` into the `placed` flags'
reset, nine logic cells, 6.9 to 7.7 ns of routing); the others are B seed
1's (scheduler ring count into ingest) and A seed 2's (the link's
transmit-to-core crossing pointer into the receive drop counter). The
RXC paths are the receive buffer's read pointer synchronizer into its
binary form, the MAC's end code into the word pointer, and the
`publish` and abort resets. The link paths are its replay store's
`quiet` and `written` decisions and the receiver's framer and buffer.

## Per-unit resources (`make units`, synthesis that keeps the hierarchy)

| Unit | count | A LUTs | B LUTs | estimate A / B | A EBRs | B EBRs | estimate A / B |
|---|---|---|---|---|---|---|---|
| Host link, framing, credits, replay | 1 | 3,760 | 3,760 | 3,500 | 8 | 8 | 8 |
| Registers, queue rings, completions | 1 | 5,106 | 5,105 | 3,000 | 1 | 1 | 6 |
| Ingest, cell writer, payload sums | 1 | 2,839 | 2,886 | 4,500 | 0 | 0 | 6 |
| Cell store, allocator, reference counts | 1 | 1,299 | 1,299 | 3,500 | 67 | 67 | 68 |
| Header builder | 4 | 8,156 | 10,921 | 11,200 / 16,000 | 4 | 8 | 8 / 12 |
| Transmit gather and cell release | 4 | 6,531 | 6,531 | 8,000 | 16 | 16 | 16 |
| Gigabit MAC, RGMII, statistics | 4 | 1,696 | 1,696 | 8,000 | 0 | 0 | 8 |
| Receive parse, checksum check, steering | 4 | 8,973 | 8,973 | 6,000 | 16 | 16 | 24 |
| Queue scheduler | 1 | 2,306 | 2,306 | 2,500 | 3 | 3 | 4 |
| clocks, resets and glue | | 298 | 298 | | 0 | 0 | |
| total | | 40,964 | 43,775 | 50,200 / 55,000 | 115 | 119 | 148 / 152 |

The unit synthesis counts LUT4 cells before packing; place and route
counts TRELLIS_COMB cells after it, which is why the totals differ from
the figures above. The register block is 2,106 LUTs over its estimate:
dispatch and the tx arbiter are counted in it, and the indirection table
and RSS key are flip-flops. The receive row is 2,973 over its estimate and
8 EBRs under it.

## Placement, seed 1

![A, seed 1](2026-12-22-release10-A1.png) ![B, seed 1](2026-12-22-release10-B1.png)

Colours as in Floorplan, Placement.

## Not checked or limited

- Hold is bounded with the Trellis database's hold times and an assumed
  0.30 ns clock skew between tiles; nextpnr-ecp5 does not time hold.
- The rate runs use one seed each; coverage is line coverage only.
- Nothing has run on hardware.
