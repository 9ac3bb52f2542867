# Crossing, hold and shell checks on the release routing

The three checks were run again, as changed in this tree, on the saved
results of `make release` from a fresh clone of 40ccec6 (both variants,
seeds 1 to 4, with the Yosys netlists they were made from). The RTL,
constraints and flow of 40ccec6 are those of this tree apart from the
crossing and reconvergence lists. Nothing was placed or routed again.

    python3 scripts/check_crossings.py RUN/routed.json --report RUN/report.json --synth SYNTH.json
    python3 scripts/hold_check.py RUN/report.json RUN/routed.json
    python3 scripts/check_shell.py      # BUILD_DIR set to the release build folder, seed 1

## Crossings

The check now starts crossings at input pins as well as registers, so it
finds the MDIO pin's synchronizer, and its row is back in the list. It also
reports bits synchronized apart that meet again. Each variant has 79 such
meetings on every seed: 16 single Gray buses and 63 listed ones.

    core.mdio.pin_sync   async   core_clk   two-flop   1   5.66   9.03   pass
    variant A: 171 crossings, 79 reconvergences, 0 failures
    variant B: 171 crossings, 79 reconvergences, 0 failures

A LUT RAM read now carries the Trellis database's write-clock delay
(0.717 ns) on top of the read-side arrival, which makes it a bound. The
largest use of a bound went from 3.52 ns of 8.0 ns (the read-side estimate)
to 4.24 ns, both on `g_port[0].transmit.fifo.lengths` of B.

## Hold

The old check added the flip-flop's clock-to-output to the report's
earliest arrival, which already holds it, and assumed 0.10 ns of hold. The
new one takes the arrival as it stands and the hold time of each pin from
the Trellis database (0.232 ns for a slice DI or M). The skew between tiles
stays an assumed 0.30 ns, because neither nextpnr nor the database carries
the clock tree's delays.

| Run | Old worst margin (ns) | New worst margin (ns) |
|---|---|---|
| A, seeds 1 to 4 | 0.591, 0.591, 0.591, 0.591 | 0.108, 0.027, 0.027, 0.166 |
| B, seeds 1 to 4 | 0.591, 0.597, 0.693, 0.597 | 0.108, 0.027, 0.027, 0.108 |

    posedge $glbnet$core_clk   worst hold margin   0.027 ns PASS  (core.store.g_bank[3].u_bank.g_lane[5].mem.0.0.ADB3)

All eight runs pass, but the worst inputs are block RAM address pins 0.332 ns
from the clock edge, and a skew of 0.33 ns would fail four runs.

## Shell

The two images have the same I/O, edge clock and PLL settings (170 tile
sections and 141 cells compared), the PLLs sit at `X2/Y94/EHXPLL_LL` and
`X1/Y4/EHXPLL_UL` in both, and all 61 link and RGMII pins have their register
in IOLOGIC. The check fails on the input delays:

    FAIL A: rgmii_rxd[0] delay is 0 taps, but g_port[0].receive.pins.g_data[0].data_delay asks for 39 (SCLK_CENTERED)
    shell: FAIL

The same holds for all 20 RGMII receive inputs of each image. `read_slang`
gives each DELAYG an explicit `DEL_VALUE` of 0, and nextpnr lets it override
the `SCLK_CENTERED` figure, so the delay that the RGMII receive hold budget
counts on is not in the bitstream. `DEL_VALUE("DELAY0")` keeps 39 taps on the
shell test design. The fix belongs in `rgmii_rx` and was not made here.

Not checked: hold at IOLOGIC inputs, the clock tree's real skew, and
meetings of synchronized bits after a further register.
