# Each pin's capture flops within columns 2 to 4 and one row of its I/O cell (nextpnr-ecp5 --pre-place)
import re

for name, cell in ctx.cells:
    if cell.type != "IOLOGIC" or "INDD" not in cell.ports or cell.ports["INDD"].net is None:
        continue
    x, y = (int(value) for value in re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"])).groups())
    ctx.createRectangularRegion("beside " + name, x + 2, y - 1, x + 4, y + 1)
    for user in cell.ports["INDD"].net.users:
        ctx.constrainCellToRegion(user.cell.name, "beside " + name)
