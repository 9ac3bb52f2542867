# Control sets: eight-seed trial

RTL of 8f8c775 (the merged tree with the planted-fault changes, whose RTL
is that of e07e68a), synthesised with the control-set step of
`flow/synth.tcl` and `flow/control_sets.py` (threshold 8), placed and
routed with the committed floorplan by `flow/pnr.sh` on seeds 1 to 4 of
both variants, all eight side by side on a machine that also ran CI.
Run from a copy of the tree, not by `make release`.

## Why

A pre-place count on the merged netlists (the floorplan's own hook, and a
diagnostic hook run after it) gave the clock and set/reset pairs that
nextpnr must keep apart, one per logic tile:

| Region | Flip-flops | Pairs before | of them 8 or fewer | Pairs after |
|---|---|---|---|---|
| link region (link and register block) | 6,034 | 195 | 170 | 36 |
| top region (ports, by unit prefix) | 11,772 | 214 | 92 of the 162 outside the port and clock boxes | 114 |
| core logic | 18,720 | 266 | 199 | 93 |

The small pairs were synchronous clears: the register block's per-queue
`placed` flags (64 pairs of two), the counters' pending counts (about 70
pairs), and ports' aborts and clears. Synthesis turned 1,411 flip-flops
of 492 groups (A) and 1,423 of 504 (B) into plain flip-flops with the
reset as a gate: LUT4 32,855 to 33,480 in A and 34,782 to 35,490 in B.

## Result

| Run | core_clk | eth_tx_clk | link_rx_clk | link_tx_clk | rgmii_rxc (worst) | hold |
|---|---|---|---|---|---|---|
| A seed 1 | 100.79 | 143.99 | 176.49 | 168.83 | 159.36 | PASS |
| A seed 2 | 101.58 | 146.11 | 183.05 | 177.27 | 156.45 | PASS |
| A seed 3 | stalled in the strict legaliser, stopped after 2,400 s | | | | | |
| A seed 4 | 103.55 | 146.97 | 178.51 | 172.44 | 149.70 | PASS |
| B seed 1 | 97.13 | 156.99 | 173.67 | 191.17 | 161.16 | PASS |
| B seed 2 | 101.66 | 150.94 | 179.76 | 182.65 | 162.68 | PASS |
| B seed 3 | 97.90 | 156.52 | 170.91 | 186.99 | 143.53 | PASS |
| B seed 4 | 102.46 | 146.63 | 166.42 | 189.79 | 156.42 | PASS |

Targets (MHz): core_clk 93.75, eth_tx_clk and rgmii_rxc 125, link clocks
150. Seven of eight runs legalised in a few minutes and met every clock.
With the eth_tx_clk reset register held (committed since 7e67f52),
`eth_tx_clk` is 144.0 to 157.0 MHz where the merged tree's runs gave
111.2 to 126.5. Under a 5% margin: `core_clk` on B seeds 1 (3.6%) and 3
(4.4%).

Use (seed 1): A 48,971 of 83,640 logic cells, 37,582 flip-flops, 131 block
RAMs; B 52,083, 38,396 and 135.

Worst `core_clk` path on B seeds 1, 3 and 4 and A seed 2: the tx arbiter's
output count or grant, the stamp FIFO's output stage and the stamp return's
notice ready, then the gather's finish decision into its state and
completion enables, nine LUT levels (10.30 ns on B seed 1, 8.28 ns of it
routing). On A seed 1: the scheduler's ring count into ingest's record pop
enable (9.92 ns). The gather no longer uses the notice's ready (d6870dc).

## Checks on the images

- `scripts/check_crossings.py`: 233 crossings, 117 reconvergences, 0
  failures on each of the seven images; every receive mark 0.85 ns against
  1.5 ns.
- `scripts/check_shell.py --record constraints/shell_release_1.0.txt`:
  seven images alike with release 1.0's shell.
- `scripts/check_shell.py` (A against B, held cells in their regions) on
  seeds 1, 2 and 4: first failed with 66 flip-flops a variant outside
  `core_logic` (the tx arbiter's response copies and dispatch's two
  markers), which the floorplan holds in the link region because a held
  or link LUT RAM feeds them through DI and they share its slices. The
  check now follows that rule, and passes on those three seeds. The rule
  has no shell case of its own.

A picture of A seed 1's placement: `2026-12-23-control-sets-A1.png`
(colours as in Floorplan, Placement).

Not run on these images: netlist smoke, four-state, rates, the short sets.
