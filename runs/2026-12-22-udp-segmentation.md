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

## Place and route (0d946e0)

`make seeds` on the branch worktree, 17 minutes 39 seconds. Every run meets
every clock and the hold bound:

| Variant, seed | core_clk | link_rx_clk | link_tx_clk | eth_tx_clk | rgmii_rxc 0 | 1 | 2 | 3 |
|---|---|---|---|---|---|---|---|---|
| A, 1 | 104.2 | 165.2 | 182.4 | 150.7 | 196.3 | 168.9 | 172.9 | 159.9 |
| A, 2 | 104.8 | 191.5 | 165.4 | 154.7 | 180.6 | 181.4 | 161.8 | 177.8 |
| A, 3 | 105.1 | 174.8 | 178.9 | 143.3 | 178.6 | 169.6 | 161.6 | 159.8 |
| A, 4 | 105.1 | 172.4 | 167.5 | 150.9 | 179.8 | 171.4 | 159.2 | 159.9 |
| B, 1 | 101.2 | 177.6 | 187.8 | 148.7 | 176.5 | 151.3 | 163.0 | 159.8 |
| B, 2 | 108.4 | 173.3 | 163.3 | 137.7 | 169.6 | 180.6 | 174.1 | 159.0 |
| B, 3 | 106.8 | 167.6 | **155.1** | 150.8 | 176.5 | 175.6 | 171.4 | 156.4 |
| B, 4 | 108.3 | 169.6 | 172.7 | 152.2 | 180.8 | 172.1 | 185.3 | 169.1 |

The least margin is B seed 3's `link_tx_clk`, 3.4%, on the link sender's
count (the link did not change, only its placement):

```
link_tx_clk link..protocol.sender.last_count.Q -> link..protocol.sender.count.DI | 8 logic cells | 1.84 ns logic, 4.61 ns routing
```

On the committed seed the least margin is B's core clock, 7.9% (101.2 MHz,
the register block's queue configuration write as in release 1.0). No worst
core path of the eight runs passes through a header builder.

## The shell did not move

`scripts/check_shell.py` compared each new seed-1 image with release 1.0's
image of the same variant (routed netlists and configurations of the
release run at 0e5e750): 170 I/O, edge clock and PLL tile sections and 141
shell cells alike, both PLLs on the same sites, every link and RGMII pin's
register in its IOLOGIC. `make release` compares A with B of one commit;
this comparison with release 1.0 was run by hand and is not part of it.
