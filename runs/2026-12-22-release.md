# make release at 03bbb34

`make release` ran on a fresh clone of 03bbb34 with an empty build folder,
started at 03:41 UTC, and took 43 minutes. The simulations and the implementation ran as two
plain makes side by side. The release did not pass: five of the eight
place-and-route runs miss a clock (`runs/2026-12-22-closure.md`), so the
committed seed gave no bitstream, and the I/O budget check could not read
one term from the link RTL. Release 1.0 is therefore not cut.

| Step | Result |
|---|---|
| lint, documents, reference model | pass (20 documents, 103 model cases) |
| full top-level set | 50 of 50 (A), 49 of 49 (B) |
| line coverage | 96.8% (4049 of 4183 lines, 16 excluded), bar 90% |
| rates | 12 of 12 at 1.000000 of line rate on every port, nothing dropped, both variants, tunnel runs included |
| place and route, seeds 1 to 4 | A meets on seeds 2 and 4, B on seed 3; the others miss port 0's RXC or B's link_tx_clk |
| hold | pass on all eight, worst 0.108 ns |
| crossings | 175 crossings and 83 meetings per variant, no failure |
| shell | pass, A and B alike, every link and RGMII pin's register in its IOLOGIC |
| I/O budgets | **fail**: `cannot read the one-bit fabric slip from rtl/link/link_rx_align.sv` |
| bitstreams of seed 1 | **none**, both seed-1 runs missed a clock |
| netlist smoke | 4 of 4 on each variant |
| four-state (A and B) | pass, no unknown output from reset release (46.5 us) to 80 us in either |

The I/O budget check looked for the fabric slip in the form the link had
before its lanes were registered twice. The pattern now accepts the
registered sample (48ed735), and the check gives 14 budgets with no error on
that tree; it also runs in CI now.

Bitstreams were packed for the three runs that met every clock:

```
60107b411d73df79e24d2332cafe693bdc7db0f37b20cd6fb3bb88d003999047  pnr-A-seed2/antwren_A.bit
39f02c46432fd80cbd6ab0207d33f6a946c0af7d6a95a71d77a8bfd9144f7b9c  pnr-A-seed4/antwren_A.bit
a4550f1c9ba6db93aecd6ec801a99a049540a7848ec79fca38e467d810b8268f  pnr-B-seed3/antwren_B.bit
```

## Reproduced from a second clone

A second fresh clone of 03bbb34 ran `make synth-B` and `flow/pnr.sh B 1`
on its own. Its routed netlist and its textual configuration are
byte-identical to the release run's (configuration SHA-256
07e38658ab0cd7818f0286ed123023f9975728dd3ba9a3fb26997bea092c60ed). That run
misses a clock, so `pnr.sh` packs no bitstream, and we packed both
configurations by hand with `ecppack --compress`: both give
e951af710198b195fd21b3b0f2c1fc7e547d95f92d405e53d891122333250687.

## Found after the release run

The CI run of 03bbb34 from a fresh clone with an empty HOME failed one test:
`port_speed` in the short set with random initial values (init seed
709637411) timed port 2's release at 14.46 us against Interface's 10.7 to
13.7 us. The test timed it from its own call, and the PHY model at 2.5 MHz
changes speed up to two RXC periods (0.8 us) later, so the bound now allows
that (0bfaeea) and the same seed passes.
