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
REGIONS = {
    "shell_link": (1, 21, 22, 93),
    "shell_mac": (1, 1, 124, 26),
    "core_ram": (23, 21, 124, 93),
}

# instance-name prefixes of the shell units, first match wins
MEMBERS = [
    ("link.", "shell_link"),
    ("core.regs.", "shell_link"),
    ("g_port[", "shell_mac"),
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
# Each port's mark number and the two eth_tx_clk flip-flops that take it are
# kept in a small region of the top region beside the port's receive pins,
# so that the mark's route stays within the 1.5 ns that the crossing list
# gives it (Specification, Time stamps). The columns come from the port's
# input registers, whose sites follow from the pin plan, so both variants get
# the same regions.
MARK_HALF_WIDTH = 4
MARK_ROWS = (1, 8)
mark_cells = {}
mark_members = []
mark_boxes = {}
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
    region = f"mark_{port}"
    box = (max(1, middle - MARK_HALF_WIDTH), MARK_ROWS[0], min(124, middle + MARK_HALF_WIDTH), MARK_ROWS[1])
    ctx.createRectangularRegion(region, *box)
    mark_boxes[region] = box
    mark_cells[region] = 0
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF" and (name.startswith(f"g_port[{port}].receive.stamping.mark_sync.")
                                          or name.startswith(f"g_port[{port}].receive.stamping.mark_gray")):
            mark_members.append((name, region))
            mark_cells[region] += 1
    if mark_cells[region] == 0:
        raise RuntimeError(f"floorplan: no mark flip-flops of port {port}")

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
    mark = mark_boxes[f"mark_{port}"]
    box = (max(1, min(middle - RECEIVE_HALF_WIDTH, mark[0])), RECEIVE_ROWS[0],
           min(124, max(middle + RECEIVE_HALF_WIDTH, mark[2])), RECEIVE_ROWS[1])
    region = f"receive_{port}"
    ctx.createRectangularRegion(region, *box)
    receive_boxes[region] = box
    prefixes = tuple(f"g_port[{port}].{part}" for part in RECEIVE_PARTS)
    for name in [name for name in region_of if name.startswith(prefixes)]:
        region_of[name] = region
    if not any(region == f"receive_{port}" for region in region_of.values()):
        raise RuntimeError(f"floorplan: no receive logic of port {port}")

# hardware clock
# The clock sits at the foot of the top region, in the middle of the die,
# so that its time reaches every port's copies in one cycle. Left free, it
# went to the left edge beside the register block. Its two handshakes stay
# free, because synthesis merges the core side's gates into the register
# block's enables, and held with the clock they put a LUT 30 columns out
# of a core_clk path (10.15 ns on A seed 2).
CLOCK_BOX = (50, 23, 76, 33)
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
held = 0
for names in clusters.values():
    owners = {next((region for prefix, region in CLUSTER_MEMBERS if name.startswith(prefix)), None)
              for name in names if not name.startswith("$")}
    if len(owners) != 1 or None in owners:
        continue
    region = owners.pop()
    for name in names:
        region_of[name] = region
        held += 1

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

# The marks' flip-flops join the map only now. Their LUTs stay in the top
# region, which holds the marks' regions: with the LUTs drawn into the small
# regions too, the strict legaliser never finished (A, seed 1).
for name, region in mark_members:
    region_of[name] = region
REGIONS.update(mark_boxes)
REGIONS.update(receive_boxes)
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
