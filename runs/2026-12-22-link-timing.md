# Link timing on the full device

Variant B missed `link_rx_clk` on seeds 3 and 4 in the full-device run of
247ebc9 (144.4 and 148.6 MHz against 150 MHz). This record covers the fix.
Every run below is Yosys 0.69 `synth_ecp5 -nowidelut` and nextpnr-ecp5 0.11
`--placer static` through `make synth-B` and `make pnr-B SEED=n`, four seeds
side by side, on a worktree of 817639b with the link changes uncommitted,
with no allow-fail or allow-unconstrained option. Variant A was not placed
and routed.

## Cause

On seed 3 the worst path ran from lane 3's IOLOGIC at row 20 into the
alignment logic, which the placer had put with the rest of the link around
rows 50 to 65:

```
Info:   clk-to-q  0.50  0.50 Source link_rx_data_p[3]$tr_io$IOL.RXDATA3
Info:    routing  2.44  2.94 Net link.sample[15] (0,20) -> (2,57)
Info:      setup  0.00  6.92 Source link.logic_part.align.marker_any_TRELLIS_FF_Q.DI
Info: 1.40 ns logic, 5.52 ns routing
```

The IDDRX2F output fed the slip multiplexer, the marker compare, the
history RAM and the error compare directly, so the route across the die
and four LUT levels had to fit in one 6.67 ns period. Seed 4's worst path
(6.73 ns) was the training tracker's run count, nine LUT levels. A fresh
export of 817639b gives exactly the figures of the 247ebc9 run on seed 3,
so nothing else had moved in between.

## Fix, in three attempts

1. Each lane is registered twice in `link_rx_align` before any logic, and
   the floorplan fixes the first register in the logic tile beside its
   IOLOGIC. Every link block RAM became a DP16KD with its output register
   (`link_ram`), in place of the fabric register behind it. The eye
   search's history comparison, the word alignment's all-lanes test and the
   sender's control payload load were taken off their deep paths.
2. The arrival window's test of `arrived != '0` became a `counting` flag,
   after the first attempt's worst receive path on seeds 3 and 4
   (`arrived` into the wait load, 6.1 to 6.4 ns), and the control period
   restarted from `control_start`. All four seeds met every clock, but with
   the period change the loopback test no longer caught the planted
   `recovery_idle` fault of `tb/unit/link/mutants.sh`, so the period change
   was withdrawn. Without it seed 3 missed `link_rx_clk` again, on the
   training tracker (7.03 ns, nine LUT levels).
3. The training tracker checks a word against a one-hot `want` register of
   the class the next word must have, in place of a multiplexer on the
   position count, and `run_full` is registered. This is the tree as handed
   over.

The first floorplan of attempt 1 put each lane's registers in a 2 by 3-tile
region. nextpnr's strict legaliser then ran for over 30 minutes on both
seeds (`Strict legalising 49455 cells...` was the last line) and both runs
were stopped. With the 32 cells fixed to sites of their own the same
netlist placed in 5.5 minutes.

## Achieved frequency after routing (MHz)

| Tree, seed | core_clk (93.75) | link_rx_clk (150) | link_tx_clk (150) | eth_tx_clk (125) | rgmii_rxc 0 / 1 / 2 / 3 (125) | Every clock |
|---|---|---|---|---|---|---|
| 247ebc9, 3 | 103.9 | 144.4 | 177.7 | 146.9 | 156.9 / 147.7 / 162.2 / 163.1 | not met |
| 247ebc9, 4 | 107.2 | 148.6 | 170.1 | 147.0 | 157.4 / 165.9 / 149.5 / 155.3 | not met |
| attempt 1, 3 | 90.0 | 157.2 | 189.7 | 136.2 | 155.3 / 147.1 / 156.3 / 144.3 | not met |
| attempt 1, 4 | 97.2 | 164.4 | 181.3 | 138.5 | 171.9 / 151.8 / 157.9 / 133.8 | met |
| attempt 2, 1 | 95.9 | 173.9 | 184.3 | 129.6 | 156.9 / 149.5 / 163.4 / 146.5 | met |
| attempt 2, 2 | 102.9 | 175.8 | 185.7 | 133.7 | 153.6 / 144.5 / 152.1 / 157.1 | met |
| attempt 2, 3 | 103.6 | 171.7 | 167.6 | 138.1 | 153.1 / 152.6 / 149.9 / 160.8 | met |
| attempt 2, 4 | 101.2 | 173.2 | 180.8 | 142.6 | 160.8 / 145.7 / 147.8 / 160.9 | met |
| attempt 2 withdrawn, 1 | 105.6 | 162.2 | 186.7 | 128.2 | 156.7 / 145.4 / 146.3 / 165.2 | met |
| attempt 2 withdrawn, 2 | 105.0 | 167.6 | 166.9 | 129.1 | 148.4 / 152.1 / 164.9 / 160.1 | met |
| attempt 2 withdrawn, 3 | 103.8 | 142.2 | 187.6 | 132.2 | 144.1 / 151.5 / 149.7 / 155.0 | not met |
| attempt 2 withdrawn, 4 | 99.4 | 169.3 | 177.6 | 135.2 | 122.6 / 137.0 / 147.1 / 142.8 | not met |
| attempt 3, 1 | 97.6 | 169.4 | 162.6 | 125.9 | 160.8 / 165.1 / 153.1 / 141.3 | met |
| attempt 3, 2 | 92.4 | 165.6 | 175.5 | 138.6 | 159.6 / 162.2 / 146.5 / 146.1 | not met |
| attempt 3, 3 | 98.8 | 176.7 | 186.0 | 135.4 | 142.4 / 153.5 / 161.1 / 151.4 | met |
| attempt 3, 4 | 96.9 | 171.4 | 158.7 | 140.3 | 142.3 / 151.2 / 160.5 / 146.0 | met |

The reference clock (25 MHz) reaches 315 MHz or more on every run. The hold
check passes on every run (worst margin 0.591 ns, with the assumed skew and
hold time of `scripts/hold_check.py`), and every run that met its clocks
packed its bitstream.

With the final tree both seeds of the fix, 3 and 4, meet every clock, and
the link clocks have 5% or more to spare on all four seeds. Seed 2 misses
`core_clk` in the register block, on a path with no link cell:

```
core.regs.s1_addr_TRELLIS_FF_Q_2.Q -> core.regs.s2_queue_config_TRELLIS_FF_Q.DI  10.82 ns (1.84 logic, 8.99 route, 8 LUTs)
```

The same family of register-block paths, eight LUT levels with 8 to 9 ns of
routing across rows 68 to 92 of the shell's left region, is the worst
`core_clk` path on five of the eight runs of attempts 2 and 3, and it
decided the miss of attempt 1 on seed 3 (11.11 ns). The miss of
`rgmii_rxc[0]` (seed 4 with the period change withdrawn) is in the MAC
receiver (`g_port[0].receive.abort` into the
buffer's `publish` reset, 6.76 ns of routing).

## Lane routes and worst link paths, final tree

From each run's `report.json`, the routes from an IOLOGIC to its lane's
first register take 0.86 to 1.47 ns, and those on to the second register,
which the placer keeps by the alignment logic, 1.49 to 3.42 ns.

| Seed | link_rx_clk worst path | link_tx_clk worst path |
|---|---|---|
| 1 | alignment `lane_word_seen` into the training tracker's run count, 5.90 ns | sender `count` into itself, 6.15 ns, 8 LUTs |
| 2 | framer word into `recovering`, 6.04 ns | sender `count`, 5.70 ns |
| 3 | alignment `error` into the `tap` enable, 5.66 ns | sender `last_count` into `count`, 5.38 ns |
| 4 | framer CRC into `recovering`, 5.83 ns | sender `count`, 6.30 ns |

## Not run or not checked

Variant A was not placed and routed on this tree. The crossing check
(`make crossings`) and the I/O timing check were not rerun. The 2 by 3-tile
region attempt was stopped, not finished, so whether it would ever have
legalised is not known. Why the period change let the `recovery_idle`
fault through was not worked out.
