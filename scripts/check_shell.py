#!/usr/bin/env python3
"""Shell check: the I/O, edge clock and PLL settings of two images are the same, every link and RGMII
data pin has its first or last register in its IOLOGIC, and every shell cell lies in its placement region.
With --write-record it writes the board-facing shell of two agreeing images to a record, and with --record
it compares routed images with that record."""
import argparse
import ast
import hashlib
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# tile types that hold PIO, IOLOGIC, delay, bank, edge clock, divider and PLL settings
SHELL_TILE = re.compile(r"^(PIO[TBLR]|PIC[TBLR]|EFB\d_PICB|BANKREF|ECLK_|PLL\d_|DDRDLL|DQS)")
SHELL_CELLS = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYF", "DELAYG", "ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF",
               "EHXPLLL")
CLOCK_PORTS = ("CLK", "ECLK", "CLKI", "ECLKI", "CLKFB")
REFERENCE_ROUTE = re.compile(r"^arc: \S*REFCLK\S* ")
IO_WIRE = re.compile(r"(INDD[A-D]_S?IOLOGIC|(^|_)JDI[A-D]|BNK_ECLK\d|(^|_)ECLK[A-D]|JPADDI|(^|_)JINCK)$")

REGISTERED_PINS = (r"link_rx_data_p\[\d+\]", r"link_tx_data_p\[\d+\]", r"link_tx_clk_p",
                   r"rgmii_rxd\[\d+\]", r"rgmii_rx_ctl\[\d+\]", r"rgmii_txd\[\d+\]", r"rgmii_tx_ctl\[\d+\]",
                   r"rgmii_txc\[\d+\]")
INPUT_MODES = ("IDDRXN", "IDDRX1_ODDRX1", "IREG_OREG")
OUTPUT_MODES = ("ODDRXN", "IDDRX1_ODDRX1", "IREG_OREG")

# Taps that nextpnr's packer programs for each DELAYF and DELAYG mode
DELAY_TAPS = {"ECLK_ALIGNED": 21, "ECLK_CENTERED": 11, "SCLK_ALIGNED": 50, "SCLK_CENTERED": 39,
              "SCLK_ZEROHOLD": 59}


class ShellError(Exception):
    pass


def read_json(path, what):
    try:
        with open(path) as f:
            return json.load(f)
    except OSError as error:
        raise ShellError(f"cannot read {what} {path}: {error.strerror}")
    except ValueError as error:
        raise ShellError(f"{what} {path} is not valid JSON ({error})")


def top_module(netlist, path):
    modules = netlist.get("modules") if isinstance(netlist, dict) else None
    if not modules:
        raise ShellError(f"{path} holds no modules")
    if len(modules) == 1:
        return next(iter(modules.values()))
    tops = [m for m in modules.values() if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise ShellError(f"{path} has no single top module")
    return tops[0]


def number(value):
    text = str(value).strip()
    return int(text, 2) if re.fullmatch(r"[01]+", text) else int(text)


def read_config(path):
    """Sections of a nextpnr --textcfg file: {header: (tile types, lines)}."""
    sections = {}
    device = None
    current = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ShellError(f"cannot read configuration {path}: {error.strerror}")
    for index, line in enumerate(lines, start=1):
        if not line.strip():
            continue
        if line.startswith(".device "):
            device, current = line.split()[1], None
        elif line.startswith((".comment", ".sysconfig")):
            current = None
        elif line.startswith((".tile ", ".tile_group ")):
            names = line.split()[1:]
            if not names or any(name.count(":") != 1 for name in names):
                raise ShellError(f"{path} line {index} names no tile: {line}")
            current = sections.setdefault(line, ([name.split(":")[1] for name in names], []))
        elif line.startswith(".bram_init "):
            current = "memory"
        elif current == "memory" and re.fullmatch(r"[0-9a-fA-F ]+", line):
            continue
        elif isinstance(current, tuple) and re.match(r"^(arc|enum|word|unknown): \S", line):
            current[1].append(line)
        else:
            raise ShellError(f"{path} line {index} not understood: {line[:80]}")
    if device is None:
        raise ShellError(f"{path} has no .device line")
    # The route from the reference pin into a PLL follows placement, so only
    # the PLL's own settings and feedback selection are compared.
    shell = {header: sorted(line for line in body
                            if not (any(t.startswith("PLL") for t in types) and REFERENCE_ROUTE.match(line)))
             for header, (types, body) in sections.items() if any(SHELL_TILE.match(t) for t in types)}

    # Some I/O paths are set in the routing tile beside the pin (a delay into
    # its IOLOGIC, an edge clock into a lane, a clock pin's input), so those
    # arcs are taken from every other tile as well.
    for header, (types, body) in sections.items():
        arcs = sorted(line for line in body if line.startswith("arc: ")
                      and any(IO_WIRE.search(wire) for wire in line.split()[1:]))
        if header not in shell and arcs:
            shell[header] = arcs
    if not any("IOLOGIC" in line for body in shell.values() for line in body):
        raise ShellError(f"{path} has no IOLOGIC settings in its I/O tiles")
    if not any(any(t.startswith("PLL") for t in sections[h][0]) for h in shell):
        raise ShellError(f"{path} has no PLL tile")
    return device, shell


def compare_configs(first, second, names):
    failures = []
    (device_a, tiles_a), (device_b, tiles_b) = first, second
    if device_a != device_b:
        failures.append(f"devices differ: {device_a} and {device_b}")
    for header in sorted(set(tiles_a) | set(tiles_b)):
        only_a = sorted(set(tiles_a.get(header, [])) - set(tiles_b.get(header, [])))
        only_b = sorted(set(tiles_b.get(header, [])) - set(tiles_a.get(header, [])))
        if header not in tiles_a or header not in tiles_b:
            failures.append(f"{header} is set in {names[0] if header in tiles_a else names[1]} only")
        elif only_a or only_b:
            failures.append(f"{header} differs: {names[0]} has {'; '.join(only_a) or 'nothing more'}, "
                            f"{names[1]} has {'; '.join(only_b) or 'nothing more'}")
    return failures


class Routed:
    def __init__(self, path):
        module = top_module(read_json(path, "routed netlist"), path)
        self.path = path
        self.cells = module.get("cells")
        if not isinstance(self.cells, dict) or not self.cells:
            raise ShellError(f"{path} holds no cells")
        self.driver = {}
        self.users = {}
        for name, cell in self.cells.items():
            for port, bits in cell.get("connections", {}).items():
                direction = cell.get("port_directions", {}).get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.users.setdefault(bit, []).append((name, port))
        self.net_name = {}
        for name, net in module.get("netnames", {}).items():
            for index, bit in enumerate(net.get("bits", [])):
                if isinstance(bit, int) and bit not in self.net_name:
                    self.net_name[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        self.site = {}
        for name, cell in self.cells.items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if bel:
                self.site[bel] = name

    def pin(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port) or []
        return bits[0] if bits and isinstance(bits[0], int) else None

    def shell(self):
        """Every shell cell with its site, settings and clock nets."""
        found = {}
        for name, cell in self.cells.items():
            if cell["type"] not in SHELL_CELLS:
                continue
            clocks = {port: self.net_name.get(self.pin(name, port), "") for port in CLOCK_PORTS
                      if self.pin(name, port) is not None}
            found[name] = (cell["type"], cell.get("attributes", {}).get("NEXTPNR_BEL", ""),
                           tuple(sorted((k, str(v)) for k, v in cell.get("parameters", {}).items())),
                           tuple(sorted(clocks.items())))
        plls = [n for n, c in found.items() if c[0] == "EHXPLLL"]
        if len(plls) != 2:
            raise ShellError(f"{self.path} has {len(plls)} PLLs, not 2")
        return found


def compare_cells(first, second, names):
    failures = []
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            failures.append(f"{name} is in {names[0] if name in first else names[1]} only")
            continue
        labels = ("type", "site", "settings", "clocks")
        for label, a, b in zip(labels, first[name], second[name]):
            if a != b:
                if label in ("settings", "clocks"):
                    a, b = sorted(set(a) - set(b)), sorted(set(b) - set(a))
                failures.append(f"{name} {label} differ: {names[0]} {a}, {names[1]} {b}")
    return failures


def read_pins(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ShellError(f"cannot read constraints {path}: {error.strerror}")
    pins = re.findall(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"[^"]+"', text)
    if not pins:
        raise ShellError(f"{path} locates no pins")
    shell = [p for p in pins if any(re.fullmatch(pattern, p) for pattern in REGISTERED_PINS)]
    for pattern in REGISTERED_PINS:
        if not any(re.fullmatch(pattern, p) for p in pins):
            raise ShellError(f"{path} has no pin matching {pattern}")
    return shell


def io_logic(routed, pin):
    """The pin's I/O buffer, its direction and the IOLOGIC at its site, or a failure."""
    io = f"{pin}$tr_io"
    if io not in routed.cells or routed.cells[io]["type"] != "TRELLIS_IO":
        return None, None, None, f"{pin} has no I/O buffer in {routed.path}"
    bel = routed.cells[io].get("attributes", {}).get("NEXTPNR_BEL", "")
    match = re.fullmatch(r"(X\d+/Y\d+)/PIO([A-D])", bel)
    if not match:
        return None, None, None, f"{pin} is not placed on a PIO ({bel or 'no site'})"
    direction = str(routed.cells[io].get("parameters", {}).get("DIR", "")).strip()
    logic = [routed.site.get(f"{match.group(1)}/{kind}{match.group(2)}") for kind in ("IOLOGIC", "SIOLOGIC")]
    logic = [c for c in logic if c]
    if not logic:
        return io, direction, None, f"{pin} has no IOLOGIC at {match.group(1)}/IOLOGIC{match.group(2)}, " \
                                    f"so its register is in the fabric"
    return io, direction, logic[0], None


def check_registers(routed, pins, label):
    failures = []
    for pin in pins:
        io, direction, logic, failure = io_logic(routed, pin)
        if failure:
            failures.append(f"{label}: {failure}")
            continue
        mode = str(routed.cells[logic].get("parameters", {}).get("MODE", "")).strip()
        if direction == "INPUT":
            outside = [f"{c}.{p}" for c, p in routed.users.get(routed.pin(io, "O"), []) if c != logic]
            delayed = [f"{c}.{p}" for c, p in routed.users.get(routed.pin(logic, "INDD"), []) if c != logic] \
                if routed.pin(logic, "INDD") is not None else []
            used = [p for p in routed.cells[logic].get("connections", {})
                    if (p.startswith("RXDATA") or p == "INFF") and routed.users.get(routed.pin(logic, p))]
            if routed.pin(io, "O") is None or not routed.users.get(routed.pin(io, "O")):
                failures.append(f"{label}: input {pin} drives nothing")
            elif outside or delayed:
                failures.append(f"{label}: input {pin} reaches the fabric before a register "
                                f"({', '.join((outside + delayed)[:3])})")
            elif mode not in INPUT_MODES or not used:
                failures.append(f"{label}: input {pin} has no register in use in {logic} (mode {mode})")
        elif direction == "OUTPUT":
            source = routed.driver.get(routed.pin(io, "IOLDO")) if routed.pin(io, "IOLDO") is not None else None
            data = [p for p in ("TXDATA0", "TXDATA1", "TXDATA2", "TXDATA3") if routed.pin(logic, p) is not None]
            if routed.pin(io, "I") is not None:
                source = routed.driver.get(routed.pin(io, "I"))
                failures.append(f"{label}: output {pin} is driven from the fabric "
                                f"({source[0] if source else 'no driver'})")
            elif source is None or source[0] != logic or source[1] != "IOLDO":
                failures.append(f"{label}: output {pin} is not driven by {logic}")
            elif mode not in OUTPUT_MODES or not data:
                failures.append(f"{label}: output {pin} has no register in use in {logic} (mode {mode})")
        else:
            failures.append(f"{label}: {pin} has direction {direction or 'none'}, not INPUT or OUTPUT")
    return failures


def check_delays(routed, synthesized, label):
    """Every input or output delay is programmed with the taps that its RTL mode asks for."""
    module = top_module(read_json(synthesized, "synthesized netlist"), synthesized)
    port_of = {}
    for name, port in module.get("ports", {}).items():
        for index, bit in enumerate(port.get("bits", [])):
            port_of[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
    failures = []
    delays = 0
    for name, cell in sorted(module.get("cells", {}).items()):
        if cell.get("type") not in ("DELAYF", "DELAYG"):
            continue
        delays += 1
        connections = cell.get("connections", {})
        pins = [port_of.get(b) for p in ("A", "Z") for b in connections.get(p, []) if port_of.get(b)]
        if len(pins) != 1:
            failures.append(f"{label}: delay {name} is not next to exactly one pin")
            continue
        parameters = cell.get("parameters", {})
        mode = str(parameters.get("DEL_MODE", "USER_DEFINED")).strip()
        try:
            wanted = number(parameters.get("DEL_VALUE", 0)) if mode == "USER_DEFINED" else DELAY_TAPS[mode]
        except KeyError:
            failures.append(f"{label}: delay {name} has mode {mode}, which the check does not know")
            continue
        except ValueError:
            failures.append(f"{label}: delay {name} has DEL_VALUE {parameters.get('DEL_VALUE')!r}")
            continue
        _, _, logic, failure = io_logic(routed, pins[0])
        if failure:
            failures.append(f"{label}: delay {name}: {failure}")
            continue
        programmed = routed.cells[logic].get("parameters", {}).get("DELAY.DEL_VALUE")
        if programmed is None:
            failures.append(f"{label}: {logic} carries no delay setting for {name}")
        elif number(programmed) != wanted:
            failures.append(f"{label}: {pins[0]} delay is {number(programmed)} taps, but {name} asks for "
                            f"{wanted} ({mode})")
    return failures, delays


# board-facing record
RECORD_KINDS = ("device", "tile", "site", "pin", "register", "delay", "clock")

# A wire of the general routing, whose use follows the placement of the logic
# on either side. Arcs that touch one are left out of the record.
FABRIC_WIRE = re.compile(r"(^|_)[HV]0[0-6][NSEWLRTB]\d{4}$")
IO_ATTRIBUTE = re.compile(r"^[A-Z][A-Z0-9_]*$")
BUFFERS = ("DCCA",)


def config_entries(config):
    device, tiles = config
    entries = {f"device {device}"}
    for header, body in tiles.items():
        key = "+".join(header.split()[1:])
        for line in body:
            if line.startswith("arc: ") and any(FABRIC_WIRE.search(w) for w in line.split()[1:]):
                continue
            entries.add(f"tile {key} {line}")
    return entries


def clock_source(routed, cell, port):
    """The shell site that drives a clock pin, seen through global buffers, whose sites are not kept."""
    bit = routed.pin(cell, port)
    buffers = []
    for _ in range(8):
        if bit is None:
            source = "none"
        elif bit not in routed.driver:
            source = "undriven"
        else:
            name, output = routed.driver[bit]
            kind = routed.cells[name]["type"]
            if kind in BUFFERS:
                buffers.append(kind)
                bit = routed.pin(name, "CLKI")
                continue
            if kind in SHELL_CELLS:
                source = f"{kind} {routed.cells[name].get('attributes', {}).get('NEXTPNR_BEL', 'unplaced')} {output}"
            else:
                source = f"fabric {kind}"
        return source + "".join(f" through {kind}" for kind in buffers)
    return "a loop of buffers"


def io_pins(routed):
    return sorted(name[:-len("$tr_io")] for name, cell in routed.cells.items()
                  if cell["type"] == "TRELLIS_IO" and name.endswith("$tr_io"))


def register_entry(routed, pin):
    _, direction, logic, failure = io_logic(routed, pin)
    if failure or check_registers(routed, [pin], ""):
        return f"register {pin} {(direction or 'unknown').lower()} outside its IOLOGIC"
    parameters = routed.cells[logic].get("parameters", {})
    mode = str(parameters.get("MODE", "")).strip()
    wanted = ("RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3", "INFF") if direction == "INPUT" else \
        ("TXDATA0", "TXDATA1", "TXDATA2", "TXDATA3")
    if direction == "INPUT":
        used = [p for p in wanted if routed.users.get(routed.pin(logic, p))]
    else:
        used = [p for p in wanted if routed.pin(logic, p) is not None]
    site = routed.cells[logic].get("attributes", {}).get("NEXTPNR_BEL", "unplaced")
    return f"register {pin} {direction.lower()} {site} {mode} {' '.join(used) or 'none'}"


def image_entries(routed, config):
    """Every board-facing fact of one image, one line each, with no cell or net name of the RTL."""
    entries = config_entries(config)
    for name, cell in routed.cells.items():
        if cell["type"] not in SHELL_CELLS:
            continue
        site = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not site:
            raise ShellError(f"{routed.path}: shell cell {name} has no site")
        entries.add(f"site {site} {cell['type']}")
        for key, value in cell.get("parameters", {}).items():
            entries.add(f"site {site} {cell['type']} {key} {str(value).strip()}")
        if cell["type"] == "TRELLIS_IO":
            for key, value in cell.get("attributes", {}).items():
                if IO_ATTRIBUTE.match(key) and key not in ("BEL_STRENGTH", "NEXTPNR_BEL"):
                    entries.add(f"site {site} {cell['type']} {key} {str(value).strip()}")
        for port in CLOCK_PORTS:
            if routed.pin(name, port) is not None:
                entries.add(f"clock {site} {port} {clock_source(routed, name, port)}")

    pins = io_pins(routed)
    if not pins:
        raise ShellError(f"{routed.path} has no I/O buffers")
    for pin in pins:
        site = routed.cells[f"{pin}$tr_io"].get("attributes", {}).get("NEXTPNR_BEL", "unplaced")
        entries.add(f"pin {pin} {site}")
    for pattern in REGISTERED_PINS:
        if not any(re.fullmatch(pattern, p) for p in pins):
            raise ShellError(f"{routed.path} has no pin matching {pattern}")
    registered = [p for p in pins if any(re.fullmatch(pattern, p) for pattern in REGISTERED_PINS)]
    for pin in registered:
        entries.add(register_entry(routed, pin))
        _, direction, logic, failure = io_logic(routed, pin)
        if not failure and direction == "INPUT":
            taps = routed.cells[logic].get("parameters", {}).get("DELAY.DEL_VALUE")
            entries.add(f"delay {pin} {number(taps) if taps is not None else 'none'}")
    return entries, registered


def group(entries):
    """Entries by kind and key."""
    grouped = {}
    for entry in entries:
        kind, key = entry.split(" ", 2)[:2]
        grouped.setdefault((kind, key), set()).add(entry.split(" ", 2)[2] if entry.count(" ") >= 2 else "")
    return grouped


def compare_entries(record, image, names):
    failures = []
    first, second = group(record), group(image)
    for kind, key in sorted(set(first) | set(second)):
        only_first = sorted(first.get((kind, key), set()) - second.get((kind, key), set()))
        only_second = sorted(second.get((kind, key), set()) - first.get((kind, key), set()))
        if (kind, key) not in second:
            failures.append(f"{kind} {key} is in {names[0]} only: {'; '.join(only_first)}")
        elif (kind, key) not in first:
            failures.append(f"{kind} {key} is in {names[1]} only: {'; '.join(only_second)}")
        elif only_first or only_second:
            failures.append(f"{kind} {key} differs: {names[0]} has {'; '.join(only_first) or 'nothing more'}, "
                            f"{names[1]} has {'; '.join(only_second) or 'nothing more'}")
    return failures


def read_record(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ShellError(f"cannot read record {path}: {error.strerror}")
    entries = set()
    digests = []
    for index, line in enumerate(lines, start=1):
        if line.startswith("# Digest: "):
            digests.append(line.split()[-1])
        if not line.strip() or line.startswith("#"):
            continue
        if line.split(" ", 1)[0] not in RECORD_KINDS or line.count(" ") < 1:
            raise ShellError(f"record {path} line {index} not understood: {line[:80]}")
        entries.add(line)
    for kind in RECORD_KINDS:
        if not any(e.startswith(kind + " ") for e in entries):
            raise ShellError(f"record {path} has no {kind} entries")

    # The record is only ever written by this script, so an entry edited by
    # hand fails here and the record has to be made again from the images.
    if len(digests) != 1:
        raise ShellError(f"record {path} has no single digest line")
    if digests[0] != record_digest(entries):
        raise ShellError(f"record {path} does not match its digest, so it was edited after it was written")
    return entries


def record_digest(entries):
    return hashlib.sha256("\n".join(sorted(entries)).encode()).hexdigest()


def count_kinds(entries):
    lines = {kind: sum(1 for e in entries if e.startswith(kind + " ")) for kind in RECORD_KINDS}
    keys = {kind: sum(1 for k, _ in group(entries) if k == kind) for kind in RECORD_KINDS}
    return ", ".join(f"{kind} {lines[kind]}" + (f" over {keys[kind]} keys" if keys[kind] != lines[kind] else "")
                     for kind in RECORD_KINDS)


def write_record(args):
    images = [(Routed(routed), read_config(config)) for routed, config in zip(args.routed, args.config)]
    extracted = [image_entries(routed, config) for routed, config in images]
    failures = compare_entries(extracted[0][0], extracted[1][0], ("A", "B"))
    for label, (routed, _), (_, pins) in zip(("A", "B"), images, extracted):
        failures += check_registers(routed, pins, label)
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("record: not written, the two images disagree or break a rule")
        return 1

    entries = extracted[0][0]
    run = f"$CLONE/build/pnr-%s-seed{args.seed}"
    header = [
        f"# Board-facing shell of commit {args.commit}, seed {args.seed}, variants A and B, which agree on every line.",
        "# Generated by scripts/check_shell.py, do not edit. To regenerate it, build both variants of that commit",
        f"# in a clone at $CLONE (git checkout {args.commit}; make pnr-A pnr-B SEED={args.seed}) and run in this tree:",
        f"#   python3 scripts/check_shell.py --write-record {args.write_record} \\",
        f"#     --commit {args.commit} --seed {args.seed} \\",
        f"#     --routed {run % 'A'}/routed.json {run % 'B'}/routed.json \\",
        f"#     --config {run % 'A'}/antwren_A.config {run % 'B'}/antwren_B.config",
        f"# Entries: {count_kinds(entries)}",
        f"# Digest: {record_digest(entries)}",
    ]
    Path(args.write_record).write_text("\n".join(header + sorted(entries)) + "\n")
    print(f"record: {len(entries)} entries written to {args.write_record} ({count_kinds(entries)})")
    return 0


def check_record(args):
    record = read_record(args.record)
    print(f"record: {args.record}, {count_kinds(record)}")
    failed = 0
    unreadable = 0
    for routed_path, config_path in args.image:
        folder = Path(routed_path).parent
        label = str(folder) if Path(config_path).parent == folder else f"{routed_path} with {config_path}"
        try:
            routed = Routed(routed_path)
            entries, pins = image_entries(routed, read_config(config_path))
        except ShellError as error:
            print(f"FAIL {label}: {error}")
            unreadable += 1
            continue
        failures = compare_entries(record, entries, ("the record", "the image"))
        failures += check_registers(routed, pins, "image")
        for failure in failures:
            print(f"FAIL {label}: {failure}")
        print(f"{label}: {'differs' if failures else 'alike'}, {len(entries)} entries")
        failed += bool(failures)
    print(f"record: {len(args.image)} images, {failed} differ, {unreadable} missing or unreadable")
    print("shell record: FAIL" if failed or unreadable else "shell record: PASS")
    return 2 if unreadable else 1 if failed else 0


# every register-block cell, carry chains and LUT RAM included, is held
WHOLE_UNITS = ("core.regs.",)
CLUSTER_MODES = ("CCU2", "DPRAM", "RAMW_BLOCK")
LOGIC_KINDS = ("TRELLIS_COMB", "TRELLIS_FF")


def read_floorplan(path):
    """REGIONS and the member lists of the pre-place script, read without running it."""
    try:
        tree = ast.parse(Path(path).read_text(), filename=str(path))
    except OSError as error:
        raise ShellError(f"cannot read floorplan {path}: {error.strerror}")
    except SyntaxError as error:
        raise ShellError(f"floorplan {path} does not parse ({error.msg}, line {error.lineno})")
    found = {}
    for node in tree.body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            try:
                found[node.targets[0].id] = ast.literal_eval(node.value)
            except ValueError:
                continue
    missing = [name for name in ("REGIONS", "MEMBERS", "RAM_MEMBERS", "CLUSTER_MEMBERS") if name not in found]
    if missing:
        raise ShellError(f"floorplan {path} sets no {', '.join(missing)}")
    for members in ("MEMBERS", "RAM_MEMBERS", "CLUSTER_MEMBERS"):
        for prefix, region in found[members]:
            if region not in found["REGIONS"]:
                raise ShellError(f"floorplan {path} puts {prefix} in {region}, which it does not define")
    for unit in WHOLE_UNITS:
        if not any(prefix == unit for prefix, _ in found["CLUSTER_MEMBERS"]):
            raise ShellError(f"floorplan {path} does not hold the carry chains and LUT RAM of {unit}")
    return found


def member(name, members):
    return next(((prefix, region) for prefix, region in members if name.startswith(prefix)), (None, None))


def cell_mode(routed, name):
    return str(routed.cells[name].get("parameters", {}).get("MODE", "LOGIC")).strip()


def clusters_of(routed, floorplan, roots=None):
    """The units of each carry chain and LUT RAM cell's cluster: chains by their carry nets, LUT RAM by name.

    Each cell's cluster root goes into roots when it is given.
    """
    parent = {}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    def join(first, second):
        parent.setdefault(first, first)
        parent.setdefault(second, second)
        parent[root(first)] = root(second)

    for name, cell in routed.cells.items():
        if cell["type"] == "TRELLIS_RAMW" or (cell["type"] == "TRELLIS_COMB" and cell_mode(routed, name) != "LOGIC"):
            mode = cell_mode(routed, name) if cell["type"] == "TRELLIS_COMB" else "RAMW"
            if mode not in CLUSTER_MODES + ("RAMW",):
                raise ShellError(f"{routed.path}: {name} has mode {mode}, which the check does not know")
            parent.setdefault(name, name)
            if mode == "CCU2":
                carry = routed.pin(name, "FCI")
                driver = routed.driver.get(carry) if carry is not None else None
                if driver is not None:
                    join(name, driver[0])
            else:
                join(name, "ram " + name.split("$")[0])
    units = {}
    for name in parent:
        if not name.startswith("ram ") and not name.startswith("$"):
            units.setdefault(root(name), set()).add(member(name, floorplan["MEMBERS"])[0])
    if roots is not None:
        roots.update({name: root(name) for name in parent if not name.startswith("ram ")})
    return {name: units.get(root(name), set()) for name in parent if not name.startswith("ram ")}


def lane_register(routed, name):
    """A link flip-flop fed straight by an IOLOGIC, which the floorplan fixes beside it."""
    for port in ("DI", "M"):
        bit = routed.pin(name, port)
        driver = routed.driver.get(bit) if bit is not None else None
        if driver is not None and routed.cells[driver[0]]["type"] in ("IOLOGIC", "SIOLOGIC"):
            return True
    return False


def paired_luts(routed, floorplan):
    """LUTs that feed a held flip-flop through DI, with that flip-flop's unit and region."""
    paired = {}
    for name, cell in routed.cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        unit, region = member(name, floorplan["MEMBERS"])
        bit = routed.pin(name, "DI")
        driver = routed.driver.get(bit) if bit is not None and unit is not None else None
        if driver is None or routed.cells[driver[0]]["type"] != "TRELLIS_COMB":
            continue
        if cell_mode(routed, driver[0]) == "LOGIC" and not lane_register(routed, name):
            paired[driver[0]] = (unit, region)
    return paired


def widened_flip_flops(routed, floorplan, clusters):
    """Flip-flops that a held carry chain or LUT RAM feeds through DI, with the cluster's unit and region.

    They share the cluster's slices, so the floorplan holds them in the
    cluster's region whatever their own names say.
    """
    roots = {}
    clusters_of(routed, floorplan, roots)
    fed = {}
    for name, cell in routed.cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        bit = routed.pin(name, "DI")
        driver = routed.driver.get(bit) if bit is not None else None
        if driver is not None and driver[0] in clusters and len(clusters[driver[0]]) == 1:
            fed.setdefault(roots[driver[0]], []).append((name, driver[0]))
    widened = {}
    for group in fed.values():
        unit = next(iter(clusters[group[0][1]]))
        if unit is None:
            continue
        prefix, region = member(unit, floorplan["CLUSTER_MEMBERS"])
        if prefix is not None:
            for name, _ in group:
                widened[name] = (f"{prefix} (flip-flops fed by its held carry chains and LUT RAM)", region)
            continue
        # A cluster that is not held follows the flip-flops it feeds, and
        # when they lie in different regions, they all take its unit's.
        regions = {member(name, floorplan["MEMBERS"])[1] for name, _ in group} - {None}
        if len(regions) > 1:
            prefix, region = member(unit, floorplan["MEMBERS"])
            for name, _ in group:
                widened[name] = (f"{prefix} (flip-flops fed by its carry chains and LUT RAM)", region)
    return widened


def check_regions(routed, floorplan, label):
    """Every cell that the floorplan holds lies in its region. Returns failures, held and free counts."""
    regions = floorplan["REGIONS"]
    clusters = clusters_of(routed, floorplan)
    paired = paired_luts(routed, floorplan)
    widened = widened_flip_flops(routed, floorplan, clusters)
    failures = []
    held = {}
    free = {}
    for name, cell in sorted(routed.cells.items()):
        kind = cell["type"]
        if name in clusters:
            units = clusters[name]
            if len(units) != 1:
                if units & set(WHOLE_UNITS):
                    failures.append(f"{label}: the cluster of {name} mixes {', '.join(sorted(map(str, units)))}")
                continue
            unit = next(iter(units))
            prefix, region = member(unit or "", floorplan["CLUSTER_MEMBERS"])
            if unit is None:
                continue
            if prefix is None:
                _, region = member(unit, floorplan["MEMBERS"])
                key = f"{unit} carry chains and LUT RAM, not held"
                free.setdefault(key, [0, 0])
                free[key][0 if placed_in(routed, name, regions[region]) else 1] += 1
                continue
        elif kind == "DP16KD":
            unit, region = member(name, floorplan["RAM_MEMBERS"])
        elif kind in LOGIC_KINDS:
            unit, region = widened.get(name) or paired.get(name) or member(name, floorplan["MEMBERS"])
            if unit == "link." and kind == "TRELLIS_FF" and lane_register(routed, name):
                held.setdefault("link. lane registers, fixed beside their IOLOGIC", [0, 0])[0] += 1
                continue
        else:
            unit, region = member(name, floorplan["MEMBERS"])
            if unit in WHOLE_UNITS:
                failures.append(f"{label}: {name} is a {kind}, which no region holds")
            continue
        if unit is None:
            continue
        count = held.setdefault(f"{unit} in {region}", [0, 0])
        if placed_in(routed, name, regions[region]):
            count[0] += 1
        else:
            count[1] += 1
            failures.append(f"{label}: {name} ({kind}) at {site_of(routed, name)} is outside {region}")
    for unit in WHOLE_UNITS:
        if not any(key.startswith(unit) for key in held):
            raise ShellError(f"{routed.path} has no cell of {unit}")
    return failures, held, free


def site_of(routed, name):
    bel = routed.cells[name].get("attributes", {}).get("NEXTPNR_BEL", "")
    match = re.match(r"(X\d+/Y\d+)/", bel)
    if not match:
        raise ShellError(f"{routed.path}: {name} is not placed ({bel or 'no site'})")
    return match.group(1)


def placed_in(routed, name, box):
    x, y = (int(n) for n in re.findall(r"\d+", site_of(routed, name)))
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1

def default_runs():
    build = Path(os.environ.get("BUILD_DIR", ROOT / "build"))
    seed = os.environ.get("SEED", "1")
    return ([build / f"pnr-{v}-seed{seed}" / "routed.json" for v in "AB"],
            [build / f"pnr-{v}-seed{seed}" / f"antwren_{v}.config" for v in "AB"],
            [build / f"synth-{v}" / f"antwren_{v}.json" for v in "AB"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    routed_default, config_default, synth_default = default_runs()
    parser.add_argument("--routed", nargs=2, default=routed_default, metavar=("A", "B"))
    parser.add_argument("--config", nargs=2, default=config_default, metavar=("A", "B"),
                        help="nextpnr --textcfg files of the same two runs")
    parser.add_argument("--synth", nargs=2, default=synth_default, metavar=("A", "B"),
                        help="Yosys netlists the two runs were made from")
    parser.add_argument("--lpf", default=str(ROOT / "constraints" / "antwren.lpf"))
    parser.add_argument("--write-record", metavar="RECORD",
                        help="write the shell that the two images of --routed and --config share")
    parser.add_argument("--commit", help="commit the images were built from, for the record's header")
    parser.add_argument("--seed", help="seed the images were placed with, for the record's header")
    parser.add_argument("--record", metavar="RECORD", help="compare each --image with this record")
    parser.add_argument("--image", nargs=2, action="append", default=[], metavar=("ROUTED", "CONFIG"),
                        help="routed netlist and --textcfg file of one run, for --record")
    parser.add_argument("--floorplan", default=str(ROOT / "flow" / "floorplan.py"),
                        help="pre-place script whose regions both images were placed with")
    args = parser.parse_args()
    names = ("A", "B")

    if args.write_record or args.record:
        try:
            if args.write_record:
                if not args.commit or not args.seed:
                    raise ShellError("--write-record needs --commit and --seed")
                return write_record(args)
            if not args.image:
                raise ShellError("--record needs at least one --image")
            return check_record(args)
        except ShellError as error:
            print(f"check_shell: {error}", file=sys.stderr)
            print("shell record: FAIL")
            return 2
        except (KeyError, IndexError, TypeError, ValueError, AttributeError) as error:
            print(f"check_shell: input not understood ({type(error).__name__}: {error})", file=sys.stderr)
            print("shell record: FAIL")
            return 2

    try:
        pins = read_pins(args.lpf)
        configs = [read_config(path) for path in args.config]
        routed = [Routed(path) for path in args.routed]
        cells = [r.shell() for r in routed]
        failures = compare_configs(*configs, names)
        failures += compare_cells(*cells, names)
        delays = 0
        for label, netlist, synthesized in zip(names, routed, args.synth):
            failures += check_registers(netlist, pins, label)
            found, count = check_delays(netlist, synthesized, label)
            failures += found
            delays += count
        floorplan = read_floorplan(args.floorplan)
        placed = []
        for label, netlist in zip(names, routed):
            found, held, free = check_regions(netlist, floorplan, label)
            failures += found
            placed.append((label, held, free))
    except ShellError as error:
        print(f"check_shell: {error}", file=sys.stderr)
        print("shell: FAIL")
        return 2
    except (KeyError, IndexError, TypeError, ValueError, AttributeError) as error:
        print(f"check_shell: input not understood ({type(error).__name__}: {error})", file=sys.stderr)
        print("shell: FAIL")
        return 2

    for label, path in zip(names, args.config):
        print(f"{label}: {path}")
    print(f"{len(configs[0][1])} I/O, edge clock and PLL tile sections and {len(cells[0])} shell cells compared")
    plls = sorted((name, c[1]) for name, c in cells[0].items() if c[0] == "EHXPLLL")
    print("PLLs: " + ", ".join(f"{name} at {site}" for name, site in plls))
    print(f"{len(pins)} link and RGMII pins checked for their IOLOGIC register in each image, "
          f"{delays} input and output delays checked in all")
    for label, held, free in placed:
        for key, (inside, outside) in sorted(held.items()):
            print(f"{label}: {key}: {inside} cells inside, {outside} outside")
        for key, (inside, outside) in sorted(free.items()):
            print(f"{label}: {key}: {inside} cells inside the unit's region, {outside} outside")
    for failure in failures:
        print("FAIL " + failure)
    print("shell: FAIL" if failures else "shell: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
