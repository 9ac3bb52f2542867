# Three test gaps closed

Three checks were weaker than the documents allow. The random sends of
`many_small_sends`, `random_stalls` and `drifting_clocks` were TCP only, the
ingest unit test never set descriptor bit 17, and `rx_full_all_ports` checked
the 193-word room rule only to within eight words. The first two needed more
stimulus. The third needed a fact the documents leave open.

## Room rule to the word

The buffer model had to allow for the words of each port's head frame that
the core takes before it needs host buffers, which the documents do not
count. It took the free words to lie anywhere from its own count to eight
more, so a buffer that needed 194 free words passed. A probe on `rd_valid`
and `rd_ready` of each `eth_rx_port` now reports every word taken, and the
model decides each frame at its end, counting the words taken more than
200 ns before its start delimiter and leaving those within 200 ns either
way undecided. The test plays one head frame per port, waits 5 us, reads
how many words were taken, and fills each port to exactly 193 or 192 free
words.

```
[  232659.167 ns] host: port 0: the core took 5 words of the head frame, 1019 words free
[  332459.932 ns] host: port 0: 67 frames kept and 10 dropped for a full buffer, as the buffer model predicts
```

The core took 5 words on every port in both variants. The behavioural card
takes none, and its run of the test passes with 0.

We planted the off-by-one by hand in copies of the tree, in the room
compare of `rx_buffer` (`room <= (base - read_binary) <= USED_LIMIT`), and
ran `rx_full_all_ports` in variant A:

| Room compare | Result |
|---|---|
| as committed | pass, 67, 5, 8 and 7 kept, 10, 4, 2 and 2 dropped |
| `<` instead of `<=` (194 words needed) | fail: `port 0: RX_FRAMES rose by 66 and RX_FULL_DROPS by 11, the buffer model gives 67 and 10`, ports 2 and 3 likewise |
| `<= USED_LIMIT + 1` (192 words enough) | fail: `port 1: RX_FRAMES rose by 6 and RX_FULL_DROPS by 3, the buffer model gives 5 and 4`, then `frame 6 reached the host, but the buffer model has it dropped for a full buffer` |

Before this change the first of these faults passed the test. Neither fault
was committed.

## UDP in the random mixes and the ingest unit test

A third of the random sends of the three tests are now UDP, drawn by the
function of `udp_mixed` (`random_udp_send`), with a third of those tunneled in B.

| Test | UDP sends, A | UDP sends, B (tunneled) |
|---|---|---|
| `many_small_sends` | 139 of 400 | 127 of 400 (45) |
| `random_stalls` | 50 of 150 | 47 of 150 (11) |
| `drifting_clocks` | 41 of 150 | 47 of 150 (15) |

The ingest unit test has a udp phase with every UDP rule of Interface,
Sends on both sides of its boundary, and a quarter of its interleaved sends
are UDP. `tb/unit/ingest/run.sh` passes on both variants, seeds 1 to 3.
Three UDP faults added to `tb/unit/ingest/mutants.py` were each caught
(seed 1, variant A). The other ten were not run again.

## Runs

| Run | Result |
|---|---|
| `tb/unit/ingest/run.sh`, A and B, seeds 1 to 3 | 6 of 6 pass |
| the three new faults of `mutants.py` | 3 of 3 caught |
| the five changed tests (`udp_mixed` shares the UDP function), A and B | 10 of 10 pass |
| `--set selftest --variant A`, `rx_full_all_ports` and `many_small_sends` | 2 of 2 pass |
| the room compare off by one, each way, variant A | both fail as above |
| `--set selftest --variant B`, the four changed tests | 4 of 4 pass |
| `scripts/run_tb.sh --variant A --set short` at a9c60de | 55 of 55 pass (54 tests and the ECP5 models), 1,249 s |
| `scripts/run_tb.sh --variant B --set short` at 8587c37 (testbench as at a9c60de) | 55 of 55 pass, 1,116 s |
| `--variant B --set short --random-init --init-seed 73349793`, the four changed tests | 4 of 4 pass, 5 words taken on every port |
| self-test copies without the probe's announcement and without UDP in the mix | both fail: `the buffer model needs a probe of the words taken from each receive buffer` and `the random sends held no UDP send` |

The full set and the rate set were not run. The ten older faults of the
ingest `mutants.py` were not run again, nor was the 200 ns window of the
buffer model ever reached.
