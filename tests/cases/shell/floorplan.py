# nextpnr pre-place hook of the shell check case: its register block in one region
REGIONS = {
    "case_regs": (10, 2, 40, 15),
}

MEMBERS = [
    ("core.regs.", "case_regs"),
]

RAM_MEMBERS = []

CLUSTER_MEMBERS = [
    ("core.regs.", "case_regs"),
]

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# Every cell of the block is named after it here, the carry cells included,
# so no cluster needs to be followed through its nets.
region_of = {}
for name, cell in ctx.cells:
    if name.startswith("core.regs."):
        ctx.constrainCellToRegion(name, "case_regs")
        region_of[name] = "case_regs"
if not region_of:
    raise RuntimeError("case floorplan: no cell of core.regs.")
print(f"case floorplan: {len(region_of)} cells in case_regs")
