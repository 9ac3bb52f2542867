# Link and ingest mends, and the release run of 5320646

Four defects were mended at 5320646 (Design review, rows B42 to B45): the
receive flags left set by a stopped forwarded clock, a host retrain at
another bit phase never seen, invalid sends over 65,536 bytes counted as
dropped, and link counters counting power-up state. Each has a top-level
test that fails at ffbbf6c and passes at 5320646. Then `make release` ran
on a fresh clone of 5320646.

## The tests before and after

Short set unless named. At ffbbf6c the short sets of A and B gave 132
passed and 8 failed, the eight being the first four rows below in each
variant.

| Test | ffbbf6c | 5320646 |
|---|---|---|
| `link_clock_stop_retrain` | fails in A and B: aligned at 249.3 us and link-up at 254.1 us with the host's clock stopped until 266.4 us, then no answer to a read within 1 ms | passes in A and B, short and full (5, 20 and 40 us stops) |
| `link_clock_idle_power_up` | fails in A and B: after a core reset with the host's clock stopped, aligned at 341.4 us and link-up at 345.3 us, clock back at 389.1 us | passes in A and B, short and full |
| `link_retrain_bit_phase` | fails in A and B: no link-up within 1 ms of the host's reboot with every lane one bit later | passes in A and B, short (one bit) and full (one, two and three bits) |
| `invalid_send_over_64k` | fails in A and B: DROPPED_PACKETS rises by 256 for 65,537 bytes and again for 131,071 | passes in A and B, short and full |
| `link_counters_power_up`, `power_up` set (init seeds 1 to 8) | fails on seeds 2, 3, 4, 5, 7 and 8 (LINK_CRC_ERRORS or LINK_REPLAYS reads 1); the power-up part of `link_clock_idle_power_up` fails on seeds 1, 3, 5 and 6 | 32 of 32 pass |

## The first form stalled the legaliser

The first form of the mends put a three-flip-flop reset chain on
`link_tx_clk`, with its own asynchronous set, and a 15-bit silence counter
with a reset net of its own, into the link region. On that netlist A
seed 1 sat in nextpnr's strict legaliser for 22 minutes with no output and
was stopped by hand (B seed 1 legalised and met every clock, `core_clk`
107.03 MHz). In the second form the receive reset crosses through a
two-flop synchronizer of `link_reset`'s own copy, and the silence watch
counts eight ticks of 2,048 words, with the tick on the section's existing
reset and the 4-bit tick count below the control-set step's threshold, so
no clock and set/reset pair is added. Its A seeds 3 and 4 and B seeds 1
and 3 legalised in about three minutes (A3 and B1 were then stopped to free
cores), and A4 and B3 met every clock, with the same figures as in the
release run below.

The crossing check of those two images failed on the `flags_to_tx`
reconvergence row, listed but not found: the masked flags now meet only
after a register. The row was removed at 6fd00f9, after the release run
had started (below).

## Release run of 5320646

`make release` on a fresh clone of 5320646, started 16:20 UTC, beside a CI
run and other simulations for its first hour. Figures are copied from its
log (`/var/cache/release3.log`, not committed) and its build folder.

| Step | Result |
|---|---|
| Lint, documents | clean, 21 documents |
| Reference model | 171 cases and property tests pass |
| Full set, stamps off | 72 of 72 in each variant |
| Full set, stamps on | 62 of 62 in each variant |
| Power-up set | 32 of 32 (two tests, eight init seeds, A and B) |
| Line coverage | 97.1% (4,742 of 4,883 lines, 16 excluded), bar 90%; 144 runs passed |
| Rates, stamps off and on | 18 of 18 and 16 of 16 at line rate, nothing dropped |

Maximum frequency in MHz after routing, targets `core_clk` 93.75,
`eth_tx_clk` and RXC 125, link clocks 150:

| Run | core_clk | eth_tx_clk | link_rx_clk | link_tx_clk | rgmii_rxc 0 / 1 / 2 / 3 | hold |
|---|---|---|---|---|---|---|
| A seed 1 | 105.25 | 157.60 | 185.77 | 164.74 | 158.76 / 162.87 / 169.81 / 178.70 | PASS |
| A seed 2 | 111.74 | 147.04 | 174.70 | 171.09 | 180.73 / 162.50 / 170.27 / 170.39 | PASS |
| A seed 3 | 107.69 | 159.69 | 188.22 | 190.08 | 173.10 / 163.24 / 170.01 / 176.34 | PASS |
| A seed 4 | 108.84 | 148.57 | 181.82 | 192.23 | 181.06 / 172.74 / 159.29 / 154.06 | PASS |
| B seed 1 | 99.67 | 163.37 | 180.86 | 193.50 | 185.01 / 171.79 / 161.76 / 164.39 | PASS |
| B seed 2 | 104.54 | 153.07 | 200.20 | 186.81 | 178.19 / 150.97 / 179.21 / 166.64 | PASS |
| B seed 3 | 105.98 | 155.18 | 186.29 | 188.86 | 179.08 / 153.21 / 166.56 / 154.08 | PASS |
| B seed 4 | 99.92 | 155.06 | 181.65 | 172.86 | 171.53 / 157.83 / 175.47 / 173.04 | PASS |

Every run legalised and met every clock, with at least 6.3% margin
(`core_clk` on B seed 1), so every clock keeps the 5% aimed at. The worst hold margin was 0.027 ns on six runs, with the
skew assumed as in I/O timing. Worst path of each clock over the eight:

| Clock | Run | MHz | Path |
|---|---|---|---|
| core_clk | B seed 1 | 99.67 | register block's keep flag into a queue's placed count, 11 cells, 10.03 ns |
| eth_tx_clk | A seed 2 | 147.04 | hardware clock's nanoseconds into its zone flag, 15 cells, 6.80 ns |
| link_rx_clk | A seed 2 | 174.70 | aligner's reset into `limit_to_core`'s hold register reset, 6 cells, 5.72 ns |
| link_tx_clk | A seed 1 | 164.74 | sender's control-due flag into the replay's frame count enable, 7 cells, 6.07 ns |
| rgmii_rxc[1] | B seed 2 | 150.97 | receive buffer's read pointer into its binary copy, 11 cells, 6.63 ns |

By unit (`make units`, LUT4 of synthesis): A 46,632 against 50,200 and
131 EBRs against 148, B 49,550 against 55,000 and 135 against 152, 70 LUT4
more than at fb9d997 in A and 66 in B. A picture of A seed 1:
`2026-12-24-link-fixes-A1.png` (colours as in Floorplan, Placement).

| Step | Result |
|---|---|
| Crossings, both variants, seeds 1 to 4 | **failed** on every image: `FAIL reconvergence link.logic_part.protocol.flags_to_tx (link_rx_clk to link_tx_clk): listed but not found`, no other failure |
| Crossings again with the list of 6fd00f9, same images | 234 crossings and 116 reconvergences, 0 failures, on all eight; every mark 0.85 ns against 1.5 |
| Shell, A against B and held cells in their regions | PASS on seeds 1 to 4 |
| Shell against release 1.0's record | eight images alike (`shell record: PASS`) |
| Constraints and I/O budgets | 70 ports, 0 errors; 14 budgets, 0 errors; 18 of 18 bad budgets caught |
| Bitstreams | packed for every seed; seed 1 A `174eb147...c552`, B `34f201ce...96ef` |
| Netlist smoke test | 4 of 4 in each variant |
| Four-state run | pass in A and B: no unknown output from reset release (46.498 us) to 80 us |
| Host link out of context | `link_rx_clk` 213.0 / 203.4 / 193.9 / 193.8 MHz and `link_tx_clk` 206.5 / 220.8 / 204.7 / 220.8 on seeds 1 to 4 (3,676 LUTs, against 150) |
| Hardware clock out of context | `eth_tx_clk` 182.6 / 192.0 / 188.4 / 184.7 MHz (896 LUT4, 971 flip-flops, against 167) |

`make release` exited 2 after 152 min 39 s, on the crossing step alone.
Nothing else failed.

Not checked by this run: a release run from a clean checkout of 6fd00f9;
`make model`; the link alone reaching 200 MHz on every seed, which
`link_rx_clk` does not on seeds 3 and 4; the self-test set; any board.
