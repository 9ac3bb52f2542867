#!/usr/bin/env python3
"""Every top-level port has its pin, bank and I/O standard, every clock its frequency, and each PLL its site."""
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = ROOT / "rtl/top/antwren_top.sv"
CLOCK_RESET = ROOT / "rtl/top/clock_reset.sv"
LPF = ROOT / "constraints/antwren.lpf"
DATABASE = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))

# interface rules of the pin plan: port-name pattern, I/O standard, allowed banks
RULES = [
    (r"link_(rx|tx)_(clk|data)_p", "LVDS", {6, 7}),
    (r"rgmii_\w+", "LVCMOS25", {0, 1}),
    (r"clk25", "LVCMOS25", {0}),
    (r"mdc|mdio|phy_reset_n", "LVCMOS25", {1}),
]

# clock inputs and PLL clocks with their frequencies in MHz, from the clock plan
CLOCKS = {"clk25": 25.0, "link_rx_clk_p": 300.0,
          "rgmii_rxc[0]": 125.0, "rgmii_rxc[1]": 125.0, "rgmii_rxc[2]": 125.0, "rgmii_rxc[3]": 125.0,
          "core_clk": 93.75, "eth_tx_clk": 125.0, "link.link_tx_clk": 150.0}

# PLL sites of the LFE5U-85F by corner, as nextpnr names them
PLL_SITES = {"UL": "X1/Y4/EHXPLL_UL", "UR": "X125/Y4/EHXPLL_UR",
             "LL": "X2/Y94/EHXPLL_LL", "LR": "X124/Y94/EHXPLL_LR"}

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")


def port_list(text):
    """The text between the parentheses of antwren_top's port list, after any
    package imports and the parameter list."""
    position = text.index("module antwren_top") + len("module antwren_top")
    header = re.compile(r"\s*import\s+[\w:*,\s]+;")
    while m := header.match(text, position):
        position = m.end()
    blank = re.compile(r"\s*")
    position = blank.match(text, position).end()
    if text.startswith("#", position):
        position = closing(text, blank.match(text, position + 1).end()) + 1
        position = blank.match(text, position).end()
    if not text.startswith("(", position):
        raise SystemExit("check_constraints: no port list after the module header of antwren_top")
    return text[position + 1:closing(text, position)]


def closing(text, position):
    """Index of the parenthesis that closes the one at position."""
    if not text.startswith("(", position):
        raise SystemExit(f"check_constraints: expected '(' in the module header, found {text[position:position + 20]!r}")
    depth = 0
    for index in range(position, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index
    raise SystemExit("check_constraints: unbalanced parentheses in the module header")


def ports(top):
    text = re.sub(r"//.*", "", top.read_text())
    found = []
    for line in port_list(text).splitlines():
        if not line.strip():
            continue
        m = PORT.match(line)
        if not m:
            raise SystemExit(f"check_constraints: cannot parse port line: {line.strip()}")
        direction, name = m.group(1), m.group(4)
        if m.group(2) is None:
            found.append((name, direction))
        else:
            high, low = int(m.group(2)), int(m.group(3))
            found.extend((f"{name}[{i}]", direction) for i in range(low, high + 1))
    return found


def plls():
    """Each EHXPLLL instance of clock_reset with its BEL attribute and CLKI net,
    and the nets driven by DCCA buffers from their inputs."""
    text = re.sub(r"//.*", "", CLOCK_RESET.read_text())
    found = {}
    for m in re.finditer(r"((?:\(\*[^*]*\*\)\s*)*)EHXPLLL\s*#\(.*?\)\s*(\w+)\s*\((.*?)\);", text, re.S):
        site = re.search(r'BEL\s*=\s*"([^"]+)"', m.group(1))
        clki = re.search(r"\.CLKI\s*\(\s*(\w+)\s*\)", m.group(3))
        found[m.group(2)] = (site.group(1) if site else None, clki.group(1) if clki else None)
    buffered = {}
    for m in re.finditer(r"DCCA\s+\w+\s*\((.*?)\);", text, re.S):
        clki = re.search(r"\.CLKI\s*\(\s*(\w+)\s*\)", m.group(1))
        clko = re.search(r"\.CLKO\s*\(\s*(\w+)\s*\)", m.group(1))
        if clki and clko:
            buffered[clko.group(1)] = clki.group(1)
    return found, buffered


def check_plls(errors, sites, functions):
    """The link PLL takes clk25 on the dedicated input of its corner, and the
    core PLL takes the buffered copy in another corner."""
    found, buffered = plls()
    if set(found) != {"link_pll", "core_pll"}:
        errors.append(f"clock_reset: PLLs {sorted(found)}, expected core_pll and link_pll")
        return
    function = functions.get(sites.get("clk25"), "")
    if "GPLL" not in function:
        errors.append(f"clk25: pin {sites.get('clk25')} is not a dedicated PLL input ({function or 'no function'})")
        return
    corner = function[:2]
    link_site, link_input = found["link_pll"]
    core_site, core_input = found["core_pll"]
    if link_site != PLL_SITES[corner]:
        errors.append(f"link_pll: site {link_site}, expected {PLL_SITES[corner]}, the corner of {function}")
    if link_input != "clk25":
        errors.append(f"link_pll: CLKI is {link_input}, expected the clk25 pin itself")
    if core_site not in PLL_SITES.values() or core_site == link_site:
        errors.append(f"core_pll: site {core_site}, expected another corner than the link PLL")
    if buffered.get(core_input) != "clk25":
        errors.append(f"core_pll: CLKI is {core_input}, expected clk25 through a DCCA")
    for place in reference_users():
        errors.append(f"clk25: the pin is used at {place}, but only the link PLL and the reference buffer may take it")


def reference_users():
    """Uses of the clk25 pin in the RTL other than its port, its connection to
    clock_reset and the two inputs that clock_reset gives it. Any other user
    makes nextpnr move the pad onto a global, and the link PLL's input with it."""
    allowed = [r"input\s+logic\s+clk25\s*,", r"\.clk25\s*\(\s*clk25\s*\)", r"\.CLKI\s*\(\s*clk25\s*\)"]
    found = []
    for path in sorted((ROOT / "rtl").rglob("*.sv")):
        for number, line in enumerate(path.read_text().splitlines(), 1):
            code = line.split("//")[0]
            if re.search(r"\bclk25\b", code) and not any(re.search(a, code) for a in allowed):
                found.append(f"{path.relative_to(ROOT)}:{number}")
    return found


def banks():
    iodb = json.loads((DATABASE / "ECP5/LFE5U-85F/iodb.json").read_text())
    meta = {(m["row"], m["col"], m["pio"]): m["bank"] for m in iodb["pio_metadata"]}
    meta_function = {(m["row"], m["col"], m["pio"]): m.get("function", "") for m in iodb["pio_metadata"]}
    pins = iodb["packages"]["CABGA381"]
    functions = {pin: meta_function.get((loc["row"], loc["col"], loc["pio"]), "") for pin, loc in pins.items()}
    return {pin: (meta[(loc["row"], loc["col"], loc["pio"])], loc["pio"]) for pin, loc in pins.items()}, functions


def main():
    errors = []
    lpf = LPF.read_text()
    sites = dict(re.findall(r'LOCATE COMP "([^"]+)" SITE "(\w+)";', lpf))
    standards = dict(re.findall(r'IOBUF PORT "([^"]+)"[^;]*IO_TYPE=(\w+)', lpf))
    frequencies = {n: float(f) for n, f in re.findall(r'FREQUENCY (?:PORT|NET) "([^"]+)" ([\d.]+) MHz;', lpf)}
    pin_bank, functions = banks()

    directions = dict(ports(Path(sys.argv[1]) if len(sys.argv) > 1 else TOP))
    names = list(directions)
    for name in names:
        base = name.split("[")[0]
        rule = next((r for r in RULES if re.fullmatch(r[0], base)), None)
        if rule is None:
            errors.append(f"{name}: no pin-plan rule for this port")
            continue
        site = sites.get(name)
        if site is None:
            errors.append(f"{name}: no LOCATE")
            continue
        if site not in pin_bank:
            errors.append(f"{name}: site {site} is not a CABGA381 pin")
            continue
        bank, pio = pin_bank[site]
        if bank not in rule[2]:
            errors.append(f"{name}: site {site} is in bank {bank}, expected {sorted(rule[2])}")
        # true LVDS drivers sit only on the A/B pairs, and a pair is named by its true pin
        if rule[1] == "LVDS" and directions[name] == "output" and pio != "A":
            errors.append(f"{name}: LVDS output on PIO {pio}, must be the A pin of an A/B pair")
        if rule[1] == "LVDS" and directions[name] == "input" and pio not in ("A", "C"):
            errors.append(f"{name}: LVDS input on PIO {pio}, must be the true pin of a pair")
        if standards.get(name) != rule[1]:
            errors.append(f"{name}: IO_TYPE {standards.get(name)}, expected {rule[1]}")

    used = {}
    for name, site in sites.items():
        if site in used:
            errors.append(f"site {site} used by {used[site]} and {name}")
        used[site] = name
    for name in set(sites) - set(names):
        errors.append(f"{name}: constrained but not a top-level port")

    for clock, mhz in CLOCKS.items():
        if frequencies.get(clock) != mhz:
            errors.append(f"{clock}: FREQUENCY {frequencies.get(clock)} MHz, expected {mhz} MHz")
    for clock in set(frequencies) - set(CLOCKS):
        errors.append(f"{clock}: FREQUENCY given for a clock that the clock plan does not have")

    check_plls(errors, sites, functions)

    for error in errors:
        print(f"check_constraints: {error}", file=sys.stderr)
    print(f"constraints: {len(names)} ports, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
