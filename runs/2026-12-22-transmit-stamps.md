# Plain frames and transmit stamps

Plain frame sends and transmit stamps were added to ingest, the scheduler,
the header builder, the gather, the transmit FIFO, the MAC and the arbiter,
with `stamp_return` in the core and a stamp FIFO per port. This records the
runs that decided the design or measured it. The RTL is that of the branch
after the gather's timing change (5ec30a9), with the hardware clock and the
receive stamps merged in.

## Gather timing

The stamp wait in FINISH and the commit's request looked harmless, but the
gather alone (`make -C tb/unit/gather BUILD=<dir> synth`, 125 MHz, seed 1)
fell below its target because the placement moved. Both worst paths were
older logic that the new placement stretched:

    Info: Max frequency for clock 'clk': 115.78 MHz (FAIL at 125.00 MHz)
    Info: 2.18 ns logic, 6.46 ns routing          (chunk_first -> rotation -> out_data)
    Info: Max frequency for clock 'clk': 124.86 MHz (FAIL at 125.00 MHz)
    Info: 1.94 ns logic, 6.07 ns routing          (issue_left -> last lanes -> meta_count)
    Info: Max frequency for clock 'clk': 133.87 MHz (PASS at 125.00 MHz)

The rotation became a register of each chunk (0 for header words,
`(H - offset) mod 8` for payload words), and the last read's flag, lanes and
count registers set at START. Simulation assertions compare each with the
expression it replaces, and the gather unit test passes in both variants.

| Run | Fmax | LUT4 | flip-flops | LUT RAM |
|---|---|---|---|---|
| 817639b, from Gather, Results | 129.9 | 822 | 374 | 51 |
| stamps, before the change | 115.8 | 834 | 424 | 51 |
| rotation register only | 124.9 | | | |
| both changes (5ec30a9) | 133.9 | 813 | 439 | 50 |

The builder alone gives 133.9 MHz (A) and 134.5 MHz (B) with 2,255 and 3,020
TRELLIS_COMB. Only seed 1 was run for either unit.

## Resources

`make units-A units-B` against the same command on ae77306 (the hardware
clock and receive stamps without this work), Yosys LUT4 with carry cells as
two and LUT RAM as six, as `scripts/unit_table.py` counts them:

| Unit (A) | LUTs | flip-flops | EBRs |
|---|---|---|---|
| Registers, completions and the arbiter | +478 | +3 | 0 |
| Ingest | +72 | +16 | 0 |
| Header builders (4) | -10 | +36 | 0 |
| Gathers and transmit FIFOs (4) | +347 | +344 | 0 |
| MACs with the stamp logic and FIFOs (4) | +1,016 | +1,460 | +12 |
| Scheduler | -115 | +18 | 0 |
| `stamp_return` (4, counted as glue) | +328 | +468 | 0 |
| **total** | **+2,127** (44,096 to 46,223) | **+2,350** | **+12** (119 to 131) |

Variant B grows by 2,101 LUTs, 2,350 flip-flops and 12 EBRs (47,081 to
49,182 LUTs, 123 to 135 EBRs). Each stamp FIFO maps to three 512 x 36 block
RAMs because its entries are 100 bits wide. The scheduler's and builder's
small losses are synthesis noise. The plan's estimate for the clock, the
stamps and the plain send was 1,500 LUTs and no EBR, so the transmit side
alone is over it. No place and route was run.

## Tests

| Run | Result |
|---|---|
| ingest unit, A seed 1 | pass, with the plain phase |
| ingest unit, two planted faults (A seed 1) | both caught |
| builder unit, A and B seed 1 | pass |
| gather unit, A and B seed 1 (after 5ec30a9) | pass |
| gather planted faults, the three stamp faults and the rewritten held-down one (B seed 1) | all caught |
| Ethernet unit, three runs | pass, 250 stamps checked per run, 11 carried into the next second |
| Ethernet planted faults, the three stamp faults | all caught |
| scheduler unit, seed 1, and one planted field swap | pass, fault caught |
| ingest unit, B seed 1 | pass |
| top-level short set, A, before 5ec30a9 | 57 of 63 pass |
| top-level short set, A, at beb5a75 | 57 of 63 pass, the same six failures |
| top-level short set, B, at 5ec30a9 | 57 of 63 pass, the same six failures |

The six failures in each variant are `stamp_registers`, `stamp_traffic`,
`stamp_rollover`, `stamp_fragments` and `stamp_mark_delay`, whose first
errors are in the clock's registers and the receive records, and
`stamp_lock_loss`. A copy of the RTL with debug prints showed what
`stamp_lock_loss` waits for. At the loss of lock of round 1 every port still
had stamped frames in its transmit FIFO, behind a 20-frame send, whose sends
had completed. The core waited 18.2 us in its rebuild state for them:

    [747481333000] DBG core state 3 -> 1 epoch 1 stale 0000
    [748164000000] DBG core state 1 -> 2 epoch 0 stale 1111
    [762926667000] DBG stamp_return ...g_port[0].stamps pop q 0 c 933d e 1 current 0 flush 0
    [766340000000] DBG core state 2 -> 3 epoch 0 stale 0000

The twelve stamps were dropped by epoch as Interface requires, and the test
then waits for them until it times out. The sends after the link came up
were stamped. The test expects stamps that Interface says are lost. In both
variants the transmit stamps that the other stamp tests take (32 in
`stamp_plain`, 480 in `stamp_backpressure`, 420 in `stamp_rollover`, 80 in
`stamp_traffic`) are all within the testbench's bound of 8 ns, and none is
reported missing or not sent.
