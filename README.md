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
or not in B (version 1.1, VERSION 0x00010001). Release 1.2 (VERSION
0x00010002, commit fb9d997) adds an IEEE 1588 hardware clock, a time
stamp of every received frame and of each send that asks for one, and plain
frame sends that leave exactly as the host gave them.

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
| [Release notes](doc/release_notes.rst) | what release 1.0 and version 1.1 contain, the state of release 1.2, their figures and known issues |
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
| `make ci` | the CI set above, 29 minutes 52 seconds with the stamp tests at 5781f38 (load 12 to 50) 25 minutes 32 seconds at 9e36b3b beside eight place-and-route runs, and 19 minutes 48 seconds at 77e020f on an idle machine, fresh clones, empty HOME (`runs/2026-12-22-ci-time.md`) |
| `make model` | both Murphi models with Debian's rumur (outside CI) |
| `make pnr` | place and route of both variants on the committed seed, with per-unit resource figures |
| `make release` | every full-size check from a clean checkout: lint, the full set with stamps off and on, coverage and the rate runs with stamps off and on, beside place and route of both variants on four seeds, hold, crossings, the shell checks (A against B and every image against release 1.0's record), I/O budgets, netlist smoke, four-state runs, the link and the hardware clock out of context, and the bitstreams' SHA-256 (59 minutes at ccdb502; the run at e213606 took about two hours on a machine shared with other jobs) |

`build/` holds every result and is never committed. A stage is redone when
the content of its inputs changes (`scripts/cached.py`).

The tools are those of this machine's image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11, Verilator 5.046, Icarus Verilog 13, and Debian's rumur.

## Status

**Release 1.2 is cut at commit fb9d997**: `make release` on a fresh clone
of it passed end to end (`runs/2026-12-23-release-1.2.md`), with both
variants meeting every clock on seeds 1 to 4 with at least 6.6% margin.
Release 1.0 was cut at 0e5e750 and version 1.1 (UDP segmentation) at
ccdb502 (`runs/2026-12-22-udp-segmentation.md`). Release 1.2 adds the
IEEE 1588 hardware clock, receive and transmit time stamps and plain frame
sends to both variants. Since 1.1, synthesis gives every synchronous reset
that fewer than eight flip-flops of one clock share to the logic in front
of D (Floorplan, Control sets), which let nextpnr's strict legaliser finish
on every seed. Open items are in Known issues, the host link alone out of
context short of 200 MHz among them.
Figures of 1.2's work come from the run named in each row. Figures of the
shell, link and register block since 1.1 come from runs on main before the
stamps joined it.

| Item | State | Source |
|---|---|---|
| Interface, specification, review table, pin plan, floorplan, I/O budgets, hand-off, release notes | written, with the 1.2 clock, stamps and plain frames | documents above |
| Link and reference-count models | pass: 2,744,632 and 2,035,984 states | `make model`, `runs/2026-12-21-models.md` |
| Reference model | 171 cases and property tests pass, plain and stamped sends included | `make release` at e213606 |
| Full set, stamps off | 64 of 66 a variant; the two misses fixed since and passing alone | same, and `runs/2026-12-23-stamp-timing.md` |
| Full set, stamps on | 54 of 57 a variant; the three misses fixed since and passing alone | same |
| Line coverage | 96.9% (4,603 of 4,749 lines), bar 90% | same |
| Rates, stamps off | 18 of 18 at line rate, nothing dropped | same |
| Rates, stamps on | 11 of 16 at e213606, where the small-frame receive runs lost frames to a full card-to-host link; 16 of 16 at line rate, nothing dropped, with the link sender's control spacing (and 18 of 18 with stamps off) | same, and `runs/2026-12-23-receive-rate-stamps.md` at d88330d |
| Stamped sends at the budget's peak | `rate_stamp_peak` at line rate with every send stamped, receiving 61-byte frames, A and B, 1.9% of the link spare | `runs/2026-12-23-receive-rate-stamps.md` |
| Card-to-host budget | 93.1% at 249 bytes with two-word records, 97.2% at 61 bytes with three and every send stamped | Specification, `scripts/card_to_host_budget.py` |
| Stamp error bounds | receive -6.6 to +6.1 ns, transmit -2.3 to +1.3 ns, both within the 8 ns aim with assumed insertion and output delays | Specification |
| Every clock met, seeds 1 to 4 | **yes** in the release run of fb9d997: `core_clk` 99.98 to 109.81 MHz, `eth_tx_clk` 145.58 to 168.63, RXC 150.67 or more, link 166.00 or more, hold bounded on all eight (worst 0.027 ns) | `runs/2026-12-23-release-1.2.md` |
| Legaliser stalls | 8 of 8 legalised in the release run; 7 of 8 in the control-set trial (8f8c775), 4 of 8 before the control-set step; `flow/pnr.sh` fails a run after 40 minutes in the legaliser | same, `runs/2026-12-23-control-sets.md`, `runs/2026-12-23-legaliser.md` |
| Full sets, coverage, rates, netlist smoke, four-state (release run) | 67 of 67 a variant stamps off, 57 of 57 stamps on; coverage 97.0%; rates 18 of 18 and 16 of 16 at line rate, nothing dropped; netlist smoke 4 of 4 a variant; four-state pass in A and B; units out of context pass | `runs/2026-12-23-release-1.2.md` |
| Receive delimiter and clock step | no logic before a falling-edge RXC register (three LUT levels before); hardware clock alone 182.6 to 192.0 MHz on seeds 1 to 4, aim 167 | `runs/2026-12-23-delimiter-and-step.md` at 221abb6 |
| Transmit count and stamp room | the MAC's count end decided a cycle ahead, stamp room from a registered total, the MAC's statistic registered; formal equivalence of the MAC with 15ab34a, short sets pass | `runs/2026-12-23-transmit-paths.md` at 56ed2d1 |
| Crossings of the stamped tree | 233 crossings pass on all eight images of the release run, and on the seven of the control-set trial (every mark 0.85 ns, bound 1.5 ns) | `runs/2026-12-23-release-1.2.md`, `runs/2026-12-23-control-sets.md` |
| Link out of context | 201.3 to 211.8 MHz (`link_rx_clk`) and 211.0 to 225.6 MHz (`link_tx_clk`) on seeds 1 to 4 at 954e2c3, aim 200; on the stamped tree `link_tx_clk` 192.9 to 208.5 MHz (d0e84dc) and 197.4 to 230.8 MHz (f5cb3fa), and `link_rx_clk` 190.4 to 203.1 MHz at f5cb3fa, short of the aim on three seeds | `runs/2026-12-22-link-margin.md`, `runs/2026-12-23-receive-rate-stamps.md` |
| Shell against release 1.0 | every routed image compared with the committed record by `make release`; eight of eight alike in the release run of fb9d997 and at 3d84f72 | `runs/2026-12-22-shell-record.md`, `runs/2026-12-22-register-region.md` |
| Register block in its region | every register-block cell held in the link region, all eight runs met every clock at 3d84f72, A seed 3 `eth_tx_clk` with 2.1% margin | `runs/2026-12-22-register-region.md` |
| Slice setup and hold | nextpnr's setup figures stand; the database's order is not swapped | I/O timing, Slice setup and hold |
| Unit testbenches, short set (65 tests a variant), random initial values, eleven planted faults, synthesis and pack | pass at d6870dc in 22 min 21 s beside eight place-and-route runs and two syntheses; 19 min 48 s on an idle machine at 77e020f, before the control-set step, which adds about 3 minutes to each synthesis; at e07e68a the checking machine's run failed on planted faults past their 1,200 s limit, and six rows now run unit testbenches | `make ci`, fresh clones, empty HOME |

Resources of seed 1 at e213606 (LUT4 sites and EBRs): about A 46,200 and
131, B 49,200 and 135, against the requirements' estimates of 50,200 and
148 (A) and 55,000 and 152 (B). Each variant grew by about 3,500 LUTs and
16 EBRs since ccdb502, nearly all of it the clock and stamps, against the
plan's 1,500 LUTs and no block RAM.

## Known issues

- **Link out of context at the release**: in the release run of fb9d997
  the host link alone gave `link_rx_clk` 197.4, 203.1, 190.4 and 197.0 MHz
  and `link_tx_clk` 230.8, 229.5, 197.4 and 215.2 MHz on seeds 1 to 4,
  short of the 200 MHz aimed at on four figures of eight (next item).
- **Link out of context on the stamped tree**: the link alone no longer
  reaches the 200 MHz aimed at on every seed. At f5cb3fa `link_rx_clk` is
  190.4 to 203.1 MHz, although none of its logic changed since 954e2c3,
  where it was 201.3 to 211.8 MHz; its worst path is in the lane aligner
  (`align.tap` into `align.centre_stale`). `link_tx_clk` is 197.4 to
  230.8 MHz. On the full device both link clocks meet with 13% margin or
  more on every run of the stamped tree that finished.
- **Legaliser**: nextpnr's strict legaliser has no way out when a cell has
  no legal site left. The control-set step (Floorplan, Control sets) cut
  the link region's clock and set/reset pairs from 195 to 36, and 7 of 8
  runs legalised at 8f8c775 and 8 of 8 at d6870dc (a trial and the
  release run), against 4 of 8 before; A seed 3 of 8f8c775 still stalled, and HeAP was not run on it.
  No count of free sites shows that a run will legalise, so a stall on a
  new netlist remains possible; `flow/pnr.sh` fails such a run after 40
  minutes rather than waiting. The step costs about 700 LUT4 a variant
  and puts a gate in front of D where a register's synchronous reset was
  shared by fewer than eight flip-flops.
- **Crossing check on the stamped tree**: the check passed on the seven
  routed images of the control-set trial, every mark at 0.85 ns. The listed
  1.5 ns holds the mark register's 0.4 ns clock-to-output, which the
  Specification's error table counts apart, so the check is 0.4 ns
  stricter than the table. A row of the list set to `none` would pass
  without a bound.
- **Card-to-host margin**: with three-word records and every send stamped,
  the card-to-host worst case is 97.2% at 61 bytes, with control packets
  spaced to one per four data packets and an idle word after every packet,
  which alone costs about 6.6% with 60-byte frames. `rate_stamp_peak` left
  1.9% of the link spare there. Before the spacing, five small-frame receive
  runs with stamps on lost frames to a full link
  (`runs/2026-12-23-receive-rate-stamps.md`). The card's acknowledgements
  and limits can reach the host up to four card packets (1.8 us) later than
  before. The spacing was timed only with the link out of context
  (`link_tx_clk` 197.4 to 230.8 MHz on four seeds), not on the full device.
- **Models not in the release run**: `make model` is not part of
  `make release` and was last run as recorded in
  `runs/2026-12-21-models.md`.
- **Stamp bounds rest on assumptions**: the receive bound assumes 0 to 2 ns
  of RXC insertion against `eth_tx_clk`, and the transmit bound an ODDR
  output delay of 2 to 4 ns. The stamp checks compare each stamp with the
  testbench's reference clock, so an offset common to every stamp of one
  clock epoch would pass. Four start delimiters within about 80 ns
  (fragments) bring the 2-bit mark number round, and only then can a frame
  take an earlier mark's time. The checks accept an invalid stamp up to
  400 ns after a fragment or runt, where Interface says only "a few
  cycles". The card's ready
  flag can stay low about 70 us after a loss of lock while old stamps
  drain. No top-level test holds a port down during the mark handshake.
- **Planted faults with named tests**: row 1 runs two send tests of the
  short set; rows 2 and 9 run the gather's unit test and rows 8, 10 and 11
  the clock's, because with top-level builds they ran past the 1,200 s
  limit on the checking machine (Verification, Planted faults). Row 10 is
  caught by a unit check stricter than Interface (an increment or latency
  in force when answered, where Interface allows 0.5 us). The eth unit's
  own mutants and `make -C tb/unit/eth lint` (warnings in the package
  only) were not run after the transmit MAC change.
- **Resources over plan**: the clock and stamps take about 3,500 LUTs and
  16 EBRs a variant against the plan's 1,500 LUTs and no block RAM. The
  stamp FIFOs hold 64 entries (three EBRs a port) and the receive buffer's
  words grew to 80 bits (one more EBR a port).
- **eth_tx_clk on A seed 3 before the stamps**: 127.7 MHz at 3d84f72, 2.1%
  margin against the 5% aimed at.
- **Region hook**: the pre-route hook moves held cells back into their
  regions by up to 13 tiles without timing them again until routing. The
  link's and ports' carry chains are not held in regions. The shell record
  does not list global-buffer routes (port 3's RXC and the 25 MHz clock).
  The shell check holds a flip-flop fed through DI by a carry chain or LUT
  RAM to the region that the floorplan gives it; that rule has no shell
  case of its own.
- **Receive delimiter copies**: the falling edge of RXC now only copies
  the IDDR outputs and two decisions made a cycle ahead, at a cost of about
  33 flip-flops a port, and the core side of the receive buffer repeats the
  MAC's delimiter rule (0xD5 included). Only the top-level tests check that
  copy. Clock crossings says the flags are read after eight core cycles
  without a change, and Receive path says 128.
- **Stamp room and the transmit MAC**: the stamp count takes a pop a
  cycle late, so room can return a cycle late, and the MAC decides its count
  ends a cycle ahead. A formal equivalence of the new MAC with that of
  15ab34a passed (`runs/2026-12-23-transmit-paths.md`); its script was a
  scratch file and is not committed.
- **Register request spacing**: Registers says that requests are at least
  six cycles apart, with one in the pipeline at a time. A reading of the
  register block's code during the stamp timing work found that writes can
  be two cycles apart. This was not checked by a test.
- **UDP limits**: a UDP datagram carries at most 1,460 bytes of payload,
  because the segment size field is limited to 1,460 for both kinds of send
  (a 1,500-byte IPv4 packet could carry 1,472). `lost_control`,
  `data_errors` and `corrupt_header_length` send TCP only.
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
- **Testbench limits**: `rx_full_all_ports` counts the words the core takes
  from each buffer with a probe, and leaves a frame within 200 ns of a take
  undecided; `idle_link_recovery` and `both_recovery` cannot tell the
  model's rules 12 and 7 from an idle link's own idle words (the link
  loopback unit test does); the exact receive counts across a loss of lock
  need the arbiter monitor, so netlist and self-test runs do not check
  them; the counter test does not model a block RAM read that meets a write
  to the same word, which Verilator returns as the old value; the link RAMs
  start at zero in the runs with random initial values; the refusal tests
  rely on port 0 freeing cells about every 12 us and fail after three
  misses; the MDIO model sees a wire resolved by OR; the rate runs use one
  seed each.
- **CI time** is 19 min 48 s on an idle machine at 77e020f (fresh clone,
  empty HOME), just under the 20 minutes aimed at, and over it on a loaded
  machine: 22 min 21 s at d6870dc beside eight place-and-route runs and two
  syntheses, 25 min 32 s at 9e36b3b beside eight place-and-route runs, and
  42 min 46 s at a9bf9d8 at lowered priority under a load of 14 to 80. The
  testbench's test program file is now compiled at `-O0`, which cut a
  build from 304 s to 86 s on an idle machine. The control-set step makes
  each synthesis about 3 minutes longer (8 min 35 s for A beside other
  runs); no idle-machine CI figure has been taken since.
- **BUILD_ID** is taken from the commit and ignores uncommitted changes.
- **Event FIFO bound**: that a receive port's event FIFO never fills rests on
  the rate argument in Receive path, Events, and a simulation assertion.
- **Gather state**: the gather's per-queue state is not reset. Nothing reads
  it before a send's first job writes it, and the runs with random initial
  values showed no difference.
- **tx_fifo** holds 1,023 words and 31 frames, because its flags are
  registered, and `cdc_pulse` needs its pulses at least three destination
  periods apart.
