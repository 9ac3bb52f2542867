# antwren-tso

A four-port gigabit TCP segmentation-offload NIC for the LFE5U-85F-8 in
CABGA381. The host sends large TCP sends over an LVDS link (eight pairs each
way at 600 Mb/s), and the card cuts them into segments and sends them on four
RGMII ports. Frames received on the ports go back to the host over the same
link with their checksum status and a receive queue chosen by a Toeplitz
hash. Variant A segments plain TCP over IPv4. Variant B also segments TCP
carried in a UDP tunnel. Both come from one SystemVerilog source and differ
only in the header builders, selected by the top-level parameter
`VARIANT_B`. Since release 1.0 both variants also segment UDP sends, tunneled
or not in B (VERSION 0x00010001).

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
| [Release notes](doc/release_notes.rst) | what release 1.0 and version 1.1 contain, their figures and known issues |
| [runs/](runs/) | records of the runs that decided something |

## Building and testing

The test command is

    make ci

which runs lint (Verilator on the whole design, both variants, and a parse of
every document), the pin-plan check, the I/O timing budgets, the crossing
and shell checks' own test designs,
the reference model's unit tests, every unit testbench, the short top-level
testbench for both variants, the short set of variant B again with random
initial values, synthesis of both variants, a nextpnr pack and the
planted-fault run. After the reference model every stage runs side by side
(Verification, CI). `.ci/run` installs what it needs and calls it.

| Target | What it runs |
|---|---|
| `make ci` | the CI set above, 18 minutes 39 seconds on 15 cores shared with other jobs (load 11 to 71) at 0de5ef2, fresh clone, empty HOME (`runs/2026-12-22-ci-time.md`) |
| `make model` | both Murphi models with Debian's rumur (outside CI) |
| `make pnr` | place and route of both variants on the committed seed, with per-unit resource figures |
| `make release` | every full-size check from a clean checkout: lint, the full set, coverage and the rate runs beside place and route of both variants on four seeds, hold, crossings, the shell comparison, I/O budgets, netlist smoke, four-state runs of both variants and the bitstreams' SHA-256 (39 to 46 minutes on 15 cores at 0e5e750, 59 minutes at ccdb502 beside a CI run) |

`build/` holds every result and is never committed. A stage is redone when
the content of its inputs changes (`scripts/cached.py`).

The tools are those of this machine's image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11, Verilator 5.046, Icarus Verilog 13, and Debian's rumur.

## Status

Release 1.0 was cut at commit 0e5e750, and its figures are in the
release notes and `runs/2026-12-22-release-1.0.md`. Since then both
variants segment UDP sends, and `make release` on a fresh clone of
**ccdb502** with an empty build folder passed end to end
(`runs/2026-12-22-udp-segmentation.md`). Every figure below comes from that
run unless the row names another.

| Item | State | Source |
|---|---|---|
| Interface, specification, review table, pin plan, floorplan, I/O budgets, hand-off, release notes | written | documents above |
| Link and reference-count models | pass: 2,744,632 and 2,035,984 states | `make model`, `runs/2026-12-21-models.md` |
| Reference model | 125 cases and property tests pass, UDP sends included | `make release` at ccdb502 |
| Top-level testbench, full set | 112 of 112 pass (56 in A, 56 in B) | same |
| Line coverage | 96.8% of RTL lines (4,143 of 4,279, 16 lines excluded), bar 90% | same |
| Rates | 16 runs at 1.000000 of line rate on every port, nothing dropped: the 12 runs of release 1.0 (transmit and receive beside transmit in A and B, B's tunnel runs) and 64 KB and one-segment UDP sends beside receive at line rate in A and B (tunneled UDP in B) | same |
| UDP segmentation | seven top-level tests (six in A), UDP phases of the builder unit test, two UDP rate runs a variant | same |
| Header builders against the requirement of a tenth | A 8,156 to 8,372 LUTs (2.6%), B 10,921 to 11,352 (3.9%), no new EBR | `make units`, `runs/2026-12-22-udp-segmentation.md` |
| Netlist smoke test | 4 of 4 on each variant's synthesized netlist | same |
| Four-state run (Icarus, netlists of A and B) | no unknown output from reset release (46.5 us) to 80 us, both variants | same |
| Every clock met, seeds 1 to 4 | **yes**, all eight runs | same |
| core_clk 93.75 MHz | 104.2 to 105.1 MHz (A), 106.8 to 108.4 MHz (B) | same |
| link_rx_clk and link_tx_clk 150 MHz | 164.0 to 191.5 and 155.1 to 182.4 MHz | same |
| eth_tx_clk 125 MHz | 137.7 to 154.7 MHz | same |
| Four RXC at 125 MHz | 155.7 to 196.3 MHz | same |
| Least margin | 3.4% (B seed 3, link_tx_clk 155.1 MHz); 9.3% on the committed seed 1 (B, link_rx_clk) | same |
| Hold | bounded on all eight runs, worst margin 0.027 ns with database hold times and an assumed 0.30 ns skew | same |
| Clock crossings | 175 per variant, and 83 reconvergent meetings, each listed with its rule | same |
| Shell alike in A and B | 170 I/O, edge clock and PLL tile sections and 141 cells compared, no difference; every link and RGMII data pin's register in its IOLOGIC | same |
| Shell unmoved since release 1.0 | each seed-1 image alike with release 1.0's image of its variant (the same check, run by hand) | `runs/2026-12-22-udp-segmentation.md` |
| I/O timing budgets | 14 budgets, every margin positive | same |
| Bitstreams, seed 1 | A 2ba515aa...1432, B f10600b3...50b6 (SHA-256 in full in the run record) | same |
| Unit testbenches, short set, random initial values, planted faults, synthesis and pack | pass | `make ci` at ded3a1e, fresh clone, empty HOME (22 min 9 s) |

Resources at ccdb502, seed 1 (LUT4 sites and EBRs): A 42,699 and 115, B
45,614 and 119, against the requirements' estimates of 50,200 and 148 (A)
and 55,000 and 152 (B). The per-unit table is in the release 1.0 record,
and the builders' growth in the UDP record.

Every figure above is reproduced by `make release` on a fresh clone with an
empty build folder.

## Known issues

- **Stamp timing**: release 1.2 is not closed. Each port now has its own
  copies of the time (synthesis had merged the four into one), and the
  receive logic and the hardware clock have boxes in a deeper top region.
  One run meets every clock (B seed 2 of step 2 in the record), but no
  commit meets every clock on every seed, and none with 5% margin. The
  strict legaliser does not finish on about half of the runs of the last
  three floorplan commits, A seed 1 among them, and the cause is not
  found. `eth_tx_clk` misses on some seeds (100.9 MHz at worst) because the
  MAC's statistics logic is drawn towards the register block, `core_clk`
  misses by 0.1% on A seed 2 of bd09dbe (stamp return into the gather), and
  the falling-edge delimiter path of the receive MAC limits every RXC clock
  (114.3 MHz at worst). The crossing check fails on the
  release 1.2 crossings, which are not yet in its lists
  (runs/2026-12-23-stamp-timing.md).
- **UDP limits**: a UDP datagram carries at most 1,460 bytes of payload,
  because the segment size field is limited to 1,460 for both kinds of send
  (a 1,500-byte IPv4 packet could carry 1,472). That the shell did not move
  since release 1.0 was checked by hand on one seed per variant;
  `make release` compares A with B of one commit only. The ingest unit test
  sends no UDP descriptor (the top-level test `udp_descriptor_invalid`
  checks those rules), and the random sends of the stall, drift and
  many-sends tests are TCP only.
- **Link transmit margin**: B seed 3 meets `link_tx_clk` with 3.4% margin
  (155.1 MHz) on the link sender's count, eight logic cells with 4.61 ns of
  routing. The link did not change with UDP segmentation, only its
  placement.
- **Link out of context**: `tb/unit/link/timing.sh` on 0d1c1b0 gives the
  link alone 194.9 to 200.6 MHz on `link_rx_clk` and 174.3 to 199.8 MHz on
  `link_tx_clk`, so the 200 MHz aimed at (a third over 150 MHz) is met on
  one figure of eight. The worst transmit path is the replay store's take
  decision into its skid buffer's enables, five LUT levels. On the full
  device both link clocks meet with 10% margin or more on every seed.
- **Core margin**: the core clock has 11.1% margin or more on every run
  at ccdb502 (6.2% on B seed 4 of release 1.0). Its worst paths are in the
  cell store's allocator (16 logic cells, a carry chain among them), the
  register block's queue configuration write and the receive drop count.
- **Register block**: 5,106 LUTs and one block RAM with dispatch and the tx
  arbiter (A, 0e5e750), against the plan's 3,000 LUTs and 6 RAMs. The
  counters are in a block RAM, but their pending counts and scan are the
  one part of the shell outside its placement regions, because the strict
  legaliser stalled with them in a region. The indirection table and RSS
  key are flip-flops.
- **Fairness of the host**: the rate runs meet line rate with a host that
  serves its open sends in turn. With the sends picked at random
  (`+host_interleave_random`, not in the rate set) the one-segment receive
  run falls to 0.990 to 0.998 of line rate on some ports, because 5.1% of
  link headroom refills a port's backlog slowly once a random pick has left
  it short. No card can send a frame whose payload has not arrived.
- **Held-down ports**: the in-band status has no hysteresis, so a PHY that
  keeps changing it makes the port follow. Frames that end between a change
  of speed and the held-down state (up to 6.4 us) can land in any receive
  counter, and frames already in a port's transmit FIFO when it is held down
  still leave at gigabit timing. A gap in RXC shorter than 1.37 us inside a
  frame is no longer a loss of clock, so the frame is judged by its FCS.
  After a stop, a port restarts with the in-band status from before the stop
  and can be held down for about 11 us.
- **Hold** is bounded from nextpnr's report with hold times from the Trellis
  database and an assumed clock skew of 0.30 ns between tiles, because
  nextpnr-ecp5 does not time hold and the tools carry no clock-tree skew.
  The worst margin in the release run of 0e5e750 is 0.027 ns, at a block RAM address input. The database gives slice DI and M a setup time of 0 and a hold
  time of 0.232 ns, which may be swapped; if so, nextpnr's setup figures are
  up to 0.23 ns optimistic.
- **Crossing check limits**: reconvergent bits that meet only after a further
  register are not found, except within one register's own bits, and reset
  synchronizers, handshake data and memory reads are not counted. LUT RAM
  read delays are bounded with the database's write-clock-to-output figure,
  0.5 to 0.6 ns pessimistic. Every reconvergence rule (Clock crossings) rests
  on reading the RTL, and the `independent` rule for the held-down detector
  on its 256-cycle window.
- **Assumed primitive and board figures**: the DELAYF tap (about 25 ps),
  ALIGNWD slipping one bit per pulse, the GDDRX1 data-sheet setup and hold
  figures, the DP16KD output register's control in the 36-bit mode (both
  halves set alike) and every host, board and PHY figure of the I/O budgets
  are assumed (Hand-off lists them as requirements). Nothing is checked on
  hardware.
- **Testbench limits**: the 193-word buffer rule is checked only to within
  the eight words that the buffer model leaves open, so an off-by-one in it
  passes `rx_full_all_ports`; `idle_link_recovery` and `both_recovery`
  cannot tell the model's rules 12 and 7 from an idle link's own idle words
  (the link loopback unit test does); the exact receive counts across a loss
  of lock need the arbiter monitor, so netlist and self-test runs do not
  check them; the counter test does not model a block RAM read that meets a
  write to the same word, which Verilator returns as the old value; the link
  RAMs start at zero in the runs with random initial values; the refusal
  tests rely on port 0 freeing cells about every 12 us and fail after three
  misses; the MDIO model sees a wire resolved by OR; the rate runs use one
  seed each.
- **BUILD_ID** is taken from the commit and ignores uncommitted changes.
- **CI time**: `make ci` takes 22 minutes on 15 cores, two over the 20
  aimed at. Most of it is the two short sets (110 tests) and the
  planted-fault run, which rebuilds the testbench for each fault.
- **Event FIFO bound**: that a receive port's event FIFO never fills rests on
  the rate argument in Receive path, Events, and a simulation assertion.
- **Gather state**: the gather's per-queue state is not reset. Nothing reads
  it before a send's first job writes it, and the runs with random initial
  values showed no difference.
- **tx_fifo** holds 1,023 words and 31 frames, because its flags are
  registered, and `cdc_pulse` needs its pulses at least three destination
  periods apart.
