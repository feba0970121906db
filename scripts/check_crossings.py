#!/usr/bin/env python3
"""List every clock crossing of a routed design and check its synchronizer and routed delay."""
import argparse
import csv
import json
import os
import re
import sys
import threading
from collections import defaultdict

TRELLIS = "/usr/local/share/trellis/database/ECP5"
RAM_TYPES = {"DP16KD", "PDPW16KD"}

# Storage of the asynchronous FIFOs: the module, its RAM instance and the
# synchronizer that carries the write pointer into the read clock.
FIFO_STORAGE = [
    ("wb_async_fifo", "u_ram", "u_wr_gray_sync"),
    ("wb_mac_fifo", "ram", "publish_value_sync"),
]

# Crossings that the clock and reset plan allows without a synchronizer
# (Clocks and resets, Crossings). Each gives its own bound in ns.
#
# The fixed-phase transfer of hr_ck_enable has 7.5 ns from the falling edge
# of hr_clk to the next hr_clk90 rising edge (HyperRAM clock enable).
#
# The read samples taken on hr_clk90 reach the next hr_clk rising edge 7.5 ns
# after a rising and 2.5 ns after a falling hr_clk90 edge, each less 0.30 ns
# of skew between the two primary clocks (HyperRAM read capture).
#
# The USB inputs are taken in their I/O cells on usb_capture_clk, 10.42 ns
# after usb_clk from the same PLL, and the bridge takes them at the next
# usb_clk edge 6.67 ns later, less 0.30 ns of skew between the two primary
# clocks (Interface timing budgets, USB FIFO bridge).
#
# The start sequence of a 7:1 side releases the gearing reset and then the
# ECLKSYNCB stop, 16 reference cycles apart, while the edge clock is stopped
# (Resets). ECLKSYNCB takes STOP through its own synchronizer, so only the
# order matters, and the bound is one step of the sequence, 640 ns.
EXCEPTIONS = [
    {"kind": "fixed phase", "from": {"hr_clk"}, "edge": "fall", "to": {"hr_clk90"},
     "cells": {("IOLOGIC", "TXDATA0"), ("SIOLOGIC", "TXDATA0")}, "bound": 7.5},
    {"kind": "fixed phase", "from": {"hr_clk90"}, "edge": "rise", "to": {"hr_clk"}, "capture_edge": "rise",
     "cells": {("TRELLIS_FF", "DI"), ("TRELLIS_FF", "M")}, "bound": 7.2},
    {"kind": "fixed phase", "from": {"hr_clk90"}, "edge": "fall", "to": {"hr_clk"}, "capture_edge": "rise",
     "cells": {("TRELLIS_FF", "DI"), ("TRELLIS_FF", "M")}, "bound": 2.2},
    {"kind": "fixed phase", "from": {"usb_capture_clk"}, "edge": "rise", "to": {"usb_clk"},
     "cells": {("TRELLIS_FF", port) for port in ("DI", "M", "CE", "LSR")}, "bound": 6.37},
    {"kind": "start sequence", "from": {"ref_clk"}, "edge": None,
     "to": {"eclk_l", "eclk_r", "lvds_clk_l", "lvds_clk_r"},
     "cells": {("ECLKSYNCB", "STOP"), ("CLKDIVF", "RST"), ("IOLOGIC", "LSR")}, "bound": 16 * 40.0},
]


class Report:
    def __init__(self, tag):
        self.tag = tag
        self.errors = []

    def error(self, kind, message):
        self.errors.append((kind, message))
        print(f"ERROR [{kind}] {message}")


class CannotRun(Exception):
    def __init__(self, message, kind="parse"):
        super().__init__(message)
        self.kind = kind


class UnknownClock(CannotRun):
    def __init__(self, message):
        super().__init__(message, "clock")


# netlist

class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
            modules = data["modules"]
            if len(modules) != 1:
                raise CannotRun(f"{path}: expected one flattened module, found {len(modules)}")
            module = next(iter(modules.values()))
            self.cells = module["cells"]
            self.ports = module.get("ports", {})
            netnames = module["netnames"]
            for name, cell in self.cells.items():
                if not isinstance(cell["type"], str) or not isinstance(cell["connections"], dict):
                    raise CannotRun(f"{path}: cell {name} is malformed")
        except (OSError, ValueError, KeyError, AttributeError, StopIteration, TypeError) as problem:
            raise CannotRun(f"{path}: cannot read the routed design ({problem})")

        self.net_name = {}
        for name, net in netnames.items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.net_name.setdefault(bit, name)
        self.routed = {bit for name, net in netnames.items() for bit in net["bits"]
                       if isinstance(bit, int) and net.get("attributes", {}).get("ROUTING")}

        self.driver = {}
        self.sinks = defaultdict(list)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (cell_name, port)
                    elif directions.get(port) == "input":
                        self.sinks[bit].append((cell_name, port))

    def pin_net(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def inputs(self, cell_name):
        cell = self.cells[cell_name]
        return [port for port, direction in cell.get("port_directions", {}).items()
                if direction == "input" and self.pin_net(cell_name, port) is not None]


def source_file(cell):
    """First project file named in a cell's src attribute, or None."""
    for entry in cell.get("attributes", {}).get("src", "").split("|"):
        path = entry.split(":")[0]
        if path and "/share/yosys/" not in path:
            return os.path.basename(path)
    return None


def parameter(cell, name):
    value = str(cell.get("parameters", {}).get(name, ""))
    try:
        return int(value, 2) if value and set(value) <= {"0", "1"} else int(value)
    except ValueError:
        return None


def register_name(cell_name):
    return re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)


def instance_of(cell_name):
    name = register_name(cell_name)
    return name.rsplit(".", 1)[0] if "." in name else ""


def asynchronous_reset(cell):
    return cell["type"] == "TRELLIS_FF" and cell.get("parameters", {}).get("SRMODE") == "ASYNC"


# timing arcs of the cell types that nextpnr writes for the ECP5

DP16KD_PORT = re.compile(r"^(?:(?:DI|AD|DO|CS)([AB])\d+|(?:CE|OCE|WE|RST|CLK)([AB]))$")
PDPW16KD_WRITE = re.compile(r"^(?:DI\d+|ADW\d+|BE\d+|CSW\d+|CEW|CLKW)$")
PDPW16KD_READ = re.compile(r"^(?:DO\d+|ADR\d+|CSR\d+|CER|OCER|CLKR|RST)$")
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"),
                 "ECLKSYNCB": ("ECLKI", "ECLKO")}
IGNORED = {"EHXPLLL", "TRELLIS_IO", "GSR", "SGSR"}
CONSTANTS = {"$PACKER_VCC", "$PACKER_GND"}


def cell_role(netlist, cell_name):
    """Return (launch, capture, combinational) for one cell.

    launch maps an output port to its clock port, capture an input port to its
    clock port, and combinational lists the input ports that reach each output.
    """
    cell = netlist.cells[cell_name]
    kind = cell["type"]
    inputs = netlist.inputs(cell_name)
    outputs = [port for port, direction in cell.get("port_directions", {}).items() if direction == "output"]

    if kind == "TRELLIS_FF":
        return {"Q": "CLK"}, {port: "CLK" for port in inputs if port != "CLK"}, {}

    if kind == "TRELLIS_COMB":
        if cell.get("parameters", {}).get("MODE") == "DPRAM":
            write = [port for port in inputs if port == "WRE" or port.startswith("WAD") or port == "WD"]
            read = [port for port in inputs if port in ("A", "B", "C", "D")]
            return {"F": "WCK"}, {port: "WCK" for port in write}, {"F": read}
        return {}, {}, {output: [port for port in inputs] for output in outputs}

    if kind in ("TRELLIS_RAMW", "CCU2C", "LUT4", "PFUMX", "L6MUX21", "MULT18X18D", "ALU54B"):
        return {}, {}, {output: list(inputs) for output in outputs}

    if kind == "DELAYF":
        return {}, {}, {"Z": [port for port in inputs if port == "A"]}

    if kind == "DP16KD":
        # In the 36-bit mode port A writes both data halves and port B
        # reads both, whatever the pin names say.
        wide_write = parameter(cell, "DATA_WIDTH_A") == 36
        wide_read = parameter(cell, "DATA_WIDTH_B") == 36
        launch, capture = {}, {}
        for port in outputs + inputs:
            match = DP16KD_PORT.match(port)
            if not match or port.startswith("CLK"):
                continue
            clock = "CLK" + (match.group(1) or match.group(2))
            if port.startswith("DI") and wide_write:
                clock = "CLKA"
            if port.startswith("DO") and wide_read:
                clock = "CLKB"
            (launch if port.startswith("DO") else capture)[port] = clock
        return launch, capture, {}

    if kind == "PDPW16KD":
        launch, capture = {}, {}
        for port in outputs + inputs:
            if port.startswith("CLK"):
                continue
            if PDPW16KD_WRITE.match(port):
                capture[port] = "CLKW"
            elif PDPW16KD_READ.match(port):
                (launch if port.startswith("DO") else capture)[port] = "CLKR"
        return launch, capture, {}

    if kind in ("IOLOGIC", "SIOLOGIC"):
        launch = {port: "CLK" for port in outputs if port.startswith("RXDATA") or port == "INFF"}
        capture = {port: "CLK" for port in inputs
                   if port.startswith("TXDATA") or port.startswith("TSDATA") or port in ("LSR", "CE")}
        return launch, capture, {"IOLDO": [port for port in inputs if port == "IOLDOI"]}

    if kind == "ECLKSYNCB":
        return {}, {"STOP": "ECLKO"}, {}

    if kind == "CLKDIVF":
        return {}, {port: "CLKI" for port in ("RST", "ALIGNWD") if port in inputs}, {}

    # A buffer enabled by a constant has nothing to capture, and its input
    # may be a PLL output or the core reset's launching flop.
    if kind == "DCCA":
        enable = netlist.driver.get(netlist.pin_net(cell_name, "CE")) if "CE" in inputs else None
        if enable is None or enable[0] in CONSTANTS:
            return {}, {}, {}
        return {}, {"CE": "CLKI"}, {}

    if kind in IGNORED or kind == "TRELLIS_ECLKBUF":
        return {}, {}, {}

    raise CannotRun(f"cell {cell_name} has type {kind}, whose timing this check does not model", "cell")


# routed delays

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    cell, _, pin = unescape(text).rpartition("/")
    return cell, pin


TRIPLE = r"\((-?[0-9.eE+-]+):(-?[0-9.eE+-]+):(-?[0-9.eE+-]+)\)"
EDGE = r"\((posedge|negedge) (\S+)\)"
SDF_LINES = {
    "(DELAYFILE": re.compile(r"\(DELAYFILE$"),
    "(SDFVERSION": re.compile(r"\(SDFVERSION \"[^\"]*\"\)$"),
    "(DESIGN": re.compile(r"\(DESIGN \"[^\"]*\"\)$"),
    "(VENDOR": re.compile(r"\(VENDOR \"[^\"]*\"\)$"),
    "(PROGRAM": re.compile(r"\(PROGRAM \"[^\"]*\"\)$"),
    "(DIVIDER": re.compile(r"\(DIVIDER /\)$"),
    "(TIMESCALE": re.compile(r"\(TIMESCALE 1ps\)$"),
    "(CELL": re.compile(r"\(CELL$"),
    "(CELLTYPE": re.compile(r"\(CELLTYPE \"(\w+)\"\)$"),
    "(INSTANCE": re.compile(r"\(INSTANCE ?(\S*)\)$"),
    "(DELAY": re.compile(r"\(DELAY$"),
    "(ABSOLUTE": re.compile(r"\(ABSOLUTE$"),
    "(TIMINGCHECK": re.compile(r"\(TIMINGCHECK$"),
    "(INTERCONNECT": re.compile(rf"\(INTERCONNECT (\S+) (\S+) {TRIPLE} {TRIPLE}\)$"),
    "(IOPATH": re.compile(rf"\(IOPATH (\S+) (\S+) {TRIPLE} {TRIPLE}\)$"),
    "(PORT": re.compile(rf"\(PORT (\S+) {TRIPLE} {TRIPLE}\)$"),
    "(SETUPHOLD": re.compile(rf"\(SETUPHOLD {EDGE} {EDGE} {TRIPLE} {TRIPLE}\)$"),
    "(PERIOD": re.compile(rf"\(PERIOD {EDGE} {TRIPLE}\)$"),
    "(WIDTH": re.compile(rf"\(WIDTH {EDGE} {TRIPLE}\)$"),
}
OPENERS = {"(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK"}


class Delays:
    """Every delay and timing check of the SDF that nextpnr writes, in ns.

    Any line that is not one of the forms nextpnr writes stops the check, so a
    changed or damaged file cannot drop delays without notice.
    """

    def __init__(self, path):
        self.interconnect = {}
        self.iopath = {}
        self.checks = defaultdict(dict)
        self.cell_type = {}
        try:
            handle = open(path)
        except OSError as problem:
            raise CannotRun(f"{path}: cannot read the delays ({problem})")

        depth = 0
        celltype = instance = None
        seen_header = False
        with handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line:
                    continue
                if line == ")":
                    depth -= 1
                    if depth < 0:
                        raise CannotRun(f"{path}:{number}: unbalanced parenthesis")
                    continue
                head = line.split(None, 1)[0]
                pattern = SDF_LINES.get(head)
                match = pattern.match(line) if pattern else None
                if not match:
                    raise CannotRun(f"{path}:{number}: unexpected SDF line: {line[:120]}")
                if head == "(DELAYFILE":
                    seen_header = True
                elif not seen_header:
                    raise CannotRun(f"{path}:{number}: no DELAYFILE header")
                if head == "(CELL":
                    celltype = instance = None
                if head in OPENERS:
                    depth += 1
                elif head == "(CELLTYPE":
                    celltype = match.group(1)
                elif head == "(INSTANCE":
                    if celltype is None:
                        raise CannotRun(f"{path}:{number}: INSTANCE without CELLTYPE")
                    instance = unescape(match.group(1))
                    self.cell_type[instance] = celltype
                elif head in ("(IOPATH", "(SETUPHOLD") and instance is None:
                    raise CannotRun(f"{path}:{number}: {head[1:]} outside a cell")
                elif head == "(INTERCONNECT":
                    values = self.values(match.groups()[2:])
                    self.interconnect[(split_pin(match.group(1)), split_pin(match.group(2)))] = values
                elif head == "(IOPATH":
                    values = self.values(match.groups()[2:])
                    self.iopath[(instance, unescape(match.group(1)), unescape(match.group(2)))] = values
                elif head == "(SETUPHOLD":
                    pin, clock_edge, clock_pin = unescape(match.group(2)), match.group(3), unescape(match.group(4))
                    setup = self.values(match.groups()[4:7])[1]
                    hold = self.values(match.groups()[7:10])[1]
                    key = (clock_pin, "rise" if clock_edge == "posedge" else "fall")
                    old_setup, old_hold = self.checks[(instance, pin)].get(key, (setup, hold))
                    self.checks[(instance, pin)][key] = (max(setup, old_setup), max(hold, old_hold))
        if depth != 0 or not seen_header:
            raise CannotRun(f"{path}: the file ends inside a block, so it is truncated")
        if not self.interconnect:
            raise CannotRun(f"{path}: no INTERCONNECT delays")

    @staticmethod
    def values(groups):
        numbers = [float(value) / 1000.0 for value in groups]
        return min(numbers), max(numbers)

    def wire(self, source, sink):
        """(min, max) delay of one routed connection, or None."""
        return self.interconnect.get((source, sink))

    def arc(self, cell, from_pin, to_pin):
        return self.iopath.get((cell, from_pin, to_pin))


def lut_ram_read_delay(database, speed):
    """(min, max) ns from the write clock of a LUT RAM to its read output.

    nextpnr writes no such arc, because it does not time a write through LUT
    RAM, so the check takes it from the Trellis speed-grade data (SDPRAME).
    """
    path = os.path.join(database, "timing", f"speed_{speed}", "cells.json")
    try:
        with open(path) as handle:
            entries = json.load(handle)["SDPRAME"]
        values = [value for entry in entries if entry.get("type") == "IOPath" and entry.get("from_pin") == "WCK"
                  for edge in ("rising", "falling") for value in entry[edge]]
    except (OSError, ValueError, KeyError, TypeError) as problem:
        raise CannotRun(f"{path}: cannot read the LUT RAM timing ({problem})", "missing")
    if not values:
        raise CannotRun(f"{path}: no WCK to F delay for SDPRAME")
    return min(values) / 1000.0, max(values) / 1000.0


def launch_delay(netlist, delays, lut_ram, cell_name, clock_port, port):
    """(min, max) clock-to-output delay of a launching pin, or None."""
    value = delays.arc(cell_name, clock_port, port)
    cell = netlist.cells[cell_name]
    if value is None and cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
        value = lut_ram
    return value


# clocks

def read_clocks(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
        clocks = {row["object"]: (row["clock"], 1000.0 / float(row["mhz"])) for row in rows}
    except (OSError, KeyError, ValueError, TypeError, ZeroDivisionError) as problem:
        raise CannotRun(f"{path}: cannot read the clock table ({problem})")
    if not clocks:
        raise CannotRun(f"{path}: the clock table is empty")
    return clocks


class ClockFinder:
    """Names the clock on a net by walking back through buffers and I/O to a clock table entry."""

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.cache = {}

    def name(self, net):
        if net in self.cache:
            return self.cache[net]
        start = net
        seen = set()
        result = None
        while net is not None and net not in seen:
            seen.add(net)
            name = self.netlist.net_name.get(net, "")
            if name in self.table:
                result = self.table[name][0]
                break
            driver = self.netlist.driver.get(net)
            if driver is None:
                break
            cell_name, _ = driver
            kind = self.netlist.cells[cell_name]["type"]
            if kind in CLOCK_BUFFERS:
                net = self.netlist.pin_net(cell_name, CLOCK_BUFFERS[kind][0])
            elif kind == "TRELLIS_IO":
                net = self.netlist.pin_net(cell_name, "B")
            else:
                break
        self.cache[start] = result
        return result


# crossing search

def find_crossings(netlist, delays, lut_ram, table, report):
    periods = {clock: period for clock, period in table.values()}
    clocks = ClockFinder(netlist, table)
    roles = {name: cell_role(netlist, name) for name in netlist.cells}

    def clock_of(cell_name, clock_port, launching=False):
        net = netlist.pin_net(cell_name, clock_port)
        if net is None:
            return None, None
        clock = clocks.name(net)
        if clock is None:
            raise UnknownClock(f"{cell_name}.{clock_port} is clocked by {netlist.net_name.get(net, net)}, "
                               f"which is not in the clock table")
        cell = netlist.cells[cell_name]
        # An I/O cell inverts the clock of its input and output registers apart.
        mux = "CLKMUX"
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            mux = "CLKIMUX" if launching else "CLKOMUX"
        edge = "fall" if cell.get("parameters", {}).get(mux, "").strip() == "INV" else "rise"
        return clock, edge

    # clocks that can reach each net, to prune the path search
    reach_cache = {}

    def reach(net, stack=()):
        if net in reach_cache:
            return reach_cache[net]
        found = set()
        driver = netlist.driver.get(net)
        if driver is not None and net not in stack:
            cell_name, port = driver
            launch, _, combinational = roles[cell_name]
            if port in launch:
                clock, _ = clock_of(cell_name, launch[port], launching=True)
                if clock:
                    found.add(clock)
            for input_port in combinational.get(port, []):
                found |= reach(netlist.pin_net(cell_name, input_port), stack + (net,))
        reach_cache[net] = found
        return found

    def arrivals(cell_name, port, foreign, memo, stack=()):
        """Latest arrival (ns) at a cell's input pin from each launching cell."""
        net = netlist.pin_net(cell_name, port)
        if net is None or not (reach(net) & foreign):
            return {}
        if net not in netlist.driver:
            return {}
        driver_cell, driver_port = netlist.driver[net]
        wire = delays.wire((driver_cell, driver_port), (cell_name, port))
        if wire is None:
            if net not in netlist.routed:
                report.error("routing", f"net {netlist.net_name.get(net, net)} into {cell_name}.{port} is not routed")
            else:
                report.error("timing-data", f"no routed delay from {driver_cell}.{driver_port} to {cell_name}.{port}")
            wire = (0.0, 0.0)
        key = (driver_cell, driver_port)
        if key not in memo:
            found = {}
            launch, _, combinational = roles[driver_cell]
            if driver_port in launch:
                clock, edge = clock_of(driver_cell, launch[driver_port], launching=True)
                clock_to_out = launch_delay(netlist, delays, lut_ram, driver_cell, launch[driver_port], driver_port)
                if clock_to_out is None:
                    report.error("timing-data", f"no clock-to-output delay for {driver_cell}.{driver_port}")
                    clock_to_out = (0.0, 0.0)
                found[(driver_cell, driver_port)] = (clock_to_out[1], clock, edge, 0)
            if key not in stack:
                for input_port in combinational.get(driver_port, []):
                    # an arc without an IOPATH has no timing path in nextpnr's own model
                    cell_delay = delays.arc(driver_cell, input_port, driver_port)
                    if cell_delay is None:
                        continue
                    upstream = arrivals(driver_cell, input_port, foreign, memo, stack + (key,))
                    for source, (delay, clock, edge, depth) in upstream.items():
                        total = delay + cell_delay[1]
                        if source not in found or found[source][0] < total:
                            found[source] = (total, clock, edge, depth + 1)
            memo[key] = found
        return {source: (delay + wire[1], clock, edge, depth)
                for source, (delay, clock, edge, depth) in memo[key].items()}

    # The search skips cones that only the capturing clock reaches, so its
    # results are kept apart for each capturing clock.
    crossings = []
    memo = defaultdict(dict)
    for cell_name in netlist.cells:
        _, capture, _ = roles[cell_name]
        for port, clock_port in capture.items():
            clock, capture_edge = clock_of(cell_name, clock_port)
            if clock is None:
                continue
            foreign = set(periods) - {clock}
            sources = arrivals(cell_name, port, foreign, memo[clock])
            setup = max((setup for setup, _ in delays.checks.get((cell_name, port), {}).values()), default=0.0)
            for (source_cell, source_port), (delay, source_clock, edge, depth) in sources.items():
                if source_clock == clock:
                    continue
                crossings.append({
                    "source": source_cell, "source_port": source_port, "source_clock": source_clock, "edge": edge,
                    "destination": cell_name, "port": port, "clock": clock, "capture_edge": capture_edge,
                    "delay": delay + setup, "depth": depth, "fan_in": len(sources),
                })

    structure = Structure(netlist, clocks)
    for crossing in crossings:
        classify(crossing, netlist, structure, periods)
    return crossings


class Structure:
    """Synchronizer and FIFO instances of the netlist, found by name and source file."""

    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.first_flops = defaultdict(set)
        for name, cell in netlist.cells.items():
            if cell["type"] != "TRELLIS_FF" or source_file(cell) != "wb_sync2.sv":
                continue
            if register_name(name).endswith(".sync_meta"):
                net = netlist.pin_net(name, "CLK")
                self.first_flops[instance_of(name)].add(clocks.name(net) if net is not None else None)

    def data_driver(self, cell_name):
        for port in ("DI", "M"):
            net = self.netlist.pin_net(cell_name, port)
            if net is not None and net in self.netlist.driver:
                return self.netlist.driver[net][0]
        return None

    def synchronizer_flop(self, cell_name, stage):
        cell = self.netlist.cells.get(cell_name)
        return (cell is not None and cell["type"] == "TRELLIS_FF" and source_file(cell) == "wb_sync2.sv"
                and register_name(cell_name).endswith("." + stage))

    def synchronizer_pair(self, cell_name):
        """The (first, second) flops of the wb_sync2 bit that cell_name belongs to, or None.

        Yosys merges identical synchronizers of different instances, so the
        pair is found by connection, not by instance name.
        """
        if self.synchronizer_flop(cell_name, "sync_hold"):
            first = self.data_driver(cell_name)
            return (first, cell_name) if first and self.synchronizer_flop(first, "sync_meta") else None
        net = self.netlist.pin_net(cell_name, "Q")
        for sink, port in self.netlist.sinks.get(net, []):
            if port in ("DI", "M") and self.synchronizer_flop(sink, "sync_hold"):
                return cell_name, sink
        return None

    def fifo_storage(self, source_name, destination_name, clock):
        """The FIFO instance whose storage read this is, or None."""
        for _, ram, pointer_sync in FIFO_STORAGE:
            marker = f".{ram}."
            position = source_name.rfind(marker)
            while position > 0:
                fifo = source_name[:position]
                if (register_name(destination_name) == f"{fifo}.{ram}.rd_data"
                        and clock in self.first_flops.get(f"{fifo}.{pointer_sync}", ())):
                    return fifo
                position = source_name.rfind(marker, 0, position)
        return None


BEACON = re.compile(r"\.g_beacon\[\d+\]\.(divide|toggle)$")


# An asynchronous reset asserts with no relation to the capturing clock, and
# its release is synchronized at the destination, so the capturing period
# does not bound it. It must reach every domain within one period of the
# clock that launches it, so that all domains are in reset before the
# launching domain's next edge (Clocks and resets, Crossing check).
RESET_KINDS = {"reset", "reset into synchronizer", "beacon reset"}


def classify(crossing, netlist, structure, periods):
    classify_rule(crossing, netlist, structure, periods)
    if crossing.get("kind") in RESET_KINDS:
        crossing["bound"] = periods[crossing["source_clock"]]


def classify_rule(crossing, netlist, structure, periods):
    destination = netlist.cells[crossing["destination"]]
    source = netlist.cells[crossing["source"]]
    destination_file = source_file(destination)
    destination_name = register_name(crossing["destination"])
    instance = instance_of(crossing["destination"])
    reset_pin = crossing["port"] == "LSR"

    crossing["bound"] = min(periods[crossing["source_clock"]], periods[crossing["clock"]])
    crossing["instance"] = instance
    crossing["problem"] = None

    for exception in EXCEPTIONS:
        if (crossing["source_clock"] in exception["from"] and crossing["clock"] in exception["to"]
                and exception["edge"] in (None, crossing["edge"])
                and exception.get("capture_edge") in (None, crossing["capture_edge"])
                and (destination["type"], crossing["port"]) in exception["cells"]):
            crossing["kind"] = exception["kind"]
            crossing["bound"] = exception["bound"]
            return

    if destination["type"] == "TRELLIS_FF" and destination_file == "wb_reset_sync.sv":
        crossing["kind"] = "reset"
        if not reset_pin:
            crossing["problem"] = ("structure", "reaches a reset synchronizer other than through its reset")
        elif not asynchronous_reset(destination):
            crossing["problem"] = ("structure", "reaches a reset synchronizer whose reset is synchronous")
        return

    if destination["type"] == "TRELLIS_FF" and destination_file == "wb_sync2.sv" and reset_pin:
        # A raw reset may clear both flops of a synchronizer bit together.
        # The second flop then sees the first one's reset value at release,
        # so only the first can go metastable, which the second resolves.
        crossing["kind"] = "reset into synchronizer"
        pair = structure.synchronizer_pair(crossing["destination"])
        if pair is None:
            crossing["problem"] = ("structure", "reset into a synchronizer flop that is not one of a sync_meta, "
                                                "sync_hold pair")
            return
        first, second = (netlist.cells[name] for name in pair)
        same_reset = (netlist.pin_net(pair[0], "LSR") == netlist.pin_net(pair[1], "LSR")
                      and first.get("parameters", {}).get("REGSET") == second.get("parameters", {}).get("REGSET"))
        if not (asynchronous_reset(first) and asynchronous_reset(second) and same_reset):
            crossing["problem"] = ("structure", "the two flops of the synchronizer bit do not share one "
                                                "asynchronous reset and reset value")
        return

    if destination["type"] == "TRELLIS_FF" and destination_file == "wb_sync2.sv":
        if not destination_name.endswith(".sync_meta"):
            crossing["kind"] = "two-flop"
            crossing["problem"] = ("structure", "lands in a synchronizer flop other than sync_meta")
            return
        synchronizer = instance.rsplit(".", 1)[-1]
        pointer = any(synchronizer == sync for _, _, sync in FIFO_STORAGE) or synchronizer.endswith("gray_sync")
        crossing["kind"] = "FIFO pointer" if pointer else "two-flop"
        if crossing["fan_in"] > 1:
            crossing["problem"] = ("logic", f"logic from {crossing['fan_in']} flops in front of the synchronizer")
        return

    if (reset_pin and destination_file == "wb_clock_monitor.sv" and BEACON.search(destination_name)
            and asynchronous_reset(destination)):
        # The beacon runs in the watched clock but is reset by the core reset,
        # because the watched domain may be in reset exactly when its clock is
        # missing. A release near a watched-clock edge can only shift the
        # beacon's phase, and the beacon is read through beacon_sync.
        crossing["kind"] = "beacon reset"
        crossing["instance"] = instance.rsplit(".g_beacon", 1)[0]
        return

    ram_source = source["type"] in RAM_TYPES or source.get("parameters", {}).get("MODE") == "DPRAM"
    if ram_source and destination["type"] == "TRELLIS_FF" and not reset_pin:
        fifo = structure.fifo_storage(crossing["source"], crossing["destination"], crossing["clock"])
        if fifo:
            crossing["kind"] = "FIFO storage"
            crossing["instance"] = fifo
            return

    crossing["kind"] = "reset, unsynchronized" if reset_pin else "unsynchronized"
    crossing["problem"] = ("unsynchronized", "does not land in a synchronizer")


# report

def summarize(crossings, report):
    groups = defaultdict(list)
    for crossing in crossings:
        key = (crossing["source_clock"], crossing["clock"], crossing["kind"], crossing["instance"], crossing["bound"])
        groups[key].append(crossing)

    rows = []
    for (source_clock, clock, kind, instance, _), members in sorted(groups.items()):
        worst = max(members, key=lambda crossing: crossing["delay"])
        rows.append((source_clock, clock, kind, instance or "(top)", str(len(members)),
                     f"{worst['delay']:.2f}", f"{worst['bound']:.2f}"))
        for crossing in members:
            if crossing["problem"]:
                kind, text = crossing["problem"]
                report.error(kind, f"{crossing['source']} ({crossing['source_clock']}) to {crossing['destination']}."
                                   f"{crossing['port']} ({crossing['clock']}): {text}")
            if crossing["delay"] >= crossing["bound"]:
                report.error("delay", f"{crossing['source']} ({crossing['source_clock']}) to {crossing['destination']}."
                                      f"{crossing['port']} ({crossing['clock']}): routed delay "
                                      f"{crossing['delay']:.3f} ns, not under {crossing['bound']:.3f} ns")

    print_table(("from", "to", "kind", "instance", "bits", "worst ns", "bound ns"), rows)

    kinds = defaultdict(int)
    for crossing in crossings:
        kinds[crossing["kind"]] += 1
    print("bits by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    return rows


def write_csv(path, crossings):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["from", "to", "kind", "instance", "source", "destination", "pin", "delay_ns", "bound_ns",
                         "problem"])
        for crossing in sorted(crossings, key=lambda crossing: (crossing["instance"], crossing["destination"])):
            writer.writerow([crossing["source_clock"], crossing["clock"], crossing["kind"], crossing["instance"],
                             crossing["source"], crossing["destination"], crossing["port"],
                             f"{crossing['delay']:.3f}", f"{crossing['bound']:.3f}",
                             crossing["problem"][1] if crossing["problem"] else ""])


def print_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())


def routed_parser(description):
    """Arguments that every check of a routed design takes."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("routed", help="routed design written by nextpnr --write")
    parser.add_argument("--sdf", help="delays written by nextpnr --sdf (default: routed.sdf beside the design)")
    parser.add_argument("--clocks", default="fpga/clocks.csv")
    parser.add_argument("--expect", metavar="KIND",
                        help="pass only if the check fails with at least one error of this kind")
    return parser


def timing_arguments(parser):
    parser.add_argument("--database", default=TRELLIS, help="Trellis ECP5 database, for the LUT RAM timing")
    parser.add_argument("--speed", default="7", help="speed grade of the timing data")


def finish(report, args, summary):
    """Print the verdict and return the exit status, honouring --expect."""
    kinds = {kind for kind, _ in report.errors}
    if args.expect:
        if args.expect in kinds:
            print(f"{report.tag}: rejected as expected ({args.expect})")
            return 0
        print(f"{report.tag}: expected an error of kind '{args.expect}', got "
              f"{', '.join(sorted(kinds)) if kinds else 'none'}")
        return 1
    if report.errors:
        print(f"{report.tag}: FAILED, {len(report.errors)} errors")
        return 1
    print(f"{report.tag}: passed, {summary}")
    return 0


def inputs_present(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing", "missing")


exit_status = 1


def main():
    parser = routed_parser(__doc__)
    timing_arguments(parser)
    parser.add_argument("--csv", help="write every crossing, one row a bit, to this file")
    args = parser.parse_args()

    report = Report("check_crossings")
    summary = ""
    sdf = args.sdf or os.path.join(os.path.dirname(args.routed), "routed.sdf")
    try:
        inputs_present((args.routed, sdf, args.clocks))
        table = read_clocks(args.clocks)
        netlist = Netlist(args.routed)
        delays = Delays(sdf)
        lut_ram = lut_ram_read_delay(args.database, args.speed)
        crossings = find_crossings(netlist, delays, lut_ram, table, report)
        rows = summarize(crossings, report)
        if args.csv:
            write_csv(args.csv, crossings)
        if not crossings:
            report.error("parse", "no clock crossings found, which a design with two clocks cannot have")
        summary = f"{len(crossings)} crossing bits in {len(rows)} groups"
        print(f"check_crossings: {summary}, "
              f"{sum(1 for crossing in crossings if crossing['problem'])} without a synchronizer or a rule, "
              f"{sum(1 for crossing in crossings if crossing['delay'] >= crossing['bound'])} over their bound")
    except CannotRun as problem:
        report.error(problem.kind, f"cannot run: {problem}")

    global exit_status
    exit_status = finish(report, args, summary)


def run(entry):
    # the path search recurses once per cell along a path
    sys.setrecursionlimit(200000)
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=entry)
    worker.start()
    worker.join()


if __name__ == "__main__":
    run(main)
    sys.exit(exit_status)
