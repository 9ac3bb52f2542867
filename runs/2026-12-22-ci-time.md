# CI time

`make ci` took 22 minutes 9 seconds on a fresh clone of ded3a1e, two over
the twenty aimed at. This record covers the cause and the fix. Both runs
below started from an empty build folder on the same 15-core machine, which
other jobs shared the whole time, so their wall times depend on that load as
much as on the tree. Each recipe line was timed with `/usr/bin/time` through
a `SHELL` wrapper outside the tree, and the load average was read every
10 s.

## Before

The run of bb7461e (worktree, `make ci` with an empty HOME) started at a
load of 4.5, and the load ranged from 3 to 77 during the run. During its last 15 minutes we
also compiled the test program four times and ran up to eight simulations
beside it, to choose the fix. It failed after 2,108 s, because planted
fault 2 ran into the 1,200 s time-out of its check.

Three testbench builds (A, B and B with random initial values) each waited
500 to 585 s for one file:

```
build finished in 494 s
build finished in 555 s
build finished in 585 s
```

That file holds `Vtb_top___024root___eval_initial__TOP__Vtiming__1__1`,
82,806 lines of C++. Verilator inlines every test task into the initial
block that picks the test, so the whole test program is one coroutine,
which it cannot split. At `-O2` it took 454 to 488 s of CPU in these builds
and 692 to 702 s in the two builds of the planted faults, which only
started after the short sets, synthesis and pack. The critical path was
therefore two testbench builds and two short sets one after the other.

## Fix

- The runner verilates without building, finds the file with the test
  program and compiles it at `-Og` without the precompiled header. Alone on
  the loaded machine the file took 23 s at `-O0`, 105 s at `-Og` and 157 s
  at `-O1`. The tests ran as fast at `-Og` as at `-O2` (50.8 against 50.6 s
  of CPU for `sixteen_queues`, 28.5 against 31.2 for `rx_back_to_back`, 70.6
  against 69.0 for `lock_loss_rx_in_core`), and 15 to 21% slower at `-O0`.
- Tests start longest first, by their simulated time limit.
- A planted fault's testbench check stops at its first failing test
  (`--stop-at-failure`). Fault 2 was caught in 153 s with five jobs. A
  time-out now kills the check's whole session.
- One `make -k -j12` starts every stage at once after the reference model.
- A planted fault's check runs without the calling make's flags (7bd615c,
  after the run below). Under `-k` and the job slots each unit-rx check had
  built all seven receive testbenches after its first failure. Alone, fault
  7 was then caught in 68 s and fault 4 in 16 s.

## After

`.ci/run` on a fresh clone of 0de5ef2 with an empty HOME (`env -i`, as CI
runs it) passed in 1,119 s (18 min 39 s). The load average was 11 at the
start and up to 71 during the run.

| Stage | Before: wall (s) | Before: CPU (s) | After: wall (s) | After: CPU (s) |
|---|---|---|---|---|
| lint, docs, constraints, crossing and shell cases, reference model | 43, before the rest | 43 | 10 for the model, the rest beside the others | 58 |
| unit testbenches | 209 | 929 | 481 | 1,177 |
| short sets of A and B | 842 | 2,628 | 1,099 | 2,138 |
| short set of B with random initial values | 856 | 1,371 | 1,108 | 1,065 |
| synthesis of A and of B | 132, 136 | 146, 151 | 1,070, 1,099 | 204, 210 |
| pack of A and of B | 8, after synthesis | 16 | 31, 9 | 16 |
| planted faults | 1,201, after pack, fault 2 timed out | 3,739 | 231, all seven caught | 1,270 |
| total | 2,108, failed | about 9,000 | 1,119, passed | about 6,140 |

The testbench builds of the second run still took 503 to 580 s of wall
time, for about 200 s of CPU each, because they ran beside two other
testbench builds, the planted faults and the unit testbenches on a loaded
machine. Synthesis got 19% of a core on average. The short sets and both
syntheses ended within 40 s of each other, so the run was limited by the
CPU it was given and not by a chain of stages. Under such a load the total
CPU, not the schedule, now sets the time.

## Checked by hand afterwards

Faults 1, 2 and 4 to 7 were planted again in copies and their checks run
with the output kept. Each was caught by a failing test, not by a failed
build: `descriptor_no_cell` (send 8 completed with status 5) for fault 1,
`credit_overrun` (port 1's send did not start) for fault 2, `mac_parse` for
faults 4 and 5, `port` for fault 6 and `forward` for fault 7. Fault 3 is
caught by the constraint check, which has no build. For the netlist smoke
build of `make release`, which goes through the same compile step, the
netlist of A was verilated, the test program file was found, and that file
compiled at `-Og` in 107 s of CPU. The rest of that build and its tests
were not run.

## Not checked

The run after the fix was made before 7bd615c, so the full CI has not been
run with that change. Only faults 4 and 7 were run through `mutants.py`
with it. No run was made on an idle machine. In the run after the fix the
longest short test (`lock_loss_rx_in_core` of B) took 593 s of wall time
against the runner's limit of 900 s, because up to 45 simulations of the
three short sets ran at once on the loaded machine. A busier machine could
make a test run into that limit and fail.
