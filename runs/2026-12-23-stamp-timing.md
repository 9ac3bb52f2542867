# Stamp timing after the release 1.2 merge

The merged tree (e213606) missed two clocks on A seed 1, `core_clk` at
83.7 MHz and `eth_tx_clk` at 117.9 MHz. Both worst paths were new stamp
logic. Every run is Yosys 0.69 `synth_ecp5 -nowidelut` and nextpnr-ecp5
`--placer static` through `make pnr-A`/`pnr-B`, seed 1 unless a row says
otherwise.

## Cause

On `core_clk` the stamp FIFO's block RAM output drove `stamp_return` and the
gather directly. The RAM's read register alone takes 4.26 ns from the clock,
and six LUTs with their routes followed it into the gather:

    clk-to-q  4.26  4.26 Source g_port[2].transmit.stamps.memory.0.2.DOB9
    ...
    setup     0.00 11.95 Source core.g_port[2].gather.stamp_miss_TRELLIS_FF_Q_6.CE

On `eth_tx_clk` the receive stamp's correction (nanoseconds less the delay,
a compare with zero, one second added back and the borrow) was one cycle of
38 logic cells, most of them carry cells, from `delay` to `pending_stamp`
(8.48 ns). The transmit stamp had the same shape in its second cycle, a
compare with 10^9 and a subtraction behind a registered sum.

## Fix

Each correction now forms both of its results from registers in one cycle,
and the registered sign of one picks between them in the next. On receive
the two results are the pending stamp itself, and the pick happens on the
way into the handshake's hold register, so a stamp reaches the RXC side in
the same cycle as before and the 32 ns constant is unchanged. A simulation
check in each module compares the result with the package's
`time_add_nanoseconds`. Each was seen to fail once with the one-second
offset changed by 1 ns by hand, not committed (`stamp 0.999999328, expected
0.999999327` and `stamp 305419905.000000142, expected ...141`).

The stamp FIFO (`async_fifo` with `OUTPUT_STAGE`) has a fabric register
after the RAM's read register, and the prefetch keeps both full. The first
run with it showed the next path behind it, the reset bridge's hold gating
`rd_valid` (11.23 ns from `core_rst_local` into the gather). We first let
the hold clear the stage (e4acb58), which gave each port's stage a
set/reset net of its own. Both seed 1 runs of that tree then sat at `Strict
legalising 54556 cells...` (A) and `57313 cells` (B) for over ten minutes
and were stopped, so the new nets are the likely cause but not a proven
one. In 60e2edd the stage is cleared with the pointers as before, and a
registered copy of the hold masks `rd_valid` together with the read side's
own reset.

## Results

| Clock | target | 5% margin | e213606 A | 4b65e75 A | 4b65e75 B | final A | final B |
|---|---|---|---|---|---|---|---|
| `core_clk` | 93.75 | 98.4 | 83.68 | 89.04 | 85.32 | 85.25 | |
| `eth_tx_clk` | 125 | 131.3 | 117.94 | 100.49 | 112.87 | 100.14 | |
| `link_rx_clk` | 150 | 157.5 | 170.88 | 196.31 | 172.44 | 191.90 | |
| `link_tx_clk` | 150 | 157.5 | 186.39 | 192.64 | 183.55 | 195.24 | |
| `rgmii_rxc[0]` | 125 | 131.3 | 180.90 | 169.52 | 160.00 | 159.69 | |
| `rgmii_rxc[1]` | 125 | 131.3 | 159.59 | 142.76 | 150.72 | 155.04 | |
| `rgmii_rxc[2]` | 125 | 131.3 | 126.89 | 108.84 | 120.55 | 118.41 | |
| `rgmii_rxc[3]` | 125 | 131.3 | 163.59 | 170.15 | 183.22 | 104.37 | |

Hold passed on every run. Final B had not finished routing when this was
written. 4b65e75 is the split corrections and the output
stage without the reset bridge change, and "final" is 60e2edd.

## Tests

The clock and stamp unit tests, the Ethernet unit tests (the FIFO with and
without its output stage) and the gather unit test pass. The top-level
stamp tests (`stamp_registers`, `stamp_traffic`, `stamp_rollover`,
`stamp_plain`, `stamp_lock_loss`, `stamp_backpressure`, `stamp_fragments`)
with `rx_frames`, `rx_back_to_back`, `core_reset` and `lock_loss` pass in A
and B on e4acb58, and all of them but `stamp_registers` and
`rx_back_to_back` were run again on 60e2edd and pass. The short set of A on e4acb58 passed 61 of 64. The misses
were `stamp_mark_delay` (no hook in the RTL), `rxc_stop_first_bytes`
(`RX_CLOCK_DROPS rose by 0, expected 2`, in the receive MAC, which this
work does not touch, and not rerun on e213606) and `ecp5_models`, which
did not build under `--no-build`.

## What is left

On 60e2edd the worst `core_clk` path is the same kind of hold gating in the
transmit statistics' handshake, `g_port[2].transmit.core_rst_local` through
`statistics.reset_bridge` and `statistics.valid_q` into the register
block's pending counts (11.73 ns, 15 logic cells with a carry chain), which
B of 4b65e75 also showed. Registering that hold as in the stamp FIFO is the
next change. It was not made.

With the stamp paths gone, the worst paths on `eth_tx_clk` and the RXC
clocks are routes of 3 to 4.5 ns across the top region. The placement of
4b65e75 A shows why. The hardware clock (`clock`, 1,765 cells) has no
region, and it and every port's copy of the time (`port_time`) sit in
columns 2 to 30. Each port's transmit stamp cells (`captured`, `summed`,
the stamp FIFO) follow the time copy to columns 10 to 50, while its MAC and
transmit FIFO sit in columns 90 to 124. The MAC's logic is pulled between
the two (a `mac.count` to `mac.state` path visits column 54 and comes back,
6.2 ns of route). On receive, port 2's abort register (`buffer.abort_copy`)
landed in column 6 beside its stamp logic, with its loads in columns 75 to
121. Per-port boxes in the top region for the transmit stamp logic and the
time copy, like the mark boxes, are the likely fix. They were not tried.

The top-level `stamp_mark_delay` test fails in both variants, as before,
because the RTL hook it needs is not merged. Seeds 2 and 3 were started on
4b65e75 and stopped when the reset bridge path was found. No seed other
than 1 was run on the final tree.
