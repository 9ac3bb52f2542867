# Seeds 1 and 2 of the merged stamp timing work

After the stamp timing work, the card-to-host fix and the CI fixes were
merged (5781f38), `make seeds SEEDS="1 2"` ran on a fresh clone of that
commit. The machine was shared with a CI run and a four-state run, at a
load of 6 to 50. Every run is Yosys 0.69 `synth_ecp5 -nowidelut` and
nextpnr-ecp5 0.11 `--placer static`, with no allow-fail option. Synthesis
took about 20 minutes a variant at that load.

## Results

| Clock | target | A seed 1 | A seed 2 |
|---|---|---|---|
| `core_clk` | 93.75 | 102.33 | 104.43 |
| `eth_tx_clk` | 125 | 138.18 | **114.44** |
| `link_rx_clk` | 150 | 188.50 | 182.95 |
| `link_tx_clk` | 150 | 183.15 | 176.83 |
| `rgmii_rxc[0]` | 125 | 143.76 | 134.63 |
| `rgmii_rxc[1]` | 125 | 140.88 | 149.03 |
| `rgmii_rxc[2]` | 125 | 147.67 | 165.18 |
| `rgmii_rxc[3]` | 125 | 152.44 | 147.62 |
| hold | bound | pass, 0.027 ns | pass, 0.166 ns |

A seed 1 meets every clock, the least margin 9.2% on `core_clk`. A seed 2
misses `eth_tx_clk`. Both A runs legalised and routed in about 35 minutes.
A uses 48,158 of 83,640 logic cells, 37,269 flip-flops and 131 EBRs.

B seeds 1 and 2 sat at `Strict legalising 57821 cells...` from 07:14 and
had not finished at 07:45, 31 minutes later, when this record was written. The static
placer's last iteration left the same overlap as in A (10.0% and 9.8% of
the logic), so the overlap handed to the legaliser is not the difference.
The cause was not found.

## Worst paths

`eth_tx_clk` on A seed 2 is the transmit MAC's byte count into its state,
eight logic cells with 7.26 ns of routing out of 8.74 ns:

```
clk-to-q  0.40  0.40 Source g_port[2].transmit.mac.count_TRELLIS_FF_Q_4.Q
...
   setup  0.00  8.74 Source g_port[2].transmit.mac.state_TRELLIS_FF_Q_3.DI
```

The same path is the worst on seed 1 (port 0, 7.24 ns, 5.76 ns of it
routing). The MAC's cells are spread, as the stamp timing record found for
the statistics logic that draws them towards the register block.

`core_clk` on both seeds runs from the transmit arbiter's count through
stamp return into a port's stamp room flag, 14 to 15 logic cells (9.58 and
9.77 ns, about 7 ns of it routing).

## Not checked

`check_shell.py --record constraints/shell_release_1.0.txt` found both A
images alike with release 1.0's shell (2,919 entries each). The A-against-B
and region checks need a B image and were not run. The crossing check was not run, because its lists do
not yet hold the 1.2 crossings. No B run finished, and seeds 3 and 4 were
not run. The placement of A seed 1 is `2026-12-23-seeds-5781f38-A1.png`.
