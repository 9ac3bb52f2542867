# nextpnr pre-place hook: shell regions and RAM placement, identical in both variants
import re

# Tile grid of the LFE5U-85F is 126 x 95. The link and register block take the
# left edge next to the link banks, and the MACs with their transmit FIFOs and
# receive ports the top edge next to banks 0 and 1. The core takes the rest.
# With the receive ports in 12 rows the strict legaliser never finished. At
# 20 rows the ports' flip-flops needed at least 68% of its logic tiles
# under nextpnr's one clock and one set/reset net per tile, and A seed 1 of
# the release 1.2 merge did not finish either, so the top region runs down
# to row 26, over the core's first block RAM row, whose sites it does not
# hold.
#
# The top region runs over the link region's columns too, because port 0's
# receive pins lie in columns 13 to 18. With the top region starting at
# column 23, port 0's receive logic was packed against that edge, and the
# legaliser, which can give a logic tile only two clocks and two set/reset
# signals, put 91 of its RXC flip-flops 60 columns away. The link logic
# sits in rows 40 to 90 and left those rows nearly empty.
#
# The core's logic is held below the top region and right of the link
# region. Left free, it took 155 to 250 of the top region's tiles and 95 of
# the link region's, and nextpnr's strict legaliser, which can put a
# flip-flop only in a tile whose flip-flops share its clock and set/reset
# nets, then searched without end on about half the runs.
REGIONS = {
    "shell_link": (1, 21, 22, 93),
    "shell_mac": (1, 1, 124, 26),
    "core_ram": (23, 21, 124, 93),
    "core_logic": (23, 27, 124, 93),
}

# instance-name prefixes of the units held by name, first match wins
MEMBERS = [
    ("link.", "shell_link"),
    ("core.regs.", "shell_link"),
    ("g_port[", "shell_mac"),
    ("core.", "core_logic"),
]

# units whose carry chains and LUT RAM are held too
CLUSTER_MEMBERS = [
    ("core.regs.", "shell_link"),
]

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# link receive lanes
# Each link flip-flop fed straight by an IOLOGIC is fixed in the logic tile
# beside it, two to a slice. Left to the placer, the logic behind a lane sat
# up to 40 rows from its pin and the route alone took 2.4 ns of the 6.67 ns
# link_rx_clk period. A 2 x 3-tile region per lane was tried first, and
# nextpnr's strict legaliser did not finish in 30 minutes, so the cells get
# sites of their own. The IOLOGIC's site is known before placement from the
# pin constraints.
LANE_COLUMN = 2
LANE_SITES = [f"SLICE{slice}.FF{ff}" for slice in "ABCD" for ff in (0, 1)]
lane_rows = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or not name.startswith("link."):
        continue
    for port in ("DI", "M"):
        if port not in cell.ports or cell.ports[port].net is None:
            continue
        driver = cell.ports[port].net.driver.cell
        if driver is not None and driver.type == "IOLOGIC" and "BEL" in driver.attrs:
            row = int(re.match(r"X\d+/Y(\d+)/", str(driver.attrs["BEL"])).group(1))
            lane_rows.setdefault(row, []).append(name)
if not lane_rows:
    raise RuntimeError("floorplan: no link flip-flop is fed by an IOLOGIC")

lane_cells = set()
for row, names in sorted(lane_rows.items()):
    if len(names) > len(LANE_SITES):
        raise RuntimeError(f"floorplan: {len(names)} flip-flops behind the IOLOGIC in row {row}")
    for name, site in zip(sorted(names), LANE_SITES):
        ctx.cells[name].setAttr("BEL", f"X{LANE_COLUMN}/Y{row}/{site}")
        lane_cells.add(name)
print(f"floorplan: {len(lane_cells)} link lane flip-flops fixed beside their IOLOGIC in {len(lane_rows)} rows")

# block RAMs by owner
# The link's RAMs stay in its own columns, and the core's stay out of them.
# Left free, the placer put a link receive buffer in the middle of the die
# and the count pipeline's owner-port RAM in the link's columns.
RAM_MEMBERS = [
    ("link.", "shell_link"),
    ("core.regs.", "shell_link"),
    ("core.", "core_ram"),
]

# Plain logic, flip-flops and block RAMs are constrained by name.
region_of = {}
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        region = next((region for prefix, region in RAM_MEMBERS if name.startswith(prefix)), None)
    elif cell.type in ("TRELLIS_COMB", "TRELLIS_FF") and name not in lane_cells:
        if cell.type == "TRELLIS_COMB" and "MODE" in cell.params and str(cell.params["MODE"]) != "LOGIC":
            continue
        region = next((region for prefix, region in MEMBERS if name.startswith(prefix)), None)
    else:
        continue
    if region is not None:
        region_of[name] = region

# receive stamp marks
# Each port's mark number (two RXC flip-flops and the LUT in front of one)
# and the two eth_tx_clk stages that take it are fixed in two logic tiles
# side by side, in row 2 under the port's receive input registers, so that
# the mark's route stays well within the 1.5 ns that the crossing list
# gives it (Specification, Time stamps). In a 9 x 8-tile region of their
# own, the strict legaliser could find every tile of the region taken by
# the port's RXC logic, and it searches without end for a cell with no
# legal site. The columns come from the input registers, whose sites follow
# from the pin plan, so both variants get the same sites.
MARK_ROW = 2
mark_cells = set()
mark_columns = {}
for port in range(4):
    # the packer names an I/O register after its pin
    receive_pins = {f"rgmii_rxd[{4 * port + bit}]$tr_io$IOL" for bit in range(4)} | {f"rgmii_rx_ctl[{port}]$tr_io$IOL"}
    columns = []
    for name, cell in ctx.cells:
        if cell.type in ("IOLOGIC", "SIOLOGIC") and name in receive_pins and "BEL" in cell.attrs:
            columns.append(int(re.match(r"X(\d+)/Y\d+/", str(cell.attrs["BEL"])).group(1)))
    if not columns:
        raise RuntimeError(f"floorplan: no placed input register of port {port}")
    middle = sorted(columns)[len(columns) // 2]
    mark_columns[port] = middle

    stamping = f"g_port[{port}].receive.stamping."
    gray, capture, stage = [], [], []
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or not name.startswith(stamping):
            continue
        if name.startswith(stamping + "mark_gray"):
            gray.append(name)
        elif name.startswith(stamping + "mark_sync.cdc_capture"):
            capture.append(name)
        elif name.startswith(stamping + "mark_sync.cdc_stage"):
            stage.append(name)
    capture.sort()
    stage.sort()
    if len(gray) != 2 or len(capture) != 2 or len(stage) != 2:
        raise RuntimeError(f"floorplan: port {port} mark has {len(gray)} RXC, {len(capture)} capture and "
                           f"{len(stage)} stage flip-flops, not two each")

    # a flip-flop fed through DI takes the LUT beside it
    sites = {}
    gray.sort(key=lambda name: (ctx.cells[name].ports["DI"].net is None if "DI" in ctx.cells[name].ports else True, name))
    for index, name in enumerate(gray):
        sites[name] = f"X{middle}/Y{MARK_ROW}/SLICEA.FF{index}"
        cell = ctx.cells[name]
        net = cell.ports["DI"].net if "DI" in cell.ports else None
        if net is not None:
            driver = net.driver.cell
            if driver is None or driver.type != "TRELLIS_COMB" or len(net.users) != 1:
                raise RuntimeError(f"floorplan: {name} is fed through DI by a cell that cannot share its slice")
            sites[driver.name] = f"X{middle}/Y{MARK_ROW}/SLICEA.K{index}"
    for index, name in enumerate(capture):
        sites[name] = f"X{middle + 1}/Y{MARK_ROW}/SLICEA.FF{index}"
    for index, name in enumerate(stage):
        sites[name] = f"X{middle + 1}/Y{MARK_ROW}/SLICEB.FF{index}"
    for name, site in sites.items():
        ctx.cells[name].setAttr("BEL", site)
        mark_cells.add(name)
print(f"floorplan: {len(mark_cells)} mark cells fixed in row {MARK_ROW} at columns "
      f"{', '.join(str(column) for column in mark_columns.values())} and the next")

# receive MAC and stamp logic of each port
# Each port's receive MAC, its receive copy of the time and its receive
# stamp logic (both sides of the stamp handshake) are held in a box of the
# top region around the port's receive pins, which also holds its mark box.
# Left free, the stamp logic followed the hardware clock to the left edge,
# and the port's abort took its RXC paths across the die. The MAC's
# delimiter flag is taken on the falling edge from the IDDR outputs, a half
# cycle, and on A seed 1 port 1's MAC sat 15 to 30 columns from its pins
# (4.90 ns). The transmit stamp logic and the port's transmit copy of the
# time are not held, because the transmit MAC sits wherever its FIFO and
# the gather draw it.
RECEIVE_HALF_WIDTH = 12
RECEIVE_ROWS = (1, 26)
RECEIVE_PARTS = ("receive_time", "port_rx_latency", "receive.mac.", "receive.stamping.", "receive.stamp_reset.")
receive_boxes = {}
for port in range(4):
    pins = {f"rgmii_rxd[{4 * port + bit}]$tr_io" for bit in range(4)} | {f"rgmii_rx_ctl[{port}]$tr_io"}
    columns = sorted(int(re.match(r"X(\d+)/", str(ctx.cells[name].attrs["BEL"])).group(1))
                     for name in pins if name in ctx.cells and "BEL" in ctx.cells[name].attrs)
    if len(columns) != len(pins):
        raise RuntimeError(f"floorplan: {len(columns)} of the {len(pins)} receive pins of port {port} placed")
    middle = columns[len(columns) // 2]
    box = (max(1, min(middle - RECEIVE_HALF_WIDTH, mark_columns[port])), RECEIVE_ROWS[0],
           min(124, max(middle + RECEIVE_HALF_WIDTH, mark_columns[port] + 1)), RECEIVE_ROWS[1])
    region = f"receive_{port}"
    ctx.createRectangularRegion(region, *box)
    receive_boxes[region] = box
    prefixes = tuple(f"g_port[{port}].{part}" for part in RECEIVE_PARTS)
    for name in [name for name in region_of if name.startswith(prefixes)]:
        region_of[name] = region
    if not any(region == f"receive_{port}" for region in region_of.values()):
        raise RuntimeError(f"floorplan: no receive logic of port {port}")

# transmit MAC of each port
# Each port's transmit MAC is held in a box of the top region over its
# transmit pins. Left free, the MAC's statistics followed the statistics
# handshake towards the register block, and port 3's byte count ran from
# column 103 to column 12 (B seed 1, eth_tx_clk at 115.4 MHz).
TRANSMIT_MARGIN = 8
TRANSMIT_ROWS = (1, 26)
transmit_boxes = {}
for port in range(4):
    pins = ({f"rgmii_txd[{4 * port + bit}]$tr_io" for bit in range(4)}
            | {f"rgmii_tx_ctl[{port}]$tr_io", f"rgmii_txc[{port}]$tr_io"})
    columns = sorted(int(re.match(r"X(\d+)/", str(ctx.cells[name].attrs["BEL"])).group(1))
                     for name in pins if name in ctx.cells and "BEL" in ctx.cells[name].attrs)
    if len(columns) != len(pins):
        raise RuntimeError(f"floorplan: {len(columns)} of the {len(pins)} transmit pins of port {port} placed")
    box = (max(1, columns[0] - TRANSMIT_MARGIN), TRANSMIT_ROWS[0],
           min(124, columns[-1] + TRANSMIT_MARGIN), TRANSMIT_ROWS[1])
    region = f"transmit_{port}"
    ctx.createRectangularRegion(region, *box)
    transmit_boxes[region] = box
    prefix = f"g_port[{port}].transmit.mac."
    for name in [name for name in region_of if name.startswith(prefix)]:
        region_of[name] = region
    if not any(region == f"transmit_{port}" for region in region_of.values()):
        raise RuntimeError(f"floorplan: no transmit MAC logic of port {port}")

# hardware clock
# The clock sits at the foot of the top region, in the middle of the die,
# so that its time reaches every port's copies in one cycle. Left free, it
# went to the left edge beside the register block. Its two handshakes stay
# free, because synthesis merges the core side's gates into the register
# block's enables, and held with the clock they put a LUT 30 columns out
# of a core_clk path (10.15 ns on A seed 2).
CLOCK_BOX = (40, 12, 86, 26)
CLOCK_FREE = ("clock.command_crossing.", "clock.answer_crossing.")
ctx.createRectangularRegion("hardware_clock", *CLOCK_BOX)
clock_cells = 0
for name, cell in ctx.cells:
    if not name.startswith("clock.") or name.startswith(CLOCK_FREE) or cell.type not in ("TRELLIS_COMB", "TRELLIS_FF"):
        continue
    if cell.type == "TRELLIS_COMB" and "MODE" in cell.params and str(cell.params["MODE"]) != "LOGIC":
        continue
    region_of[name] = "hardware_clock"
    clock_cells += 1
if clock_cells == 0:
    raise RuntimeError("floorplan: no cell of the hardware clock")

# eth_tx_clk reset
# The register that drives eth_tx_rst is held in the clock's box, in the
# middle of the top region with the MACs and the clock that load it. Left
# free, it went to the die's foot, column 6 or 42 in row 83 to 85, and its
# route into the clock's handshake enables took 4.4 ns of an eth_tx_clk
# path (121.8 MHz on A seed 2 of the committed floorplan's trial). Synthesis
# may merge it with a reset bridge's register of the same value, so it is
# found by its net.
if "eth_tx_rst" not in ctx.nets or ctx.nets["eth_tx_rst"].driver.cell is None:
    raise RuntimeError("floorplan: no driver of eth_tx_rst")
reset_register = ctx.nets["eth_tx_rst"].driver.cell
if reset_register.type != "TRELLIS_FF":
    raise RuntimeError(f"floorplan: eth_tx_rst is driven by a {reset_register.type}")
region_of[reset_register.name] = "hardware_clock"

# LUTs paired with a flip-flop
# nextpnr packs a LUT with the flip-flop that its output feeds through DI
# into one slice, so the LUT takes the flip-flop's region. Yosys names a LUT
# after a net near it, which can belong to another unit: the LUT in front of
# the counters' rx_l4_error is g_port[3].receive.buffer.ev_l4_bad_LUT4_C.
# Constrained by their own names, 56 such pairs of the counters had one cell
# in each shell region and no legal site, and the strict legaliser never
# finished.
paired = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or name not in region_of or "DI" not in cell.ports:
        continue
    net = cell.ports["DI"].net
    driver = net.driver.cell if net is not None else None
    if driver is None or driver.type != "TRELLIS_COMB":
        continue
    if "MODE" in driver.params and str(driver.params["MODE"]) != "LOGIC":
        continue
    if region_of.get(driver.name) != region_of[name]:
        region_of[driver.name] = region_of[name]
        paired += 1
print(f"floorplan: {paired} LUTs take the region of the flip-flop they feed")

# carry chains and LUT RAM
# A carry chain or a LUT RAM is placed as one cluster, and a cluster with
# only some of its cells in a region can never be legalised, so clusters are
# taken whole. A chain is followed through its carry nets, which also brings
# in the feed cells that nextpnr adds without a hierarchical name. The cells
# of one LUT RAM share the name of the RAM before the "$". A cluster is held
# only when every named cell in it belongs to one unit of CLUSTER_MEMBERS.
cluster_of = {}


def cluster_root(name):
    while cluster_of[name] != name:
        cluster_of[name] = cluster_of[cluster_of[name]]
        name = cluster_of[name]
    return name


def join(first, second):
    cluster_of.setdefault(first, first)
    cluster_of.setdefault(second, second)
    cluster_of[cluster_root(first)] = cluster_root(second)


for name, cell in ctx.cells:
    mode = str(cell.params["MODE"]) if "MODE" in cell.params else "LOGIC"
    if cell.type == "TRELLIS_RAMW" or (cell.type == "TRELLIS_COMB" and mode != "LOGIC"):
        cluster_of.setdefault(name, name)
        if mode == "CCU2":
            if "FCI" in cell.ports and cell.ports["FCI"].net is not None:
                driver = cell.ports["FCI"].net.driver.cell
                if driver is not None:
                    join(name, driver.name)
        else:
            join(name, "ram " + name.split("$")[0])

clusters = {}
for name in list(cluster_of):
    if not name.startswith("ram "):
        clusters.setdefault(cluster_root(name), []).append(name)
#
# A flip-flop that a held cluster feeds through DI shares its slice and
# takes its region (the register block's response RAM feeds the transmit
# arbiter's tag copy this way). A cluster of any other unit follows the
# flip-flops that it feeds through DI: it is held where they all are held,
# or in its unit's region when they are held apart. A cluster that feeds no
# held flip-flop stays free. When its cells belong to different units and
# its flip-flops are held apart, the flip-flops are let free with it.
# Otherwise a free carry chain
# placed outside the region of a flip-flop on its sum leaves that flip-flop
# no legal site, and the strict legaliser searches for one without end.
def fed_through_di(names):
    fed = []
    for name in names:
        for port, info in ctx.cells[name].ports:
            net = info.net
            if net is None or net.driver.cell is None or net.driver.cell.name != name:
                continue
            for user in net.users:
                if user.cell is not None and user.cell.type == "TRELLIS_FF" and str(user.port) == "DI":
                    fed.append(user.cell.name)
    return fed


held = 0
followed = 0
released = 0
widened = 0
for names in clusters.values():
    owners = {next((region for prefix, region in CLUSTER_MEMBERS if name.startswith(prefix)), None)
              for name in names if not name.startswith("$")}
    fed = fed_through_di(names)
    if len(owners) == 1 and None not in owners:
        region = owners.pop()
        for name in fed:
            if region_of.get(name, region) != region:
                region_of[name] = region
                widened += 1
    else:
        regions = {region_of[name] for name in fed if name in region_of}
        units = {next((region for prefix, region in MEMBERS if name.startswith(prefix)), None)
                 for name in names if not name.startswith("$")}
        if not regions:
            continue
        if len(regions) == 1:
            region = regions.pop()
            followed += len(names)
        elif len(units) == 1 and None not in units:
            region = units.pop()
            followed += len(names)
            for name in fed:
                if region_of.get(name, region) != region:
                    region_of[name] = region
                    widened += 1
        else:
            for name in fed:
                if region_of.pop(name, None) is not None:
                    released += 1
            continue
    for name in names:
        region_of[name] = region
        held += 1
print(f"floorplan: {followed} carry chain and LUT RAM cells follow the flip-flops they feed, "
      f"{released} flip-flops let free with their cluster, {widened} take their held cluster's region")

# Every flip-flop fed through DI shares a slice with the cell that feeds it,
# so two regions there can never be met. Stop here rather than leave the
# legaliser to search without end.
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or "DI" not in cell.ports or cell.ports["DI"].net is None:
        continue
    driver = cell.ports["DI"].net.driver.cell
    if driver is None or name not in region_of or driver.name not in region_of:
        continue
    if region_of[name] != region_of[driver.name]:
        raise RuntimeError(f"floorplan: {name} in {region_of[name]} is fed through DI by {driver.name} "
                           f"in {region_of[driver.name]}")

REGIONS.update(receive_boxes)
REGIONS.update(transmit_boxes)
REGIONS["hardware_clock"] = CLOCK_BOX

constrained = {region: 0 for region in REGIONS}
for name, region in region_of.items():
    ctx.constrainCellToRegion(name, region)
    constrained[region] += 1
for region, count in constrained.items():
    print(f"floorplan: {count} cells in {region}")
print(f"floorplan: {held} of them in carry chains and LUT RAM")

# flip-flop tiles
# nextpnr-ecp5 puts the flip-flops of one logic tile on one clock and one
# set/reset net (none is a net of its own), and those of one slice on one
# clock enable too. The tiles that a region's flip-flops need at the least,
# packed by these rules, are printed beside the tiles it has.
def net_name(cell, port):
    if port not in cell.ports or cell.ports[port].net is None:
        return ""
    return str(cell.ports[port].net.name)


pairs = {region: {} for region in REGIONS}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or name in lane_cells:
        continue
    region = next((region for prefix, region in MEMBERS if name.startswith(prefix)), None)
    if region is None:
        continue
    enables = pairs[region].setdefault((net_name(cell, "CLK"), net_name(cell, "LSR")), {})
    enable = net_name(cell, "CE")
    enables[enable] = enables.get(enable, 0) + 1

tiles = {region: set() for region in REGIONS}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "TRELLIS_FF":
        continue
    loc = ctx.getBelLocation(bel)
    for region, (x0, y0, x1, y1) in REGIONS.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            tiles[region].add((loc.x, loc.y))

for region, found in pairs.items():
    if not found:
        continue
    slices = [sum((count + 1) // 2 for count in enables.values()) for enables in found.values()]
    need = sum((count + 3) // 4 for count in slices)
    flip_flops = sum(sum(enables.values()) for enables in found.values())
    print(f"floorplan: {region} flip-flops {flip_flops} in {len(found)} clock and set/reset pairs, "
          f"at least {need} of its {len(tiles[region])} logic tiles")
