"""Writes the hand-made routed designs of tests/cases/crossings_* and hold_* for the crossing and hold checks."""
import json, os, copy

ROOT = os.path.dirname(os.path.abspath(__file__))

class Design:
    def __init__(self):
        self.cells = {}
        self.nets = {}          # name -> bit
        self.next_bit = 2
        self.wires = {}         # (driver, sink) -> (min,typ,max) ps
        self.iopaths = {}       # cell -> list of (from, to, triple)
        self.checks = {}        # cell -> list of (pin, edge, clockpin, setup triple, hold triple)
        self.routed = set()

    def net(self, name, routed=True):
        if name not in self.nets:
            self.nets[name] = self.next_bit
            self.next_bit += 1
            if routed:
                self.routed.add(name)
        return self.nets[name]

    def cell(self, name, kind, pins, parameters=None, src=None):
        """pins: port -> (direction, net name or None)"""
        cell = {"hide_name": 0, "type": kind, "parameters": parameters or {},
                "attributes": {"src": src} if src else {},
                "port_directions": {port: direction for port, (direction, _) in pins.items()},
                "connections": {port: ([self.net(net)] if net else []) for port, (direction, net) in pins.items()}}
        self.cells[name] = cell
        self.iopaths.setdefault(name, [])
        self.checks.setdefault(name, [])
        return cell

    def flop(self, name, clock, data, q, src, reset=None, falling=False, data_pin="DI",
             hold=(240, 254, 268), clock_to_q=(379, 419, 460), regset="RESET"):
        pins = {"CLK": ("input", clock), data_pin: ("input", data), "Q": ("output", q)}
        parameters = {"CLKMUX": "INV" if falling else "CLK", "GSR": "DISABLED", "LSRMUX": "LSR", "REGSET": regset}
        if reset:
            pins["LSR"] = ("input", reset)
            parameters["SRMODE"] = "ASYNC"
        self.cell(name, "TRELLIS_FF", pins, parameters, src)
        self.iopaths[name].append(("CLK", "Q", clock_to_q))
        edge = "negedge" if falling else "posedge"
        self.checks[name].append((data_pin, edge, "CLK", (0, 0, 0), hold))
        if reset:
            self.checks[name].append(("LSR", edge, "CLK", (229, 292, 356), (0, 0, 0)))

    def wire(self, driver, sink, triple):
        self.wires[(driver, sink)] = triple

    def json(self):
        netnames = {}
        for name, bit in self.nets.items():
            netnames[name] = {"hide_name": 0, "bits": [bit],
                              "attributes": {"ROUTING": "hand-made"} if name in self.routed else {}}
        return {"creator": "hand-made test input", "modules": {"top": {
            "attributes": {}, "ports": {}, "cells": self.cells, "netnames": netnames}}}

    def check_connections(self):
        # every driven sink must have a wire delay
        drivers, sinks = {}, {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if cell["port_directions"][port] == "output":
                        drivers[bit] = (name, port)
                    else:
                        sinks.setdefault(bit, []).append((name, port))
        missing = []
        for bit, users in sinks.items():
            if bit in drivers:
                for user in users:
                    if (drivers[bit], user) not in self.wires:
                        missing.append((drivers[bit], user))
        return missing

    def sdf(self, extra_lines=(), drop=()):
        def esc(text):
            out = ""
            for char in text:
                if char in "$\\[]:":
                    out += "\\"
                out += char
            return out
        def tri(t):
            return f"({t[0]}:{t[1]}:{t[2]})"
        lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
                 '  (PROGRAM "nextpnr")', "  (DIVIDER /)", "  (TIMESCALE 1ps)",
                 "  (CELL", '    (CELLTYPE "top")', "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
        for (driver, sink), triple in self.wires.items():
            if (driver, sink) in drop:
                continue
            lines.append(f"        (INTERCONNECT {esc(driver[0] + '/' + driver[1])} {esc(sink[0] + '/' + sink[1])} "
                         f"{tri(triple)} {tri(triple)})")
        lines += ["      )", "    )", "  )"]
        lines += list(extra_lines)
        for name, cell in self.cells.items():
            lines += ["  (CELL", f'    (CELLTYPE "{cell["type"]}")', f"    (INSTANCE {esc(name)})"]
            if self.iopaths[name]:
                lines += ["    (DELAY", "      (ABSOLUTE"]
                for source, target, triple in self.iopaths[name]:
                    lines.append(f"        (IOPATH {esc(source)} {esc(target)} {tri(triple)} {tri(triple)})")
                lines += ["      )", "    )"]
            if self.checks[name]:
                lines.append("    (TIMINGCHECK")
                for pin, edge, clock, setup, hold in self.checks[name]:
                    for data_edge in ("posedge", "negedge"):
                        lines.append(f"      (SETUPHOLD ({data_edge} {esc(pin)}) ({edge} {esc(clock)}) "
                                     f"{tri(setup)} {tri(hold)})")
                lines.append("    )")
            lines.append("  )")
        lines.append(")")
        return "\n".join(lines) + "\n"


def write(directory, design=None, sdf=None, log=None):
    path = os.path.join(ROOT, directory)
    os.makedirs(path, exist_ok=True)
    if design is not None:
        missing = design.check_connections()
        with open(os.path.join(path, "routed.json"), "w") as handle:
            json.dump(design.json(), handle, indent=1)
            handle.write("\n")
    if sdf is not None:
        with open(os.path.join(path, "routed.sdf"), "w") as handle:
            handle.write(sdf)
    if log is not None:
        with open(os.path.join(path, "nextpnr_log.txt"), "w") as handle:
            handle.write(log)


# crossing check -----------------------------------------------------------

SYNC = "fpga/lib/wb_sync2.sv:17.3"
RESET_SYNC = "fpga/lib/wb_reset_sync.sv:14.3"
MONITOR = "rtl/core/wb_clock_monitor.sv:40.5"
FIFO = "rtl/core/wb_async_fifo.sv:71.3"
RAM = "fpga/lib/wb_sram_sdp_2clk.sv:35.5"
CASE = "tests/cases/crossing_case.sv:30.3"
W = (300, 400, 500)


def crossings_base():
    d = Design()
    d.net("fast_clk", routed=False)
    d.net("slow_clk", routed=False)
    # fast side
    d.flop("main_ready_TRELLIS_FF_Q", "fast_clk", "ready_next", "main_ready", CASE)
    d.cell("ready_next_LUT4_Z", "TRELLIS_COMB", {"A": ("input", "main_ready"), "F": ("output", "ready_next")},
           {"MODE": "LOGIC"}, CASE)
    d.iopaths["ready_next_LUT4_Z"].append(("A", "F", (176, 192, 208)))
    d.wire(("main_ready_TRELLIS_FF_Q", "Q"), ("ready_next_LUT4_Z", "A"), W)
    d.wire(("ready_next_LUT4_Z", "F"), ("main_ready_TRELLIS_FF_Q", "DI"), (104, 113, 122))
    d.flop("setting_TRELLIS_FF_Q", "fast_clk", "setting_next", "setting", CASE)
    d.cell("setting_next_LUT4_Z", "TRELLIS_COMB", {"A": ("input", "setting"), "F": ("output", "setting_next")},
           {"MODE": "LOGIC"}, CASE)
    d.iopaths["setting_next_LUT4_Z"].append(("A", "F", (176, 192, 208)))
    d.wire(("setting_TRELLIS_FF_Q", "Q"), ("setting_next_LUT4_Z", "A"), W)
    d.wire(("setting_next_LUT4_Z", "F"), ("setting_TRELLIS_FF_Q", "DI"), (104, 113, 122))

    # two-flop synchronizer, reset by the raw reset on both flops
    d.flop("setting_sync.sync_meta_TRELLIS_FF_Q", "slow_clk", "setting", "setting_meta", SYNC, reset="main_ready",
           data_pin="M")
    d.flop("setting_sync.sync_hold_TRELLIS_FF_Q", "slow_clk", "setting_meta", "setting_slow", SYNC,
           reset="main_ready", data_pin="M")
    d.wire(("setting_TRELLIS_FF_Q", "Q"), ("setting_sync.sync_meta_TRELLIS_FF_Q", "M"), (1500, 1750, 2000))
    d.wire(("setting_sync.sync_meta_TRELLIS_FF_Q", "Q"), ("setting_sync.sync_hold_TRELLIS_FF_Q", "M"), W)
    d.wire(("main_ready_TRELLIS_FF_Q", "Q"), ("setting_sync.sync_meta_TRELLIS_FF_Q", "LSR"), (2000, 2500, 3000))
    d.wire(("main_ready_TRELLIS_FF_Q", "Q"), ("setting_sync.sync_hold_TRELLIS_FF_Q", "LSR"), (2000, 2500, 3000))

    # reset synchronizer
    d.cell("$PACKER_VCC", "TRELLIS_COMB", {"F": ("output", "$PACKER_VCC_NET")}, {"MODE": "LOGIC"})
    d.flop("slow_reset.reset_meta_TRELLIS_FF_Q", "slow_clk", "$PACKER_VCC_NET", "reset_meta", RESET_SYNC,
           reset="main_ready")
    d.flop("slow_reset.reset_hold_TRELLIS_FF_Q", "slow_clk", "reset_meta", "slow_rst_n", RESET_SYNC,
           reset="main_ready", data_pin="M")
    d.wire(("$PACKER_VCC", "F"), ("slow_reset.reset_meta_TRELLIS_FF_Q", "DI"), (104, 113, 122))

    # a clock buffer enabled by a constant, on a PLL output the table does not name
    d.net("pll_raw", routed=False)
    d.cell("pll_buffer", "DCCA", {"CLKI": ("input", "pll_raw"), "CE": ("input", "$PACKER_VCC_NET"),
                                  "CLKO": ("output", "pll_clk")})
    d.wire(("$PACKER_VCC", "F"), ("pll_buffer", "CE"), (104, 113, 122))
    d.wire(("slow_reset.reset_meta_TRELLIS_FF_Q", "Q"), ("slow_reset.reset_hold_TRELLIS_FF_Q", "M"), W)
    d.wire(("main_ready_TRELLIS_FF_Q", "Q"), ("slow_reset.reset_meta_TRELLIS_FF_Q", "LSR"), (2000, 2500, 3000))
    d.wire(("main_ready_TRELLIS_FF_Q", "Q"), ("slow_reset.reset_hold_TRELLIS_FF_Q", "LSR"), (2000, 2500, 3000))

    # clock-monitor beacon in the slow clock, reset by the fast side
    d.flop("monitor.g_beacon[0].divide_TRELLIS_FF_Q", "slow_clk", "divide_next", "divide", MONITOR,
           reset="main_ready")
    d.flop("monitor.g_beacon[0].toggle_TRELLIS_FF_Q", "slow_clk", "toggle_next", "beacon", MONITOR,
           reset="main_ready")
    d.cell("monitor.divide_next_LUT4_Z", "TRELLIS_COMB",
           {"A": ("input", "divide"), "F": ("output", "divide_next")}, {"MODE": "LOGIC"}, MONITOR)
    d.cell("monitor.toggle_next_LUT4_Z", "TRELLIS_COMB",
           {"A": ("input", "divide"), "B": ("input", "beacon"), "F": ("output", "toggle_next")},
           {"MODE": "LOGIC"}, MONITOR)
    d.iopaths["monitor.divide_next_LUT4_Z"].append(("A", "F", (176, 192, 208)))
    d.iopaths["monitor.toggle_next_LUT4_Z"] += [("A", "F", (176, 192, 208)), ("B", "F", (176, 192, 208))]
    d.wire(("monitor.g_beacon[0].divide_TRELLIS_FF_Q", "Q"), ("monitor.divide_next_LUT4_Z", "A"), W)
    d.wire(("monitor.g_beacon[0].divide_TRELLIS_FF_Q", "Q"), ("monitor.toggle_next_LUT4_Z", "A"), W)
    d.wire(("monitor.g_beacon[0].toggle_TRELLIS_FF_Q", "Q"), ("monitor.toggle_next_LUT4_Z", "B"), W)
    d.wire(("monitor.divide_next_LUT4_Z", "F"), ("monitor.g_beacon[0].divide_TRELLIS_FF_Q", "DI"), (104, 113, 122))
    d.wire(("monitor.toggle_next_LUT4_Z", "F"), ("monitor.g_beacon[0].toggle_TRELLIS_FF_Q", "DI"), (104, 113, 122))
    d.wire(("main_ready_TRELLIS_FF_Q", "Q"), ("monitor.g_beacon[0].divide_TRELLIS_FF_Q", "LSR"), (2000, 2500, 3000))
    d.wire(("main_ready_TRELLIS_FF_Q", "Q"), ("monitor.g_beacon[0].toggle_TRELLIS_FF_Q", "LSR"), (2000, 2500, 3000))

    # asynchronous FIFO: LUT RAM written in the fast clock, read in the slow one
    d.flop("fifo.wr_gray_TRELLIS_FF_Q", "fast_clk", "setting_next", "wr_gray", FIFO)
    d.wire(("setting_next_LUT4_Z", "F"), ("fifo.wr_gray_TRELLIS_FF_Q", "DI"), (104, 113, 122))
    d.flop("fifo.u_wr_gray_sync.sync_meta_TRELLIS_FF_Q", "slow_clk", "wr_gray", "wr_gray_meta", SYNC,
           reset="slow_rst_n", data_pin="M")
    d.flop("fifo.u_wr_gray_sync.sync_hold_TRELLIS_FF_Q", "slow_clk", "wr_gray_meta", "wr_gray_synced", SYNC,
           reset="slow_rst_n", data_pin="M")
    d.wire(("fifo.wr_gray_TRELLIS_FF_Q", "Q"), ("fifo.u_wr_gray_sync.sync_meta_TRELLIS_FF_Q", "M"), (900, 1100, 1300))
    d.wire(("fifo.u_wr_gray_sync.sync_meta_TRELLIS_FF_Q", "Q"), ("fifo.u_wr_gray_sync.sync_hold_TRELLIS_FF_Q", "M"), W)
    for flop in ("fifo.u_wr_gray_sync.sync_meta_TRELLIS_FF_Q", "fifo.u_wr_gray_sync.sync_hold_TRELLIS_FF_Q"):
        d.wire(("slow_reset.reset_hold_TRELLIS_FF_Q", "Q"), (flop, "LSR"), W)
    d.flop("fifo.rd_binary_TRELLIS_FF_Q", "slow_clk", "wr_gray_synced", "rd_binary", FIFO)
    d.wire(("fifo.u_wr_gray_sync.sync_hold_TRELLIS_FF_Q", "Q"), ("fifo.rd_binary_TRELLIS_FF_Q", "DI"), W)
    ram = "fifo.u_ram.distributed.mem.0.0$DPRAM_COMB0"
    d.cell(ram, "TRELLIS_COMB", {"WCK": ("input", "fast_clk"), "WD": ("input", "setting"),
                                 "WAD0": ("input", "wr_gray"), "A": ("input", "rd_binary"),
                                 "F": ("output", "ram_out")},
           {"MODE": "DPRAM", "WCKMUX": "WCK", "WREMUX": "WRE"}, "/usr/local/share/yosys/lattice/lutrams_map_trellis.v:20.3")
    d.iopaths[ram].append(("A", "F", (176, 192, 208)))
    d.checks[ram] += [("WD", "posedge", "WCK", (0, 0, 0), (185, 222, 260)),
                      ("WAD0", "posedge", "WCK", (0, 0, 0), (246, 280, 314))]
    d.wire(("setting_TRELLIS_FF_Q", "Q"), (ram, "WD"), W)
    d.wire(("fifo.wr_gray_TRELLIS_FF_Q", "Q"), (ram, "WAD0"), W)
    d.wire(("fifo.rd_binary_TRELLIS_FF_Q", "Q"), (ram, "A"), W)
    d.flop("fifo.u_ram.rd_data_TRELLIS_FF_Q", "slow_clk", "ram_out", "rd_data", RAM)
    d.wire((ram, "F"), ("fifo.u_ram.rd_data_TRELLIS_FF_Q", "DI"), (104, 113, 122))

    # slow-side consumer of the synchronized values
    d.flop("slow_result_TRELLIS_FF_Q", "slow_clk", "result_next", "slow_result", CASE, reset="slow_rst_n")
    d.cell("result_next_LUT4_Z", "TRELLIS_COMB",
           {"A": ("input", "setting_slow"), "B": ("input", "rd_data"), "C": ("input", "beacon"),
            "F": ("output", "result_next")}, {"MODE": "LOGIC"}, CASE)
    d.iopaths["result_next_LUT4_Z"] += [(pin, "F", (176, 192, 208)) for pin in "ABC"]
    d.wire(("setting_sync.sync_hold_TRELLIS_FF_Q", "Q"), ("result_next_LUT4_Z", "A"), W)
    d.wire(("fifo.u_ram.rd_data_TRELLIS_FF_Q", "Q"), ("result_next_LUT4_Z", "B"), W)
    d.wire(("monitor.g_beacon[0].toggle_TRELLIS_FF_Q", "Q"), ("result_next_LUT4_Z", "C"), W)
    d.wire(("result_next_LUT4_Z", "F"), ("slow_result_TRELLIS_FF_Q", "DI"), (104, 113, 122))
    d.wire(("slow_reset.reset_hold_TRELLIS_FF_Q", "Q"), ("slow_result_TRELLIS_FF_Q", "LSR"), W)
    return d


good = crossings_base()
assert not good.check_connections(), good.check_connections()
write("crossings_good", good, good.sdf())

# a fast-clock count sampled straight into the slow clock
bad = crossings_base()
bad.flop("sampled_TRELLIS_FF_Q", "slow_clk", "setting", "sampled", CASE)
bad.wire(("setting_TRELLIS_FF_Q", "Q"), ("sampled_TRELLIS_FF_Q", "DI"), (600, 700, 800))
write("crossings_unsynchronized", bad, bad.sdf())

# a cell type the check has no timing model for
bad = crossings_base()
bad.cell("bridge", "ECLKBRIDGECS", {"CLK0": ("input", "fast_clk"), "ECSOUT": ("output", "bridge_out")})
write("crossings_unknown_cell", bad, bad.sdf())

# the synchronizer input routed across more than the fast clock's period
bad = crossings_base()
bad.wire(("setting_TRELLIS_FF_Q", "Q"), ("setting_sync.sync_meta_TRELLIS_FF_Q", "M"), (8000, 9500, 11000))
write("crossings_over_bound", None, bad.sdf())

# a reset assertion routed across more than its launching clock's period
bad = crossings_base()
bad.wire(("main_ready_TRELLIS_FF_Q", "Q"), ("slow_reset.reset_meta_TRELLIS_FF_Q", "LSR"), (11000, 11500, 12000))
write("crossings_reset_over_bound", None, bad.sdf())

# second flop of the synchronizer on a reset of its own
bad = crossings_base()
bad.flop("other_ready_TRELLIS_FF_Q", "fast_clk", "ready_next", "other_ready", CASE)
bad.wire(("ready_next_LUT4_Z", "F"), ("other_ready_TRELLIS_FF_Q", "DI"), (104, 113, 122))
bad.cells["setting_sync.sync_hold_TRELLIS_FF_Q"]["connections"]["LSR"] = [bad.net("other_ready")]
del bad.wires[(("main_ready_TRELLIS_FF_Q", "Q"), ("setting_sync.sync_hold_TRELLIS_FF_Q", "LSR"))]
bad.wire(("other_ready_TRELLIS_FF_Q", "Q"), ("setting_sync.sync_hold_TRELLIS_FF_Q", "LSR"), (2000, 2500, 3000))
assert not bad.check_connections()
write("crossings_split_reset", bad, bad.sdf())

# FIFO storage read by a flop outside the FIFO
bad = crossings_base()
bad.flop("peek_TRELLIS_FF_Q", "slow_clk", "ram_out", "peek", CASE)
bad.wire(("fifo.u_ram.distributed.mem.0.0$DPRAM_COMB0", "F"), ("peek_TRELLIS_FF_Q", "DI"), W)
write("crossings_storage_outside_fifo", bad, bad.sdf())

# a construct nextpnr does not write
bad = crossings_base()
write("crossings_unparsed_sdf", None, bad.sdf(extra_lines=["  (CELL", '    (CELLTYPE "TRELLIS_FF")',
                                                          "    (INSTANCE spare)",
                                                          "    (COND enable (IOPATH CLK Q (1:1:1) (1:1:1)))",
                                                          "  )"]))


# a flop in an input cell, clocked by the fast clock and read straight into the slow one
bad = crossings_base()
bad.net("pad_in", routed=False)
bad.cell("pad_in$IOL", "SIOLOGIC", {"CLK": ("input", "fast_clk"), "PADDI": ("input", "pad_in"),
                                   "INFF": ("output", "pad_captured")},
         {"MODE": "IREG_OREG", "CLKIMUX": "CLK", "CLKOMUX": "CLK"}, CASE)
bad.iopaths["pad_in$IOL"].append(("CLK", "INFF", (500, 500, 500)))
bad.flop("pad_slow_TRELLIS_FF_Q", "slow_clk", "pad_captured", "pad_slow", CASE)
bad.wire(("pad_in$IOL", "INFF"), ("pad_slow_TRELLIS_FF_Q", "DI"), (1500, 1750, 2000))
write("crossings_input_register", bad, bad.sdf())


def usb_capture(route):
    """The USB inputs: an input-cell flop on usb_capture_clk read by a usb_clk flop."""
    d = Design()
    d.net("usb_capture_clk", routed=False)
    d.net("usb_clk", routed=False)
    d.net("usb_rxf_n", routed=False)
    d.cell("usb_rxf_n$IOL", "SIOLOGIC", {"CLK": ("input", "usb_capture_clk"), "PADDI": ("input", "usb_rxf_n"),
                                        "INFF": ("output", "rxf_captured")},
           {"MODE": "IREG_OREG", "CLKIMUX": "CLK", "CLKOMUX": "CLK"}, CASE)
    d.iopaths["usb_rxf_n$IOL"].append(("CLK", "INFF", (500, 500, 500)))
    d.flop("core.bridge.rd_n_TRELLIS_FF_Q", "usb_clk", "rd_next", "rd_n", CASE)
    d.cell("core.bridge.rd_next_LUT4_Z", "TRELLIS_COMB",
           {"A": ("input", "rxf_captured"), "B": ("input", "rd_n"), "F": ("output", "rd_next")},
           {"MODE": "LOGIC"}, CASE)
    d.iopaths["core.bridge.rd_next_LUT4_Z"] += [("A", "F", (176, 192, 208)), ("B", "F", (176, 192, 208))]
    d.wire(("usb_rxf_n$IOL", "INFF"), ("core.bridge.rd_next_LUT4_Z", "A"), route)
    d.wire(("core.bridge.rd_n_TRELLIS_FF_Q", "Q"), ("core.bridge.rd_next_LUT4_Z", "B"), W)
    d.wire(("core.bridge.rd_next_LUT4_Z", "F"), ("core.bridge.rd_n_TRELLIS_FF_Q", "DI"), (104, 113, 122))
    return d


good = usb_capture((3000, 3500, 4000))
assert not good.check_connections(), good.check_connections()
write("crossings_usb_capture", good, good.sdf())

# the same path routed past the 6.37 ns that the capture phase leaves
bad = usb_capture((5000, 5800, 6500))
write("crossings_usb_capture_over_bound", None, bad.sdf())


CAPTURE = "rtl/core/wb_hr_capture.sv:46.3"
GLOBAL = (0, 0, 0)
DCCA_ARC = (100, 150, 200)


def read_capture(fall_route=(600, 700, 800), rise_skew=0):
    """HyperRAM read samples on both hr_clk90 edges, taken through the phase mux by hr_clk flops."""
    d = Design()
    for clock in ("hr_clk", "hr_clk90"):
        d.net(clock, routed=False)
        d.cell(f"$gbuf${clock}", "DCCA", {"CLKI": ("input", clock), "CLKO": ("output", f"{clock}$glb")})
        d.iopaths[f"$gbuf${clock}"].append(("CLKI", "CLKO", DCCA_ARC))
    d.net("delayed_pin", routed=False)
    d.net("phase", routed=False)
    for edge, route, skew in (("rise", W, rise_skew), ("fall", fall_route, 0)):
        sample = f"capture.{edge}_1_TRELLIS_FF_Q"
        d.flop(sample, "hr_clk90$glb", "delayed_pin", f"{edge}_1", CAPTURE, falling=edge == "fall", data_pin="M")
        d.wire(("$gbuf$hr_clk90", "CLKO"), (sample, "CLK"), GLOBAL)
        mux = f"capture.{edge}_LUT4_Z"
        d.cell(mux, "TRELLIS_COMB", {"A": ("input", f"{edge}_1"), "B": ("input", "phase"),
                                     "F": ("output", f"{edge}_next")}, {"MODE": "LOGIC"}, CAPTURE)
        d.iopaths[mux] += [("A", "F", (176, 192, 208)), ("B", "F", (176, 192, 208))]
        d.wire((sample, "Q"), (mux, "A"), route)
        output = f"capture.{edge}_TRELLIS_FF_Q"
        d.flop(output, "hr_clk$glb", f"{edge}_next", edge, CAPTURE)
        d.wire(("$gbuf$hr_clk", "CLKO"), (output, "CLK"), (skew,) * 3)
        d.wire((mux, "F"), (output, "DI"), (104, 113, 122))
    return d


good = read_capture()
assert not good.check_connections(), good.check_connections()
write("crossings_read_capture", good, good.sdf())

# the falling-edge sample routed past the 2.2 ns to the next hr_clk edge
bad = read_capture(fall_route=(1200, 1500, 1800))
write("crossings_read_capture_over_bound", None, bad.sdf())

# the rising-edge sample's output flop clocked 3.5 ns late
bad = read_capture(rise_skew=3500)
write("hold_read_capture_violation", None, bad.sdf())


# hold check ---------------------------------------------------------------



def hold_base(skew=0):
    d = Design()
    for clock in ("core_clk", "hr_clk", "hr_clk90"):
        d.net(clock, routed=False)
        d.cell(f"$gbuf${clock}", "DCCA", {"CLKI": ("input", clock), "CLKO": ("output", f"{clock}$glb")})
        d.iopaths[f"$gbuf${clock}"].append(("CLKI", "CLKO", DCCA_ARC))

    def clocked(name, clock, *args, capture_skew=0, **kwargs):
        d.flop(name, f"{clock}$glb", *args, **kwargs)
        d.wire((f"$gbuf${clock}", "CLKO"), (name, "CLK"), (capture_skew,) * 3)

    # core_clk: flop, LUT, flop
    clocked("a_TRELLIS_FF_Q", "core_clk", "b", "a", CASE)
    d.cell("a_next_LUT4_Z", "TRELLIS_COMB", {"A": ("input", "a"), "F": ("output", "a_next")}, {"MODE": "LOGIC"})
    d.iopaths["a_next_LUT4_Z"].append(("A", "F", (176, 192, 208)))
    d.wire(("a_TRELLIS_FF_Q", "Q"), ("a_next_LUT4_Z", "A"), (100, 150, 200))
    clocked("b_TRELLIS_FF_Q", "core_clk", "a_next", "b", CASE, capture_skew=skew)
    d.wire(("a_next_LUT4_Z", "F"), ("b_TRELLIS_FF_Q", "DI"), (104, 113, 122))
    d.wire(("b_TRELLIS_FF_Q", "Q"), ("a_TRELLIS_FF_Q", "DI"), (800, 900, 1000))

    # LUT RAM in core_clk read into a flop
    ram = "mem.0.0$DPRAM_COMB0"
    d.cell(ram, "TRELLIS_COMB", {"WCK": ("input", "core_clk$glb"), "WD": ("input", "a"), "A": ("input", "b"),
                                 "F": ("output", "ram_out")}, {"MODE": "DPRAM", "WCKMUX": "WCK", "WREMUX": "WRE"})
    d.iopaths[ram].append(("A", "F", (176, 192, 208)))
    d.checks[ram].append(("WD", "posedge", "WCK", (0, 0, 0), (185, 222, 260)))
    d.wire(("$gbuf$core_clk", "CLKO"), (ram, "WCK"), GLOBAL)
    d.wire(("a_TRELLIS_FF_Q", "Q"), (ram, "WD"), (100, 150, 200))
    d.wire(("b_TRELLIS_FF_Q", "Q"), (ram, "A"), (100, 150, 200))
    clocked("c_TRELLIS_FF_Q", "core_clk", "ram_out", "c", CASE)
    d.wire((ram, "F"), ("c_TRELLIS_FF_Q", "DI"), (100, 110, 120))

    # hr_clk rising, hr_clk falling, hr_clk90 output cell
    clocked("ck_enable_TRELLIS_FF_Q", "hr_clk", "c", "ck_enable", CASE)
    d.wire(("c_TRELLIS_FF_Q", "Q"), ("ck_enable_TRELLIS_FF_Q", "DI"), (700, 800, 900))
    clocked("ck_enable_fall_TRELLIS_FF_Q", "hr_clk", "ck_enable", "ck_enable_fall", CASE, falling=True)
    d.wire(("ck_enable_TRELLIS_FF_Q", "Q"), ("ck_enable_fall_TRELLIS_FF_Q", "DI"), (200, 250, 300))
    d.cell("hr_ck$IOL", "IOLOGIC", {"CLK": ("input", "hr_clk90$glb"), "TXDATA0": ("input", "ck_enable_fall")},
           {"MODE": "IDDRX1_ODDRX1"})
    d.checks["hr_ck$IOL"].append(("TXDATA0", "posedge", "CLK", (100, 100, 100), (0, 0, 0)))
    d.wire(("$gbuf$hr_clk90", "CLKO"), ("hr_ck$IOL", "CLK"), GLOBAL)
    d.wire(("ck_enable_fall_TRELLIS_FF_Q", "Q"), ("hr_ck$IOL", "TXDATA0"), (500, 600, 700))
    return d


LOG = """Info: Program Version nextpnr-0.11.1
Info: Routing globals...
Info: Routing..
Info: Routing complete.
Info: Checksum: 0x00000000

Info: Critical path report for clock 'core_clk' (posedge -> posedge):
{hold}Info: Max frequency for clock 'core_clk': 180.00 MHz (PASS at 50.00 MHz)

0 warnings, 0 errors

Info: Program finished normally.
"""

good = hold_base()
assert not good.check_connections(), good.check_connections()
write("hold_good", good, good.sdf(), LOG.format(hold=""))

# capture clock 1.5 ns late on b
bad = hold_base(skew=1500)
write("hold_violation", None, bad.sdf())

# nextpnr's own report of a violation
write("hold_nextpnr_violation", log=LOG.format(hold="""Info: 2 Hold/min time violations (showing 10 worst paths):

Warning: Hold/min time violation for clock 'posedge core_clk':
"""))

# a log that stops before the report after routing
write("hold_unfinished_log", log="Info: Program Version nextpnr-0.11.1\nInfo: Routing..\n")

# one routed data connection missing from the SDF
write("hold_missing_delay", None, good.sdf(drop={(("a_next_LUT4_Z", "F"), ("b_TRELLIS_FF_Q", "DI"))}))

# a cell type the check has no timing model for
bad = hold_base()
bad.cell("bridge", "ECLKBRIDGECS", {"CLK0": ("input", "hr_clk"), "ECSOUT": ("output", "bridge_out")})
write("hold_unknown_cell", bad, bad.sdf())

# reset on a primary network ------------------------------------------------

RESET_SYNC_GLOBAL = "fpga/lib/wb_reset_sync.sv:36.5"


def reset_global(falling=True, route=(900, 1000, 1100)):
    """The core reset: a falling-edge flop, a DCCA and three flops' LSR in core_clk."""
    d = Design()
    for clock in ("core_clk", "hr_clk"):
        d.net(clock, routed=False)
        d.cell(f"$gbuf${clock}", "DCCA", {"CLKI": ("input", clock), "CLKO": ("output", f"{clock}$glb")})
        d.iopaths[f"$gbuf${clock}"].append(("CLKI", "CLKO", (0, 0, 0)))
    prefix = "core.core_reset.g_global."
    d.flop("core.core_reset.reset_hold_TRELLIS_FF_Q", "core_clk$glb", "reset_meta", "reset_hold", RESET_SYNC,
           data_pin="M")
    d.wire(("$gbuf$core_clk", "CLKO"), ("core.core_reset.reset_hold_TRELLIS_FF_Q", "CLK"), GLOBAL)
    d.cell("reset_meta_driver", "TRELLIS_COMB", {"F": ("output", "reset_meta")}, {"MODE": "LOGIC"})
    d.wire(("reset_meta_driver", "F"), ("core.core_reset.reset_hold_TRELLIS_FF_Q", "M"), W)
    d.cell(prefix + "reset_on_LUT4_Z", "TRELLIS_COMB",
           {"A": ("input", "reset_hold"), "F": ("output", "reset_on_next")}, {"MODE": "LOGIC"}, RESET_SYNC_GLOBAL)
    d.iopaths[prefix + "reset_on_LUT4_Z"].append(("A", "F", (176, 192, 208)))
    d.wire(("core.core_reset.reset_hold_TRELLIS_FF_Q", "Q"), (prefix + "reset_on_LUT4_Z", "A"), W)
    d.flop(prefix + "reset_on_TRELLIS_FF_Q", "core_clk$glb", "reset_on_next", "reset_on", RESET_SYNC_GLOBAL,
           falling=falling)
    d.wire(("$gbuf$core_clk", "CLKO"), (prefix + "reset_on_TRELLIS_FF_Q", "CLK"), GLOBAL)
    d.wire((prefix + "reset_on_LUT4_Z", "F"), (prefix + "reset_on_TRELLIS_FF_Q", "DI"), (104, 113, 122))
    d.cell(prefix + "reset_buffer", "DCCA", {"CLKI": ("input", "reset_on"), "CLKO": ("output", "reset_global")})
    d.iopaths[prefix + "reset_buffer"].append(("CLKI", "CLKO", (0, 0, 0)))
    d.wire((prefix + "reset_on_TRELLIS_FF_Q", "Q"), (prefix + "reset_buffer", "CLKI"), route)
    for index in range(3):
        name = f"core.allocator.count_{index}_TRELLIS_FF_Q"
        d.flop(name, "core_clk$glb", "reset_meta", f"count_{index}", CASE, reset="reset_global")
        d.wire(("$gbuf$core_clk", "CLKO"), (name, "CLK"), GLOBAL)
        d.wire(("reset_meta_driver", "F"), (name, "DI"), W)
        d.wire((prefix + "reset_buffer", "CLKO"), (name, "LSR"), GLOBAL)
    return d


good = reset_global()
assert not good.check_connections(), good.check_connections()
write("reset_global_good", good, good.sdf())

# launched on the rising edge
bad = reset_global(falling=False)
write("reset_global_rising", bad, bad.sdf())

# routed to the buffer for 7 ns, past half a period with the network
bad = reset_global(route=(6000, 6500, 7000))
write("reset_global_slow", None, bad.sdf())

# the reset network feeding a LUT
bad = reset_global()
bad.cell("core.allocator.uses_reset_LUT4_Z", "TRELLIS_COMB",
         {"A": ("input", "reset_global"), "F": ("output", "uses_reset")}, {"MODE": "LOGIC"}, CASE)
bad.wire(("core.core_reset.g_global.reset_buffer", "CLKO"), ("core.allocator.uses_reset_LUT4_Z", "A"), GLOBAL)
write("reset_global_data_load", bad, bad.sdf())

# an hr_clk flop reset from the core reset network
bad = reset_global()
bad.flop("core.channel.state_TRELLIS_FF_Q", "hr_clk$glb", "reset_meta", "state", CASE, reset="reset_global")
bad.wire(("$gbuf$hr_clk", "CLKO"), ("core.channel.state_TRELLIS_FF_Q", "CLK"), GLOBAL)
bad.wire(("reset_meta_driver", "F"), ("core.channel.state_TRELLIS_FF_Q", "DI"), W)
bad.wire(("core.core_reset.g_global.reset_buffer", "CLKO"), ("core.channel.state_TRELLIS_FF_Q", "LSR"), GLOBAL)
write("reset_global_other_clock", bad, bad.sdf())

print("written")
