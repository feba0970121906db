# Placement regions for nextpnr-ecp5 (--pre-place): each HyperRAM channel's
# hr_clk logic is kept beside its own pins on the lower left (channels 0 to 3)
# and lower right (4 to 7) of the device.
import re

rows = {0: (40, 62), 1: (50, 80), 2: (68, 94), 3: (78, 94)}
for channel in range(8):
    low, high = rows[channel % 4]
    left, right = (1, 30) if channel < 4 else (96, 125)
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

# HyperRAM read capture. Every pin's sample flops, phase multiplexers and
# output flops are fixed in the slice columns beside it (X 1 and 125 hold no
# slices), in the same pattern for every pin, so that the nine pins of a
# channel see about the same routed delay. nextpnr allows one clock and one
# clock polarity in a logic tile, so each of the five kinds of cell below has
# tiles of its own. For the k-th capture pin of an I/O row Y, counting out
# from the edge: the multiplexer pair and output flops in slice k of
# (near, Y), the hr_clk rising and falling samples in slice k of (middle, Y)
# and (far, Y), and the hr_clk90 samples in slice k of (near, Y + 1) and
# (middle, Y + 1). HeAP, left to itself, filled these tiles with other clocks
# and then found no legal site for a capture flop. The read-capture skew
# check measures what is left.
bel_place = re.compile(r"X(\d+)/Y(\d+)/IOLOGIC([A-D])")
capture_rows = {}
for name, cell in ctx.cells:
    if cell.type != "IOLOGIC" or "INDD" not in cell.ports or "BEL" not in cell.attrs:
        continue
    samples = [user.cell for user in users(cell.ports["INDD"].net) if user.cell.type == "TRELLIS_FF"]
    if not samples:
        continue
    match = bel_place.match(str(cell.attrs["BEL"]))
    if match is None or len(samples) != 4:
        raise RuntimeError("read capture of %s: %d sample flops at %s" % (name, len(samples), cell.attrs["BEL"]))
    column, row, letter = int(match.group(1)), int(match.group(2)), match.group(3)
    capture_rows.setdefault((column, row), []).append((letter, samples))

def sample_kind(flop):
    clock = flop.ports["CLK"].net.name
    inverted = "CLKMUX" in flop.params and str(flop.params["CLKMUX"]) == "INV"
    return ("hr_clk90" in clock, inverted)

def multiplexer(flop):
    found = [user.cell for user in users(flop.ports["Q"].net)]
    if len(found) != 1 or found[0].type != "TRELLIS_COMB" or mode(found[0]) != "LOGIC":
        raise RuntimeError("read capture: %s does not feed one multiplexer LUT" % flop.name)
    outputs = [user.cell for user in users(found[0].ports["F"].net)]
    if len(outputs) != 1 or outputs[0].type != "TRELLIS_FF":
        raise RuntimeError("read capture: %s does not feed one output flop" % found[0].name)
    return found[0], outputs[0]

# Sites of each kind of capture cell: the tile as columns out from the edge
# and rows down from the pin's row, then the slice and flop for each PIO
# letter. The INDD output of each letter reaches some slice inputs faster
# than others, so the sites were picked from a sweep of the one-channel test
# design to give the four letters similar delays within each phase.
CAPTURE_SITES = {
    (False, False): (4, 0, {"A": "SLICEC.FF0", "B": "SLICEB.FF1", "C": "SLICEA.FF0", "D": "SLICED.FF0"}),
    (False, True): (4, 1, {"A": "SLICEC.FF0", "B": "SLICEA.FF1", "C": "SLICEB.FF0", "D": "SLICED.FF0"}),
    (True, False): (3, 0, {"A": "SLICEA.FF1", "B": "SLICEB.FF0", "C": "SLICEC.FF1", "D": "SLICED.FF1"}),
    (True, True): (2, 0, {"A": "SLICEB.FF0", "B": "SLICEA.FF0", "C": "SLICEC.FF1", "D": "SLICED.FF0"}),
}
OUTPUT_TILE = (2, 1)

capture_cells = 0
for (column, row), pins in sorted(capture_rows.items()):
    if len(pins) > 4:
        raise RuntimeError("read capture: %d pins in I/O row %d" % (len(pins), row))
    outward = 1 if column < 63 else -1
    for letter, samples in pins:
        kinds = {sample_kind(flop): flop for flop in samples}
        if len(kinds) != 4:
            raise RuntimeError("read capture at X%d/Y%d/%s: sample clocks %s" % (column, row, letter, sorted(kinds)))
        rise_lut, rise_out = multiplexer(kinds[(False, False)])
        fall_lut, fall_out = multiplexer(kinds[(False, True)])
        places = []
        for kind, (across, down, sites) in CAPTURE_SITES.items():
            places.append((kinds[kind], across, down, sites[letter]))
        across, down = OUTPUT_TILE
        places += [(rise_lut, across, down, "SLICE%s.K0" % letter), (rise_out, across, down, "SLICE%s.FF0" % letter),
                   (fall_lut, across, down, "SLICE%s.K1" % letter), (fall_out, across, down, "SLICE%s.FF1" % letter)]
        for member, across, down, site in places:
            member.setAttr("BEL", "X%d/Y%d/%s" % (column + outward * across, row + down, site))
            region_of.pop(member.name, None)
            capture_cells += 1
print("floorplan: %d read-capture cells fixed beside their pins" % capture_cells)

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
