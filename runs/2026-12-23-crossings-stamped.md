# Crossing check on the stamped tree

`check_crossings.py` on A seed 1 of 5781f38 (the images of the record Seeds
1 and 2 of the merged stamp timing work) failed with 401 findings, so the
receive mark's 1.5 ns bound had not been checked on any routed image. We
read every finding. None was an unsynchronized path or a bus that is not
held, and the RTL is unchanged.

## Cause and fix

378 findings came from the check itself. The transmit stamp FIFO of each
port keeps its 100-bit entries in three block RAMs in the 36-bit mode, a
`PDPW16KD` that nextpnr packs as a `DP16KD` of data width 36. In that mode
`DIA` and `DIB` are the write data on `CLKA` and `DOA` and `DOB` the read
data on `CLKB`, but the check gave every pin the clock of its letter:

```
FAIL g_port[0].transmit.stamps.memory.0.0.DIB0 (eth_tx_clk to core_clk): g_port[0].transmit.stamps.memory.0.0.DIB0 (DIB0) takes eth_tx_clk without a synchronizer
FAIL g_port[0].transmit.stamps.memory (eth_tx_clk to core_clk): listed with 100 bits, found 46
FAIL stamp (eth_tx_clk to core_clk): stamp (M) takes eth_tx_clk without a synchronizer
```

The check now reads the data pins of a width-36 block as one write port and
one read port. The new crossing case `stamps` (a 72-bit `async_fifo` in
36-bit blocks) fails with 111 findings under the old check and passes under
the new one.

The other 23 were the lists. The clock's two handshakes and each port's
stamp handshake had no reconvergence rows (18 meetings, the same kinds as
the statistics handshake's), the mark's Gray pair was listed as a plain
two-flop, so its meeting in `captured` failed (4), and
`clock.answer_crossing` was listed at 110 bits. The four low bits of the
fraction are constant zero, because the increment's fraction has 28 bits,
so synthesis keeps 106 (1). The rows are in `constraints/` and the
reasons in Clock crossing check, Time stamps.

`make release` ran the check on seed 1 alone. It now runs it on both
variants of every seed.

## Results

| Image | before | after | `mark_sync` ports 0 to 3 (ns) | largest handshake delay |
|---|---|---|---|---|
| 5781f38 A seed 1 | 401 failures | 233 crossings, 117 meetings, 0 failures | 0.92, 0.94, 0.97, 1.16 | 1.92 of 21.33 ns (`clock.answer_crossing`) |
| 5781f38 A seed 2 | not run | 233, 117, 0 failures | 0.92, 1.14, 0.92, 1.02 | 2.10 of 21.33 ns |
| floorplan trial B seed 1 | not run | 233, 117, **1 failure** | 1.14, **1.62**, 0.91, 1.11 | 1.92 of 21.33 ns |
| floorplan trial B seed 2 | not run | 233, 117, 0 failures | 0.91, 0.93, 0.94, 0.97 | 2.37 of 21.33 ns |

The floorplan trial is a routing of the same RTL with redrawn placement
regions that are not in this tree. Both its A runs stopped in legalisation
and left no image. Its B seed 1 fails on port 1's mark:

```
FAIL g_port[1].receive.stamping.mark_sync (rgmii_rxc[1] to eth_tx_clk): routed delay 1.62 ns over the bound of 1.50 ns
Info:   clk-to-q  0.40  0.40 Source g_port[1].receive.stamping.mark_gray_TRELLIS_FF_Q_1.Q
Info:    routing  1.22  1.62 Net g_port[1].receive.stamping.mark_gray[1] (61,2) -> (56,7)
```

The region hook had moved that first stage back into its box (X55/Y6 to
X56/Y7), and the box still lets it sit five columns and five rows from the
RXC-side register. The figure is nextpnr's arrival, which holds the 0.4 ns
clock-to-output, so the route alone is 1.22 ns. The receive stamp error
table of Specification counts the clock-to-output as its own term and
gives the route 1.5 ns. The list bounds the whole arrival at 1.5 ns,
0.4 ns tighter than that table, and we have left it so.

`scripts/release_check.sh crossings` with `SEEDS="1 2"` on the 5781f38
images ran the 27 crossing cases (all passed) and passed A on both seeds,
and exited 2 because no routed B image of 5781f38 exists.

## Not checked

No routed B image of the committed floorplan exists, so B was checked
routed only on the trial's images, and packed but not placed on 5781f38
(233 crossings and 117 meetings matching their rows, every bounded one
failing for want of delays). Seeds 3 and 4 were not run. The reconvergence
rules stay the designer's word, as before.
