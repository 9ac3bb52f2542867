# Receive rate with stamps on

In `make release` on d0e84dc, five runs of `rates-stamps` failed with
"frame N is missing": `rate_receive_small` and `rate_udp_receive_small` in
A and B, and `rate_tunnel_receive_small` in B. All of them receive 60-byte
frames at line rate on four ports while sending one-segment sends. Every
run here is `scripts/run_tb.sh --set rate` with Verilator 5.046, seed 1.

## Cause

The card dropped the frames, and it counted them. Each port's
`RX_FULL_DROPS` rose by 35 to 67, the testbench's counts agreed, and no
other counter moved:

    host: port 0 receive: 5800 good (5734 delivered, 66 full drops, 0 link drops, ...)
    receive port 0: ... 5734 delivered, 1453650 frames/s at the host, latency mean 46.35 us max 68.87 us, 66 dropped

A mean latency of 46 us against 0.9 us with stamps off means that the
receive buffers stood full. The first frame went missing at 2.6 ms, after
about 3,480 frames a port, which fits a shortfall of 2 to 3% filling a
buffer that holds about 80 60-byte frames beside the room kept for a
longest one. We added a count of the card-to-host
words by kind to the host model (e46b515) and ran `rate_receive_small` in A
on the old RTL:

| Card to host | frames | other data | control | idle |
|---|---|---|---|---|
| stamps off | 75.4% | 0.9% | 14.6% | 9.2% |
| stamps on | 77.1% | 1.2% | 14.3% | 7.4% |

The sender puts an idle word after every packet (its BETWEEN state), which
here is about 6.6% of the link, so with stamps on only 0.9% was left. The
card sent 14,063 control packets against 9,227 host data packets, 1.5 each,
because its receiver wants one after nearly every host packet and after
every change of the cell and register limits, and the sender allowed one
after every data packet of its own. The budget in Specification counted no
idle words and one control packet per host data packet (9.1%), so it showed
about 90% at 60 bytes where the link was full. The third record word costs 60-byte frames
one word each, 4% of the link, and that was the last of the margin.

The host model was not at fault. Every frame that arrived was whole and in
order, the drop counts matched, and all 22,935 records were three words with
their stamps checked. The forwarder has its cycles as well. A 60-byte frame
is nine beats with a two-word or a three-word record (17 and 18 words), 11
to 12 core cycles with the arbiter's choice, against 15.75.

## Fix

While data packets wait, the link sender now sends a wanted control packet
only after every fourth data packet since its last one (`CONTROL_SPACING`
in `link_tx_sender`, 9b4600b). On an idle wire a wanted control packet still
goes at once, and the periodic one is unchanged. The change is a 2-bit count
and a flag in place of the old flag, read by the same register, and it
leaves the sender's count and take decision as they were. The host's
acknowledgements and cell limits can come up to four card packets (1.8 us)
later, which Interface now says.

The budget (`scripts/card_to_host_budget.py`, d88330d) now counts the idle
word after each packet, the spaced control packets and the periodic ones,
and the replay store's cycles. Its worst case with three-word records and
every send stamped is 97.2% at 61 bytes (93.1% at 249 bytes with two-word
records), so `rate_stamp_peak` now receives 61-byte frames instead of
1,269-byte ones.

## Results

Fraction of line rate per port: transmit as measured by the TXC monitors,
receive as the host's frame rate over the pins'. Rows of A and B are
together where both gave the same figures.

| Run | Variants | Stamps | d0e84dc transmit | d0e84dc receive, dropped a port | d88330d transmit | d88330d receive, dropped |
|---|---|---|---|---|---|---|
| `rate_receive_small` | A, B | on | 1.000000 | 0.9768 to 0.9770, 66 to 67 | 1.000000 | 1.0000 to 1.0001, 0 |
| `rate_udp_receive_small` | A | on | 1.000000 | 0.9808 to 0.9810, 49 to 50 | 1.000000 | 1.0000 to 1.0002, 0 |
| `rate_udp_receive_small` | B | on | 1.000000 | 0.9816 to 0.9820, 35 to 36 | 1.000000 | 1.0000 to 1.0001, 0 |
| `rate_tunnel_receive_small` | B | on | 1.000000 | 0.9791 to 0.9794, 52 to 53 | 1.000000 | 1.0000 to 1.0001, 0 |
| `rate_receive_small` | A | off | 1.000000 | 1.0000 to 1.0002, 0 (probe run) | 1.000000 | 1.0000 to 1.0001, 0 |
| `rate_stamp_peak` (61 bytes) | A, B | own | not run | not run | 1.000000 | 1.0000 to 1.0001, 0 |

On d88330d `make rates` passed 18 of 18 and `make rates-stamps` 16 of 16
(the two sets side by side with two jobs each, 2,678 s and 2,303 s). Every port of every
run sent at 1.000000 of line rate with 12-byte gaps and lost no received
frame. The other receive runs and the card-to-host shares are in
Verification, Rate sets with stamps on and off. With stamps on,
`rate_receive_small` now shows 79.3% frames, 1.2% other data, 10.0% control
and 9.5% idle, and at 61 bytes with every send stamped 82.3%, 2.2%, 8.0% and
7.6%, which leaves 1.9% once each packet's idle word is taken out. The
largest receive latency with 60-byte frames fell from 1.82 us to 1.29 us
with stamps off, and is 1.43 us with stamps on.

The short sets on the same binaries (stamps off) passed 63 of 65 in A and
64 of 65 in B. `build_id` failed in both, only because the binaries carry
d88330d and the checkout had moved on to 7a8b3ad, and `ecp5_models` had no
binary under `--no-build`. Built again on 77ea7ac, `build_id` passed in A
and B and `ecp5_models` passed. The link unit tests (`tb/unit/link/run.sh
loopback framer pattern`) pass on d88330d (loopback 30 of 30), and
`scripts/lint.sh` is clean for A and B.

The link alone out of context (`tb/unit/link/timing.sh 1 2 3 4`, nextpnr
aiming at 200 MHz) gave these, before on a copy of d0e84dc and after on
f5cb3fa. The sender's change costs 6 LUT4 and 2 flip-flops (3,649 and 3,655
LUTs in all).

| Seed | `link_tx_clk` before | after | `link_rx_clk` before | after |
|---|---|---|---|---|
| 1 | 196.3 | 230.8 | 201.7 | 197.4 |
| 2 | 208.5 | 229.5 | 217.3 | 203.1 |
| 3 | 192.9 | 197.4 | 209.0 | 190.4 |
| 4 | 201.8 | 215.2 | 208.3 | 197.0 |

`link_rx_clk` came out lower on all four seeds although none of its logic
changed. Its worst path after is in the lane aligner (`align.tap` into
`align.centre_stale`), so we take it for placement.

## Not checked

- The full device was not placed and routed, so the change's effect on
  `link_tx_clk` there (3.4% margin on B seed 3 of ccdb502, on the sender's
  count) is known only from the runs out of context above.
- The sets ran on seed 1 only. On seed 2 (77ea7ac) we ran only
  `rate_receive_small` with stamps on and `rate_stamp_peak`, both variants,
  and all four passed with nothing dropped (latency at most 1.43 and
  1.60 us). The host serves its open sends in turn. With
  `+host_interleave_random` the one-segment runs already fell short before
  this change, and that was not tried again.
- `make tb-full`, `tb-full-stamps` and `coverage` were not run.
- The stamps-off figures before the change come from the probe run of
  `rate_receive_small` in A only. The last release run's stamps-off set
  passed, but its logs were not at hand.
- The 97.2% peak is a bound for a link on which data packets always wait. At
  61 bytes the control packets were a point above it, because they also go
  whenever the sender has caught up with the replay store.
