#!/usr/bin/env python3
"""Write a small Yosys-style netlist with every unit instance of wb_top.

usage: netlist.py CASE OUT_DIR

CASE is good, missing_engine, renamed_channel or over_allocator. Each
unit module holds a few cells, so scripts/utilization.py can be checked
in a second instead of after a whole-design synthesis.
"""
import json
import os
import sys

# instance path under wb_top, module type, LUT4 cells, EBR
INSTANCES = (
    [("core.g_mac[%d].mac" % p, "wb_rgmii_mac", 1500, 3) for p in range(4)]
    + [("core.g_engine[%d].engine" % p, "wb_xfer_engine", 3600, 2) for p in range(4)]
    + [("core.allocator", "wb_allocator", 3000, 24),
       ("core.page_map", "wb_page_map", 2500, 34),
       ("core.rebalancer", "wb_rebalancer", 12000, 0)]
    + [("core.g_channel[%d].hyperram" % c, "wb_hr_channel", 1300, 2) for c in range(8)]
    + [("core.link", "wb_link_path", 3900, 7),
       ("core.usb_bridge", "wb_usb_bridge", 400, 0),
       ("core.regs", "wb_regs", 2000, 0),
       ("core.trace", "wb_trace", 800, 32),
       ("core.ingress", "wb_ingress_xbar", 3000, 0),
       ("core.g_slice[0].slice", "wb_skid", 50, 0),
       ("core.clock_monitor", "wb_clock_monitor", 300, 0),
       ("core.mdio", "wb_mdio", 100, 0)]
)


def cells(count, kind):
    return {"%s_%d" % (kind.lower(), index): {"type": kind} for index in range(count)}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    case, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)

    modules = {"wb_top": {"cells": cells(60, "LUT4")}, "TRELLIS_FF": {"attributes": {"blackbox": 1}}}
    core = "wb_core$wb_top.core"
    modules["wb_top"]["cells"]["core"] = {"type": core}
    modules[core] = {"cells": cells(40, "LUT4")}
    modules[core]["cells"]["ff"] = {"type": "TRELLIS_FF"}

    for path, kind, luts, ebr in INSTANCES:
        if case == "missing_engine" and path == "core.g_engine[3].engine":
            continue
        if case == "renamed_channel" and path == "core.g_channel[0].hyperram":
            path = "core.g_channel[0].renamed"
        if case == "over_allocator" and kind == "wb_allocator":
            luts = 6000
        name = "%s$wb_top.%s" % (kind, path)
        modules[name] = {"cells": dict(cells(luts, "LUT4"), **cells(ebr, "DP16KD"))}
        modules[core]["cells"][path.split(".", 1)[1]] = {"type": name}

    with open(os.path.join(out, case + ".json"), "w") as handle:
        json.dump({"modules": modules}, handle)

    # flat statistics in the layout of Yosys' stat
    with open(os.path.join(out, "flat_stat.txt"), "w") as handle:
        handle.write("     6048   CCU2C\n      133   DP16KD\n    45736   LUT4\n"
                     "      921   TRELLIS_DPR16X4\n    36661   TRELLIS_FF\n")


if __name__ == "__main__":
    main()
