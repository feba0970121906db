# Placement regions for nextpnr-ecp5 (--pre-place): each HyperRAM channel's
# logic is kept beside its own pins on the lower left (channels 0 to 3) and
# lower right (4 to 7) of the device.
rows = {0: (40, 62), 1: (50, 80), 2: (68, 94), 3: (78, 94)}

for channel in range(8):
    low, high = rows[channel % 4]
    if channel < 4:
        left, right = 1, 30
    else:
        left, right = 96, 125
    region = "hyperram%d" % channel
    ctx.createRectangularRegion(region, left, low, right, high)
    prefix = "core.g_channel[%d]." % channel
    for name, cell in ctx.cells:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
