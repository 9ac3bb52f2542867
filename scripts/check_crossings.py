#!/usr/bin/env python3
"""Clock-domain crossings of a routed nextpnr ECP5 netlist against the committed list."""
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FIRST_STAGE = "cdc_capture"
RESET_STAGE = "cdc_release"
HELD_CAPTURE = "cdc_data_capture"
REGISTER_NAME = re.compile(r"^(?:(?P<instance>.+)\.)?(?P<register>%s|%s|%s)(?:\[(?P<bit>\d+)\])?$"
                           % (FIRST_STAGE, RESET_STAGE, HELD_CAPTURE))

SYNCHRONIZERS = {
    "first-stage": ("two-flop", "gray"),
    "reset": ("reset",),
    "held": ("handshake",),
    "lut-ram": ("memory",),
    "ebr": ("memory",),
    "clock-control": ("clock-control",),
    "none": (),
}

PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")


class CheckError(Exception):
    pass


class Domain:
    def __init__(self, name, frequency=None):
        self.name = name
        self.frequency = frequency

    @property
    def period(self):
        return 1000.0 / self.frequency if self.frequency else None

    def __repr__(self):
        return self.name


ASYNC = Domain("async")


def parameter_int(value):
    if isinstance(value, int):
        return value
    text = str(value).strip()
    if re.fullmatch(r"[01]{32}", text):
        return int(text, 2)
    try:
        return int(float(text))
    except ValueError:
        raise CheckError(f"parameter value {value!r} is not a number")


def read_json(path, what):
    try:
        with open(path) as f:
            return json.load(f)
    except OSError as error:
        raise CheckError(f"cannot read {what} {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CheckError(f"{what} {path} is not valid JSON ({error})")


def top_module(netlist, path):
    modules = netlist.get("modules") if isinstance(netlist, dict) else None
    if not modules:
        raise CheckError(f"{path} holds no modules")
    tops = [m for m in modules.values() if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(modules) == 1:
        return next(iter(modules.values()))
    if len(tops) != 1:
        raise CheckError(f"{path} has no single top module")
    return tops[0]


def read_frequencies(path):
    frequencies = {}
    if path is None:
        return frequencies
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read constraints {path}: {error.strerror}")
    scale = {"hz": 1e-6, "khz": 1e-3, "mhz": 1.0}
    for match in re.finditer(r'FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*(MHz|KHz|Hz)?', text, re.I):
        frequencies[match.group(1)] = float(match.group(2)) * scale[(match.group(3) or "MHz").lower()]
    return frequencies


class Netlist:
    def __init__(self, path, frequencies, synthesized=None):
        module = top_module(read_json(path, "routed netlist"), path)
        self.cells = module.get("cells")
        if not isinstance(self.cells, dict) or not self.cells:
            raise CheckError(f"{path} holds no cells")
        self.frequencies = frequencies
        self.driver = {}
        self.users = defaultdict(list)
        for name, cell in self.cells.items():
            if "type" not in cell or "connections" not in cell:
                raise CheckError(f"cell {name} in {path} has no type or connections")
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.users[bit].append((name, port))
        self.net_name = {}
        self.net_attributes = {}
        for name, net in module.get("netnames", {}).items():
            for index, bit in enumerate(net.get("bits", [])):
                if isinstance(bit, int) and bit not in self.net_name:
                    self.net_name[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.net_attributes[bit] = net.get("attributes", {})
        self.aliases = self.read_aliases(synthesized) if synthesized else {}
        self.roots = {}
        self.domain_cache = {}
        self.net_domain_cache = {}

    # names
    def read_aliases(self, path):
        module = top_module(read_json(path, "synthesized netlist"), path)
        names = defaultdict(set)
        for name, net in module.get("netnames", {}).items():
            if str(net.get("hide_name", 0)) == "1":
                continue
            for index, bit in enumerate(net.get("bits", [])):
                names[bit].add(name if len(net["bits"]) == 1 else f"{name}[{index}]")
        aliases = {}
        flip_flops = [n for n, c in self.cells.items() if c["type"] == "TRELLIS_FF"]
        for name in flip_flops:
            cell = module.get("cells", {}).get(name)
            if cell and cell.get("type") == "TRELLIS_FF" and cell["connections"].get("Q"):
                aliases[name] = names.get(cell["connections"]["Q"][0], set())
        if flip_flops and len(aliases) < 0.99 * len(flip_flops):
            raise CheckError(f"synthesized netlist {path} does not match the routed netlist "
                             f"({len(aliases)} of {len(flip_flops)} flip-flops found)")
        return aliases

    def names_of(self, cell_name):
        names = set(self.aliases.get(cell_name, ()))
        names.add(re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name))
        bit = self.pin(cell_name, "Q")
        if bit is not None:
            if bit in self.net_name:
                names.add(self.net_name[bit])
            hdlname = self.net_attributes.get(bit, {}).get("hdlname")
            if hdlname:
                names.add(hdlname.replace(" ", "."))
        return names

    def register_role(self, cell_name):
        """Synchronizer register kind, its instances and the bit index in the first of them.

        Yosys merges first stages that sample one signal on one clock, so a
        flip-flop can stand for the same register in several instances.
        """
        register, instances, index = None, [], None
        for name in sorted(self.names_of(cell_name)):
            match = REGISTER_NAME.match(name)
            if match and register in (None, match.group("register")):
                register = match.group("register")
                instance = match.group("instance") or ""
                if instance not in instances:
                    instances.append(instance)
                if instance == instances[0] and index is None:
                    index = match.group("bit")
        return register, instances, index

    def register_name(self, cell_name):
        names = sorted(self.names_of(cell_name), key=lambda n: (n.startswith("$"), n.count("."), len(n), n))
        return names[0] if names else cell_name

    # connectivity
    def pin(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port) or []
        return bits[0] if bits and isinstance(bits[0], int) else None

    def connected(self, cell_name, port):
        return self.pin(cell_name, port) is not None

    def parameter(self, cell_name, key, default=None):
        return self.cells[cell_name].get("parameters", {}).get(key, default)

    def describe_bit(self, bit):
        return self.net_name.get(bit, f"net {bit}")

    # clocks
    def clock_root(self, bit):
        for _ in range(64):
            if bit is None:
                raise CheckError("a clock pin is connected to a constant or to nothing")
            source = self.driver.get(bit)
            if source is None:
                raise CheckError(f"clock net {self.describe_bit(bit)} has no driver")
            cell, port = source
            kind = self.cells[cell]["type"]
            if kind == "DCCA" and port == "CLKO":
                bit = self.pin(cell, "CLKI")
            elif kind in ("ECLKSYNCB", "TRELLIS_ECLKBUF") and port == "ECLKO":
                bit = self.pin(cell, "ECLKI")
            elif (kind == "EHXPLLL" and port in PLL_OUTPUTS) or (kind == "CLKDIVF" and port == "CDIVX") \
                    or (kind == "TRELLIS_IO" and port == "O"):
                return cell, port
            else:
                raise CheckError(f"clock net {self.describe_bit(bit)} comes from {kind} {cell}.{port}, "
                                 f"which the check does not trace")
        raise CheckError(f"clock net {self.describe_bit(bit)} passes more than 64 buffers")

    def domain(self, bit):
        if bit in self.domain_cache:
            return self.domain_cache[bit]
        root = self.clock_root(bit)
        if root not in self.roots:
            self.roots[root] = Domain(self.root_name(*root), self.root_frequency(*root))
        self.domain_cache[bit] = self.roots[root]
        return self.roots[root]

    def root_name(self, cell, port):
        kind = self.cells[cell]["type"]
        if kind == "TRELLIS_IO":
            name = re.sub(r"\$tr_io$", "", cell)
            users = self.users.get(self.pin(cell, "O"), [])
            # The forwarded link clock only feeds its edge clock buffer, so the
            # domain takes the buffer's name, as in the clock plan.
            if len(users) == 1 and self.cells[users[0][0]]["type"] == "ECLKSYNCB":
                buffered = self.net_name.get(self.pin(users[0][0], "ECLKO"))
                if buffered and not buffered.startswith("$"):
                    name = buffered.split(".")[-1]
            return name
        name = self.net_name.get(self.pin(cell, port), f"{cell}.{port}")
        return name.split(".")[-1] if not name.startswith("$") else name

    def root_frequency(self, cell, port):
        kind = self.cells[cell]["type"]
        if kind == "TRELLIS_IO":
            return self.frequencies.get(re.sub(r"\$tr_io$", "", cell))
        if kind == "CLKDIVF":
            incoming = self.domain(self.pin(cell, "CLKI")).frequency
            divide = float(str(self.parameter(cell, "DIV", "2.0")).strip())
            return incoming / divide if incoming else None
        incoming = self.domain(self.pin(cell, "CLKI")).frequency
        if not incoming:
            return None
        feedback = str(self.parameter(cell, "FEEDBK_PATH", "CLKOP")).strip()
        output = {"CLKOP": "CLKOP", "INT_OP": "CLKOP", "CLKOS": "CLKOS", "INT_OS": "CLKOS",
                  "CLKOS2": "CLKOS2", "INT_OS2": "CLKOS2", "CLKOS3": "CLKOS3", "INT_OS3": "CLKOS3"}.get(feedback)
        if output is None:
            raise CheckError(f"PLL {cell} uses feedback path {feedback}, which the check cannot follow")
        feedback_frequency = incoming * parameter_int(self.parameter(cell, "CLKFB_DIV", 1)) \
            / parameter_int(self.parameter(cell, "CLKI_DIV", 1))
        vco = feedback_frequency * parameter_int(self.parameter(cell, f"{output}_DIV", 1))
        return vco / parameter_int(self.parameter(cell, f"{port}_DIV", 1))

    # cell timing roles
    def input_role(self, cell_name, port):
        """('clock'), ('sync', domain), ('async', domain), ('control', domain), ('comb') or ('none')."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            if port == "CLK":
                return ("clock",)
            domain = self.domain(self.pin(cell_name, "CLK"))
            if port == "LSR" and str(self.parameter(cell_name, "SRMODE", "")).strip() == "ASYNC":
                return ("async", domain)
            return ("sync", domain)
        if kind == "TRELLIS_COMB":
            if str(self.parameter(cell_name, "MODE", "LOGIC")).strip() == "DPRAM":
                if port == "WCK":
                    return ("clock",)
                if port in ("WD", "WRE") or port.startswith("WAD"):
                    return ("sync", self.domain(self.pin(cell_name, "WCK")))
            return ("comb",)
        if kind == "TRELLIS_RAMW":
            return ("comb",)
        if kind in ("DP16KD", "PDPW16KD"):
            clock = "CLK" + self.ebr_side(cell_name, port)
            if port == clock:
                return ("clock",)
            if not self.connected(cell_name, clock):
                return ("none",)
            domain = self.domain(self.pin(cell_name, clock))
            if port.startswith("RST") and str(self.parameter(cell_name, "RESETMODE", "")).strip() == "ASYNC":
                return ("async", domain)
            return ("sync", domain)
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if port in ("CLK", "ECLK"):
                return ("clock",)
            if port in ("PADDI", "DI", "IOLDOI") or not self.connected(cell_name, "CLK"):
                return ("none",)
            domain = self.domain(self.pin(cell_name, "CLK"))
            if port == "LSR":
                return ("control", domain)
            return ("sync", domain)
        if kind in ("DELAYF", "DELAYG"):
            return ("comb",) if port == "A" else ("none",)
        if kind == "TRELLIS_IO":
            return ("none",)
        if kind == "DCCA":
            return ("clock",) if port == "CLKI" else ("control", self.domain(self.pin(cell_name, "CLKO")))
        if kind == "TRELLIS_ECLKBUF":
            return ("clock",)
        if kind == "ECLKSYNCB":
            return ("clock",) if port == "ECLKI" else ("control", self.domain(self.pin(cell_name, "ECLKO")))
        if kind == "CLKDIVF":
            return ("clock",) if port == "CLKI" else ("control", self.domain(self.pin(cell_name, "CDIVX")))
        if kind == "EHXPLLL":
            if port in ("CLKI", "CLKFB"):
                return ("clock",)
            outputs = [p for p in PLL_OUTPUTS if self.connected(cell_name, p)]
            return ("control", self.domain(self.pin(cell_name, outputs[0]))) if outputs else ("none",)
        raise CheckError(f"cell {cell_name} has type {kind}, which the check does not model")

    def ebr_side(self, cell_name, port):
        if self.cells[cell_name]["type"] == "DP16KD":
            match = re.match(r"^(?:DI|AD|DO|CS)([AB])\d+$|^(?:CE|OCE|WE|RST|CLK)([AB])$", port)
            if not match:
                raise CheckError(f"unknown DP16KD port {cell_name}.{port}")
            # nextpnr turns a PDPW16KD into a DP16KD of data width 36, whose
            # data pins of both letters belong to one port: every DI is
            # written on CLKA and every DO read on CLKB.
            if self.wide_ebr(cell_name) and port[:2] in ("DI", "DO"):
                return "A" if port.startswith("DI") else "B"
            return match.group(1) or match.group(2)
        if re.match(r"^(DI\d+|ADW\d+|BE\d+|CEW|CSW\d+|CLKW)$", port):
            return "W"
        if re.match(r"^(DO\d+|ADR\d+|CER|OCER|CSR\d+|RST|CLKR)$", port):
            return "R"
        raise CheckError(f"unknown PDPW16KD port {cell_name}.{port}")

    def wide_ebr(self, cell_name):
        widths = [parameter_int(self.parameter(cell_name, f"DATA_WIDTH_{side}", 18)) for side in ("A", "B")]
        if widths[1] == 36 and widths[0] != 36:
            raise CheckError(f"DP16KD {cell_name} has data width 36 on port B alone, "
                             f"which the check does not model")
        return widths[0] == 36

    def output_role(self, cell_name, port):
        """('source', domain, kind), ('comb', inputs), ('memory', domain, inputs) or ('none')."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        inputs = lambda exclude=(): [p for p, d in cell.get("port_directions", {}).items()
                                     if d != "output" and p not in exclude and self.connected(cell_name, p)]
        if kind == "TRELLIS_FF":
            return ("source", self.domain(self.pin(cell_name, "CLK")), "flip-flop")
        if kind == "TRELLIS_COMB":
            if str(self.parameter(cell_name, "MODE", "LOGIC")).strip() == "DPRAM":
                write = ("WCK", "WD", "WRE", "WAD0", "WAD1", "WAD2", "WAD3")
                return ("memory", self.domain(self.pin(cell_name, "WCK")), inputs(write))
            return ("comb", inputs())
        if kind == "TRELLIS_RAMW":
            return ("comb", inputs())
        if kind in ("DP16KD", "PDPW16KD"):
            clock = "CLK" + self.ebr_side(cell_name, port)
            return ("source", self.domain(self.pin(cell_name, clock)), "EBR")
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if port.startswith("RXDATA") or port == "INFF":
                if self.connected(cell_name, "CLK"):
                    return ("source", self.domain(self.pin(cell_name, "CLK")), "I/O register")
            if port == "INDD" and self.connected(cell_name, "PADDI"):
                return ("comb", ["PADDI"])
            return ("none",)
        if kind == "EHXPLLL":
            if port in ("LOCK", "INTLOCK"):
                return ("source", ASYNC, "PLL lock")
            return ("clock",)
        if kind in ("DCCA", "ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF"):
            return ("clock",)
        if kind == "TRELLIS_IO":
            if port != "O" or not self.users.get(self.pin(cell_name, "O")):
                return ("none",)
            return ("clock",) if self.is_clock_pin(cell_name) else ("source", ASYNC, "input pin")
        if kind in ("DELAYF", "DELAYG"):
            return ("comb", ["A"]) if port == "Z" and self.connected(cell_name, "A") else ("none",)
        raise CheckError(f"cell {cell_name} has type {kind}, which the check does not model")

    def is_clock_pin(self, cell_name):
        """An input pin that reaches a clock input, directly or through clock buffers."""
        stack = [self.pin(cell_name, "O")]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for user, port in self.users.get(bit, []):
                kind = self.cells[user]["type"]
                if self.input_role(user, port) == ("clock",) and kind not in ("DCCA", "TRELLIS_ECLKBUF"):
                    return True
                if kind == "DCCA" and port == "CLKI":
                    stack.append(self.pin(user, "CLKO"))
                elif kind == "TRELLIS_ECLKBUF" and port == "ECLKI":
                    stack.append(self.pin(user, "ECLKO"))
        return False

    # data paths
    def net_inputs(self, bit):
        """Domains that start at the driver of a net, and the nets its logic reads."""
        source = self.driver.get(bit)
        if source is None:
            return set(), []
        role = self.output_role(*source)
        if role[0] == "source":
            return {role[1]}, []
        if role[0] == "clock":
            return {Domain(f"clock {self.describe_bit(bit)}")}, []
        if role[0] in ("comb", "memory"):
            own = {role[1]} if role[0] == "memory" else set()
            return own, [self.pin(source[0], port) for port in role[-1]]
        return set(), []

    def net_domains(self, bit):
        """Clock domains whose registers reach this net through logic only."""
        cache = self.net_domain_cache
        stack = [(bit, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                own, inputs = self.net_inputs(net)
                cache[net] = frozenset(own.union(*(cache[n] for n in inputs)))
                continue
            if net in cache:
                if cache[net] is None:
                    raise CheckError(f"combinational loop through {self.describe_bit(net)}")
                continue
            cache[net] = None
            stack.append((net, True))
            for child in self.net_inputs(net)[1]:
                if child in cache and cache[child] is None:
                    raise CheckError(f"combinational loop through {self.describe_bit(child)}")
                if child not in cache:
                    stack.append((child, False))
        return cache[bit]

    def foreign_sources(self, bit, domain):
        """Registers of one domain behind a net: {(cell, port): direct}, and the logic cells passed."""
        sources = {}
        logic = set()
        stack = [(bit, True)]
        seen = set()
        while stack:
            net, direct = stack.pop()
            if (net, direct) in seen:
                continue
            seen.add((net, direct))
            source = self.driver.get(net)
            if source is None or domain not in self.net_domains(net):
                continue
            role = self.output_role(*source)
            if role[0] == "source" or role[0] == "clock":
                sources[source] = sources.get(source, True) and direct
                continue
            if role[0] == "memory" and role[1] is domain:
                sources[source] = False
            logic.add(source[0])
            for port in role[-1]:
                stack.append((self.pin(source[0], port), False))
        return sources, logic


def lut_ram_write_delay(speed):
    """Write clock to read data of a LUT RAM, the largest figure the Trellis database gives."""
    database = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
    path = database / "ECP5" / "timing" / f"speed_{speed}" / "cells.json"
    arcs = read_json(path, "Trellis timing database").get("SDPRAME", [])
    delays = [d for arc in arcs if arc.get("type") == "IOPath" and arc.get("from_pin") == "WCK"
              and arc.get("to_pin") in ("F0", "F1") for d in arc.get("rising", []) + arc.get("falling", [])]
    if not delays:
        raise CheckError(f"{path} has no WCK to F delay for SDPRAME")
    return max(delays) / 1000.0


class Timing:
    def __init__(self, path, netlist, speed):
        self.lut_ram_write = lut_ram_write_delay(speed)
        report = read_json(path, "timing report")
        timings = report.get("detailed_net_timings") if isinstance(report, dict) else None
        if timings is None:
            raise CheckError(f"{path} has no detailed net timings (nextpnr needs --detailed-timing-report)")
        self.arrivals = defaultdict(list)
        for net in timings:
            for endpoint in net.get("endpoints", []):
                if endpoint["cell"] not in netlist.cells:
                    raise CheckError(f"timing report {path} names cell {endpoint['cell']}, "
                                     f"which is not in the routed netlist")
                delay = endpoint["delay"]
                low, high = (delay[0], delay[-1]) if isinstance(delay, list) else (delay, delay)
                self.arrivals[(endpoint["cell"], endpoint["port"])].append((net["driver"], float(low), float(high)))

    def arrival(self, cell, port, source=None):
        """Earliest and latest arrival at a pin, from one driver if that is all the pin sees."""
        entries = self.arrivals.get((cell, port))
        if not entries:
            return None
        if source is not None and len(entries) == 1 and entries[0][0] == source:
            return entries[0][1], entries[0][2]
        return min(e[1] for e in entries), max(e[2] for e in entries)


class Crossing:
    def __init__(self, kind, instance, source, destination):
        self.kind = kind
        self.instance = instance
        self.source = source
        self.destination = destination
        self.bits = set()
        self.arrivals = []
        self.settle = []
        self.faults = []
        self.logic = set()
        self.synchronizer = None
        self.row = None
        self.bound_periods = None
        self.bound_ns = False
        self.delay = self.bound = self.skew = self.skew_bound = self.slack = None

    def fault(self, text):
        if text not in self.faults:
            self.faults.append(text)


def memory_name(cell_name):
    return re.sub(r"(\.\d+)+$", "", re.sub(r"\$DPRAM_COMB\d+$", "", cell_name))


def find_crossings(netlist, timing):
    crossings = {}

    def crossing(kind, instance, source, destination):
        key = (kind, instance, source.name, destination.name)
        if key not in crossings:
            crossings[key] = Crossing(kind, instance, source, destination)
        return crossings[key]

    sequential = set()
    for cell_name in sorted(netlist.cells):
        cell = netlist.cells[cell_name]
        for port, direction in sorted(cell.get("port_directions", {}).items()):
            if direction == "output" or not netlist.connected(cell_name, port):
                continue
            role = netlist.input_role(cell_name, port)
            if role[0] not in ("sync", "async", "control"):
                continue
            destination = role[1]
            if cell["type"] == "TRELLIS_FF":
                sequential.add(destination.name)
            bit = netlist.pin(cell_name, port)
            for source_domain in sorted(netlist.net_domains(bit) - {destination}, key=lambda d: d.name):
                classify(netlist, timing, crossing, cell_name, port, role[0], bit, source_domain, destination)

    for cell_name in sorted(netlist.cells):
        if netlist.cells[cell_name]["type"] in ("DP16KD", "PDPW16KD"):
            ebr_crossings(netlist, crossing, cell_name)
    return list(crossings.values()), sequential


def classify(netlist, timing, crossing, cell_name, port, pin_kind, bit, source_domain, destination):
    kind_of_cell = netlist.cells[cell_name]["type"]
    sources, logic = netlist.foreign_sources(bit, source_domain)
    register, instances, index = None, [], None
    if kind_of_cell == "TRELLIS_FF":
        register, instances, index = netlist.register_role(cell_name)
        if register is None and pin_kind == "async":
            register, instances, index = reset_chain_role(netlist, cell_name, bit)
    data_pin = kind_of_cell == "TRELLIS_FF" and port in ("DI", "M")
    source_kinds = {netlist.output_role(*s)[0] for s in sources}
    single_source = next(iter(sources))[0] if len(sources) == 1 else None
    items = []

    if data_pin and register == FIRST_STAGE:
        for instance in instances:
            item = crossing("first-stage", instance, source_domain, destination)
            for (source_cell, source_port), direct in sources.items():
                if not direct:
                    item.logic |= logic
                elif source_kind(netlist, source_cell, source_port) not in ("flip-flop", "I/O register", "PLL lock",
                                                                             "input pin"):
                    item.fault(f"source {source_cell} is not a flip-flop")
            second = check_fanout(netlist, item, cell_name)
            if timing is not None:
                item.arrivals.append(timing.arrival(cell_name, port, single_source))
                item.settle += [timing.arrival(c, p, cell_name) for c, p in second]
            items.append(item)
    elif pin_kind == "async" and register == RESET_STAGE:
        for instance in instances:
            item = crossing("reset", instance, source_domain, destination)
            check_reset_chain(netlist, item, cell_name, bit)
            if timing is not None and index == "0":
                item.settle += [timing.arrival(c, p, cell_name) for c, p in check_fanout(netlist, item, cell_name)]
            items.append(item)
    elif data_pin and register == HELD_CAPTURE:
        for instance in instances:
            item = crossing("held", instance, source_domain, destination)
            for source_cell, _ in sources:
                if not any(n.startswith(instance + ".") for n in netlist.names_of(source_cell)):
                    item.fault(f"held value comes from {netlist.register_name(source_cell)}, "
                               f"outside the handshake")
            if timing is not None:
                item.arrivals.append(timing.arrival(cell_name, port, single_source))
            items.append(item)
    elif data_pin and sources and source_kinds == {"memory"}:
        memories = sorted({memory_name(s[0]) for s in sources})
        item = crossing("lut-ram", memories[0], source_domain, destination)
        if len(memories) > 1:
            item.fault("read path mixes memories " + ", ".join(memories))
        if timing is not None:
            # nextpnr has no arc from the write clock to the RAM output, so the
            # read-side arrival, which already holds the route after the RAM,
            # is taken with the database's write-to-output delay added.
            arrival = timing.arrival(cell_name, port)
            if arrival is not None:
                arrival = (arrival[0], arrival[1] + timing.lut_ram_write)
            item.arrivals.append(arrival)
        items.append(item)
    elif pin_kind == "control" and kind_of_cell != "TRELLIS_FF":
        item = crossing("clock-control", re.sub(r"\$tr_io\$IOL$", "", cell_name), source_domain, destination)
        for (source_cell, source_port), direct in sources.items():
            if not direct or source_kind(netlist, source_cell, source_port) != "flip-flop":
                item.fault(f"{cell_name}.{port} is not driven straight from a flip-flop")
        items.append(item)
    else:
        name = netlist.register_name(cell_name) if kind_of_cell == "TRELLIS_FF" else f"{cell_name}.{port}"
        item = crossing("none", re.sub(r"\[\d+\]$", "", name), source_domain, destination)
        item.fault(f"{name} ({port}) takes {source_domain.name} without a synchronizer")
        items.append(item)
    for item in items:
        item.bits.add(cell_name if kind_of_cell == "TRELLIS_FF" else (cell_name, port))


def source_kind(netlist, cell_name, port):
    role = netlist.output_role(cell_name, port)
    return role[2] if role[0] == "source" else role[0]


def check_fanout(netlist, item, cell_name):
    """The first stage may only feed flip-flops of its own domain."""
    stages = []
    domain = netlist.domain(netlist.pin(cell_name, "CLK"))
    for user, port in netlist.users.get(netlist.pin(cell_name, "Q"), []):
        if netlist.cells[user]["type"] == "TRELLIS_FF" and port in ("DI", "M") \
                and netlist.domain(netlist.pin(user, "CLK")) is domain:
            stages.append((user, port))
        else:
            item.fault(f"first stage {netlist.register_name(cell_name)} feeds {user}.{port}")
    if not stages:
        item.fault(f"first stage {netlist.register_name(cell_name)} has no second stage")
    return stages


def reset_chain_role(netlist, cell_name, reset_bit):
    """A later stage of a reset synchronizer whose own name was lost to an alias."""
    for _ in range(8):
        data = netlist.pin(cell_name, "DI") or netlist.pin(cell_name, "M")
        source = netlist.driver.get(data) if data is not None else None
        if source is None or netlist.cells[source[0]]["type"] != "TRELLIS_FF" \
                or netlist.pin(source[0], "LSR") != reset_bit:
            return None, [], None
        cell_name = source[0]
        register, instances, _ = netlist.register_role(cell_name)
        if register == RESET_STAGE:
            return register, instances, None
    return None, [], None


def check_reset_chain(netlist, item, cell_name, reset_bit):
    data = netlist.pin(cell_name, "DI") or netlist.pin(cell_name, "M")
    source = netlist.driver.get(data) if data is not None else None
    if source is None:
        return
    source_cell = source[0]
    if netlist.cells[source_cell]["type"] == "TRELLIS_FF":
        if netlist.pin(source_cell, "LSR") != reset_bit:
            item.fault(f"{netlist.register_name(cell_name)} follows a register outside its reset chain")
    elif netlist.net_domains(data):
        item.fault(f"{netlist.register_name(cell_name)} takes data other than a constant or its chain")


def ebr_crossings(netlist, crossing, cell_name):
    kind = netlist.cells[cell_name]["type"]
    pairs = (("A", "B"), ("B", "A")) if kind == "DP16KD" else (("W", "R"),)
    ports = netlist.cells[cell_name]["connections"]
    domains = {}
    for side in ("A", "B") if kind == "DP16KD" else ("W", "R"):
        clock = "CLK" + side
        if netlist.connected(cell_name, clock):
            domains[side] = netlist.domain(netlist.pin(cell_name, clock))
    for writer, reader in pairs:
        if writer in domains and reader in domains and domains[writer] is not domains[reader]:
            written = [p for p in ports if re.match(r"^DI[AB]?\d+$", p) and netlist.ebr_side(cell_name, p) == writer
                       and netlist.connected(cell_name, p) and netlist.net_domains(netlist.pin(cell_name, p))]
            read = [p for p in ports if re.match(r"^DO[AB]?\d+$", p) and netlist.ebr_side(cell_name, p) == reader
                    and netlist.connected(cell_name, p) and netlist.users.get(netlist.pin(cell_name, p))]
            if written and read:
                item = crossing("ebr", memory_name(cell_name), domains[writer], domains[reader])
                item.bits.update((cell_name, p) for p in read)


# reconvergence

STAGE_NAME = re.compile(r"\.cdc_stage(\[\d+\])*$")
COMB_OUTPUTS = ("F", "OFX", "FCO")
RAMW_OUTPUTS = ("WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3")
FF_INPUTS = ("DI", "M", "CE", "LSR")
RECONVERGENCE_RULES = ("gray", "handshake", "qualifier", "exclusive", "independent")


class Reconvergence:
    def __init__(self, source, destination, instances):
        self.source = source
        self.destination = destination
        self.instances = instances
        self.bits = set()
        self.places = set()
        self.rule = None
        self.row = None
        self.faults = []


def stage_chain(netlist, first):
    """The second and later stages behind a first stage, which carry its bit into the domain."""
    domain = netlist.domain(netlist.pin(first, "CLK"))
    chain, stack = set(), [first]
    while stack:
        cell = stack.pop()
        for user, port in netlist.users.get(netlist.pin(cell, "Q"), []):
            if user in chain or netlist.cells[user]["type"] != "TRELLIS_FF" or port not in ("DI", "M"):
                continue
            if netlist.domain(netlist.pin(user, "CLK")) is not domain:
                continue
            if cell == first or any(STAGE_NAME.search(name) for name in netlist.names_of(user)):
                chain.add(user)
                stack.append(user)
    return chain


def reached_inputs(netlist, registers):
    """Registers and memory cells whose inputs these registers reach through logic alone."""
    found = set()
    stack = [netlist.pin(cell, "Q") for cell in registers]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit is None or bit in seen:
            continue
        seen.add(bit)
        for user, port in netlist.users.get(bit, []):
            kind = netlist.cells[user]["type"]
            if user in registers:
                continue
            if kind == "TRELLIS_COMB":
                mode = str(netlist.parameter(user, "MODE", "LOGIC")).strip()
                if mode == "DPRAM" and (port in ("WD", "WRE", "WCK") or port.startswith("WAD")):
                    found.add(user)
                    continue
                outputs = COMB_OUTPUTS
            elif kind == "TRELLIS_RAMW":
                outputs = RAMW_OUTPUTS
            elif kind == "TRELLIS_FF" and port == "CLK":
                continue
            else:
                found.add(user)
                continue
            stack.extend(netlist.pin(user, output) for output in outputs if netlist.connected(user, output))
    return found


def register_sources(netlist, cell_name):
    """Flip-flops that reach a flip-flop's inputs through logic alone."""
    sources = set()
    stack = [netlist.pin(cell_name, port) for port in FF_INPUTS if netlist.connected(cell_name, port)]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver is None:
            continue
        kind = netlist.cells[driver[0]]["type"]
        if kind == "TRELLIS_FF":
            sources.add(driver[0])
        elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            cell = netlist.cells[driver[0]]
            stack.extend(bits[0] for port, bits in cell["connections"].items()
                         if cell.get("port_directions", {}).get(port) == "input" and port != "WCK"
                         and bits and isinstance(bits[0], int))
    return sources


def state_machines(netlist, registers):
    """Bits of one register that read each other, as groups: the state of one machine."""
    by_name = defaultdict(set)
    for cell_name, cell in netlist.cells.items():
        if cell["type"] == "TRELLIS_FF":
            by_name[re.sub(r"\[\d+\]$", "", netlist.register_name(cell_name))].add(cell_name)
    groups = []
    for name in sorted({re.sub(r"\[\d+\]$", "", netlist.register_name(r)) for r in registers}):
        members = by_name[name]
        if len(members) < 2:
            continue
        reads = {cell: register_sources(netlist, cell) & members for cell in members}
        reaches = {}
        for cell in members:
            seen, stack = set(), [cell]
            while stack:
                for source in reads[stack.pop()]:
                    if source not in seen:
                        seen.add(source)
                        stack.append(source)
            reaches[cell] = seen
        done = set()
        for cell in sorted(members):
            if cell in done:
                continue
            group = {other for other in members if other in reaches[cell] and cell in reaches[other]} | {cell}
            done |= group
            if len(group) > 1:
                groups.append((name, group))
    return groups


def find_reconvergence(netlist, crossings):
    owners = defaultdict(list)
    for item in crossings:
        if item.kind == "first-stage":
            for cell in item.bits:
                owners[cell].append(item)

    reach = defaultdict(set)
    for first in sorted(owners):
        for place in reached_inputs(netlist, stage_chain(netlist, first) or {first}):
            reach[place].add(first)

    places = dict(reach)
    registers = [cell for cell in reach if netlist.cells[cell]["type"] == "TRELLIS_FF"]
    for name, group in state_machines(netlist, registers):
        bits = set().union(*(reach.get(cell, set()) for cell in group))
        if len(bits) > 1:
            places[f"state {name}"] = bits

    found = {}
    for place, bits in places.items():
        by_source = defaultdict(set)
        for bit in bits:
            for item in owners[bit]:
                by_source[item.source].add(bit)
        for source, same in by_source.items():
            if len(same) < 2:
                continue
            instances = tuple(sorted({item.instance for bit in same for item in owners[bit]
                                      if item.source is source}))
            destination = owners[next(iter(same))][0].destination
            key = (source.name, destination.name, instances)
            if key not in found:
                found[key] = Reconvergence(source, destination, instances)
            found[key].bits |= same
            found[key].places.add(place if place.startswith("state ") else netlist.register_name(place))
    return sorted(found.values(), key=lambda r: (r.instances, r.source.name, r.destination.name))


def glob(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


def read_reconvergence_list(path):
    try:
        lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise CheckError(f"cannot read reconvergence list {path}: {error.strerror}")
    if not lines or [c.strip() for c in lines[0].split(",")] != ["synchronizers", "from", "to", "rule"]:
        raise CheckError(f"{path} has no header 'synchronizers,from,to,rule'")
    rows = []
    for number, row in enumerate(csv.DictReader(lines), start=2):
        try:
            texts = row["synchronizers"].split()
            rule = row["rule"].strip()
            if not texts or rule not in RECONVERGENCE_RULES or None in row.values() or None in row:
                raise ValueError
            rows.append({
                "text": " ".join(texts), "from": glob(row["from"].strip()), "to": glob(row["to"].strip()),
                "rule": rule, "patterns": [glob(t) for t in texts], "used": False,
                "domains": f"{row['from'].strip()} to {row['to'].strip()}"})
        except (KeyError, ValueError, AttributeError):
            raise CheckError(f"{path} row {number} is malformed")
    return rows


def apply_reconvergence(found, rows, crossings):
    synchronizer = {(c.instance, c.source.name, c.destination.name): c.synchronizer for c in crossings}
    for item in found:
        matches = [r for r in rows if r["from"].match(item.source.name) and r["to"].match(item.destination.name)
                   and len(r["patterns"]) == len(item.instances)
                   and all(any(p.match(i) for p in r["patterns"]) for i in item.instances)
                   and all(any(p.match(i) for i in item.instances) for p in r["patterns"])]
        if matches:
            matches[0]["used"] = True
            item.row = matches[0]
            item.rule = matches[0]["rule"]
        elif len(item.instances) == 1 and synchronizer.get(
                (item.instances[0], item.source.name, item.destination.name)) == "gray":
            item.rule = "gray"
        else:
            item.faults.append("neither listed nor one Gray bus")
    return [r for r in rows if not r["used"]]


def print_reconvergence(found):
    header = ["synchronizers", "from", "to", "bits", "meets in", "rule", "result"]
    rows = []
    for item in found:
        places = sorted(item.places)
        where = places[0] + (f" and {len(places) - 1} more" if len(places) > 1 else "")
        rows.append([" ".join(item.instances), item.source.name, item.destination.name, str(len(item.bits)),
                     where, item.rule or "none", "FAIL" if item.faults else "pass"])
    widths = [max([len(h)] + [len(r[i]) for r in rows]) for i, h in enumerate(header)]
    for line in [header] + rows:
        print("  ".join(v.ljust(w) for v, w in zip(line, widths)).rstrip())

def read_list(path):
    try:
        lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise CheckError(f"cannot read crossing list {path}: {error.strerror}")
    rows = []
    for number, row in enumerate(csv.DictReader(lines), start=2):
        try:
            pattern = re.compile("^" + re.escape(row["crossing"].strip()).replace(r"\*", ".*") + "$")
            bound = row["bound"].strip()
            # A bound in destination periods, or in nanoseconds when it ends in ns.
            nanoseconds = bound.endswith("ns")
            rows.append({
                "text": row["crossing"].strip(), "pattern": pattern, "from": row["from"].strip(),
                "to": row["to"].strip(), "synchronizer": row["synchronizer"].strip(),
                "bits": int(row["bits"]), "bound": None if bound in ("", "none") else float(bound.rstrip("ns")),
                "bound_ns": nanoseconds, "used": False})
        except (KeyError, ValueError, AttributeError):
            raise CheckError(f"{path} row {number} is malformed")
    return rows


def apply_list(crossings, rows):
    for item in crossings:
        matches = [r for r in rows if r["pattern"].match(item.instance)
                   and r["from"] == item.source.name and r["to"] == item.destination.name]
        if not matches:
            item.synchronizer = SYNCHRONIZERS[item.kind][0] if SYNCHRONIZERS[item.kind] else "none"
            item.fault("not in the crossing list")
            continue
        row = matches[0]
        row["used"] = True
        item.row = row
        item.synchronizer = row["synchronizer"]
        item.bound_periods = row["bound"]
        item.bound_ns = row["bound_ns"]
        if row["synchronizer"] not in SYNCHRONIZERS[item.kind]:
            found = "/".join(SYNCHRONIZERS[item.kind]) or "no synchronizer"
            item.fault(f"listed as {row['synchronizer']}, found {found}")
        if row["bits"] != len(item.bits):
            item.fault(f"listed with {row['bits']} bits, found {len(item.bits)}")
    return [r for r in rows if not r["used"]]


def apply_bounds(item, have_timing):
    if item.logic:
        cells = sorted(item.logic)
        item.fault(f"logic before the first stage ({len(cells)} cells: " + ", ".join(cells[:3])
                   + (", ..." if len(cells) > 3 else "") + ")")
    source, destination = item.source.period, item.destination.period
    arrivals = [a for a in item.arrivals if a is not None]
    if arrivals:
        item.delay = max(a[1] for a in arrivals)
    settle = [a for a in item.settle if a is not None]
    if settle and destination:
        item.slack = destination - max(a[1] for a in settle)

    bounded = item.bound_periods is not None or item.synchronizer == "gray"
    if not bounded:
        return
    if destination is None:
        item.fault(f"{item.destination.name} has no known frequency")
        return
    if item.synchronizer == "gray" and source is None:
        item.fault(f"{item.source.name} has no known frequency")
        return
    if item.bound_ns:
        item.bound = item.bound_periods
    else:
        item.bound = (item.bound_periods if item.bound_periods is not None else 1.0) * destination
    if item.kind == "ebr":
        item.fault("an EBR crossing has no routed path to bound, so its row must say none")
        return
    if not have_timing:
        item.fault("no timing report, so the bound cannot be checked")
        return
    if len(arrivals) != len(item.arrivals) or not arrivals:
        item.fault("routed delay missing from the timing report")
        return
    if item.delay >= item.bound:
        item.fault(f"routed delay {item.delay:.2f} ns over the bound of {item.bound:.2f} ns")
    if item.synchronizer == "gray":
        item.skew = item.delay - min(a[0] for a in arrivals)
        item.skew_bound = min(source, destination)
        if item.skew >= item.skew_bound:
            item.fault(f"skew {item.skew:.2f} ns over the faster period of {item.skew_bound:.2f} ns")


def number(value):
    return "" if value is None else f"{value:.2f}"


def print_table(crossings, rst):
    header = ["crossing", "from", "to", "synchronizer", "bits", "delay", "bound", "skew", "skew bound",
              "settle slack", "result"]
    rows = [[c.instance, c.source.name, c.destination.name, c.synchronizer, str(len(c.bits)), number(c.delay),
             number(c.bound), number(c.skew), number(c.skew_bound), number(c.slack),
             "FAIL" if c.faults else "pass"] for c in crossings]
    if rst:
        rows = [["``%s``" % r[0]] + r[1:] for r in merge_instances(crossings)]
        header.insert(4, "copies")
    widths = [max([len(h)] + [len(r[i]) for r in rows]) for i, h in enumerate(header)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, header, rule] + rows + [rule] if rst else [header] + rows
    for line in lines:
        print(line if isinstance(line, str) else "  ".join(v.ljust(w) for v, w in zip(line, widths)).rstrip())


def merge_instances(crossings):
    """One line per list row, with the worst figures of the instances it matched."""
    groups = {}
    for c in crossings:
        key = (c.row["text"], c.source.name, c.destination.name) if c.row else (c.instance, c.source.name,
                                                                               c.destination.name)
        groups.setdefault(key, []).append(c)
    rows = []
    for (name, source, destination), items in groups.items():
        worst = lambda values, pick: pick(values) if values else None
        rows.append([name, source, destination, items[0].synchronizer, str(len(items)),
                     "/".join(sorted({str(len(c.bits)) for c in items})),
                     number(worst([c.delay for c in items if c.delay is not None], max)),
                     number(items[0].bound),
                     number(worst([c.skew for c in items if c.skew is not None], max)),
                     number(items[0].skew_bound),
                     number(worst([c.slack for c in items if c.slack is not None], min)),
                     "FAIL" if any(c.faults for c in items) else "pass"])
    return rows


def check(args, routed, report, synthesized, label):
    frequencies = read_frequencies(args.lpf)
    netlist = Netlist(routed, frequencies, synthesized)
    timing = Timing(report, netlist, args.speed) if report else None
    crossings, sequential = find_crossings(netlist, timing)
    missing = apply_list(crossings, read_list(args.list))
    for item in crossings:
        apply_bounds(item, timing is not None)
    crossings.sort(key=lambda c: (c.instance, c.source.name, c.destination.name))
    reconvergence = find_reconvergence(netlist, crossings)
    missing_reconvergence = apply_reconvergence(reconvergence, read_reconvergence_list(args.reconvergence),
                                                crossings)

    print(f"{label}: {routed}")
    clocks = sorted(netlist.roots.values(), key=lambda d: d.name)
    print("clocks: " + ", ".join(f"{d.name} {d.frequency:g} MHz" if d.frequency else f"{d.name} (no frequency)"
                                 for d in clocks))
    if not report:
        print("no timing report given, so no routed delays")
    print_table(crossings, args.rst)
    print("reconvergence:")
    print_reconvergence(reconvergence)

    failures = [f"{c.instance} ({c.source.name} to {c.destination.name}): {f}" for c in crossings for f in c.faults]
    failures += [f"{r['text']} ({r['from']} to {r['to']}): listed but not found" for r in missing]
    failures += [f"reconvergence of {' '.join(r.instances)} ({r.source.name} to {r.destination.name}) "
                 f"in {sorted(r.places)[0]}: {f}" for r in reconvergence for f in r.faults]
    failures += [f"reconvergence {r['text']} ({r['domains']}): listed but not found" for r in missing_reconvergence]
    domains = len(sequential)
    if not crossings and domains > 1:
        failures.append(f"no crossings found in a design with {domains} clock domains")
    for failure in failures:
        print("FAIL " + failure)
    print(f"{label}: {len(crossings)} crossings, {len(reconvergence)} reconvergences, {len(failures)} failures")
    return 1 if failures else 0


def default_runs():
    build = Path(os.environ.get("BUILD_DIR", ROOT / "build"))
    seed = os.environ.get("SEED", "1")
    return [(build / f"pnr-{v}-seed{seed}" / "routed.json", build / f"pnr-{v}-seed{seed}" / "report.json",
             build / f"synth-{v}" / f"antwren_{v}.json", f"variant {v}") for v in ("A", "B")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", nargs="?", help="routed netlist from nextpnr --write; "
                        "both variants under BUILD_DIR when left out")
    parser.add_argument("--report", help="nextpnr --report file written with --detailed-timing-report")
    parser.add_argument("--synth", help="Yosys netlist the routed one was made from, for register names")
    parser.add_argument("--list", default=str(ROOT / "constraints" / "crossings.csv"))
    parser.add_argument("--reconvergence", default=str(ROOT / "constraints" / "reconvergence.csv"),
                        help="list of reconverging synchronizers and the rule that makes each safe")
    parser.add_argument("--lpf", default=str(ROOT / "constraints" / "antwren.lpf"))
    parser.add_argument("--speed", default="8", help="speed grade for the Trellis timing database")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    runs = [(args.routed, args.report, args.synth, "netlist")] if args.routed else default_runs()
    status = 0
    for routed, report, synthesized, label in runs:
        try:
            status = max(status, check(args, routed, report, synthesized, label))
        except CheckError as error:
            print(f"check_crossings: {label}: {error}", file=sys.stderr)
            status = 2
        except (KeyError, IndexError, TypeError, ValueError, ZeroDivisionError) as error:
            print(f"check_crossings: {label}: netlist not understood ({type(error).__name__}: {error})",
                  file=sys.stderr)
            status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
