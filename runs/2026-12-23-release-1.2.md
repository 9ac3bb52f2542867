# Release run of fb9d997

`make release` on a fresh clone of fb9d997 (RTL and flow of d6870dc) with
an empty build folder and an empty HOME, started 18:26 UTC, beside a
place-and-route trial for its first half hour. The figures below are
copied from its log (`release.log` in the clone) and the build folder.
The run passed end to end.

## Simulation lane

| Step | Result |
|---|---|
| Lint, documents | clean, 21 documents |
| Reference model | 171 cases and property tests pass |
| Full set, stamps off | 67 of 67 in each variant |
| Full set, stamps on | 57 of 57 in each variant |
| Line coverage | 97.0% (4,720 of 4,865 lines, 16 excluded), bar 90%; 134 runs passed |
| Rates, stamps off | 18 of 18 at line rate, nothing dropped |
| Rates, stamps on | 16 of 16 at line rate, nothing dropped, `rate_stamp_peak` included |

## Place and route

Yosys 0.69 `synth_ecp5 -nowidelut` with the control-set step (Floorplan,
Control sets), nextpnr-ecp5 0.11 `--placer static`, the committed
floorplan. Maximum frequency in MHz as nextpnr reported it after routing;
targets core_clk 93.75, eth_tx_clk and RXC 125, link clocks 150.

| Run | core_clk | eth_tx_clk | link_rx_clk | link_tx_clk | rgmii_rxc 0 / 1 / 2 / 3 | hold |
|---|---|---|---|---|---|---|
| A seed 1 | 104.07 | 156.72 | 181.59 | 169.95 | 167.79 / 158.15 / 157.08 / 174.25 | PASS |
| A seed 2 | 99.98 | 168.63 | 188.18 | 180.34 | 167.39 / 169.43 / 166.67 / 169.26 | PASS |
| A seed 3 | 101.37 | 155.69 | 200.36 | 185.05 | 180.18 / 166.86 / 176.55 / 171.03 | PASS |
| A seed 4 | 107.50 | 153.49 | 189.93 | 190.29 | 185.12 / 174.00 / 159.97 / 186.39 | PASS |
| B seed 1 | 106.86 | 155.26 | 193.01 | 191.13 | 179.12 / 165.18 / 161.97 / 174.00 | PASS |
| B seed 2 | 106.37 | 153.73 | 175.41 | 176.06 | 169.06 / 169.38 / 162.05 / 168.07 | PASS |
| B seed 3 | 106.64 | 145.58 | 186.22 | 177.56 | 167.17 / 150.67 / 181.69 / 152.79 | PASS |
| B seed 4 | 109.81 | 155.88 | 194.44 | 166.00 | 175.19 / 157.16 / 178.22 / 179.05 | PASS |

Every run legalised and met every clock, with at least 6.6% margin
(`core_clk` on A seed 2). Hold: the worst margin of any clock was
0.027 ns (`core_clk` into a receive buffer RAM's address, B seed 3), with
the skew assumed as in I/O timing.

Worst path of each clock over the eight runs:

| Clock | Run | MHz | Path |
|---|---|---|---|
| core_clk | A seed 2 | 99.98 | forwarder's output read pointer into the tx arbiter's pick, 10.00 ns |
| eth_tx_clk | B seed 3 | 145.58 | port 3 transmit FIFO's reset bridge into the MAC's count enable, 6.87 ns |
| link_rx_clk | B seed 2 | 175.41 | framer's idle flag into its header-open register, 5.70 ns |
| link_tx_clk | B seed 4 | 166.00 | replay's data-ready into the sender's state enable, 6.02 ns |
| rgmii_rxc[1] | B seed 3 | 150.67 | receive buffer's read pointer into its binary copy, 6.64 ns |

Use on seed 1: A 49,050 of 83,640 logic cells, 37,582 flip-flops, 131 of
208 block RAMs; B 52,011, 38,396 and 135. By unit (`make units`, LUT4 of
synthesis against the requirements' estimates): A 46,562 against 50,200
and 131 EBRs against 148, B 49,484 against 55,000 and 135 against 152. The
unit table has no row of its own for the clock and stamps: they lie in the
ports, the gathers and the glue. The variants grew by about 3,500 LUTs and
16 EBRs each from ccdb502 to e213606, nearly all of it the clock and
stamps, against the plan's 1,500 LUTs; the clock alone is 896 LUT4 out of
context (Specification, Time stamps).

A picture of A seed 1: `2026-12-23-release-1.2-A1.png` (colours as in
Floorplan, Placement).

## Checks on the images

| Step | Result |
|---|---|
| Crossings, every seed, both variants | 233 crossings and 117 reconvergences, 0 failures, on all eight images |
| Shell, A against B and every held cell in its region | PASS on seeds 1 to 4 |
| Shell against release 1.0's record | eight images alike (`shell record: PASS`) |
| Constraints and I/O budgets | 70 ports, 0 errors; 14 budgets, 0 errors; 18 of 18 bad budgets caught |
| Bitstreams | packed for every seed; digests of seed 1 A e8f13567..., B e6f1d8d6... |
| Netlist smoke test | 4 of 4 in each variant |
| Four-state run | pass in A and B: no unknown output from reset release (46.498 us) to 80 us |
| Units out of context (`make ooc`) | pass: host link `link_rx_clk` 197.4 / 203.1 / 190.4 / 197.0 MHz and `link_tx_clk` 230.8 / 229.5 / 197.4 / 215.2 on seeds 1 to 4 (3,655 LUTs, against 150); hardware clock `eth_tx_clk` 182.6 / 192.0 / 188.4 / 184.7 (896 LUT4, 971 flip-flops, against 167) |

`make release` exited 0 after 11,681 s. Release 1.2 is cut at fb9d997.

Not checked by this run: `make model` (the Murphi models, not part of the
release target); the link alone reaching 200 MHz on every seed, which it
does not (190.4 MHz on `link_rx_clk`, seed 3); timing of the full device
with figures other than nextpnr's own; any board.
