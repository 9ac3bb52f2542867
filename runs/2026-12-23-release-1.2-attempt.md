# First release run with time stamps

`make release` ran on a fresh clone of e213606 with an empty build folder,
the first commit that held the hardware clock, both kinds of time stamp and
plain frame sends. It did not pass, and 1.2 was not cut. The machine was
stopped about 95 minutes into the run, while three of the eight place and
route runs were still routing, so the routed checks, netlist smoke,
four-state and out-of-context steps never reported. Their results are
unknown, not passed. The build folder went with the machine, so there is no
placement picture of this run. The stamp timing record holds pictures and
paths of the same tree on seed 1.

## Simulation lane

| Step | Result |
|---|---|
| Reference model | 171 cases and property tests pass |
| Full set, stamps off | 64 of 66 in each variant; `rxc_stop_first_bytes` and `stamp_mark_delay` fail |
| Full set, stamps on | 54 of 57 in each variant; `ack_during_replay`, `rx_steering` and `rxc_stop_first_bytes` fail |
| Line coverage | 96.9% (4,603 of 4,749 lines), bar 90% |
| Rates, stamps off | 18 of 18 at line rate, nothing dropped |
| Rates, stamps on | 11 of 16; see below |

With stamps on, `rate_receive_small` (A and B), `rate_udp_receive_small`
(A and B) and `rate_tunnel_receive_small` (B) stop with `frame N is
missing`. `rate_stamp_peak`, which stamps every send at line rate, passes
in both variants. The cause of the receive misses was not found in this
run.

The two full-set misses with stamps off and the three with stamps on were
fixed after this run (6629cf6, 232e6b8, 1687d26). The fixes were checked by
the named tests alone, not by a second release run.

## Place and route

Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--placer static`.
Figures are the maximum frequency in MHz that nextpnr reported for each
clock.

| Run | core_clk (93.75) | eth_tx_clk (125) | Other clocks |
|---|---|---|---|
| A seed 1 | 83.68 | 117.94 | link 170.9 and 186.4, RXC 126.9 to 180.9 |
| A seed 2 | 85.32 | 117.11 | met |
| A seed 3 | not finished | | |
| A seed 4 | 87.15 | 114.73 | `rgmii_rxc[2]` 120.31, failed |
| B seed 1 | 81.02 | 118.34 | met |
| B seed 2 | not finished | | |
| B seed 3 | 86.63 | 117.36 | met |
| B seed 4 | not finished | | |

The link clocks ran from 169.9 to 198.1 MHz on the five finished runs, and
the hold bound passed on each. On A seed 1 the worst `core_clk` path ran
from the new stamp FIFO's block RAM into the gather, and the worst
`eth_tx_clk` path was the receive stamp's correction. The other seeds'
paths were not read before the machine stopped. Both are analysed and
changed in the stamp timing record, whose later runs still miss both clocks.

Resources of seed 1 (LUT4 sites and EBRs) were about 46,200 and 131 (A) and
49,200 and 135 (B), against 42,699 and 115 and 45,614 and 119 at ccdb502.
The plan allowed 1,500 LUTs and no block RAM for the clock and stamps. The
stamp FIFOs take three EBRs a port, and the 80-bit receive buffer words one
more a port.
