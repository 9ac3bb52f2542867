#!/usr/bin/env python3
"""Seed table of both variants: every seed of both must meet every clock and the hold bound."""
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LPF = ROOT / "constraints" / "antwren.lpf"
ROW = re.compile(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(PASS|FAIL)\s+(pin:\S+|pll:\S+)$")
FREQUENCY = re.compile(r'^FREQUENCY (PORT|NET) "([^"]+)" ([\d.]+) MHz;$')


def required_clocks():
    """Every clock of the constraints: pins by name, PLL clocks by net name."""
    pins, nets = [], []
    for line in LPF.read_text().splitlines():
        m = FREQUENCY.match(line.strip())
        if m:
            (pins if m.group(1) == "PORT" else nets).append(m.group(2))
        elif line.strip().startswith("FREQUENCY"):
            raise SystemExit(f"seed_summary: cannot read constraint line: {line.strip()}")
    if not pins or not nets:
        raise SystemExit(f"seed_summary: no FREQUENCY lines in {LPF}")
    return pins, nets


def read(path):
    """Clock rows of a timing summary, or the reason it cannot be used."""
    if not path.exists():
        return None, "no routed timing report"
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "stage: after routing":
        return None, "the report is not from a finished routing"
    clocks = {}
    for line in lines[2:]:
        m = ROW.match(line)
        if m:
            name = m.group(1).replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
            clocks[name] = (float(m.group(2)), float(m.group(3)), m.group(4), m.group(5))
        elif not re.match(r"^\w+: \d+/\d+$", line):
            return None, f"unreadable line: {line}"
    if not clocks:
        return None, "no clock in the report"
    return clocks, None


# The slice's DI and M setup is zero in the timing database. The margins are
# also given as if it were the 0.232 ns listed as hold (I/O timing, Hold).
SLICE_SETUP_DOUBT = 0.232


def least_margin(clocks, extra_ns):
    """Least margin over the clocks, the achieved frequency over the target,
    with extra_ns added to every clock's worst path."""
    worst = None
    for name, (achieved, target, _, _) in clocks.items():
        margin = 100.0 * (1000.0 / (1000.0 / achieved + extra_ns) / target - 1.0)
        if worst is None or margin < worst[0]:
            worst = (margin, name)
    return f"{worst[0]:.1f}% ({worst[1]})"


def missing(clocks, pins, nets):
    """Constrained clocks that the report lacks: a pin must be the source of a
    reported clock, through buffers and dividers, and a PLL clock must be
    reported under its own net name."""
    sources = {source for _, _, _, source in clocks.values()}
    absent = [f"pin {pin}" for pin in pins if f"pin:{pin}" not in sources]
    absent += [f"net {net}" for net in nets if net not in clocks]
    return absent


def main(build, committed, seeds):
    pins, nets = required_clocks()
    failed = False
    for variant in "AB":
        results = {}
        print(f"variant {variant}")
        for seed in seeds:
            clocks, problem = read(Path(build) / f"pnr-{variant}-seed{seed}" / "timing.txt")
            results[seed] = False
            if clocks is None:
                print(f"  seed {seed}: {problem}")
                continue
            absent = missing(clocks, pins, nets)
            hold_file = Path(build) / f"pnr-{variant}-seed{seed}" / "hold.txt"
            hold = hold_file.read_text().strip().splitlines()[-1:] if hold_file.exists() else []
            hold_met = hold == ["hold: PASS"]
            results[seed] = not absent and hold_met and all(r == "PASS" for _, _, r, _ in clocks.values())
            worst = ", ".join(f"{name} {achieved:.1f}/{target:.1f}"
                              for name, (achieved, target, _, _) in sorted(clocks.items()))
            print(f"  seed {seed}: {'met' if results[seed] else 'NOT MET'}: {worst}")
            print(f"  seed {seed}: least margin {least_margin(clocks, 0.0)}, "
                  f"with {SLICE_SETUP_DOUBT} ns more setup {least_margin(clocks, SLICE_SETUP_DOUBT)}")
            if absent:
                print(f"  seed {seed}: the report lacks constrained clocks: {', '.join(absent)}")
            if not hold_met:
                print(f"  seed {seed}: hold not met or not checked ({hold_file.name} {'says ' + hold[0] if hold else 'missing'})")
        if committed not in seeds:
            print(f"  the committed seed {committed} was not run")
            failed = True
        short = [s for s in seeds if not results.get(s)]
        if short:
            print(f"  seeds {', '.join(short)} do not meet every clock and the hold bound")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 6:
        sys.exit("usage: seed_summary.py BUILD_DIR SEED SEED SEED SEED... (four seeds or more)")
    sys.exit(main(sys.argv[1], "1", sys.argv[2:]))
