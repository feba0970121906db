# Placement regions for nextpnr-ecp5 (--pre-place): each HyperRAM channel's
# hr_clk logic is kept beside its own pins on the lower left (channels 0 to 3)
# and lower right (4 to 7) of the device.
import re

rows = {0: (40, 62), 1: (50, 80), 2: (68, 94), 3: (78, 94)}
for channel in range(8):
    low, high = rows[channel % 4]
    left, right = (5, 30) if channel < 4 else (96, 121)
    ctx.createRectangularRegion("hyperram%d" % channel, left, low, right, high)


def users(net):
    found = []
    if net is not None:
        for user in net.users:
            found.append(user)
    return found


def mode(cell):
    return str(cell.params["MODE"]) if "MODE" in cell.params else "LOGIC"


# Yosys names a LUT after the net it drives, which may be a channel's port
# even when the LUT belongs to the drain or the crossbar, so names alone would
# pull core logic into the corners. Flops in hr_clk and the channel's block
# RAMs are what a region takes, with the LUTs that feed only them.
owner = re.compile(r"(?:g_channel|hyperram)\[(\d)\]\.")

# The reset synchronizers and pair resets of a channel each have a reset net
# of their own for two to four flops. A tile takes only two reset nets, so
# kept in the region they fragment it, and HeAP could not legalize channel 0
# on one seed. They have no I/O timing and are left free.
reset_flop = re.compile(r"\.u_\w*reset\.")
region_of = {}
for name, cell in ctx.cells:
    match = owner.search(name)
    if match is None or reset_flop.search(name):
        continue
    region = "hyperram" + match.group(1)
    if cell.type == "DP16KD":
        region_of[name] = region
    elif cell.type == "TRELLIS_FF":
        clock = cell.ports["CLK"].net
        if clock is not None and "hr_clk" in clock.name:
            region_of[name] = region
flops = len(region_of)

for _ in range(4):
    added = 0
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_COMB" or mode(cell) != "LOGIC" or name in region_of:
            continue
        sinks = set()
        for port in ("F", "OFX"):
            if port in cell.ports:
                for user in users(cell.ports[port].net):
                    sinks.add(region_of.get(user.cell.name))
        if len(sinks) == 1 and None not in sinks:
            region_of[name] = sinks.pop()
            added += 1
    if added == 0:
        break

# HyperRAM read capture. The sample flops behind each pin's DELAYF, the
# phase multiplexers and the flops after them stay in the three slice
# columns beside that pin (X 1 and 125 hold no slices), within two rows of
# it, so that the nine pins of a channel see about the same routed delay.
# The channel regions keep clear of those columns, because HeAP filled them
# with channel logic first and then found no legal site for a capture flop.
# The read-capture skew check measures what is left.
bel_place = re.compile(r"X(\d+)/Y(\d+)/")
capture_cells = 0
for name, cell in ctx.cells:
    if cell.type != "IOLOGIC" or "INDD" not in cell.ports or "BEL" not in cell.attrs:
        continue
    samples = [user.cell for user in users(cell.ports["INDD"].net)
               if user.cell.type == "TRELLIS_FF" and ".capture." in user.cell.name]
    if not samples:
        continue
    column, row = (int(value) for value in bel_place.match(str(cell.attrs["BEL"])).groups())
    left = 1 if column < 63 else 122
    region = "capture_x%d_y%d" % (column, row)
    ctx.createRectangularRegion(region, left, max(row - 2, 0), left + 3, row + 2)
    chosen = set()
    for sample in samples:
        chosen.add(sample.name)
        for user in users(sample.ports["Q"].net):
            if user.cell.type == "TRELLIS_COMB" and mode(user.cell) == "LOGIC":
                chosen.add(user.cell.name)
                for output in users(user.cell.ports["F"].net):
                    if output.cell.type == "TRELLIS_FF":
                        chosen.add(output.cell.name)
    for member in chosen:
        region_of[member] = region
    capture_cells += len(chosen)
print("floorplan: %d read-capture cells beside their pins" % capture_cells)

# The USB inputs are taken in their I/O cells on usb_capture_clk, and the
# logic from there to the next usb_clk flops has 6.37 ns, which nextpnr does
# not time because the two clocks are unrelated to it. Left free, that logic
# landed 20 columns from the pins on one seed and took 6.62 ns, so the LUTs
# up to two levels behind the input cells and the flops they reach stay in a
# region beside the USB pins on the top edge (X83 to X96).
ctx.createRectangularRegion("usb", 76, 1, 104, 12)
frontier = []
for name, cell in ctx.cells:
    if cell.type in ("SIOLOGIC", "IOLOGIC") and "CLK" in cell.ports:
        clock = cell.ports["CLK"].net
        if clock is not None and "usb_capture_clk" in clock.name:
            frontier += [cell.ports[port].net for port in ("INFF", "RXDATA0", "RXDATA1") if port in cell.ports]
usb_cells = 0
for level in range(3):
    reached = []
    for net in frontier:
        for user in users(net):
            cell = user.cell
            if cell.name in region_of:
                continue
            if cell.type == "TRELLIS_FF" or (cell.type == "TRELLIS_COMB" and mode(cell) == "LOGIC" and level < 2):
                region_of[cell.name] = "usb"
                usb_cells += 1
                if cell.type == "TRELLIS_COMB":
                    reached += [cell.ports[port].net for port in ("F", "OFX") if port in cell.ports]
    frontier = reached
print("floorplan: %d cells behind the USB input cells" % usb_cells)

# A flop and the LUT that feeds its data input are placed as one cluster, so
# both must share a region or the legalizer finds no place for the pair. A
# flop fed by a carry chain stays free, since the chain cannot follow it.
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or "DI" not in cell.ports:
        continue
    net = cell.ports["DI"].net
    if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_COMB":
        continue
    driver = net.driver.cell
    if mode(driver) != "LOGIC":
        region_of.pop(name, None)
    elif name in region_of and driver.name not in region_of:
        region_of[driver.name] = region_of[name]
    elif driver.name in region_of and name not in region_of:
        region_of[name] = region_of[driver.name]

print("floorplan: %d cells in regions, %d of them hr_clk flops and block RAMs" % (len(region_of), flops))
for name, region in region_of.items():
    ctx.constrainCellToRegion(name, region)
