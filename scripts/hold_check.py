#!/usr/bin/env python3
"""Hold check of a routed design from nextpnr's detailed timing report.

usage: hold_check.py REPORT_JSON ROUTED_JSON [--skew NS] [--speed GRADE]
"""
import argparse
import json
import os
import re
import sys
from pathlib import Path

# Assumed figure, see the I/O timing document's section on hold inside the device
SKEW_ACROSS_TILES = 0.30   # ns, primary clock skew between two tiles

DATABASE = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))

# report port names against the timing database's cells and pins
FLIP_FLOP_PINS = {"DI": ("DI0", "DI1"), "M": ("M0", "M1"), "CE": ("CE",), "LSR": ("LSR",)}
LUT_RAM_PINS = {"WD": ("WD0", "WD1"), "WAD0": ("WAD0",), "WAD1": ("WAD1",), "WAD2": ("WAD2",),
                "WAD3": ("WAD3",), "WRE": ("WRE",)}
EBR_PIN = re.compile(r"^(DI[AB]\d+|AD[AB]\d+|CE[AB]|OCE[AB]|WE[AB]|CS[AB]\d|RST[AB])$")


class HoldError(Exception):
    pass


def read_json(path, what):
    try:
        with open(path) as f:
            return json.load(f)
    except OSError as error:
        raise HoldError(f"cannot read {what} {path}: {error.strerror}")
    except ValueError as error:
        raise HoldError(f"{what} {path} is not valid JSON ({error})")


def hold_times(speed):
    """Largest hold time of each clocked pin, in ns, from the Trellis timing database."""
    path = DATABASE / "ECP5" / "timing" / f"speed_{speed}" / "cells.json"
    cells = read_json(path, "Trellis timing database")
    times = {}
    for cell, entries in cells.items():
        kind = cell.split(":")[0]
        for entry in entries:
            if entry.get("type") != "SetupHold" or not isinstance(entry.get("pin"), str):
                continue
            key = (kind, entry["pin"])
            times[key] = max(times.get(key, 0.0), max(entry["hold"]) / 1000.0)
    for kind, pins in (("SLOGICB", FLIP_FLOP_PINS), ("SDPRAME", LUT_RAM_PINS)):
        for names in pins.values():
            for name in names:
                if (kind, name) not in times:
                    raise HoldError(f"{path} gives no hold time for {kind} {name}")
    return times


def endpoint_hold(times, kind, port):
    """Hold time of a clocked input, or None for an input this check does not time."""
    if kind == "TRELLIS_FF" and port in FLIP_FLOP_PINS:
        return max(times[("SLOGICB", name)] for name in FLIP_FLOP_PINS[port])
    if kind == "TRELLIS_COMB" and port in LUT_RAM_PINS:
        return max(times[("SDPRAME", name)] for name in LUT_RAM_PINS[port])
    if kind == "DP16KD" and EBR_PIN.match(port):
        if ("DP16KD", port) not in times:
            raise HoldError(f"the timing database gives no hold time for DP16KD {port}")
        return times[("DP16KD", port)]
    return None


def check(args):
    times = hold_times(args.speed)
    report = read_json(args.report, "timing report")
    routed = read_json(args.routed, "routed netlist")
    nets = report.get("detailed_net_timings") if isinstance(report, dict) else None
    if not nets:
        raise HoldError("the report has no detailed net timings (run nextpnr with --detailed-timing-report)")
    modules = routed.get("modules", {}) if isinstance(routed, dict) else {}
    if len(modules) != 1:
        raise HoldError("the routed netlist must have exactly one module")
    cells = next(iter(modules.values())).get("cells", {})

    kind = {}
    tile = {}
    for name, cell in cells.items():
        kind[name] = cell["type"]
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            tile[name] = (int(match.group(1)), int(match.group(2)))

    # The earliest arrival in the report runs from the launching clock edge
    # and already holds the clock-to-output and any logic on the way.
    worst = {}
    checked = 0
    for net in nets:
        driver = net["driver"]
        for endpoint in net["endpoints"]:
            cell, port = endpoint["cell"], endpoint["port"]
            if cell not in kind:
                raise HoldError(f"the report names cell {cell}, which is not in the routed netlist")
            hold = endpoint_hold(times, kind[cell], port)
            if hold is None or endpoint["event"] != net["event"] or "<async>" in endpoint["event"]:
                continue
            checked += 1
            same_tile = kind.get(driver) == "TRELLIS_FF" and driver in tile and tile[driver] == tile.get(cell)
            skew = 0.0 if same_tile else args.skew
            margin = float(endpoint["delay"][0]) - hold - skew
            clock = endpoint["event"]
            if clock not in worst or margin < worst[clock][0]:
                worst[clock] = (margin, cell, port)
    if checked == 0:
        raise HoldError("no clocked endpoint found, so nothing was checked")

    failed = False
    for clock in sorted(worst):
        margin, cell, port = worst[clock]
        failed |= margin < 0.0
        print(f"{clock:45s} worst hold margin {margin:7.3f} ns {'PASS' if margin >= 0.0 else 'FAIL'}  ({cell}.{port})")
    print(f"{checked} clocked endpoints, skew {args.skew:.2f} ns across tiles (assumed), "
          f"hold times from the speed {args.speed} timing database")
    print("hold: FAIL" if failed else "hold: PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("routed")
    parser.add_argument("--skew", type=float, default=SKEW_ACROSS_TILES)
    parser.add_argument("--speed", default="8")
    args = parser.parse_args()
    try:
        return check(args)
    except HoldError as error:
        message = str(error)
    except (KeyError, IndexError, TypeError, ValueError) as error:
        message = f"report or netlist not understood ({type(error).__name__}: {error})"
    print(f"hold_check: {message}", file=sys.stderr)
    print("hold: FAIL")
    return 2


if __name__ == "__main__":
    sys.exit(main())
