# UDP segmentation: both variants on four seeds

UDP segmentation went into both header builders after release 1.0
(Interface, Sends; Specification, Segment rules). A UDP send reuses the TCP
program of the builder: the UDP length and checksum sit where TCP has its
sequence number, the program skips the TCP flags and checksum steps, and
the pseudo-header takes protocol 17. In B a step was added for an inner
UDP checksum that stays zero, because the outer checksum's shortcut (the
inner range sums to minus its pseudo-header) holds only when the inner
checksum is in the frame. Ingest checks the UDP rules in the register that
held the TCP ones, and the scheduler carries the new bit in its ring entry
(102 of 108 bits, no new EBR).

## Size against the requirement of a tenth

`make units` (synthesis that keeps the hierarchy, LUT4 before packing), the
four builders of each variant:

| Variant | release 1.0 (0e5e750) | with UDP (0d946e0) | growth | limit |
|---|---|---|---|---|
| A | 8,156 LUTs, 4 EBRs | 8,372 LUTs, 4 EBRs | 2.6% | 10% |
| B | 10,921 LUTs, 8 EBRs | 11,352 LUTs, 8 EBRs | 3.9% | 10% |

Out of context at 125 MHz (`tb/unit/builder`, seeds 1 to 6) one builder
went from 128.8-139.5 to 135.6-145.6 MHz in A and from 125.9-135.1 to
126.2-138.8 MHz in B (Header builder, UDP sends). Two earlier versions
missed 125 MHz, one at 117 MHz with the checksum's zero tests in the
program's last stage, one on B's field-read offset adder; the checksum is
now taken a cycle after the program ends, and the field reads register
their base and delta before the adder.

## Place and route

`make seeds` on the branch at 0d946e0 (17 minutes 39 seconds) met every
clock on all eight runs. `make release` on a fresh clone of ccdb502 then
gave the same rows for A and for B seeds 2 to 4; B seed 1 moved with the
BUILD_ID in its netlist (core 101.2 to 107.2 MHz). The table is the
release run's:

| Variant, seed | core_clk | link_rx_clk | link_tx_clk | eth_tx_clk | rgmii_rxc 0 | 1 | 2 | 3 |
|---|---|---|---|---|---|---|---|---|
| A, 1 | 104.2 | 165.2 | 182.4 | 150.7 | 196.3 | 168.9 | 172.9 | 159.9 |
| A, 2 | 104.8 | 191.5 | 165.4 | 154.7 | 180.6 | 181.4 | 161.8 | 177.8 |
| A, 3 | 105.1 | 174.8 | 178.9 | 143.3 | 178.6 | 169.6 | 161.6 | 159.8 |
| A, 4 | 105.1 | 172.4 | 167.5 | 150.9 | 179.8 | 171.4 | 159.2 | 159.9 |
| B, 1 | 107.2 | 164.0 | 181.5 | 140.7 | 170.9 | 172.6 | 176.8 | 155.7 |
| B, 2 | 108.4 | 173.3 | 163.3 | 137.7 | 169.6 | 180.6 | 174.1 | 159.0 |
| B, 3 | 106.8 | 167.6 | **155.1** | 150.8 | 176.5 | 175.6 | 171.4 | 156.4 |
| B, 4 | 108.3 | 169.6 | 172.7 | 152.2 | 180.8 | 172.1 | 185.3 | 169.1 |

The least margin is B seed 3's `link_tx_clk`, 3.4%, on the link sender's
count. The link did not change, only its placement. On the committed seed
the least margin is B's `link_rx_clk`, 9.3% (164.0 MHz). No worst core path
of the eight runs passes through a header builder. Worst path of every
clock, from each run's `pnr.log` (as in the release 1.0 record):

```
## pnr-A-seed1
link_tx_clk link..protocol.replay.written.Q -> link..protocol.replay.quiet.DI | 9 logic cells | 2.03 ns logic, 3.45 ns routing
link_rx_clk link..protocol.receiver.framer.crc.Q -> link..protocol.receiver.framer.recovering.CE | 7 logic cells | 1.65 ns logic, 4.40 ns routing
rgmii_rxc[3] g_port[3].receive.buffer.abort_copy.Q -> g_port[3].receive.buffer.data_words.CE | 4 logic cells | 1.12 ns logic, 5.14 ns routing
rgmii_rxc[2] g_port[2].receive.buffer.lane_nonzero.Q -> g_port[2].receive.buffer.data_words.CE | 6 logic cells | 1.48 ns logic, 4.31 ns routing
rgmii_rxc[1] g_port[1].receive.buffer.read_local.Q -> g_port[1].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.90 ns routing
rgmii_rxc[0] g_port[0].receive.parse.transport_sum.Q -> g_port[0].receive.parse.transport_good.DI | 6 logic cells | 1.48 ns logic, 3.62 ns routing
eth_tx_clk g_port[1].transmit.mac.count.Q -> g_port[1].transmit.mac.count.DI | 8 logic cells | 1.84 ns logic, 4.80 ns routing
core_clk core.store.u_allocator.phase.Q -> core.store.u_allocator.stored.DI | 16 logic cells | 2.53 ns logic, 7.07 ns routing
## pnr-A-seed2
link_tx_clk link..protocol.replay.header_take.Q -> link..protocol.replay.written.CE | 6 logic cells | 1.48 ns logic, 4.57 ns routing
link_rx_clk link.logic_part.align.wait_load.Q -> link.logic_part.align.slip.CE | 6 logic cells | 1.48 ns logic, 3.75 ns routing
rgmii_rxc[3] g_port[3].receive.mac.end_code.Q -> g_port[3].receive.buffer.word_pointer.DI | 6 logic cells | 1.48 ns logic, 4.15 ns routing
rgmii_rxc[2] g_port[2].receive.buffer.lane_nonzero.Q -> g_port[2].receive.buffer.publish.LSR | 5 logic cells | 1.58 ns logic, 4.60 ns routing
rgmii_rxc[1] g_port[1].receive.mac.byte_data.Q -> g_port[1].receive.parse.transport_sum.DI | 11 logic cells | 1.75 ns logic, 3.76 ns routing
rgmii_rxc[0] g_port[0].receive.parse.odd.Q -> g_port[0].receive.parse.transport_sum.DI | 20 logic cells | 2.01 ns logic, 3.53 ns routing
eth_tx_clk g_port[3].transmit.mac.count.Q -> g_port[3].transmit.mac.state.DI | 7 logic cells | 1.65 ns logic, 4.81 ns routing
core_clk link..protocol.core_to_tx.wr_gray.Q -> core.rx_link_drops.held.DI | 9 logic cells | 2.02 ns logic, 7.53 ns routing
## pnr-A-seed3
link_tx_clk link..protocol.ack_to_tx.dst_rst.Q -> link..protocol.replay.data_ready.DI | 6 logic cells | 1.48 ns logic, 4.11 ns routing
link_rx_clk link..protocol.receiver.framer.word_q.Q -> link..protocol.receiver.framer.recovering.CE | 7 logic cells | 1.65 ns logic, 4.07 ns routing
rgmii_rxc[3] g_port[3].receive.buffer.read_local.Q -> g_port[3].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 4.24 ns routing
rgmii_rxc[2] g_port[2].receive.buffer.word_full.Q -> g_port[2].receive.buffer.word_pointer.DI | 7 logic cells | 1.65 ns logic, 4.53 ns routing
rgmii_rxc[1] g_port[1].receive.buffer.read_local.Q -> g_port[1].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.88 ns routing
rgmii_rxc[0] g_port[0].receive.buffer.read_local.Q -> g_port[0].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.58 ns routing
eth_tx_clk g_port[3].transmit.mac.count.Q -> g_port[3].transmit.mac.state.DI | 7 logic cells | 1.65 ns logic, 5.32 ns routing
core_clk clocks.core_reset.rst.Q -> core.rx_link_drops.held.DI | 7 logic cells | 1.65 ns logic, 7.86 ns routing
## pnr-A-seed4
link_tx_clk link..protocol.core_skid.out_valid.Q -> link..protocol.replay.quiet.DI | 7 logic cells | 1.65 ns logic, 4.31 ns routing
link_rx_clk link..protocol.receiver.buffer.crossing.rd_pointer_sync.cdc_stage.Q -> link..protocol.receiver.buffer.skid.in_ready.DI | 7 logic cells | 1.65 ns logic, 4.14 ns routing
rgmii_rxc[3] g_port[3].receive.buffer.read_local.Q -> g_port[3].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 4.24 ns routing
rgmii_rxc[2] g_port[2].receive.buffer.lane_nonzero.Q -> g_port[2].receive.buffer.data_words.CE | 6 logic cells | 1.48 ns logic, 4.81 ns routing
rgmii_rxc[1] g_port[1].receive.buffer.read_local.Q -> g_port[1].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.82 ns routing
rgmii_rxc[0] g_port[0].receive.parse.odd.Q -> g_port[0].receive.parse.transport_sum.DI | 16 logic cells | 1.90 ns logic, 3.66 ns routing
eth_tx_clk g_port[3].transmit.statistics.reset_bridge.b_ack_seen.Q -> g_port[3].transmit.statistics.req.CE | 4 logic cells | 1.12 ns logic, 5.51 ns routing
core_clk core.regs.port_full.Q -> core.regs.placed.LSR | 9 logic cells | 2.30 ns logic, 7.21 ns routing
## pnr-B-seed1
link_tx_clk link..protocol.ack_to_tx.dst_rst.Q -> link..protocol.replay.data_ready.DI | 6 logic cells | 1.48 ns logic, 4.03 ns routing
link_rx_clk link..protocol.receiver.buffer.crossing.wr_gray.Q -> link..protocol.receiver.buffer.skid.in_ready.DI | 8 logic cells | 1.84 ns logic, 4.26 ns routing
rgmii_rxc[3] g_port[3].receive.buffer.writing.Q -> g_port[3].receive.buffer.at_limit.CE | 4 logic cells | 1.12 ns logic, 5.31 ns routing
rgmii_rxc[2] g_port[2].receive.buffer.read_local.Q -> g_port[2].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.64 ns routing
rgmii_rxc[1] g_port[1].receive.mac.end_code.Q -> g_port[1].receive.buffer.word_pointer.DI | 6 logic cells | 1.48 ns logic, 4.32 ns routing
rgmii_rxc[0] g_port[0].receive.buffer.read_local.Q -> g_port[0].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.84 ns routing
eth_tx_clk g_port[0].transmit.mac.count.Q -> g_port[0].transmit.mac.count.DI | 9 logic cells | 2.02 ns logic, 5.09 ns routing
core_clk core.store.u_allocator.phase.Q -> core.store.u_allocator.stored.DI | 16 logic cells | 2.35 ns logic, 6.98 ns routing
## pnr-B-seed2
link_tx_clk link..protocol.sender.count.Q -> link..protocol.sender.count.DI | 8 logic cells | 1.84 ns logic, 4.29 ns routing
link_rx_clk link..protocol.receiver.buffer.crossing.rd_pointer_sync.cdc_stage.Q -> link..protocol.receiver.buffer.skid.in_ready.DI | 8 logic cells | 1.84 ns logic, 3.93 ns routing
rgmii_rxc[3] g_port[3].receive.mac.end_code.Q -> g_port[3].receive.buffer.publish.LSR | 4 logic cells | 1.40 ns logic, 4.89 ns routing
rgmii_rxc[2] g_port[2].receive.buffer.read_local.Q -> g_port[2].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.73 ns routing
rgmii_rxc[1] g_port[1].receive.buffer.read_local.Q -> g_port[1].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.52 ns routing
rgmii_rxc[0] g_port[0].receive.buffer.read_local.Q -> g_port[0].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.88 ns routing
eth_tx_clk g_port[0].transmit.mac.count.Q -> g_port[0].transmit.mac.count.DI | 9 logic cells | 2.02 ns logic, 5.25 ns routing
core_clk core.scheduler.ring_count.Q -> core.ingest.out_record.CE | 8 logic cells | 1.84 ns logic, 7.39 ns routing
## pnr-B-seed3
link_tx_clk link..protocol.sender.last_count.Q -> link..protocol.sender.count.DI | 8 logic cells | 1.84 ns logic, 4.61 ns routing
link_rx_clk link..protocol.receiver.buffer.crossing.rd_pointer_sync.cdc_stage.Q -> link..protocol.receiver.buffer.skid.in_ready.DI | 8 logic cells | 1.84 ns logic, 4.13 ns routing
rgmii_rxc[3] g_port[3].receive.buffer.abort_copy.Q -> g_port[3].receive.buffer.publish.LSR | 3 logic cells | 1.22 ns logic, 5.17 ns routing
rgmii_rxc[2] g_port[2].receive.buffer.read_local.Q -> g_port[2].receive.buffer.read_binary.DI | 9 logic cells | 2.02 ns logic, 3.82 ns routing
rgmii_rxc[1] g_port[1].receive.mac.end_code.Q -> g_port[1].receive.buffer.data_words.CE | 5 logic cells | 1.29 ns logic, 4.40 ns routing
rgmii_rxc[0] g_port[0].receive.mac.end_code.Q -> g_port[0].receive.buffer.word_pointer.DI | 6 logic cells | 1.48 ns logic, 4.19 ns routing
eth_tx_clk g_port[2].transmit.mac.count.Q -> g_port[2].transmit.mac.count.DI | 8 logic cells | 1.84 ns logic, 4.80 ns routing
core_clk core.regs.port_full.Q -> core.regs.placed.LSR | 9 logic cells | 2.30 ns logic, 7.06 ns routing
## pnr-B-seed4
link_tx_clk link..protocol.sender.count.Q -> link..protocol.sender.count.DI | 8 logic cells | 1.84 ns logic, 3.96 ns routing
link_rx_clk link.logic_part.align.found.Q -> link.logic_part.align.slip.CE | 6 logic cells | 1.48 ns logic, 4.42 ns routing
rgmii_rxc[3] g_port[3].receive.mac.end_code.Q -> g_port[3].receive.buffer.data_words.CE | 5 logic cells | 1.29 ns logic, 4.62 ns routing
rgmii_rxc[2] g_port[2].receive.mac.end_code.Q -> g_port[2].receive.buffer.word_pointer.DI | 6 logic cells | 1.48 ns logic, 3.92 ns routing
rgmii_rxc[1] g_port[1].receive.mac.end_code.Q -> g_port[1].receive.buffer.at_limit.CE | 5 logic cells | 1.29 ns logic, 4.52 ns routing
rgmii_rxc[0] g_port[0].receive.mac.byte_data.Q -> g_port[0].receive.parse.transport_sum.DI | 18 logic cells | 1.95 ns logic, 3.58 ns routing
eth_tx_clk g_port[0].transmit.mac.count.Q -> g_port[0].transmit.mac.count.DI | 9 logic cells | 2.02 ns logic, 4.55 ns routing
core_clk core.g_port[2].gather.issue_left.Q -> core.g_port[2].reader.tag_gather.CE | 9 logic cells | 2.02 ns logic, 7.22 ns routing
```

## The shell did not move

`scripts/check_shell.py` compared each seed-1 image of the release run at
ccdb502 (and before it of the branch run at 0d946e0) with release 1.0's
image of the same variant (routed netlists and configurations of the
release run at 0e5e750): 170 I/O, edge clock and PLL tile sections and 141
shell cells alike, both PLLs on the same sites, every link and RGMII pin's
register in its IOLOGIC. `make release` compares A with B of one commit;
this comparison with release 1.0 was run by hand and is not part of it.

## Placement, seed 1 of ccdb502

![A, seed 1](2026-12-22-udp-A1.png) ![B, seed 1](2026-12-22-udp-B1.png)

Colours as in Floorplan, Placement.

## Not checked

- The shell comparison with release 1.0 covers seed 1 of each variant.
- The builders' out-of-context figures are the unit's own runs (Header
  builder, UDP sends); the full-device runs are those above.
- The ingest unit test has no UDP descriptor; its UDP rules are exercised
  by the top-level test `udp_descriptor_invalid` and were seen to reject
  every broken rule there.
