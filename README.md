# antwren-tso

A four-port gigabit TCP segmentation-offload NIC for the LFE5U-85F-8 in
CABGA381. The host sends large TCP sends over an LVDS link (eight pairs each
way at 600 Mb/s), and the card cuts them into segments and sends them on four
RGMII ports. Frames received on the ports go back to the host over the same
link with their checksum status and a receive queue chosen by a Toeplitz
hash. Variant A segments plain TCP over IPv4. Variant B also segments TCP
carried in a UDP tunnel. Both come from one SystemVerilog source and differ
only in the header builders, selected by the top-level parameter
`VARIANT_B`.

## Documents

| Document | Contents |
|---|---|
| [Specification](doc/specification.rst) | the design as built, limits, segment and receive rules, budgets, resets |
| [Interface](doc/interface.rst) | link, packets, credits, register map, RGMII and MDIO |
| [Design review](doc/design_review.rst) | faults found in the plan and by the models, their fixes and tests |
| [Protocol models](doc/models.rst) | Murphi models of the link and the reference-count pipeline |
| [Pin plan](doc/pins.rst), [Clock and reset plan](doc/clocks.rst), [Clock crossings](doc/crossings.rst) | shell: pins, banks, clocks, resets, crossings |
| [I/O timing](doc/io_timing.rst) | timing budgets of the link, RGMII and MDIO pins, and the hold check |
| [Floorplan](doc/floorplan.rst) | placement regions of the shell and the core's block RAMs, with both images' placement |
| [Hand-off](doc/handoff.rst) | for the board, PHY and host-driver designers: pins, clocks, timing requirements, bring-up and driver rules |
| [Host link](doc/link.rst), [Registers](doc/registers.rst), [Ingest](doc/ingest.rst), [Cell store](doc/cell_store.rst), [Scheduler](doc/scheduler.rst), [Header builder](doc/header_builder.rst), [Gather](doc/gather.rst), [Receive path](doc/receive.rst) | unit notes |
| [Reference model](doc/refmodel.rst), [Verification](doc/verification.rst) | the bit-exact model and the test plan |
| [runs/](runs/) | records of the runs that decided something |

## Building and testing

The test command is

    make ci

which runs lint (Verilator on the whole design, both variants, and a parse of
every document), the pin-plan check, the crossing check's own test designs,
the reference model's unit tests, every unit testbench, the short top-level
testbench for both variants, the short set of variant B again with random
initial values, synthesis of both variants, a nextpnr pack and the
planted-fault run. `.ci/run` installs what it needs and calls it.

| Target | What it runs |
|---|---|
| `make ci` | the CI set above, 8 minutes 35 seconds on 15 cores at be5a461 |
| `make model` | both Murphi models with Debian's rumur (outside CI) |
| `make pnr` | place and route of both variants on the committed seed, with per-unit resource figures |
| `make release` | every full-size check from a clean checkout |

`build/` holds every result and is never committed. A stage is redone when
the content of its inputs changes (`scripts/cached.py`).

The tools are those of this machine's image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11, Verilator 5.046, Icarus Verilog 13, and Debian's rumur.

## Status

Both variants are built at full size, transmit and receive, with MDIO and
the port statistics, and both meet every clock on the committed seed and on
another. The first release is not complete: the items in Known issues are
open. Each figure names the run that made it.

| Item | State | Source |
|---|---|---|
| Interface, specification, review table, pin plan, I/O timing budgets | written | documents above |
| Link and reference-count models | pass: 2,744,632 and 2,035,984 states | `make model`, `runs/2026-12-21-models.md` |
| Reference model | 89 cases and property tests pass | `make ci` at be5a461 |
| RTL, both variants | transmit and receive paths, MDIO and statistics at full size | `rtl/` |
| Unit testbenches | 9 of 9 pass | `make ci` at be5a461 |
| Top-level testbench, short set | 83 of 83 pass (42 in A, 41 in B) | `make ci` at be5a461 |
| Short set with random initial values (B) | 41 of 41 pass | `make ci` at be5a461 |
| Planted faults | 7 of 7 caught (six RTL, one constraint) | `make ci` at be5a461 |
| Synthesis and pack, both variants | pass | `make ci` at be5a461 |
| Top-level testbench, full set | 85 of 85 pass (42 in A, 43 in B) | `make tb-full` at 436f47f, fresh clone |
| Line coverage | 97.2% of RTL lines (16 lines excluded), bar 90% | `make coverage` at 436f47f, fresh clone |
| Rates | six runs meet line rate on every port with nothing dropped: transmit with full-size and one-segment sends (A), and receive at line rate on all four ports beside full-size transmit and beside one-segment sends with 60-byte frames (A and B) | `make rates` at 436f47f, fresh clone |
| `make release`, fresh clone | every check passes but three testbench failures fixed since, which pass on rerun | `runs/2026-12-21-release.md`, 40ccec6 and 436f47f |
| Netlist smoke test | 4 of 4 tests pass on each variant's synthesized netlist | `make release` at 40ccec6, fresh clone |
| Four-state run (Icarus, netlist, variant A) | no unknown output from reset release (46.5 us) to 80 us | same |
| Every clock met, seeds 1 to 4 | A on all four, B on seeds 1 and 2 | `runs/2026-12-21-full-device.md`, 247ebc9, and the same figures from `make release` at 40ccec6 |
| core_clk 93.75 MHz, seed 1 | 97.2 MHz (A), 102.2 MHz (B) | same |
| link_rx_clk and link_tx_clk 150 MHz, seed 1 | 151.1 and 172.5 MHz (A), 155.0 and 170.7 MHz (B) | same |
| eth_tx_clk 125 MHz, seed 1 | 140.0 MHz (A), 141.3 MHz (B) | same |
| Four RXC at 125 MHz, seed 1 | 154.0 MHz or better (A), 133.4 MHz or better (B) | same |
| Hold | bounded on all eight runs, worst margin 0.591 ns with assumed skew and hold time | same |
| Clock crossings | 170 per variant, all synchronized and within bounds | `make crossings`, same runs |
| Pins and I/O standards | every port on its planned pin, bank and standard, both PLLs on their sites | `make ci` at be5a461 |
| I/O timing budgets | 14 budgets, every margin positive (assumed figures marked) | `make release` (io-check) at 40ccec6, fresh clone |
| Bitstreams | pack for the six runs that met every clock | same runs |

Resources at 247ebc9, seed 1 (LUT4 sites and EBRs): A 44,266 and 114, B
46,719 and 118, against the requirements' estimates of 50,200 and 148 (A) and
55,000 and 152 (B). The per-unit table and how the design differs from each
estimate are in `runs/2026-12-21-full-device.md`.

## Known issues

- **Fairness of the host**: the rate runs meet line rate with a host that
  serves its open sends in turn. With the sends picked at random
  (`+host_interleave_random`, not in the rate set) the one-segment receive
  run falls to 0.990 to 0.998 of line rate on some ports, because 5.1% of
  link headroom refills a port's backlog slowly once a random pick has left
  it short. No card can send a frame whose payload has not arrived.
- **Link timing margin**: variant B misses link_rx_clk on seeds 3 and 4
  (144.4 and 148.6 MHz). Out of context the link reaches 167 to 199 MHz
  against the 200 MHz aimed at, and every worst link path is now a block RAM
  read. Using the block RAMs' output registers is the next step.
- **Register block**: 7,148 LUTs against 3,000, because every counter is in
  flip-flops, and it holds the worst core path of A (10.28 ns on seed 1, 9 ns
  of it routing along the left edge). Counters in LUT RAM would save about
  2,000 LUTs.
- **Received frames cut by a loss of lock**: a frame whose words are already
  in the core (steering unit, forwarder or arbiter) when the link drops is
  lost without being counted in RX_LINK_DROPS. The tests allow for it.
- **Gigabit only**: RXC below 125 MHz is taken for a loss of clock. At
  100 Mb/s the detector's toggle changes every 80 ns against its 85 ns
  limit, so a port could flicker between running and lost.
- **Hold** is bounded from nextpnr's report with an assumed 0.10 ns hold time
  and 0.30 ns skew between tiles, because nextpnr-ecp5 does not time hold.
- **Crossing check limits**: the MDIO pin's synchronizer is not found by the
  check, which traces paths from flip-flops. LUT RAM read delays are
  estimated from the read address, hold is not checked, and reconvergent
  synchronized bits are not detected.
- **Assumed primitive and board figures**: the DELAYF tap (about 25 ps),
  ALIGNWD slipping one bit per pulse and the GDDRX1 data-sheet setup and hold
  figures are assumed, and so are every host, board and PHY figure of the I/O
  budgets. Nothing is checked on hardware.
- **Credit overruns**: a send whose payload packet finds no free cell now
  closes with status 5, but a descriptor that finds no free cell is still
  dropped without a completion, and the close on a template cell (a send
  refused at its first payload packet) has not been reached in a test.
- **Testbench limits**: `idle_link_recovery` and `both_recovery` cannot tell
  the model's rules 12 and 7 from an idle link's own idle words (the link
  loopback unit test does); `rxc_stop` never cuts RXC while the forwarder
  holds part of a frame of that port; buffer-full drops are tested on one
  port only; the MDIO model sees a wire resolved by OR; the transmit-only
  rate runs are in variant A only.
- **Event FIFO bound**: that a receive port's event FIFO never fills rests on
  the rate argument in Receive path, Events, and a simulation assertion.
- **Gather state**: the gather's per-queue state is not reset. Nothing reads
  it before a send's first job writes it, and the runs with random initial
  values showed no difference.
- **tx_fifo** holds 1,023 words and 31 frames, because its flags are
  registered, and `cdc_pulse` needs its pulses at least three destination
  periods apart.
