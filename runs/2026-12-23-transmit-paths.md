# Transmit MAC count and stamp room paths

On both A seeds of 5781f38 (`runs/2026-12-23-seeds-5781f38.md`) the worst
`eth_tx_clk` path ran from the transmit MAC's byte count into its state
(A seed 2 at 114.44 MHz, 8.74 ns with 7.26 ns of routing), and the worst
`core_clk` path from the transmit arbiter's output count through the port's
`stamp_return` into its room flag (14 to 15 logic cells, 9.58 and 9.77 ns).
The MAC's statistic valid was cleared by its handshake's ready, which drew
MAC logic towards the counters (stamp timing record, B seed 2 of aedebd8).

## Changes

| Commit | Change |
|---|---|
| 39499c4 | `mac_tx` keeps `count_end`, the compare of the count with its state's last value, decided a cycle ahead from `before_last` and `short_frame`, which are taken from `last` during the preamble |
| c4ec416 | `stamp_return` registers the pop before it reaches the epoch counts and decides room from a registered total and the cycle's commit |
| 56ed2d1 | the MAC gives a one-cycle statistic strobe, and `eth_tx_port` holds it and the byte count in a register stage ahead of the handshake |

The MAC change was proved equal to the MAC of 15ab34a by k-induction
(SymbiYosys, yices, depth 4). The miter ran both MACs from one reset on
the same inputs and asserted that every output and every shared register
matched, with the new flags' meaning as a further assertion. Two planted
faults in the new MAC (the gap end one byte early, the payload end compared
with `last` instead of `before_last`) made the proof fail. The miter was a
scratch script and is not committed. The statistic stage changes only when
the count reaches the core (one cycle later), not the line.

Synthesis of A: 32,783 LUT4, 4,136 CCU2C and 37,409 flip-flops, against
32,737, 4,096 and 37,269 for 15ab34a.

## Tests

| Check | Tree | Result |
|---|---|---|
| `make -C tb/unit/eth test` (async FIFO, CDC, `tb_eth_tx`) | 56ed2d1 | 13 of 13 pass |
| `make -C tb/unit/gather test lint` | c4ec416 | A and B pass, lint clean |
| `scripts/lint.sh A` and `B` | 56ed2d1 | clean |
| `scripts/run_tb.sh --variant A --set short --jobs 3` | 56ed2d1 | 65 of 65 pass |
| `scripts/run_tb.sh --variant B --set short --jobs 3` | 56ed2d1 | 65 of 65 pass |

## Place and route

No run of this work finished, so there is no after figure. `flow/pnr.sh A 1`
and `A 2` on the netlist of 56ed2d1, with the committed floorplan, sat at
`Strict legalising 55200 cells...` from 09:42 and were stopped after two
hours. The floorplan printed 1,598 of 2,829 top-region tiles needed on 214
clock and set/reset pairs, the same pair count as before. Seeds 1 and 2 of
15ab34a (same RTL as 5781f38) with the floorplan then being changed on
another branch (to keep the core out of the hardware clock's box) also sat
in the strict legaliser, for 26 minutes, and were stopped. The cause was not
found. The machine ran at a load of 15 to 70.

| Clock | target | 5781f38 A1 | 5781f38 A2 | 56ed2d1 A1 | 56ed2d1 A2 |
|---|---|---|---|---|---|
| `core_clk` | 93.75 | 102.33 | 104.43 | not legalised | not legalised |
| `eth_tx_clk` | 125 | 138.18 | 114.44 | not legalised | not legalised |

## Not done

- No routed figure of the changed design, so it is not known whether the
  two paths are gone or what the next worst paths are. Seeds 3 and 4 and
  variant B were not run.
- The eth unit's `make mutants` and the CI mutant run were not run. The
  anchors of the mutant table and of `tb/unit/eth/run_mutants.py` that lie
  in the changed files are still present as text.
- `make -C tb/unit/eth lint` fails on main as well, on warnings from the
  package (`UNUSEDPARAM`, `SYMRSVDWORD`), none in the changed files.
