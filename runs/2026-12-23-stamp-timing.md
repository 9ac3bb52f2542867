# Stamp timing after the release 1.2 merge

The merged tree (e213606) missed two clocks on A seed 1, `core_clk` at
83.7 MHz and `eth_tx_clk` at 117.9 MHz, and both worst paths were new stamp
logic. Every run is Yosys 0.69 `synth_ecp5 -nowidelut` and nextpnr-ecp5
`--placer static` through `flow/synth.sh` and `flow/pnr.sh`, the same
commands as `make pnr-A`/`pnr-B`, with the target 5% above each clock.

## First pass

On `core_clk` the stamp FIFO's block RAM output drove `stamp_return` and the
gather directly (4.26 ns clock-to-output, then six LUTs, 11.95 ns). On
`eth_tx_clk` the receive stamp's correction was one cycle of 38 logic
cells, most of them carry cells (8.48 ns), and the transmit stamp had the
same shape. Each correction now forms both of its results from registers
in one cycle, and the registered sign picks one in the next, with a
simulation check against `time_add_nanoseconds` in each module. The stamp
FIFO has a fabric register after the RAM's (`OUTPUT_STAGE`), and a
registered copy of its reset bridge's hold masks `rd_valid` together with
the reader's own reset (60e2edd). An earlier attempt that cleared the stage
with the hold (e4acb58) gave each port a set/reset net of its own, and
both seed 1 runs sat in the strict legaliser for over ten minutes.

A seed 1 of 60e2edd still missed `core_clk` (85.25 MHz), `eth_tx_clk`
(100.14 MHz), `rgmii_rxc[2]` (118.41 MHz) and `rgmii_rxc[3]` (104.37 MHz).

## Second pass: causes

We placed the merged tree with the receive work on top (d0e84dc). A seed 1
sat in the strict legaliser for 17 minutes and was stopped. The top region
was 20 rows deep, and `flow/floorplan.py` printed that its flip-flops, on
214 pairs of clock and set/reset nets, needed at least 1,499 of its 2,214
logic tiles. nextpnr's legaliser places one cell at a time and can rip up
only the cell on the site it tries, so a flip-flop whose net pair fits no
partly filled tile is searched for without end. B seed 1 finished:

    core_clk     87.27 MHz   clock.answer_crossing.dst_rst (27,87) -> command_crossing.reset_bridge
                             -> regs.clock_waiting -> dispatch.take -> link receive buffer
                             -> core.dispatch.spare CE, 11.46 ns, 9.44 ns of it routing
    eth_tx_clk  104.26 MHz   g_port[3].receive.stamping.pending (10,2) -> three LUTs at (100,3)
                             -> pending CE at (10,2), 9.59 ns, 8.48 ns routing
    rgmii_rxc[2] 117.97 MHz  g_port[2].receive.buffer.abort_copy (2,5) -> LUT at (101,7)
                             -> parse.tuple LSR at (9,7), 8.48 ns
    rgmii_rxc[3] 107.23 MHz  g_port[3].receive.buffer.abort_copy (6,11) -> mac.delimiter_ahead LSR
                             at (100,5), falling edge, 4.66 ns

Three things put the stamp logic at the left edge. The hardware clock had
no region and sat in columns 14 to 34 beside the register block. The four
`port_time` registers carried `keep` on the signal only, and Yosys merged
them into one 78-bit register beside the clock, so every port read the
time from there (78 `port_time` flip-flops in the netlist, not 312). Each
port's receive stamp logic followed that register and drew the port's
abort with it.

The core path runs from the core reset through the clock command
handshake's bridge into the register block's `req_ready`. The statistics
handshake has the same shape (`core_rst_local` through
`statistics.reset_bridge` and `valid_q` into the counters' pending counts,
11.73 ns on A seed 1 of 60e2edd).

## Second pass: fixes

| Commit | Change |
|---|---|
| 76251e4 | `cdc_handshake` gains `REGISTERED_HOLD`, a registered copy of the hold that masks `dst_valid` with the reader's own reset, used by the statistics handshake; the counters register `ev_tx_frame` and `ev_tx_bytes` like the receive events |
| d0655e7 | the clock's answer handshake uses `REGISTERED_HOLD` |
| 5e64ba7 | the register block registers the clock handshake's ready; s0 looks up the new port's full flag, and a queue configuration write holds requests back one more cycle (`config_settle`) |
| 66c825b | each port registers its own transmit and receive copies of the time inside `g_port[p]`, with `keep` on the processes |
| 81fd5d6 | the top region runs to row 26; boxes for each port's receive MAC and receive stamp logic, for the falling-edge delimiter flag with its last three LUT levels, and for the clock less its handshakes |
| aedebd8 | the delimiter box holds only the two LUT levels nearest the IDDR |
| bd09dbe | the delimiter box is taken out |

Clock and reset plan (Statistics handshake) says why the late cycle of a
registered hold is safe, and Registers (Queue configuration) why the full
flag may be looked up in s0. Assertions check that no clock command is
offered to a handshake that cannot take it and that no port's full flag
rises between s0 and s1.

The intermediate runs showed the next causes one at a time:

- With the first floorplan change (receive and transmit stamp logic in
  boxes at the pins), the transmit MAC turned out to sit by its FIFO's block
  RAMs and the gather, 50 columns right of its pins, so only the receive
  side keeps a box. `core_clk` then met at 93.49 MHz on A seed 1 with the
  full flag picked in s1 (10.41 ns, now looked up in s0).
- The handshakes held with the clock put a merged LUT of the register
  block's `capture_waiting` enable into the clock's box, out and back
  across 30 columns (10.15 ns on A seed 2, 10.33 ns on B seed 2).
- The delimiter flag, added with the receive work, is taken on the falling
  edge of RXC from the IDDR outputs through three LUT levels. It became the
  worst RXC path on every port (3.18 to 4.90 ns against 4.0 ns). A box of
  13 columns and 10 rows at the pins, first for the flag and its last three
  LUT levels (81fd5d6) and then for the two levels nearest the IDDR
  (aedebd8), left the strict legaliser unfinished after 8 to 17 minutes on
  three of five runs each time (81fd5d6: A seed 3, B seeds 1 and 2;
  aedebd8: A seeds 1 and 2, B seed 1), all stopped. The four runs of step
  2, without the box, had all legalised. We did not find which cell the
  legaliser could not place, and bd09dbe takes the box out, after which
  three of its four runs did not finish either (A seeds 1 and 3, B seed 1). On A seed 3 of
  aedebd8, which legalised, `keep_regions` could not move a mark flip-flop
  of port 2 back into its box (`no free legal site in mark_2`), and the run
  was then lost because we had moved its folder.

## Results

MHz after routing. "before" is B seed 1 of d0e84dc (A did not legalise)
and A seed 1 of 60e2edd from the first pass. "step 1" is the statistics
change with the first floorplan (merged copy of the time still in place),
"step 2" adds the per-port copies, the receive boxes, the clock box and
the registered clock ready, without the s0 full flag.

| Clock | target | 5% | before A1 | before B1 | step 1 A1 | step 1 B1 | step 2 A1 | step 2 A2 | step 2 B1 | step 2 B2 | aedebd8 B2 | bd09dbe A2 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| `core_clk` | 93.75 | 98.4 | 85.25 | 87.27 | 93.49 | 94.58 | 89.80 | 98.51 | 92.28 | 96.79 | 102.75 | 93.66 |
| `eth_tx_clk` | 125 | 131.3 | 100.14 | 104.26 | 130.57 | 126.21 | 119.46 | 132.26 | 129.53 | 127.76 | 100.86 | 116.35 |
| `link_rx_clk` | 150 | 157.5 | 191.90 | 195.50 | 203.92 | 198.73 | 192.16 | 192.16 | 186.19 | 182.62 | 193.35 | 185.15 |
| `link_tx_clk` | 150 | 157.5 | 195.24 | 186.74 | 187.55 | 194.82 | 172.95 | 188.36 | 188.57 | 193.12 | 181.49 | 181.52 |
| `rgmii_rxc[0]` | 125 | 131.3 | 159.69 | 137.55 | 132.42 | 140.77 | 118.71 | 139.39 | 146.89 | 134.48 | 148.28 | 165.07 |
| `rgmii_rxc[1]` | 125 | 131.3 | 155.04 | 134.30 | 101.98 | 113.87 | 119.82 | 114.34 | 133.12 | 132.56 | 137.55 | 141.72 |
| `rgmii_rxc[2]` | 125 | 131.3 | 118.41 | 117.97 | 151.52 | 145.77 | 147.93 | 132.56 | 155.86 | 149.25 | 155.86 | 141.96 |
| `rgmii_rxc[3]` | 125 | 131.3 | 104.37 | 107.23 | 141.44 | 157.13 | 157.78 | 147.02 | 146.84 | 158.03 | 160.00 | 133.26 |

"before A1" is A seed 1 of 60e2edd from the first pass and "before B1" B
seed 1 of d0e84dc (its A seed 1 did not legalise). Steps 1 and 2 ran from
the working tree. Step 1 is the statistics change (76251e4) with the first
floorplan change and the one merged copy of the time. Step 2 is the RTL of
66c825b without the s0 full flag, with the floorplan of bd09dbe except that
the clock's handshakes were held in its box. aedebd8 B2 and bd09dbe A2 are
the RTL of 66c825b (BUILD_ID of 5e64ba7) with the floorplan of their
commits. These runs did not legalise and were stopped after 8 to 17
minutes in the strict legaliser, so they have no figures: A seed 1 of
d0e84dc, A seed 3 and B seeds 1 and 2 of 81fd5d6, A seeds 1 and 2 and B
seed 1 of aedebd8, and A seeds 1 and 3 and B seed 1 of bd09dbe. Seeds 3 and
4 of B and seed 4 of A were not run on any commit of this pass.

Hold passed on every finished run (`scripts/hold_check.py`, database hold
times and an assumed 0.30 ns skew).

Worst path per clock, B seed 2 of aedebd8 (the RXC figures are for half a
period, the report's frequency doubles the path):

    core_clk      102.75  core.tx_arbiter.grant -> g_port[1].stamps.out_valid (46,35) -> gather.stamp_miss_valid
                          (44,26) -> stamps.count_next carry -> stamps.stale DI, 9.73 ns, 7.39 routing
    eth_tx_clk    100.86  g_port[3].transmit.mac.count (118,16) -> mac.stat_valid logic at (65,24)
                          -> mac.stat_bytes logic back at (115,17) -> mac.state DI, 9.91 ns, 8.26 routing
    link_rx_clk   193.35  link.logic_part.align.arrived -> align.wait_load DI, 5.17 ns
    link_tx_clk   181.49  protocol.ack_to_tx.dst_rst -> core_to_tx.read_data CE, 5.51 ns
    rgmii_rxc[0]  148.28  rgmii_rxd[2] IDDR -> three LUTs -> mac.delimiter_ahead (falling edge), 3.37 ns
    rgmii_rxc[1]  137.55  rgmii_rxd[4] IDDR -> three LUTs -> mac.delimiter_ahead (falling edge), 3.63 ns
    rgmii_rxc[2]  155.86  rgmii_rxd[8] IDDR -> three LUTs -> mac.delimiter_ahead (falling edge), 3.21 ns
    rgmii_rxc[3]  160.00  rgmii_rxd[14] IDDR -> three LUTs -> mac.delimiter_ahead (falling edge), 3.12 ns

The placement of step 2 A seed 1 is drawn in
`runs/2026-12-23-stamp-timing-A1.png` by `scripts/placement_png.py` (the
colours are those of Floorplan, Placement). Seed 1 of A did not legalise on
the later commits, so there is no picture of them.

On A seed 2 of bd09dbe the worst `core_clk` path (10.68 ns) runs from
the tx arbiter's grant through port 2's `stamp_return` valid (62,37) and
the gather's state into its completion register's set/reset, and the worst
`eth_tx_clk` path (8.60 ns, 7.12 ns of routing) from port 2's MAC `count`
through a carry chain placed away from the MAC into its state. Every RXC
clock met with 6.6% margin or more.

Of all finished runs of this pass only step 2 B seed 2 meets every clock,
and none meets every clock with 5% margin.

## Resources

The change adds no LUT of note. A: 32,741 LUT4 and 4,096 CCU2C against
32,750 and 4,094 at d0e84dc, and 37,267 flip-flops against 36,753 (the
eight copies of the time and the counters' event registers). B: 34,627
LUT4 against 34,665, and 38,079 flip-flops against 37,567.

## Tests

On the tree of 66c825b (whose RTL the final runs use): the top-level
stamp tests of the short set (`stamp_registers`, `stamp_traffic`,
`stamp_rollover`, `stamp_plain`, `stamp_lock_loss`, `stamp_backpressure`,
`stamp_fragments`, `stamp_mark_delay`, `stamp_core_reset`) pass in A and B,
18 of 18. `rx_frames`, `core_reset` and `lock_loss` with stamps on pass in
both, 6 of 6, and so do `sixteen_queues`, `queue_disable` and
`disabled_queue_counts`, 6 of 6. The Ethernet unit tests (with
`tb_cdc` built both ways), the register path's tests with the counter
model and the four-state reset check, and the clock's unit test pass.
`make lint` passes.

## Not done or not passing

- No commit of this pass meets every clock on every seed, and the
  release aim of four seeds per variant was not reached. The strict
  legaliser did not finish on 9 of the 14 full-device runs of 81fd5d6,
  aedebd8 and bd09dbe (including seed 1 of A on both later commits) and on
  A seed 1 of d0e84dc. We did not find the cell that it cannot place. Every
  run of step 2 legalised, so the cause may lie in the later RTL (the s0
  full flag) or in the freed clock handshakes, or the failure may be
  chance at this fill. The floorplan prints a least tile count of 56% for
  the top region and 62% for the link region.
- `eth_tx_clk` is still short of the 5% aim on most runs and misses 125 MHz
  on B seed 2 of aedebd8 (100.86 MHz), A seed 2 of bd09dbe (116.35 MHz)
  and step 2 A seed 1 (119.46 MHz). On the first two the
  MAC's frame statistics are drawn towards the register block at the left
  edge through the statistics handshake, so `stat_valid`, `stat_bytes` and
  the transmit FIFO's open flag land 30 to 90 columns from the MAC. A
  register stage between the MAC and the handshake, or a box that holds
  the handshake's `eth_tx_clk` side with the MAC, is the next change. It
  was not made.
- The falling-edge delimiter path limits every RXC clock (3.1 to 4.9 ns
  against 4.0 ns) and missed 125 MHz on `rgmii_rxc[1]` of step 2 A seeds 1
  and 2 and `rgmii_rxc[0]` of step 2 A seed 1.
- `core_clk` has the 5% margin only on aedebd8 B2 and step 2 A2, and
  misses 93.75 MHz by 0.1% on A seed 2 of bd09dbe (93.66 MHz, the stamp
  return and gather path above). On step 2 the clock's answer handshake
  put a register block LUT into the clock's box (10.15 to 10.84 ns), which
  bd09dbe no longer does.
- The hardware clock alone (`tb/unit/clock/timing.sh 1 2` on 66c825b's
  RTL) gives `eth_tx_clk` 167.2 and 163.5 MHz, so seed 2 misses the 167
  MHz aim. Its worst path is the step's landing into the seconds' enable
  (`step_operand` to `seconds` CE, 6.12 ns), which this work did not
  touch.
- The crossing check (`scripts/check_crossings.py`) on step 2 A seed 1
  fails with 401 findings, all in release 1.2 logic: the stamp FIFO's block
  RAM data inputs are seen as unlisted crossings, the clock's and the
  receive stamps' handshakes have no rows in the reconvergence list, and
  `clock.answer_crossing` is listed with 110 bits where 106 are found. The
  statistics handshake with its registered hold passes. The check was not
  run on a later image.
- The shell record check passed on step 2 A1 and B1 and on B seed 2 of
  aedebd8 (3 images, 0 differ), and the A-against-B and region check on
  seeds 1 and 2 of step 2. It was not run on bd09dbe A2, and it cannot
  pass on a commit whose seed 1 does not finish.
- The short and full top-level sets were not run, only the stamp,
  receive, reset and queue tests named above.
