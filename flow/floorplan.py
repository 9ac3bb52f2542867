# nextpnr pre-place hook: shell regions and RAM placement, identical in both variants
import re

# Tile grid of the LFE5U-85F is 126 x 95. The link and register block take the
# left edge next to the link banks, and the MACs with their transmit FIFOs and
# receive ports the top edge next to banks 0 and 1. The core takes the rest.
# With the receive ports in 12 rows the strict legaliser never finished, so
# the top region is 20 rows deep.
#
# The top region runs over the link region's columns too, because port 0's
# receive pins lie in columns 13 to 18. With the top region starting at
# column 23, port 0's receive logic was packed against that edge, and the
# legaliser, which can give a logic tile only two clocks and two set/reset
# signals, put 91 of its RXC flip-flops 60 columns away. The link logic
# sits in rows 40 to 90 and left those rows nearly empty.
REGIONS = {
    "shell_link": (1, 21, 22, 93),
    "shell_mac": (1, 1, 124, 20),
    "core_ram": (23, 21, 124, 93),
}

# instance-name prefixes of the shell units, first match wins
# The counters' pending counts and scan are left free. In the link region the
# strict legaliser did not finish in 35 minutes, nor in a strip of 12 columns
# beside it in 6. Regions for the receive ports stalled it on most seeds too
# (Floorplan, Regions).
MEMBERS = [
    ("link.", "shell_link"),
    ("core.regs.counters.", None),
    ("core.regs.", "shell_link"),
    ("g_port[", "shell_mac"),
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

# Only plain logic, flip-flops and block RAMs are constrained. A carry chain
# or a LUT RAM is placed as one cluster, and a cluster with only some of its
# cells in a region can never be legalised.
constrained = {region: 0 for region in REGIONS}
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        for prefix, region in RAM_MEMBERS:
            if name.startswith(prefix):
                ctx.constrainCellToRegion(name, region)
                constrained[region] += 1
                break
        continue
    if cell.type not in ("TRELLIS_COMB", "TRELLIS_FF") or name in lane_cells:
        continue
    if cell.type == "TRELLIS_COMB" and "MODE" in cell.params and str(cell.params["MODE"]) != "LOGIC":
        continue
    for prefix, region in MEMBERS:
        if name.startswith(prefix):
            if region is not None:
                ctx.constrainCellToRegion(name, region)
                constrained[region] += 1
            break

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
for port in range(4):
    columns = []
    for name, cell in ctx.cells:
        if cell.type == "IOLOGIC" and name.startswith(f"g_port[{port}].receive.pins.") and "BEL" in cell.attrs:
            columns.append(int(re.match(r"X(\d+)/Y\d+/", str(cell.attrs["BEL"])).group(1)))
    if not columns:
        raise RuntimeError(f"floorplan: no placed input register of port {port}")
    middle = sorted(columns)[len(columns) // 2]
    region = f"mark_{port}"
    ctx.createRectangularRegion(region, max(1, middle - MARK_HALF_WIDTH), MARK_ROWS[0],
                                min(124, middle + MARK_HALF_WIDTH), MARK_ROWS[1])
    mark_cells[region] = 0
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF" and (name.startswith(f"g_port[{port}].receive.stamping.mark_sync.")
                                          or name.startswith(f"g_port[{port}].receive.stamping.mark_gray")):
            ctx.constrainCellToRegion(name, region)
            mark_cells[region] += 1
    if mark_cells[region] == 0:
        raise RuntimeError(f"floorplan: no mark flip-flops of port {port}")

for region, count in list(constrained.items()) + list(mark_cells.items()):
    print(f"floorplan: {count} cells in {region}")
