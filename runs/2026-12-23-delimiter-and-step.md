# Receive delimiter flag and clock step, out of context

Two paths of the stamped tree were short of their clocks on their own.
The receive MAC's falling-edge delimiter flag limited every RXC clock on the
full device (`rgmii_rxc[3]` at 107.2 MHz at worst, Stamp timing after the
release 1.2 merge), and the hardware clock alone missed its 167 MHz aim on
two of four seeds. Both are fixed in the RTL. No full-device run was made.

## Receive MAC

The flag was formed on the falling edge of RXC from the IDDR outputs, the
line register and the state, through three LUT levels in half a period.
Synthesis of `mac_rx` alone at 15ab34a (the script below, with a level
count added):

    mac_rx: 1 falling-edge flip-flops, at most 3 LUT levels before them

A first version (not committed) kept one LUT4 before each of four
falling-edge registers (two nibble compares of 0xD5, RX_DV with the
context, and the delimiter with `abort`). Yosys mapped them through two and
four LUT levels, sharing nodes with the line decodes and the count flags,
because the mapper knows nothing of a half-cycle path. 264ce57 therefore
copies the IDDR outputs, `abort` and two decisions that the rising edge now
makes a cycle ahead (`delimiter_allowed`, `delimiter`) with no gate at all,
and the core decodes the 12 copies after `state_sync`:

    mac_rx: 12 falling-edge flip-flops, at most 0 LUT levels before them

| `mac_rx`, `tb/unit/rxmac/timing.sh` | 15ab34a | 264ce57 |
|---|---|---|
| falling-edge flip-flops | 1 | 12 |
| LUT levels before them | 3 | 0 |
| LUT4, flip-flops, CCU2C | 112, 123, 12 | 108, 136, 12 |
| Fmax seed 1, seed 2 (MHz) | 212.5, 183.8 | 237.0, 253.2 |

The out-of-context Fmax has no path from the IDDR outputs, which are ports
there. The decode moves into the core side of `rx_buffer`, whose
`state_sync` grows from 6 to 17 bits. `tb/unit/rxbuf/timing.sh 1 2` gives
732 LUT4 and 1,167 flip-flops with `core_clk` at 166.7 and 172.1 MHz
before, and 738 LUT4 and 1,189 flip-flops at 166.6 and 164.6 MHz after, so
the core side keeps its margin over 93.75 MHz. The script now fails when a falling-edge register has more than one
LUT level before it.

## Hardware clock

At 15ab34a the worst path on seeds 2 and 4 ran from the step operand
through the 33-bit sum with the nanoseconds into the seconds' enable:

    seed 2  step_operand_TRELLIS_FF_Q.Q -> ... -> seconds_TRELLIS_FF_Q_17.CE
            6.12 ns, 2.28 ns logic, 3.84 ns routing

221abb6 forms the step's sums in every waiting cycle from the present
nanoseconds, with the present carry as carry in, and registers the result.
The step lands in the next cycle when that cycle has the chosen carry and
the present one did not wrap, four to seven cycles after the clock takes
it, one or two cycles later than before. The worst paths are now the
ordinary update and the sums themselves:

    seed 1  nanoseconds -> step sum -> step_nanoseconds DI     5.48 ns
    seed 2  fraction_ahead -> fraction sum -> add DI           5.21 ns
    seed 3  step_operand -> zone_operand DI                    5.31 ns
    seed 4  kind -> nanoseconds DI                             5.41 ns

| `eth_tx_clk`, `tb/unit/clock/timing.sh` (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| 15ab34a | 167.2 | 163.5 | 176.6 | 166.1 |
| 221abb6 | 182.6 | 192.0 | 188.4 | 184.7 |

`core_clk` of the clock's handshakes gives 214.9 to 237.9 MHz before and
233.8 to 252.3 MHz after. The clock grows from 892 to 896 LUT4 and from
938 to 971 flip-flops.

## Tests

At 221abb6 (the receive RTL is that of 264ce57):

| Check | Result |
|---|---|
| `make -C tb/unit/rx test` | 7 of 7 testbenches pass, seed 1 |
| `make -C tb/unit/clock test` | clock and stamp pass; steps landed 4 to 7 cycles after they were taken, 17 waits on a wrap |
| `scripts/run_tb.sh --variant A --set short --jobs 3` | 65 of 65 (1,398 s) |
| `scripts/run_tb.sh --variant B --set short --jobs 3` | 65 of 65 (1,459 s) |
| `scripts/lint.sh A`, `B` | clean |
| `scripts/check_docs.py` | 21 of 21 |

The simulation check catches a wrong copy. With RX_DV copied in place of
`delimiter_allowed` in a scratch copy of 264ce57, `mac_parse` stopped at
10.7 us:

    %Error: mac_rx.sv:284: ... mac_rx: delimiter copies 3d5 where the flag would be 0

The plant is not in the committed fault table.

## Not run

No full-device place and route, so neither change has routed figures on
the whole design, and the crossing check has not seen the wider
`state_sync`. The full set, the stamps-on set, the random-initial-value
set, the planted-fault run, the netlist smoke test and the four-state run
were not run. The `rx_parse` figures of the MAC script did not change and
are not listed.
