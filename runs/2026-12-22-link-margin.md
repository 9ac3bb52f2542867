# Link margin: decisions a cycle ahead

In `make release` at ccdb502, B seed 3 met `link_tx_clk` with 3.4% margin
(155.1 MHz against 150), and out of context (`tb/unit/link/timing.sh`) the
link reached the 200 MHz aim on one figure of eight. This record covers the
cause, the fix and the runs after it. Every run is Yosys 0.69
`synth_ecp5 -nowidelut` and nextpnr-ecp5 0.11, with no allow-fail or
allow-unconstrained option.

## Cause

We first placed and routed B seed 3 of ccdb502 again, from an export of that
commit with its BUILD_ID (`make pnr-B SEED=3`), and got the release run's
figures exactly. Its worst transmit path is the sender's compare of `count`
with the packet's length, through the state multiplexer into `count`:

```
clk-to-q  0.40  0.40 Source link.logic_part.protocol.sender.last_count_TRELLIS_FF_Q.Q
 routing  0.83  1.23 Net link.logic_part.protocol.sender.last_count[0] (15,73) -> (15,75)
 ...      (seven more LUTs, 0.12 to 0.79 ns of routing each)
   setup  0.00  6.45 Source link.logic_part.protocol.sender.count_TRELLIS_FF_Q_3.DI
1.84 ns logic, 4.61 ns routing
```

Its worst receive path (167.6 MHz) ran from the receive crossing's read
pointer synchronizer through the crossing's full test and the skid buffer's
count into the skid buffer's `in_ready`, also eight logic cells (1.84 ns
logic, 4.13 ns routing).

Out of context on seeds 1 to 4 the worst paths were of the same kind: the
replay store's take decision into the skid buffer's 140 enables (seeds 1
and 2, five LUT levels), the room test through two carry chains (seed 3),
the compare `written + 1 == expected_words` into `quiet` (seed 4), and on
the receive side the framer's idle-run compare into the CRC state's enable,
the training tracker's class check into its flags, and the eye search's
phase decode into `wait_value`'s enable. Each is a decision that compares a
counter or pointer, or combines several registers, in the cycle in which it
loads a register or a wide enable.

## Fix

Each such test is now a register set a cycle ahead from the values that
the registers it replaces will take, or is moved off the loaded path. Each
change was made after reading the path that it removes, and each new worst
path was read again before the next change (nine out-of-context rounds).

| Where | Early register or change | Replaces |
|---|---|---|
| sender | `count_end`, `crc_slot` | `count == 79`, `count == 5`, `count == last_count`, `count == 0` |
| replay store | `room_open`, from the sender's `link_up_next` | `!link_up \|\| room` in the take decision |
| replay store | `final_word` | `written + 1 == expected_words && written != 72` |
| replay offer and take | `at_next`, `outstanding_q` | `resend == next`, `next - acked < 128` |
| replay | free count as one subtraction, credit test as two carry chains | subtraction then compare, each |
| skid buffers | spare entry loaded when empty; three entries on the receive crossing | enables from push and out_ready; `in_ready` from the crossing's ready |
| limits | loaded a cycle after `limits_to_tx` shows them | loaded on the crossing's valid |
| framer | `idle_full`, `header_open`, CRC test by carry chain into `crc_failed` | `idle_run == 75`, the recovery test, the 32-bit compare |
| eye search | `error_seen`, `down_move`, `centre_move`, `wait_value` without its conditions, FAIL named | `error != 0`, the two tap compares, the wait requests |
| training tracker | `expected`, from the next word's classes and next `want` | `(want & classes) != 0` |

Five changes alter timing inside the link, none of them on the wire or in
the protocol: the framer's `recovering` output rises a cycle later after a
CRC error (the framer itself reads it together with `crc_failed`), the
training tracker reports a run and a whole block a word later, the eye
search's walk back skips a step in its first cycle (up to four cycles), the
core's limits are loaded a cycle later, and the receive skid buffer lowers
its ready one beat earlier than it must, which its third entry covers.
`wait_value` is read only under `wait_load`, so setting it in every cycle
of a phase changes nothing that is read. The PHY wrappers and the I/O cells
were not touched.

## Checks

Each early register has a simulation check in its module against the test
it replaces, in every cycle in which it is read. Each check was seen to
fail on a fault planted by hand in a scratch copy of the tree, with the
unit test named (`tb/unit/link/run.sh`); no fault was committed:

| Fault planted | Test | Message |
|---|---|---|
| `count_end` at count 77 in RUN | loopback | `link_tx_sender: count_end 1 in state RUN at count 78, final count 0` |
| `crc_slot` without the DATA state | loopback | `link_tx_sender: crc_slot 1 in state CONTROL at count 0` |
| `room_open` without `count_room` | loopback | `link_replay: room_open 1 with link_up 1 and room 0` |
| `final_word` from `written + 1` | loopback | `link_replay: final_word 0 with written 12 of 13` |
| `at_next` from `resend + 1` | loopback | `link_replay: take with at_next 0, resend 0 and next 0` |
| offer window from bit 6 | loopback | `link_replay: data_ready 0 against 1` |
| credit test without the less-one chain | loopback | `link_replay: frame_credit_ok 1 with credit 0 a cycle before` |
| receive skid `in_ready` without the push | loopback | `link_skid: push with all three entries full` |
| core skid `in_ready` from the spare alone | loopback | `link_skid: in_ready with the spare entry full` |
| `idle_full` at idle run 73 | framer | `link_rx_framer: idle_full 1 with idle_run 74` |
| `header_open` without the run's last word | framer | `link_rx_framer: header_open 0 with recovering 1 and idle_full 1` |
| `recovering_now` without `crc_failed` | framer | `link_rx_framer: recovering 0 and crc_failed 1 against 1` |
| CRC carry chain adding 0 | framer | `link_rx_framer: crc_match 0 with word ca6ef230 and state 35910dcf` |
| `error_seen` held | phy | `link_rx_align: error_seen 0 with error 00100000` |
| `down_move` with `>` | phy | `link_rx_align: lane 2 moved 0 at tap 127 in DOWN` |
| `centre_move` with `>=` | phy | `link_rx_align: lane 2 moved 1 at tap 93 in CENTER` |
| `expected` from the current classes | loopback | `link_train_detect: expected 0 with want 00100 and classes 10100` |

Four plants first passed and were replaced by the ones above: `room_open`
from `link_up` in place of `link_up_next` (room is never short when the
link comes up), `final_word` without its test of written 71 (only an
over-long packet of 73 words reaches it), the offer without the 128-packet
window (the store's own count of 128 stored packets binds first, so that
test is redundant in the offer), and the eye search's walk back without its
first-cycle skip. The last is a real gap: the PHY test never enters the
walk back on a step cycle, so nothing checks that skip. A first form of the
eye search's check used `$past` on an array element inside a loop, which
Verilator evaluated wrongly and which failed on the correct design; it was
rewritten with plain delayed registers.

On f3d291c `tb/unit/link/run.sh` passes (pattern, framer, loopback, phy,
phy-ecp5), `make -C tb/unit/link lint` is clean, `tb/unit/link/mutants.sh`
catches all five planted protocol faults, `scripts/run_unit_tests.sh`
passes nine of nine units, and the top-level short set passes in A (55 of
55, `scripts/run_tb.sh --variant A --set short --jobs 2`, 1,272 s) and in B
(55 of 55, 1,295 s).

## Out of context

`tb/unit/link/timing.sh` on seeds 1 to 4, MHz:

| Seed | link_rx_clk before | after | link_tx_clk before | after | core_clk after |
|---|---|---|---|---|---|
| 1 | 199.1 | 201.3 | 187.1 | 221.6 | 216.6 |
| 2 | 200.6 | 202.7 | 174.3 | 211.0 | 238.3 |
| 3 | 194.9 | 211.8 | 199.8 | 213.9 | 244.2 |
| 4 | 197.8 | 202.6 | 188.1 | 225.6 | 247.3 |

Before is bb7461e, whose link is that of 0d1c1b0 and ccdb502; it gave the
known figures exactly. After is 954e2c3, two seeds at a time, and f3d291c
gave the same synthesized netlist and the same figures. The worst paths after are
the eye search's map read into its row register (4.93 and 4.97 ns, seeds 2
and 1), the sequence check's `in_order` (4.94 ns) and the eye search's
`slip` enable (4.72 ns) on the receive side, and on the transmit side the
sender's state enable, the frame count's enable, the oldest start's load
and the core crossing's read enable (4.43 to 4.74 ns). Synthesis gives
2,329 LUT4, 293 CCU2C and 2,726 flip-flops (before 2,368, 275 and 2,708),
and nextpnr 3,633 LUTs (before 3,630).

## Full device

`make pnr-A SEED=1` and `make pnr-B SEED=3` on 954e2c3 synthesized both
variants (BUILD_ID 954E2C31), and `flow/pnr.sh` placed and routed the other
six seeds from copies of the same two netlists, four runs at a time.
`scripts/seed_summary.py` over the eight runs: every clock met on every
run, hold bounded on all eight (worst margin 0.027 ns, the same block RAM
address input as in the release run). MHz:

| Variant, seed | core_clk | link_rx_clk | link_tx_clk | eth_tx_clk | rgmii_rxc 0 | 1 | 2 | 3 |
|---|---|---|---|---|---|---|---|---|
| A, 1 | 108.3 | 181.1 | 198.6 | 149.1 | 168.7 | 163.4 | 196.4 | 153.2 |
| A, 2 | 109.9 | 169.4 | 194.8 | 143.7 | 191.0 | 160.9 | 173.5 | 169.5 |
| A, 3 | 110.5 | 187.0 | 189.0 | 145.1 | 182.3 | 169.9 | 178.0 | 148.7 |
| A, 4 | 105.7 | 175.3 | 192.8 | 153.2 | 158.4 | 170.7 | 193.7 | 156.5 |
| B, 1 | 104.9 | 192.8 | 186.5 | 150.9 | 173.9 | 162.6 | 181.2 | 143.8 |
| B, 2 | 109.2 | 191.9 | 187.8 | 150.9 | 169.2 | 165.5 | 172.2 | 173.8 |
| B, 3 | 106.5 | 185.5 | 180.2 | 146.3 | 184.8 | 157.4 | 174.1 | 160.6 |
| B, 4 | 108.7 | 183.4 | 180.1 | 160.9 | 183.8 | 162.4 | 167.6 | 162.6 |

The least margins are 11.9% on `core_clk` (B seed 1), 12.9% on
`link_rx_clk` (A seed 2), 20.0% on `link_tx_clk` (B seed 4), 14.9% on
`eth_tx_clk` (A seed 2) and 15.0% on the RXC clocks (B seed 1, port 3).

Against `make release` at ccdb502 (run record UDP segmentation), the link
clocks went from 164.0-191.5 to 169.4-192.8 MHz (`link_rx_clk`) and from
155.1-182.4 to 180.1-198.6 MHz (`link_tx_clk`), and the least margin of any
clock from 3.4% (B seed 3, `link_tx_clk`) to 11.9% (B seed 1, `core_clk`,
which no link change touches). A seed moves by up to 20 MHz on an unchanged
clock with any change of the netlist (A seed 2's `link_rx_clk` fell from
191.5 to 169.4 MHz), so the seeds are compared as a set.

Worst link paths after routing:

```
## A, 1
link_tx_clk link..protocol.sender.crc.Q -> link..protocol.sender.crc.DI | 6 logic cells | 1.48 ns logic, 3.56 ns routing
link_rx_clk link.logic_part.align.word.Q -> link..protocol.receiver.training.classes_next.DI | 7 logic cells | 1.65 ns logic, 3.87 ns routing
## A, 2
link_tx_clk link..protocol.sender.state.Q -> link..protocol.replay.resend.DI | 5 logic cells | 1.29 ns logic, 3.84 ns routing
link_rx_clk link.logic_part.align.word.Q -> link..protocol.receiver.training.classes_next.DI | 8 logic cells | 1.84 ns logic, 4.07 ns routing
## A, 3
link_tx_clk link..protocol.core_skid.out_valid.Q -> link..protocol.replay.written.CE | 6 logic cells | 1.48 ns logic, 3.82 ns routing
link_rx_clk link.logic_part.align.word.Q -> link..protocol.receiver.training.classes_next.DI | 8 logic cells | 1.84 ns logic, 3.51 ns routing
## A, 4
link_tx_clk link..protocol.core_skid.out_valid.Q -> link..protocol.replay.written.CE | 5 logic cells | 1.29 ns logic, 3.89 ns routing
link_rx_clk link..protocol.receiver.framer.word_q.Q -> link..protocol.receiver.sequence_check.in_order.DI | 7 logic cells | 1.80 ns logic, 3.91 ns routing
## B, 1
link_tx_clk link..protocol.replay.store.Q -> link..protocol.replay.written.CE | 7 logic cells | 1.65 ns logic, 3.71 ns routing
link_rx_clk link.logic_part.align.wait_load.Q -> link.logic_part.align.phase.DI | 7 logic cells | 1.65 ns logic, 3.53 ns routing
## B, 2
link_tx_clk link..protocol.peer_to_tx.reset_bridge.a_req_seen.Q -> link..protocol.replay.data_ready.DI | 6 logic cells | 1.48 ns logic, 3.85 ns routing
link_rx_clk link..protocol.receiver.framer.crc.Q -> link..protocol.receiver.framer.header_open.DI | 36 logic cells | 2.46 ns logic, 2.75 ns routing
## B, 3
link_tx_clk link..protocol.replay.store.Q -> link..protocol.replay.written.CE | 7 logic cells | 1.65 ns logic, 3.89 ns routing
link_rx_clk link.logic_part.align.word.Q -> link..protocol.receiver.training.classes_next.DI | 7 logic cells | 1.65 ns logic, 3.74 ns routing
## B, 4
link_tx_clk link..protocol.replay.store.Q -> link..protocol.replay.written.CE | 7 logic cells | 1.65 ns logic, 3.90 ns routing
link_rx_clk link..protocol.receiver.framer.word_q.Q -> link..protocol.receiver.framer.header_open.DI | 36 logic cells | 2.46 ns logic, 2.99 ns routing
```

The 36 cells of the framer's path are the CRC word test's carry chain.
Resources, seed 1: A 42,720 LUTs and 30,026 flip-flops (42,699 at ccdb502),
B 45,730 and 30,840 (45,614).

The shell did not move: `scripts/check_shell.py` found B seed 3 of 954e2c3
alike with B seed 3 of ccdb502 (170 I/O, edge clock and PLL tile sections
and 141 shell cells, both PLLs on the same sites, every link and RGMII pin's
register in its IOLOGIC), and A seed 1 alike with B seed 1 of 954e2c3.
`scripts/check_crossings.py` on B seed 1 passed (175 crossings, 83
reconvergences), with the limits' new load register under the crossing's
handshake rule, and `scripts/check_io_budgets.py` gave 14 budgets and no
error.

## Not run or not checked

`make release` and `make ci` were not run. Of their parts, the full
top-level set, line coverage, the rate runs, the netlist smoke test, the
four-state runs and the CI planted-fault run (`scripts/mutants.py`, none of
whose rows lies in `rtl/link`) were not run. The rate runs matter here,
because the receive skid buffer, the training tracker and the limits' load
change cycle timing inside the link, and no full-length run has shown line
rate since.

The full-device runs are of 954e2c3's netlists. The commits after it change
only simulation checks and documents, but BUILD_ID follows the commit, so a
run at a later commit places a slightly different netlist.

Out of context the 200 MHz aim is met by 0.6% on its thinnest figure
(`link_rx_clk` seed 1), and a seed can move by 15 MHz with any change to
the netlist. The eye search's first-cycle skip in the walk back is not
exercised by any test (see Checks). The ccdb502 export was placed and routed
again for B seed 3 only.
