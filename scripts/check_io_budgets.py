#!/usr/bin/env python3
"""I/O timing budgets: sums, margins, sources, and the figures that the design fixes."""
import argparse
import csv
import functools
import io
import json
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUDGETS = "constraints/io_budgets.csv"
DOCUMENT = "doc/io_timing.rst"
CASES = "tests/cases/io_budgets"
DATABASE = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))

COLUMNS = ["interface", "budget", "term", "value", "unit", "kind", "source", "key", "requires"]
KINDS = ("design", "standard", "data sheet", "assumed", "margin")
TOLERANCE = 0.0005

# Every interface of the card and the budgets it must have. A budget cannot
# be dropped from the data to make the check pass.
REQUIRED = {
    "host link receive": ["Link receive eye at the IDDRX2F", "Link receive delay range",
                          "Link receive lane skew"],
    "host link transmit": ["Link transmit setup at the host", "Link transmit hold at the host"],
    "RGMII transmit": ["RGMII transmit, TXC early limit", "RGMII transmit, TXC late limit"],
    "RGMII receive": ["RGMII receive setup", "RGMII receive hold"],
    "MDIO and PHY reset": ["MDIO write setup at the PHY", "MDIO write hold at the PHY",
                           "MDIO read setup at the card", "MDIO read hold at the card",
                           "PHY reset pulse"],
}

# documents that standard and data-sheet figures may cite
CITATIONS = {
    "standard": ("RGMII Version 2.0, ", "IEEE 802.3, clause 22, "),
    "data sheet": ("ECP5 and ECP5-5G Family Data Sheet, ",),
}

# Taps that nextpnr's packer programs for DEL_MODE "SCLK_CENTERED", the
# delay that the data sheet's GDDRX1_RX.SCLK.Centered figures assume.
SCLK_CENTERED_TAPS = 39


class CheckError(Exception):
    pass


class Repository:
    """Files of the tree, with the edits of a self-test case applied in memory."""

    def __init__(self, root, edits=()):
        self.root = root
        self.edits = {}
        self.deleted = set()
        for path, old, new in edits:
            if old is None and new is None:
                self.deleted.add(path)
            else:
                self.edits.setdefault(path, []).append((old, new))

    def text(self, path):
        if path in self.deleted or not (self.root / path).is_file():
            raise CheckError(f"{path} not found")
        text = (self.root / path).read_text()
        for old, new in self.edits.get(path, []):
            if old not in text:
                raise CheckError(f"case edit not applicable, {path} has no line with '{old}'")
            if new is None:
                start = text.rfind("\n", 0, text.index(old)) + 1
                end = text.find("\n", start)
                text = text[:start] + text[end + 1 if end >= 0 else len(text):]
            else:
                text = text.replace(old, new, 1)
        return text


def find(pattern, text, path, what):
    match = re.search(pattern, text, re.S)
    if not match:
        raise CheckError(f"cannot read {what} from {path}")
    return match


# figures of the design

def lpf_frequency(tree, port):
    path = "constraints/antwren.lpf"
    match = find(r'FREQUENCY PORT "%s" ([\d.]+) MHz;' % re.escape(port), tree.text(path), path,
                 f"the FREQUENCY of {port}")
    return float(match.group(1))


def lpf_site(tree, port):
    path = "constraints/antwren.lpf"
    return find(r'LOCATE COMP "%s" SITE "(\w+)";' % re.escape(port), tree.text(path), path,
                f"the site of {port}").group(1)


def pll(tree, instance):
    path = "rtl/top/clock_reset.sv"
    body = find(r"EHXPLLL\s*#\(((?:(?!EHXPLLL).)*?)\)\s*%s\s*\(" % instance, tree.text(path), path,
                f"the {instance} parameters").group(1)
    parameters = {name: value.strip('"') for name, value in re.findall(r"\.(\w+)\s*\(([^)]*)\)", body)}
    if parameters.get("FEEDBK_PATH") != "INT_OP":
        raise CheckError(f"{path}: {instance} feedback is {parameters.get('FEEDBK_PATH')}, budgets assume INT_OP")
    try:
        numbers = {name: int(value) for name, value in parameters.items() if name != "FEEDBK_PATH"
                   and not name.endswith("_ENABLE")}
    except ValueError as error:
        raise CheckError(f"{path}: {instance} has a parameter that is not a number ({error})")
    for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
        if f"{output}_DIV" in numbers:
            for setting in ("CPHASE", "FPHASE"):
                numbers.setdefault(f"{output}_{setting}", 0)
    missing = [name for name in ("CLKI_DIV", "CLKFB_DIV", "CLKOP_DIV") if name not in numbers]
    if missing:
        raise CheckError(f"{path}: {instance} has no {', '.join(missing)}")
    numbers["VCO"] = (lpf_frequency(tree, "clk25") / numbers["CLKI_DIV"] * numbers["CLKFB_DIV"]
                      * numbers["CLKOP_DIV"])
    numbers["instance"] = instance
    return numbers


def pll_frequency(numbers, output):
    if f"{output}_DIV" not in numbers:
        raise CheckError(f"{numbers['instance']} has no {output}_DIV")
    return numbers["VCO"] / numbers[f"{output}_DIV"]


def pll_shift(tree, instance, reference, shifted):
    """Delay of one PLL output after another in ns, from the phase settings."""
    numbers = pll(tree, instance)
    if pll_frequency(numbers, reference) != pll_frequency(numbers, shifted):
        raise CheckError(f"{instance}: {reference} and {shifted} have different dividers")
    steps = (numbers[f"{shifted}_CPHASE"] - numbers[f"{reference}_CPHASE"]
             + (numbers[f"{shifted}_FPHASE"] - numbers[f"{reference}_FPHASE"]) / 8)
    period = 1e3 / pll_frequency(numbers, reference)
    return (steps * 1e3 / numbers["VCO"]) % period


def link_rx_ui(tree):
    return 1e3 / (2 * lpf_frequency(tree, "link_rx_clk_p"))


def link_tx_ui(tree):
    return 1e3 / (2 * pll_frequency(pll(tree, "link_pll"), "CLKOP"))


def link_word_bits(tree):
    path = "rtl/link/link_phy_rx.sv"
    text = tree.text(path)
    divide = float(find(r'CLKDIVF\s*#\(\s*\.DIV\s*\("([\d.]+)"\)', text, path, "the CLKDIVF divider").group(1))
    outputs = len(set(re.findall(r"\.Q(\d)\s*\(", find(r"IDDRX2F\s+\w+\s*\((.*?)\);", text, path,
                                                       "the IDDRX2F cell").group(1))))
    if outputs != 2 * divide:
        raise CheckError(f"{path}: IDDRX2F has {outputs} outputs but CLKDIVF divides by {divide}")
    return outputs


def link_rx_align(tree):
    return "rtl/link/link_rx_align.sv", tree.text("rtl/link/link_rx_align.sv")


def link_deskew(tree):
    path, text = link_rx_align(tree)
    high = int(find(r"logic\s*\[7:0\]\[(\d+):0\]\s*lane_delay;", text, path, "the lane delay width").group(1))
    words = 2 ** (high + 1) - 1
    return words * link_word_bits(tree) * link_rx_ui(tree)


def link_slip(tree):
    path, text = link_rx_align(tree)
    find(r"\{(?:lane_)?sample\[lane\]\[2:0\],\s*raw_last\[lane\]\[3\]\}", text, path, "the one-bit fabric slip")
    return link_rx_ui(tree)


def link_tap(tree):
    path = "sim/ecp5/ecp5_sim_pkg.sv"
    return float(find(r"real\s+delay_tap_ps\s*=\s*([\d.]+);", tree.text(path), path,
                      "the DELAYF tap step").group(1)) / 1e3


def link_delay_range(tree):
    path, text = link_rx_align(tree)
    high = int(find(r"logic\s*\[(\d+):0\]\s+tap;", text, path, "the tap count width").group(1))
    setting = int(find(r"parameter logic \[7:0\]\[(\d+):0\] RX_DELAY", text, path,
                       "the RX_DELAY width").group(1))
    if setting != high:
        raise CheckError(f"{path}: RX_DELAY is {setting + 1} bits but the tap count {high + 1}")
    return (2 ** (high + 1) - 1) * link_tap(tree)


def link_tx_shift(tree):
    return pll_shift(tree, "link_pll", "CLKOP", "CLKOS")


def link_tx_hold_window(tree):
    return link_tx_ui(tree) - link_tx_shift(tree)


def eth_txc_shift(tree):
    return pll_shift(tree, "core_pll", "CLKOS", "CLKOS2")


def core_period(tree):
    return 1e3 / pll_frequency(pll(tree, "core_pll"), "CLKOP")


def rgmii_rx_missing_delay(tree):
    path = "rtl/eth/rgmii_rx.sv"
    text = tree.text(path)
    delays = re.findall(r"DELAY[FG]\s*#\((.*?)\)\s*\w+\s*\(", text, re.S)
    if not delays:
        return SCLK_CENTERED_TAPS * link_tap(tree)
    if all(re.search(r'\.DEL_MODE\s*\("SCLK_CENTERED"\)', delay) for delay in delays):
        return 0.0
    raise CheckError(f"{path}: an input delay other than SCLK_CENTERED, the budget has no figure for it")


def mdio_timing(tree):
    """Half period, the cycle that drives MDIO and the stages in front of the sample."""
    path = "rtl/core/mdio_master.sv"
    text = tree.text(path)
    half = int(find(r"localparam int HALF_PERIOD\s*=\s*(\d+);", text, path, "HALF_PERIOD").group(1))
    find(r"if \(tick == 6'd0\) begin\s*mdio_out <=", text, path, "MDIO driven in the cycle after MDC falls")
    find(r"if \(tick == 6'\(HALF_PERIOD - 1\)\) begin\s*mdc <= 1'b1;.*?frame <= \{frame\[30:0\], mdio_sync\}",
         text, path, "the sample taken as MDC rises")
    find(r"if \(tick == 6'\(2 \* HALF_PERIOD - 1\)\) begin\s*mdc\s*<= 1'b0;", text, path, "MDC falling")
    sync = find(r"cdc_sync\s*(#\((.*?)\))?\s*\w+\s*\((.*?)\);", text, path, "the synchronizer on mdio_in")
    if "mdio_in" not in sync.group(3) or "mdio_sync" not in sync.group(3):
        raise CheckError(f"cannot read the synchronizer on mdio_in from {path}")
    stages = re.search(r"\.STAGES\s*\((\d+)\)", sync.group(2) or "")
    if stages:
        stages = int(stages.group(1))
    else:
        library = "rtl/common/cdc_sync.sv"
        stages = int(find(r"parameter int STAGES\s*=\s*(\d+)", tree.text(library), library,
                          "the default synchronizer depth").group(1))
    return half, stages, core_period(tree)


def mdio_write_setup(tree):
    half, _, period = mdio_timing(tree)
    return (half - 1) * period


def mdio_write_hold(tree):
    half, _, period = mdio_timing(tree)
    return (half + 1) * period


def mdio_read_window(tree):
    half, stages, period = mdio_timing(tree)
    return (2 * half - stages) * period


def mdio_read_lead(tree):
    _, stages, period = mdio_timing(tree)
    return stages * period


def phy_reset_time(tree):
    path = "rtl/top/antwren_top.sv"
    text = tree.text(path)
    cycles = int(find(r"localparam int PHY_RESET_CYCLES\s*=\s*([\d_]+);", text, path,
                      "PHY_RESET_CYCLES").group(1).replace("_", ""))
    # the counter runs on clk25 or on clock_reset's buffered copy of it
    find(r"always_ff @\(posedge (clk25|reference_clk)\).*?phy_reset_n <= phy_reset_done;", text, path,
         "phy_reset_n registered from phy_reset_done on clk25")
    if "reference_clk" in text:
        find(r"assign reference_clk = clk25_global;", tree.text("rtl/top/clock_reset.sv"),
             "rtl/top/clock_reset.sv", "reference_clk as the buffered clk25")
    return (cycles + 1) / (lpf_frequency(tree, "clk25") * 1e3)


FIGURES = {
    "link_rx_ui": link_rx_ui,
    "link_deskew": link_deskew,
    "link_slip": link_slip,
    "link_tap": link_tap,
    "link_delay_range": link_delay_range,
    "link_tx_shift": link_tx_shift,
    "link_tx_hold_window": link_tx_hold_window,
    "eth_txc_shift": eth_txc_shift,
    "rgmii_rx_missing_delay": rgmii_rx_missing_delay,
    "mdio_write_setup": mdio_write_setup,
    "mdio_write_hold": mdio_write_hold,
    "mdio_read_window": mdio_read_window,
    "mdio_read_lead": mdio_read_lead,
    "phy_reset_time": phy_reset_time,
}


# conditions under which a data-sheet or assumed figure holds

@functools.lru_cache(maxsize=None)
def package_database():
    path = DATABASE / "ECP5/LFE5U-85F/iodb.json"
    if not path.is_file():
        raise CheckError(f"Trellis database not found at {path}")
    return json.loads(path.read_text())


def pin_function(site):
    database = package_database()
    location = database["packages"]["CABGA381"].get(site)
    if location is None:
        raise CheckError(f"site {site} is not a CABGA381 pin")
    for pio in database["pio_metadata"]:
        if (pio["row"], pio["col"], pio["pio"]) == (location["row"], location["col"], location["pio"]):
            return pio.get("function", "")
    return ""


def link_rx_clock_pin(tree):
    site = lpf_site(tree, "link_rx_clk_p")
    if not pin_function(site).startswith("PCLK"):
        raise CheckError(f"link_rx_clk_p on {site}, not a PCLK pin that drives the edge clock")
    path = "rtl/link/link_phy_rx.sv"
    text = tree.text(path)
    find(r"ECLKSYNCB\s+\w+\s*\(\s*\.ECLKI\s*\(clk_pin\)", text, path, "the forwarded clock pin into ECLKSYNCB")
    find(r"\.ECLK\s*\(link_rx_eclk\)", text, path, "IDDRX2F on the edge clock")


def rgmii_rxc_pins(tree):
    for port in range(4):
        site = lpf_site(tree, f"rgmii_rxc[{port}]")
        if not pin_function(site).startswith("PCLK"):
            raise CheckError(f"rgmii_rxc[{port}] on {site}, not a PCLK pin")


def rgmii_rx_rate(tree):
    for port in range(4):
        frequency = lpf_frequency(tree, f"rgmii_rxc[{port}]")
        if frequency > 250:
            raise CheckError(f"rgmii_rxc[{port}] at {frequency} MHz, over the 250 MHz of GDDRX1")


def link_tx_cells(tree):
    path = "rtl/link/link_phy_tx.sv"
    text = tree.text(path)
    clock = find(r"ODDRX2F clock_gearing\s*\((.*?)\);", text, path, "the clock lane ODDRX2F").group(1)
    pattern = [re.search(r"\.D%d\s*\(1'b([01])\)" % i, clock) for i in range(4)]
    if [bit and bit.group(1) for bit in pattern] != ["1", "0", "1", "0"]:
        raise CheckError(f"{path}: the clock lane does not send 1, 0, 1, 0")
    if "clock_eclk" not in clock:
        raise CheckError(f"{path}: the clock lane is not on the shifted edge clock")
    find(r"ODDRX2F gearing\s*\(.*?\.ECLK\s*\(data_eclk\)", text, path, "the data lane ODDRX2F")


def link_pll_left(tree):
    lpf = tree.text("constraints/antwren.lpf")
    rtl = tree.text("rtl/top/clock_reset.sv")
    site = re.search(r'LOCATE COMP "[^"]*link_pll" SITE "([^"]+)";', lpf)
    attribute = re.search(r'\(\*[^*]*\b(?:BEL|LOC)\s*=\s*"([^"]+)"[^*]*\*\)\s*(?:\(\*[^*]*\*\)\s*)*'
                          r'EHXPLLL\s*#\((?:(?!EHXPLLL).)*?\)\s*link_pll\s*\(', rtl, re.S)
    found = site or attribute
    if not found:
        raise CheckError("the link PLL site is not fixed (no LOCATE in constraints/antwren.lpf and no BEL "
                         "or LOC on link_pll in clock_reset.sv), and the edge clock skew assumes it on the left")
    if not re.search(r"(^|[_/])(UL|LL)C?$", found.group(1)):
        raise CheckError(f"the link PLL is fixed at {found.group(1)}, not on the left side")


def rgmii_tx_cells(tree):
    path = "rtl/eth/rgmii_tx.sv"
    text = tree.text(path)
    clock = find(r"ODDRX1F clock_ddr\s*\((.*?)\);", text, path, "the TXC ODDRX1F").group(1)
    if not (re.search(r"\.SCLK\s*\(clk_shifted\)", clock) and re.search(r"\.D0\s*\(1'b1\)", clock)
            and re.search(r"\.D1\s*\(1'b0\)", clock)):
        raise CheckError(f"{path}: TXC is not an ODDRX1F sending 1, 0 on the shifted clock")
    find(r"ODDRX1F data_ddr\s*\(\s*\.SCLK\s*\(clk\)", text, path, "the data ODDRX1F")
    path = "rtl/eth/eth_tx_port.sv"
    find(r"rgmii_tx\s+\w+\s*\(\s*\.clk\s*\(eth_tx_clk\),\s*\.clk_shifted\s*\(eth_txc_clk\)",
         tree.text(path), path, "rgmii_tx clocked by eth_tx_clk and eth_txc_clk")
    path = "rtl/top/antwren_top.sv"
    find(r"\.eth_tx_clk\s*\(eth_tx_clk\),.*?\.eth_txc_clk\s*\(eth_txc_clk\)", tree.text(path), path,
         "the Ethernet ports on eth_tx_clk and eth_txc_clk")


CONDITIONS = {
    "link_rx_clock_pin": link_rx_clock_pin,
    "rgmii_rxc_pins": rgmii_rxc_pins,
    "rgmii_rx_rate": rgmii_rx_rate,
    "link_tx_cells": link_tx_cells,
    "link_pll_left": link_pll_left,
    "rgmii_tx_cells": rgmii_tx_cells,
}

KEY = re.compile(r"^(-?)(?:(\d+)\*)?(\w+)$")


def expected(tree, key, cache):
    match = KEY.match(key)
    if not match or match.group(3) not in FIGURES:
        raise CheckError(f"unknown key '{key}'")
    name = match.group(3)
    if name not in cache:
        try:
            cache[name] = FIGURES[name](tree)
        except CheckError as error:
            cache[name] = error
    if isinstance(cache[name], CheckError):
        raise cache[name]
    value = cache[name] * int(match.group(2) or 1)
    return -value if match.group(1) else value


def read_budgets(text):
    rows = list(csv.DictReader(io.StringIO(text)))
    if not rows or list(rows[0].keys()) != COLUMNS:
        raise CheckError(f"{BUDGETS}: columns must be {', '.join(COLUMNS)}")
    budgets = {}
    for number, row in enumerate(rows, start=2):
        if None in row or any(row[column] is None for column in COLUMNS):
            raise CheckError(f"{BUDGETS} line {number}: wrong number of fields")
        row = {column: row[column].strip() for column in COLUMNS}
        row["line"] = number
        budgets.setdefault(row["budget"], []).append(row)
    return budgets


def check_budget(name, rows, tree, cache, errors):
    def error(text):
        errors.append(f"{name}: {text}")

    interfaces = {row["interface"] for row in rows}
    units = {row["unit"] for row in rows}
    if len(interfaces) != 1 or len(units) != 1:
        error("rows disagree on the interface or the unit")
    if units - {"ns", "ms"}:
        error(f"unit {', '.join(sorted(units - {'ns', 'ms'}))} is not ns or ms")

    total = 0.0
    margin = None
    for row in rows:
        term = f"line {row['line']} ({row['term'] or 'no term'})"
        try:
            value = float(row["value"])
            if not math.isfinite(value):
                raise ValueError
        except ValueError:
            error(f"{term}: value '{row['value']}' is not a number")
            continue
        kind = row["kind"]
        if kind not in KINDS:
            error(f"{term}: kind '{kind}' is not one of {', '.join(KINDS)}, "
                  "an unsourced figure must be marked assumed")
            continue
        if kind == "margin":
            if row is not rows[-1]:
                error(f"{term}: the margin must be the last row")
            margin = value
            continue
        if not row["term"]:
            error(f"line {row['line']}: a figure without a name")
        total += value
        if not row["source"]:
            error(f"{term}: no source")
        elif kind in CITATIONS and not row["source"].startswith(CITATIONS[kind]):
            error(f"{term}: a {kind} figure must cite "
                  f"{' or '.join(citation.rstrip(', ') for citation in CITATIONS[kind])}")
        if kind == "design" and not row["key"]:
            error(f"{term}: a design figure needs a key that reads it from the repository")
        if row["key"]:
            try:
                wanted = expected(tree, row["key"], cache)
                if abs(wanted - value) > TOLERANCE:
                    error(f"{term}: {value:.3f} {row['unit']} but the repository gives {wanted:.4f}")
            except CheckError as problem:
                error(f"{term}: {problem}")
        for condition in filter(None, row["requires"].split(";")):
            if condition not in CONDITIONS:
                error(f"{term}: unknown condition '{condition}'")
                continue
            try:
                CONDITIONS[condition](tree)
            except CheckError as problem:
                error(f"{term}: {problem}")

    if margin is None:
        error("no margin row")
        return None
    if abs(total - margin) > TOLERANCE:
        error(f"the terms add up to {total:.3f}, not the stated margin {margin:.3f}")
    if total < -TOLERANCE / 2:
        error(f"margin {total:.3f} {rows[0]['unit']} is negative")
    return total, rows[0]["unit"]


def document_tables(text):
    try:
        import docutils.core
        import docutils.nodes
    except ImportError:
        raise CheckError("docutils is not installed")
    stream = io.StringIO()
    tree = docutils.core.publish_doctree(text, settings_overrides={
        "report_level": 2, "halt_level": 5, "warning_stream": stream})
    if stream.getvalue():
        raise CheckError(f"{DOCUMENT} does not parse: {stream.getvalue().strip().splitlines()[0]}")
    tables = {}
    for table in tree.findall(docutils.nodes.table):
        title = table.next_node(docutils.nodes.title)
        if title is None or title.parent is not table:
            continue
        body = table.next_node(docutils.nodes.tbody)
        rows = [[entry.astext().strip() for entry in row.findall(docutils.nodes.entry)]
                for row in body.findall(docutils.nodes.row)]
        tables[title.astext().strip()] = rows
    return tables


def check_document(budgets, text, errors):
    tables = document_tables(text)
    for name in sorted(set(tables) - set(budgets)):
        errors.append(f"{DOCUMENT}: table '{name}' has no budget in {BUDGETS}")
    for name, rows in budgets.items():
        if name not in tables:
            errors.append(f"{name}: no table in {DOCUMENT}")
            continue
        shown = tables[name]
        if len(shown) != len(rows):
            errors.append(f"{name}: {DOCUMENT} shows {len(shown)} rows, {BUDGETS} has {len(rows)}")
            continue
        for row, cells in zip(rows, shown):
            if len(cells) != 4:
                errors.append(f"{name}: {DOCUMENT} row '{cells[0] if cells else ''}' needs four columns")
                continue
            kind = "margin" if row["kind"] == "margin" else row["kind"]
            wanted = [row["term"], row["value"], "" if kind == "margin" else kind, row["source"]]
            try:
                same_value = abs(float(cells[1]) - float(row["value"])) <= TOLERANCE
            except ValueError:
                same_value = False
            if cells[0] != wanted[0] or not same_value or cells[2] != wanted[2] or cells[3] != wanted[3]:
                errors.append(f"{name}: {DOCUMENT} row '{cells[0]}' differs from {BUDGETS} line {row['line']}")


def run(tree):
    errors = []
    cache = {}
    try:
        budgets = read_budgets(tree.text(BUDGETS))
    except CheckError as error:
        return [str(error)], {}

    present = {}
    for name, rows in budgets.items():
        present.setdefault(rows[0]["interface"], set()).add(name)
    for interface, names in REQUIRED.items():
        if interface not in present:
            errors.append(f"interface '{interface}' has no budget")
            continue
        for name in names:
            if name not in present[interface]:
                errors.append(f"interface '{interface}' lacks the budget '{name}'")
    for interface in sorted(set(present) - set(REQUIRED)):
        errors.append(f"interface '{interface}' is not an interface of the card")

    margins = {}
    for name, rows in budgets.items():
        margins[name] = check_budget(name, rows, tree, cache, errors)

    try:
        check_document(budgets, tree.text(DOCUMENT), errors)
    except CheckError as error:
        errors.append(str(error))
    return errors, margins


def read_case(path):
    """Edits of one case and the message that it must add.

    After "edit FILE", a line "-old" followed by "+new" replaces the first
    occurrence of old, and "drop text" removes the first line holding text.
    "delete FILE" takes a file out of the tree.
    """
    edits, expect, current, old = [], None, None, None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("expect "):
            expect = line[len("expect "):].strip()
        elif line.startswith("edit "):
            current = line[len("edit "):].strip()
        elif line.startswith("delete "):
            edits.append((line[len("delete "):].strip(), None, None))
        elif line.startswith("drop ") and current:
            edits.append((current, line[len("drop "):], None))
        elif line.startswith("-") and current:
            old = line[1:]
        elif line.startswith("+") and current and old is not None:
            edits.append((current, old, line[1:]))
            old = None
        else:
            raise CheckError(f"{path} line {number}: cannot parse '{line}'")
    if not expect or not edits or old is not None:
        raise CheckError(f"{path}: a case needs an expect line and at least one whole edit")
    return edits, expect


def self_test():
    """Every case must add its expected message to those of the unchanged tree."""
    baseline, _ = run(Repository(ROOT))
    cases = sorted((ROOT / CASES).glob("*.case"))
    if not cases:
        print(f"check_io_budgets: no cases in {CASES}", file=sys.stderr)
        return 1
    failed = 0
    for path in cases:
        try:
            edits, expect = read_case(path)
            errors, _ = run(Repository(ROOT, edits))
        except CheckError as error:
            print(f"FAIL {path.stem}: {error}")
            failed += 1
            continue
        new = [e for e in errors if e not in baseline]
        if any(expect in e for e in new):
            print(f"ok   {path.stem}: {next(e for e in new if expect in e)}")
        else:
            print(f"FAIL {path.stem}: no new message with '{expect}'" + (f", got: {new}" if new else ""))
            failed += 1
    print(f"io budget cases: {len(cases) - failed} of {len(cases)} caught")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help=f"run the planted faults of {CASES}")
    args = parser.parse_args()
    if args.self_test:
        return self_test()

    errors, margins = run(Repository(ROOT))
    for name, margin in margins.items():
        if margin is not None:
            print(f"{name:40s} {margin[0]:9.3f} {margin[1]}")
    for error in errors:
        print(f"check_io_budgets: {error}", file=sys.stderr)
    print(f"io budgets: {len(margins)} budgets, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
