# Register block in the shell regions

The counters' pending counts and scan (`core.regs.counters.`, about 2,500
cells) were the one part of the shell outside every placement region,
because nextpnr's strict legaliser never finished with them in one. Two
attempts had failed: the link region (stopped after 35 minutes) and a strip
of columns 23 to 34 beside it (6 minutes). This is the third. We found the
cause, fixed it in `flow/floorplan.py`, and the counters are now held in the
link region with the rest of the register block. No RTL changed. Every run
is Yosys 0.69 `synth_ecp5 -nowidelut` and nextpnr-ecp5 0.11.1
`--placer static`, and the figures below are A seed 1 unless a row says
otherwise.

## Cause

nextpnr packs a LUT into one slice with the flip-flop that its output feeds
through DI, and the legaliser moves the two as one cluster. The floorplan
constrained each cell by the prefix of its own name, and Yosys names a LUT
after a net near it, which can belong to another unit. A pre-place script
that ran the floorplan's rules and then compared each flip-flop's region
with that of the LUT feeding its DI printed, for the release netlist of
ccdb502 with the counters in the link region:

```
PAIRS FF region vs its DI LUT region: {... ('shell_link', 'shell_mac'): 56}
PAIRS example ('core.regs.counters.g_pending[23].count_TRELLIS_FF_Q_9',
               'g_port[3].transmit.statistics.valid_q_LUT4_C_Z_..._LUT4_Z_4')
```

No site lies in both regions, and the legaliser's search for one such cell
never gives up, so the run stops at `Strict legalising 46810 cells...` with
no further line. With the counters free, the flip-flop has no region and the
pair follows the LUT, which is why every run that left the pending counts'
flip-flops out had finished.

The clue was the routed netlist of a run with the counters free: each of its
10,653 flip-flops fed by a logic LUT through DI sits in that LUT's slice.

The fix gives such a LUT the region of the flip-flop it feeds, holds the
register block's carry chains and LUT RAM whole, and stops the script with
an error if a DI pair is still split. The same run then legalised in 8
seconds:

```
22:52:37 Info: Strict legalising 46810 cells...
22:52:44 Info: HPWL after legalise: 323479.000000 (delta: 71844.656250)
```

## Attempts in this run

We looked for the cause before the fix, so the first runs tested the
other candidates: the carry chains left free, too many control sets and too
small a region. To find the control-set rule we bound pairs of flip-flops
into one tile through nextpnr's Python API. nextpnr-ecp5 0.11.1 accepts
one clock net and one set/reset net (no net counts as one) among a tile's
flip-flops, and one clock enable in a slice. A netlist whose pending counts
clear through the adder's operand instead of the set/reset pin has 114
clock and set/reset pairs in the link region instead of 188. That change was
tried and then dropped, because the fix did not need it.

| Counters' cells held in | Netlist | Minutes in the legaliser | Outcome |
|---|---|---|---|
| `shell_link` (first attempt repeated) | release | 15 | stopped |
| `shell_link`, register block's chains and LUT RAM held whole | release | 14 | stopped |
| `shell_link`, chains held | one set/reset net | 36 | time-out at 40 minutes |
| `shell_link`, chains free | one set/reset net | 21 | stopped |
| `shell_link` widened to columns 1 to 34 | one set/reset net | 24 | stopped |
| own region, columns 35 to 70, rows 21 to 50, around the placer's choice | one set/reset net | 10 | stopped |
| none (committed floorplan) | one set/reset net | 0.6 | every clock met, core_clk 102.07 MHz |
| `shell_link`, LUTs with their flip-flops' region | one set/reset net | 0.1 | every clock met, core_clk 104.38 MHz |
| `shell_link`, LUTs with their flip-flops' region | release | 0.1 | every clock met, core_clk 102.07 MHz |

The stalled runs had 56 split pairs (release counters) or 12 (one set/reset
net), counted by the same pre-place script for each floorplan. The first two
attempts' netlists were not kept, so their pairs were not counted.

## Results

`make pnr-A pnr-B SEED=1` and `make pnr-A` or `pnr-B` with `SEED=2`, 3 and 4,
on 031d5c5 (B seed 4 by `flow/pnr.sh B 4` on the same synthesis, after the
documents were committed). Before is `make release` at ccdb502 (UDP
segmentation record). `scripts/seed_summary.py build 1 2 3 4` passes.

| Variant, seed | core_clk | link_rx_clk | link_tx_clk | eth_tx_clk | rgmii_rxc 0 | 1 | 2 | 3 |
|---|---|---|---|---|---|---|---|---|
| A, 1 before | 104.2 | 165.2 | 182.4 | 150.7 | 196.3 | 168.9 | 172.9 | 159.9 |
| A, 1 after | 102.1 | 164.5 | 175.2 | 147.6 | 178.6 | 189.3 | 164.4 | 176.2 |
| A, 2 before | 104.8 | 191.5 | 165.4 | 154.7 | 180.6 | 181.4 | 161.8 | 177.8 |
| A, 2 after | 105.1 | 176.1 | 180.6 | 149.5 | 178.1 | 184.4 | 162.2 | 172.2 |
| A, 3 before | 105.1 | 174.8 | 178.9 | 143.3 | 178.6 | 169.6 | 161.6 | 159.8 |
| A, 3 after | 106.2 | 160.8 | 179.4 | 138.1 | 187.6 | 161.4 | 149.3 | 173.0 |
| A, 4 before | 105.1 | 172.4 | 167.5 | 150.9 | 179.8 | 171.4 | 159.2 | 159.9 |
| A, 4 after | 105.2 | 167.4 | 182.1 | 147.9 | 176.7 | 184.7 | 152.6 | 151.9 |
| B, 1 before | 107.2 | 164.0 | 181.5 | 140.7 | 170.9 | 172.6 | 176.8 | 155.7 |
| B, 1 after | 101.1 | 173.8 | 187.8 | 139.5 | 188.1 | 179.1 | 172.8 | 166.7 |
| B, 2 before | 108.4 | 173.3 | 163.3 | 137.7 | 169.6 | 180.6 | 174.1 | 159.0 |
| B, 2 after | 101.4 | 169.6 | 185.1 | 131.5 | 181.7 | 164.5 | 165.9 | 169.8 |
| B, 3 before | 106.8 | 167.6 | 155.1 | 150.8 | 176.5 | 175.6 | 171.4 | 156.4 |
| B, 3 after | 104.9 | 164.2 | 181.4 | 136.0 | 165.9 | 168.8 | 154.4 | 176.4 |
| B, 4 before | 108.3 | 169.6 | 172.7 | 152.2 | 180.8 | 172.1 | 185.3 | 169.1 |
| B, 4 after | 102.9 | 173.2 | 183.1 | 140.6 | 180.4 | 175.6 | 167.6 | 174.5 |

Every clock is met on all eight runs and the core clock keeps at least
7.8% margin (101.05 MHz on B seed 1 against 93.75 MHz). The least margin of
any clock is 5.2% (`eth_tx_clk` 131.5 MHz, B seed 2), and B seed 3's
`link_tx_clk`, 155.1 MHz before, is now 181.4 MHz. The core clock is 1.9 to
7.0 MHz lower than before on five of the eight runs (every B seed and A
seed 1) and up to 1.1 MHz higher on the other three. Hold passes on all
eight with the database hold times and the assumed 0.30 ns skew, worst
margin 0.027 ns (block RAM address inputs, as in the release). The link region now
holds 5,382 flip-flops of the shell. On A seed 1, 1,307 of its 1,407 tiles
hold a flip-flop, against 1,240 in the run with the counters free.

Placement of seed 1, A then B (`scripts/placement_png.py`; the register
block, dispatch and the tx arbiter are yellow):

![A seed 1](2026-12-22-register-region-A1.png) ![B seed 1](2026-12-22-register-region-B1.png)

## Shell check

The shell check now reads the floorplan's regions and rules and checks that
every register-block cell, carry chains and LUT RAM included, lies in
`shell_link`, and that every named logic cell, flip-flop and block RAM of the
link and the ports lies in its region. Its test cases pass, the new `region`
case (a carry cell moved out) fails with exit 1 and `loose` (no
`CLUSTER_MEMBERS`) with exit 2. On every seed of both variants it **fails**, on
region cells only (the I/O, edge clock and PLL sections, the 141 shell cells,
the 61 pins' IOLOGIC registers and the 56 delays pass). Seed 1:

```
A: core.regs. in shell_link: 6887 cells inside, 41 outside
B: core.regs. in shell_link: 6935 cells inside, 27 outside
FAIL B: core.regs.s5_valid_LUT4_C_Z_LUT4_D_Z_LUT4_Z (TRELLIS_COMB) at X24/Y63 is outside shell_link
```

| Unit | A outside | B outside | Farthest |
|---|---|---|---|
| register block, counters | 2 | 1 | at the region's edge |
| register block, the rest | 39 | 26 | 5 columns |
| host link | 4 | 5 | 4 columns |
| Ethernet ports | 1 | 3 | 4 rows |

Register-block cells outside on seeds 2 to 4: 38, 40 and 42 in A, 46, 39 and
42 in B.

These cells were constrained before placement (the pre-place script lists
them in their region), and 34 of the 35 in B feed no flip-flop, so they are
not split pairs. The committed floorplan shows the same with the counters
free: 27 register-block cells, 7 link LUTs and 27 port cells outside on A
seed 1. We think nextpnr's refinement after legalisation moves a held cell
out when it swaps it with a free one, but did not confirm it in nextpnr.
The shell is therefore not yet identical in both variants for about 30 to
45 cells a variant, all within 5 tiles of their region. The link's and the
ports' carry chains and LUT RAM are not held: 22 and 230 of their cells lie
outside their unit's region in A, 114 and 174 in B.

## Not run or not checked

- The shell of these images was not compared with release 1.0's. The
  floorplan change touches no I/O cell, edge clock, PLL or delay, and the
  lane registers keep their sites, but that was not run.
- The rate runs, coverage, the netlist smoke test and the four-state runs
  were not run again.
- The top-level testbench, the register unit test and the netlist runs,
  because no RTL changed. The one-set/reset-net version passed the register
  unit test (both variants, the counter pipeline test and the four-state
  run) before it was dropped.
- Cells named for another unit are held under that unit. Carry chains that
  feed register-block flip-flops but are named for the core, the link or a
  port (151 carry cells in A, 127 in B) are not held as the register
  block's, and lie in `shell_link` only because their flip-flops are.
- The pairing rule of the shell check has no test case of its own.

## Held cells pushed out by the refinement

The cells outside their regions were not carry chains running on past the
region's edge. We classified every cell that the shell check reported in the
eight routed images of 031d5c5: 362 cells, every one a lone LUT or
flip-flop, none in a carry chain, a LUT RAM or a LUT and flip-flop pair, 282
of them one tile out and the farthest eight tiles out.

| Variant | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| A, cells outside | 46 | 43 | 45 | 47 |
| B, cells outside | 35 | 51 | 45 | 50 |

That pattern fits nextpnr's simulated-annealing refinement, which runs after
the strict legaliser. Its swap move picks a new site in the moving cell's
own region, and when a cell sits there the two change places without a
region test for the displaced one (`try_swap_position` in
`common/place/placer1.cc`). A free core cell at column 23 that moves onto a
held cell at column 22 leaves the held cell at column 23. Clusters move by a
chain swap, which tests every moved cell's region, and that is why no
cluster cell was out. We read this in nextpnr's source and did not trace a
swap in a run.

The fix is a pre-route hook, `flow/keep_regions.py`, run before
`flow/dump_placement.py`. It moves each held cell outside its region to the
nearest free site in the region on which `isBelLocationValid` passes, and
leaves a cell that shares its slice for the shell check to fail (none did).
It reads the regions and each cell's region from `flow/floorplan.py`, which
nextpnr runs in the same Python interpreter. From A seed 1:

```
keep_regions: 38 of 24215 held cells moved back into their regions, farthest 10 tiles
keep_regions: core.regs.s2_queue_status_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_3_D_LUT4_Z X23/Y81 to X14/Y81
```

Two new shell cases cover it. In `strayed` a pre-route script moves a
flip-flop of the case's register block three columns out of its region and
the check fails with exit 1. In `kept` the same script runs before the hook,
which moves the flip-flop back, and the check passes.

`make pnr-A pnr-B SEED=1` and `SEED=2`, then `SEED=3` and 4, on 3d84f72.
Before is the same seed at 031d5c5 (Results above). The netlists differ from
031d5c5's in the build identifier too, so the placements differ beyond the
hook's moves.

| Variant, seed | core_clk | link_rx_clk | link_tx_clk | eth_tx_clk | rgmii_rxc 0 | 1 | 2 | 3 | Moved, farthest |
|---|---|---|---|---|---|---|---|---|---|
| A, 1 before | 102.1 | 164.5 | 175.2 | 147.6 | 178.6 | 189.3 | 164.4 | 176.2 | |
| A, 1 after | 105.1 | 164.8 | 206.6 | 135.4 | 170.8 | 184.2 | 175.2 | 163.7 | 38, 10 tiles |
| A, 2 before | 105.1 | 176.1 | 180.6 | 149.5 | 178.1 | 184.4 | 162.2 | 172.2 | |
| A, 2 after | 101.7 | 171.1 | 187.7 | 146.8 | 174.8 | 190.6 | 158.0 | 164.7 | 49, 10 tiles |
| A, 3 before | 106.2 | 160.8 | 179.4 | 138.1 | 187.6 | 161.4 | 149.3 | 173.0 | |
| A, 3 after | 105.7 | 186.2 | 191.1 | **127.7** | 180.9 | 170.1 | 167.6 | 175.2 | 36, 12 tiles |
| A, 4 before | 105.2 | 167.4 | 182.1 | 147.9 | 176.7 | 184.7 | 152.6 | 151.9 | |
| A, 4 after | 103.2 | 176.0 | 199.2 | 140.2 | 179.6 | 171.4 | 167.7 | 168.1 | 49, 9 tiles |
| B, 1 before | 101.1 | 173.8 | 187.8 | 139.5 | 188.1 | 179.1 | 172.8 | 166.7 | |
| B, 1 after | 103.8 | 184.5 | 194.4 | 134.1 | 193.7 | 168.3 | 149.6 | 182.8 | 43, 12 tiles |
| B, 2 before | 101.4 | 169.6 | 185.1 | 131.5 | 181.7 | 164.5 | 165.9 | 169.8 | |
| B, 2 after | 105.5 | 180.3 | 183.8 | 135.5 | 180.5 | 160.7 | 171.6 | 147.1 | 39, 9 tiles |
| B, 3 before | 104.9 | 164.2 | 181.4 | 136.0 | 165.9 | 168.8 | 154.4 | 176.4 | |
| B, 3 after | 101.3 | 187.3 | 161.7 | 145.3 | 187.5 | 192.1 | 175.8 | 164.2 | 39, 13 tiles |
| B, 4 before | 102.9 | 173.2 | 183.1 | 140.6 | 180.4 | 175.6 | 167.6 | 174.5 | |
| B, 4 after | 105.0 | 200.1 | 188.3 | 132.2 | 167.5 | 179.6 | 152.3 | 187.4 | 33, 9 tiles |

Every clock is met on all eight runs and `scripts/seed_summary.py build 1 2
3 4` passes. Hold passes on all eight, worst margin 0.027 ns.
`SEEDS="1 2 3 4" scripts/release_check.sh shell` passes (exit 0): its 31
cases, the check of seed 1, and every one of the eight images alike with
release 1.0's record (2,919 entries each). The shell check passes on seeds 2
to 4 as well (`SEED=n scripts/check_shell.py`), with no register-block,
link or port cell outside its region on any seed:

```
A: core.regs. in shell_link: 7044 cells inside, 0 outside
B: core.regs. in shell_link: 6905 cells inside, 0 outside
shell: PASS
```

A seed 3 meets `eth_tx_clk` with only 2.1% margin (127.7 MHz), below the 5%
asked for, and would miss it with the database's 0.232 ns DI setup time
(-0.8% in `seed_summary.py`). Its worst path is port 1's transmit FIFO open
flag into the MAC's byte count, eight logic cells at columns 84 to 89 and
rows 11 to 13 with 5.82 ns of routing. The hook moved none of its cells.
We placed and routed A seed 3 again on the same netlist without the hook.
Its pre-route placement differs from the hooked run's in exactly the 36
moved cells, and it gives `eth_tx_clk` 126.9 MHz, so the low margin comes
from this seed's placement and not from the hook:

| A seed 3 | core_clk | link_rx_clk | link_tx_clk | eth_tx_clk | rgmii_rxc 0 | 1 | 2 | 3 |
|---|---|---|---|---|---|---|---|---|
| without the hook | 106.6 | 187.9 | 189.9 | 126.9 | 182.8 | 177.1 | 169.5 | 180.7 |
| with the hook | 105.7 | 186.2 | 191.1 | 127.7 | 180.9 | 170.1 | 167.6 | 175.2 |

Every other clock of the eight runs has 5.8% margin or more (B seed 4,
`eth_tx_clk` 132.2 MHz).

### Not run or not checked

- The hook moves cells after the timing-driven refinement, which never
  sees the new sites. A moved cell lands up to 13 tiles from where the
  placer put it, because nearer sites were taken or illegal for it. The
  nearest legal site is chosen, not the best one for timing.
- The link's and the ports' carry chains and LUT RAM are still not held:
  53 to 148 port cells (A) and 237 to 352 (B) and 46 to 135 link cells lie
  outside their unit's region on these runs, which the check counts but does
  not fail.
- `make release` was not run, nor the testbenches, because no RTL changed.
  `scripts/release_check.sh shell` checks the regions on seed 1 only (it
  runs `check_shell.py` with the default seed), so seeds 2 to 4 were checked
  by hand as above.
