# The falling-edge hr_clk capture flop of hr_dq[3] moved 40 columns from its pin (nextpnr-ecp5 --pre-place, after beside.py)
for name, cell in ctx.cells:
    if cell.type != "IOLOGIC" or not name.startswith("pin[3].") or cell.ports["INDD"].net is None:
        continue
    ctx.createRectangularRegion("far", 40, 48, 42, 52)
    for user in cell.ports["INDD"].net.users:
        flop = user.cell
        if flop.ports["CLK"].net.name.endswith("hr_clk") and str(flop.params["CLKMUX"]) == "INV":
            ctx.constrainCellToRegion(flop.name, "far")
            print("far: %s" % flop.name)
