# nextpnr pre-route hook of the shell check case: one held flip-flop moved out of its region
x0, y0, x1, y1 = REGIONS["case_regs"]

# a flip-flop fed by another flip-flop, so no LUT goes with it
name = None
for candidate, cell in sorted(ctx.cells, key=lambda item: item[0]):
    if candidate not in region_of or cell.type != "TRELLIS_FF":
        continue
    # the packer moves a data input that no LUT drives from DI to M
    nets = [cell.ports[port].net for port in ("DI", "M") if port in cell.ports]
    if any(net is not None and net.driver.cell is not None and net.driver.cell.type == "TRELLIS_FF" for net in nets):
        name = candidate
        break
if name is None:
    raise RuntimeError("push_out: no held flip-flop fed by a flip-flop")

cell = ctx.cells[name]
old = cell.bel
strength = cell.belStrength
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if ctx.getBelType(bel) != "TRELLIS_FF" or loc.x != x1 + 3 or not ctx.checkBelAvail(bel):
        continue
    ctx.unbindBel(old)
    ctx.bindBel(bel, cell, strength)
    if ctx.isBelLocationValid(bel, False):
        print(f"push_out: {name} to {bel}")
        break
    ctx.unbindBel(bel)
    ctx.bindBel(old, cell, strength)
else:
    raise RuntimeError(f"push_out: no free site for {name} in column {x1 + 3}")
