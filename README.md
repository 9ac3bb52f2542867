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
| [Release notes](doc/release_notes.rst) | what release 1.0, version 1.1 and release 1.2 contain, the mends after 1.2, their figures and known issues |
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
| `make ci` | the CI set above, 16 minutes 41 seconds at 9a5a1b7 on an idle machine, 23 minutes 47 seconds at 5320646 beside two syntheses and other simulations, fresh clones, empty HOME (earlier figures in `runs/2026-12-22-ci-time.md`) |
| `make model` | both Murphi models with Debian's rumur (outside CI) |
| `make pnr` | place and route of both variants on the committed seed, with per-unit resource figures |
| `make release` | every full-size check from a clean checkout: lint, the full set with stamps off and on, coverage and the rate runs with stamps off and on, beside place and route of both variants on four seeds, hold, crossings, the shell checks (A against B and every image against release 1.0's record), I/O budgets, netlist smoke, four-state runs, the link and the hardware clock out of context, the power-up set with random initial values, and the bitstreams' SHA-256 (2 h 33 min at 5320646 beside a CI run for its first hour; 59 minutes at ccdb502, before the stamps) |

`build/` holds every result and is never committed. A stage is redone when
the content of its inputs changes (`scripts/cached.py`).

The tools are those of this machine's image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11, Verilator 5.046, Icarus Verilog 13, and Debian's rumur.

## Status

**Release 1.2 is cut at commit fb9d997**: `make release` on a fresh clone
of it passed end to end (`runs/2026-12-23-release-1.2.md`), with both
variants meeting every clock on seeds 1 to 4 with at least 6.6% margin.
**Commit 5320646 mends four defects found after it** (Design review, rows
B42 to B45): a host link that stayed dead after the host's forwarded clock
stopped while the host retrained, or after a host reboot at another bit
phase, payload packets of an invalid send over 65,536 bytes counted as
dropped, and link counters that counted power-up state. VERSION still reads
0x00010002, and BUILD_ID tells the images apart. `make release` on a fresh
clone of 5320646 passed every step but the crossing check, which failed on
all eight images on one reconvergence row that the mends made stale (listed
but not found). With the row removed at 6fd00f9 the check passes on the
same eight images (`runs/2026-12-24-link-fixes.md`). Every clock met on
seeds 1 to 4 of both variants with at least 6.3% margin. The RTL and flow
of main are those of 5320646; later commits change the crossing list, the
self-test set's behavioural card and documents.
Release 1.0 was cut at 0e5e750 and version 1.1 (UDP segmentation) at
ccdb502 (`runs/2026-12-22-udp-segmentation.md`). Release 1.2 adds the
IEEE 1588 hardware clock, receive and transmit time stamps and plain frame
sends to both variants. Since 1.1, synthesis gives every synchronous reset
that fewer than eight flip-flops of one clock share to the logic in front
of D (Floorplan, Control sets), which let nextpnr's strict legaliser finish
on every seed. Open items are in Known issues, the host link alone out of
context short of 200 MHz among them.
Figures of the mends come from the release run of 5320646; figures of
1.2's work come from the run named in each row. Figures of the
shell, link and register block since 1.1 come from runs on main before the
stamps joined it.

| Item | State | Source |
|---|---|---|
| Interface, specification, review table, pin plan, floorplan, I/O budgets, hand-off, release notes | written, with the 1.2 clock, stamps and plain frames | documents above |
| Link and reference-count models | pass: 2,744,632 and 2,035,984 states | `make model`, `runs/2026-12-21-models.md` |
| Reference model | 171 cases and property tests pass, plain and stamped sends included | release run of 5320646 |
| Full set, stamps off | 72 of 72 a variant | same |
| Full set, stamps on | 62 of 62 a variant | same |
| Power-up set (random initial values, init seeds 1 to 8) | 32 of 32; at ffbbf6c the counters test failed on six seeds and the idle-clock test on four | same, `runs/2026-12-24-link-fixes.md` |
| Line coverage | 97.1% (4,742 of 4,883 lines), bar 90% | same |
| Rates, stamps off and on | 18 of 18 and 16 of 16 at line rate, nothing dropped | same |
| Stamped sends at the budget's peak | `rate_stamp_peak` at line rate with every send stamped, receiving 61-byte frames, A and B, 1.9% of the link spare | `runs/2026-12-23-receive-rate-stamps.md` |
| Card-to-host budget | 93.1% at 249 bytes with two-word records, 97.2% at 61 bytes with three and every send stamped | Specification, `scripts/card_to_host_budget.py` |
| Stamp error bounds | receive -6.6 to +6.1 ns, transmit -2.3 to +1.3 ns, both within the 8 ns aim with assumed insertion and output delays | Specification |
| Every clock met, seeds 1 to 4 | **yes** in the release run of 5320646: `core_clk` 99.67 to 111.74 MHz, `eth_tx_clk` 147.04 to 163.37, RXC 150.97 or more, `link_rx_clk` 174.70 or more, `link_tx_clk` 164.74 or more, hold bounded on all eight | `runs/2026-12-24-link-fixes.md` |
| Legaliser stalls | 8 of 8 legalised in the release runs of fb9d997 and 5320646; the first form of the mends stalled A seed 1 (22 minutes, stopped), and the second adds no clock and set/reset pair; 7 of 8 in the control-set trial (8f8c775), 4 of 8 before the control-set step; `flow/pnr.sh` fails a run after 40 minutes in the legaliser | same, `runs/2026-12-23-control-sets.md`, `runs/2026-12-23-legaliser.md` |
| Netlist smoke, four-state, units out of context (release run) | netlist smoke 4 of 4 a variant; four-state pass in A and B; the host link alone `link_rx_clk` 213.0 / 203.4 / 193.9 / 193.8 MHz and `link_tx_clk` 206.5 / 220.8 / 204.7 / 220.8 on seeds 1 to 4, aim 200; the hardware clock 182.6 to 192.0 MHz, aim 167 | `runs/2026-12-24-link-fixes.md` |
| Receive delimiter and clock step | no logic before a falling-edge RXC register (three LUT levels before); hardware clock alone 182.6 to 192.0 MHz on seeds 1 to 4, aim 167 | `runs/2026-12-23-delimiter-and-step.md` at 221abb6 |
| Transmit count and stamp room | the MAC's count end decided a cycle ahead, stamp room from a registered total, the MAC's statistic registered; formal equivalence of the MAC with 15ab34a, short sets pass | `runs/2026-12-23-transmit-paths.md` at 56ed2d1 |
| Crossings | 234 crossings and 116 reconvergences, no failure, on all eight images of the release run of 5320646 with the list of 6fd00f9 (every mark 0.85 ns, bound 1.5 ns); the run's own step failed on the stale row | `runs/2026-12-24-link-fixes.md` |
| Link out of context | 193.8 to 213.0 MHz (`link_rx_clk`) and 204.7 to 220.8 MHz (`link_tx_clk`) on seeds 1 to 4 at 5320646, aim 200; 201.3 to 211.8 and 211.0 to 225.6 at 954e2c3, before the stamps | `runs/2026-12-24-link-fixes.md`, `runs/2026-12-22-link-margin.md` |
| Shell against release 1.0 | every routed image compared with the committed record by `make release`; eight of eight alike in the release runs of 5320646 and fb9d997 and at 3d84f72 | `runs/2026-12-22-shell-record.md`, `runs/2026-12-22-register-region.md` |
| Register block in its region | every register-block cell held in the link region, all eight runs met every clock at 3d84f72, A seed 3 `eth_tx_clk` with 2.1% margin | `runs/2026-12-22-register-region.md` |
| Slice setup and hold | nextpnr's setup figures stand; the database's order is not swapped | I/O timing, Slice setup and hold |
| Unit testbenches, short set (70 tests a variant), random initial values, eleven planted faults, synthesis and pack | pass at 704d592 in 17 min 1 s and at 9a5a1b7 in 16 min 41 s on an idle machine, at 6fd00f9 in 15 min 24 s beside the release run's four-state step, and at 5320646 in 23 min 47 s beside the release run's syntheses and other simulations | `make ci`, fresh clones, empty HOME |

Resources by unit at 5320646 (`make units`, LUT4 of synthesis and EBRs): A
46,632 and 131, B 49,550 and 135, against the requirements' estimates of 50,200 and
148 (A) and 55,000 and 152 (B). Each variant grew by about 3,500 LUTs and
16 EBRs since ccdb502, nearly all of it the clock and stamps, against the
plan's 1,500 LUTs and no block RAM.

## Known issues

- **Crossing step of the release run of 5320646**: the run's crossing
  check failed on all eight images on the `flags_to_tx` reconvergence row,
  listed but not found, because the masked receive flags now meet only
  after a register. The row was removed at 6fd00f9 and the check then
  passed on the same eight images. No release run has started from a clean
  checkout of 6fd00f9 or later, whose RTL and flow are those of 5320646.
- **Silence rule outside the card**: the testbench's host model does not
  drop lock after a silence, as Interface, Framing recovery asks of both
  ends, because the full sets have not been run with the rule on the host
  side. The self-test set's behavioural card has the rule, and
  `link_retrain_bit_phase` passes against it. That set is in neither CI
  nor the release run, and it fails `stamp_core_reset` and
  `rxc_stop_first_bytes` in both variants (145 of 149 with the card's
  rule, the same two tests as at ffbbf6c). The
  Murphi link model has neither the silence rule nor a stopped clock, and
  `make model` was not run after the mends.
- **Power-up faults in CI**: before the mends `link_counters_power_up`
  failed on six init seeds of eight and the power-up part of
  `link_clock_idle_power_up` on four, so CI's short set with a new seed each
  run catches such a fault only now and then. The release run's `power_up`
  set runs both on a fixed list of eight seeds.
- **Crossings from a stopped clock**: of the flags that cross from a clock
  that can stop, the tests check only aligned, ready and link-up after a
  stop of the host's clock. The rest were read, not tested: the link's
  handshakes hold their far side through their reset bridges while the near
  side is in reset without a clock, `recovering` is read only outside
  training, `limit_to_core` is cleared at the next receive reset, and the
  RGMII receive crossings are qualified by the RXC watch (Design review,
  row D5).
- **BUILD_ID and parallel builds**: a commit made in a work tree while a
  build runs there changes BUILD_ID, and each of `make seeds`'s parallel
  place-and-route makes then runs synthesis again into one folder. This
  happened once during the mends, in a trial. A clean checkout is not
  affected.
- **Link out of context**: in the release run of 5320646 the host link
  alone gave `link_rx_clk` 213.0, 203.4, 193.9 and 193.8 MHz and
  `link_tx_clk` 206.5, 220.8, 204.7 and 220.8 MHz on seeds 1 to 4, short
  of the 200 MHz aimed at on two figures of eight (at fb9d997, four: rx
  197.4, 203.1, 190.4 and 197.0, tx 230.8, 229.5, 197.4 and 215.2). The
  worst paths of seeds 3 and 4 are the receive buffer's write index into a
  block RAM's data input (5.15 ns) and the framer's CRC state through its
  carry chain into the header-open register (5.16 ns). None of this logic
  changed with the mends.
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
- **CI time** is 17 min 1 s at 704d592 and 16 min 41 s at 9a5a1b7 on an idle machine, 15 min 24 s
  at 6fd00f9 beside the release run's four-state step, and 23 min 47 s at
  5320646 beside two syntheses and other simulations (fresh clones, empty
  HOME). Earlier runs went over the 20 minutes aimed at on a loaded
  machine: 22 min 21 s at d6870dc beside eight place-and-route runs and two
  syntheses, 25 min 32 s at 9e36b3b beside eight place-and-route runs, and
  42 min 46 s at a9bf9d8 at lowered priority under a load of 14 to 80. The
  testbench's test program file is now compiled at `-O0`, which cut a
  build from 304 s to 86 s on an idle machine. The control-set step makes
  each synthesis about 3 minutes longer (8 min 35 s for A beside other
  runs).
- **BUILD_ID** is taken from the commit and ignores uncommitted changes.
- **Event FIFO bound**: that a receive port's event FIFO never fills rests on
  the rate argument in Receive path, Events, and a simulation assertion.
- **Gather state**: the gather's per-queue state is not reset. Nothing reads
  it before a send's first job writes it, and the runs with random initial
  values showed no difference.
- **tx_fifo** holds 1,023 words and 31 frames, because its flags are
  registered, and `cdc_pulse` needs its pulses at least three destination
  periods apart.
