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

FIFO_MODULES = {"wb_async_fifo.sv", "wb_mac_fifo.sv"}
RAM_TYPES = {"DP16KD", "PDPW16KD"}

# Crossings that the clock and reset plan allows without a synchronizer
# (Clocks and resets, Crossings). Each gives its own bound in ns.
#
# The fixed-phase transfer of hr_ck_enable has 7.5 ns from the falling edge
# of hr_clk to the next hr_clk90 rising edge (HyperRAM clock enable).
#
# The start sequence of a 7:1 side releases the gearing reset and then the
# ECLKSYNCB stop, 16 reference cycles apart, while the edge clock is stopped
# (Resets). ECLKSYNCB takes STOP through its own synchronizer, so only the
# order matters, and the bound is one step of the sequence, 640 ns.
EXCEPTIONS = [
    {"kind": "fixed phase", "from": {"hr_clk"}, "edge": "fall", "to": {"hr_clk90"},
     "cells": {("IOLOGIC", "TXDATA0"), ("SIOLOGIC", "TXDATA0")}, "bound": 7.5},
    {"kind": "start sequence", "from": {"ref_clk"}, "edge": None,
     "to": {"eclk_l", "eclk_r", "lvds_clk_l", "lvds_clk_r"},
     "cells": {("ECLKSYNCB", "STOP"), ("CLKDIVF", "RST"), ("IOLOGIC", "LSR")}, "bound": 16 * 40.0},
]


class Report:
    def __init__(self):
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
            netnames = module["netnames"]
        except (OSError, ValueError, KeyError, AttributeError, StopIteration) as problem:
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
            for port, bits in cell.get("connections", {}).items():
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


# timing arcs of the cell types that nextpnr writes for the ECP5

DP16KD_PORT = re.compile(r"^(?:(?:DI|AD|DO|CS)([AB])\d+|(?:CE|OCE|WE|RST|CLK)([AB]))$")
PDPW16KD_WRITE = re.compile(r"^(?:DI\d+|ADW\d+|BE\d+|CSW\d+|CEW|CLKW)$")
PDPW16KD_READ = re.compile(r"^(?:DO\d+|ADR\d+|CSR\d+|CER|OCER|CLKR|RST)$")
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"),
                 "ECLKSYNCB": ("ECLKI", "ECLKO")}
IGNORED = {"EHXPLLL", "TRELLIS_IO", "GSR", "SGSR"}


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
        launch = {port: "CLK" for port in outputs if port.startswith("RXDATA")}
        capture = {port: "CLK" for port in inputs
                   if port.startswith("TXDATA") or port.startswith("TSDATA") or port in ("LSR", "CE")}
        return launch, capture, {"IOLDO": [port for port in inputs if port == "IOLDOI"]}

    if kind == "ECLKSYNCB":
        return {}, {"STOP": "ECLKO"}, {}

    if kind == "CLKDIVF":
        return {}, {port: "CLKI" for port in ("RST", "ALIGNWD") if port in inputs}, {}

    if kind == "DCCA":
        return {}, {"CE": "CLKI"} if "CE" in inputs else {}, {}

    if kind in IGNORED or kind == "TRELLIS_ECLKBUF":
        return {}, {}, {}

    raise CannotRun(f"cell {cell_name} has type {kind}, whose timing this check does not model", "cell")


# routed delays

SDF_VALUE = r"\(\s*(-?[\d.]*)(?::(-?[\d.]*):(-?[\d.]*))?\s*\)"


def sdf_max(text):
    values = [float(value) for value in re.match(SDF_VALUE, text).groups() if value not in (None, "")]
    return max(values) if values else 0.0


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Delays:
    def __init__(self, path):
        self.interconnect = {}
        self.iopath = {}
        self.setup = {}
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as problem:
            raise CannotRun(f"{path}: cannot read the delays ({problem})")
        if "(DELAYFILE" not in text or "(TIMESCALE 1ps)" not in text:
            raise CannotRun(f"{path}: not an SDF file in picoseconds")

        value = r"(\([^()]*\))"
        for match in re.finditer(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + value, text):
            source, sink = unescape(match.group(1)), unescape(match.group(2))
            self.interconnect[(tuple(source.rsplit("/", 1)), tuple(sink.rsplit("/", 1)))] = \
                sdf_max(match.group(3)) / 1000.0

        cells = re.split(r"\(CELL\s", text)
        for chunk in cells[1:]:
            instance = re.search(r"\(INSTANCE\s*([^)]*)\)", chunk)
            if not instance:
                raise CannotRun(f"{path}: a CELL entry has no INSTANCE")
            name = unescape(instance.group(1).strip())
            for match in re.finditer(r"\(IOPATH\s+(?:\((?:posedge|negedge)\s+)?(\w+)\)?\s+(\w+)\s+" + value, chunk):
                self.iopath[(name, match.group(1), match.group(2))] = sdf_max(match.group(3)) / 1000.0
            for match in re.finditer(r"\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\w+)\)\s+\((?:posedge|negedge)\s+\w+\)\s+"
                                     + value, chunk):
                key = (name, match.group(1))
                self.setup[key] = max(self.setup.get(key, 0.0), sdf_max(match.group(2)) / 1000.0)
        if not self.interconnect:
            raise CannotRun(f"{path}: no INTERCONNECT delays")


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

def find_crossings(netlist, delays, table, report):
    periods = {clock: period for clock, period in table.values()}
    clocks = ClockFinder(netlist, table)
    roles = {name: cell_role(netlist, name) for name in netlist.cells}

    # the module of each instance, by the source file most of its cells name
    votes = defaultdict(lambda: defaultdict(int))
    for name, cell in netlist.cells.items():
        file = source_file(cell)
        if file:
            votes[instance_of(name)][file] += 1
    modules = {instance: max(files, key=files.get) for instance, files in votes.items()}

    def clock_of(cell_name, clock_port):
        net = netlist.pin_net(cell_name, clock_port)
        if net is None:
            return None, None
        clock = clocks.name(net)
        if clock is None:
            raise UnknownClock(f"{cell_name}.{clock_port} is clocked by {netlist.net_name.get(net, net)}, "
                            f"which is not in the clock table")
        cell = netlist.cells[cell_name]
        edge = "fall" if cell.get("parameters", {}).get("CLKMUX", "").strip() == "INV" else "rise"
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
                clock, _ = clock_of(cell_name, launch[port])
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
        wire = delays.interconnect.get(((driver_cell, driver_port), (cell_name, port)))
        if wire is None:
            if net not in netlist.routed:
                report.error("routing", f"net {netlist.net_name.get(net, net)} into {cell_name}.{port} is not routed")
            else:
                report.error("timing-data", f"no routed delay from {driver_cell}.{driver_port} to {cell_name}.{port}")
            wire = 0.0
        key = (driver_cell, driver_port)
        if key not in memo:
            found = {}
            launch, _, combinational = roles[driver_cell]
            if driver_port in launch:
                clock, edge = clock_of(driver_cell, launch[driver_port])
                clock_to_out = delays.iopath.get((driver_cell, launch[driver_port], driver_port), 0.0)
                found[(driver_cell, driver_port)] = (clock_to_out, clock, edge, 0)
            if key not in stack:
                for input_port in combinational.get(driver_port, []):
                    cell_delay = delays.iopath.get((driver_cell, input_port, driver_port), 0.0)
                    upstream = arrivals(driver_cell, input_port, foreign, memo, stack + (key,))
                    for source, (delay, clock, edge, depth) in upstream.items():
                        total = delay + cell_delay
                        if source not in found or found[source][0] < total:
                            found[source] = (total, clock, edge, depth + 1)
            memo[key] = found
        return {source: (delay + wire, clock, edge, depth) for source, (delay, clock, edge, depth) in memo[key].items()}

    # The search skips cones that only the capturing clock reaches, so its
    # results are kept apart for each capturing clock.
    crossings = []
    memo = defaultdict(dict)
    for cell_name in netlist.cells:
        _, capture, _ = roles[cell_name]
        for port, clock_port in capture.items():
            clock, _ = clock_of(cell_name, clock_port)
            if clock is None:
                continue
            foreign = set(periods) - {clock}
            sources = arrivals(cell_name, port, foreign, memo[clock])
            setup = delays.setup.get((cell_name, port), 0.0)
            all_sources = {source for source in sources}
            for (source_cell, source_port), (delay, source_clock, edge, depth) in sources.items():
                if source_clock == clock:
                    continue
                crossings.append({
                    "source": source_cell, "source_port": source_port, "source_clock": source_clock, "edge": edge,
                    "destination": cell_name, "port": port, "clock": clock,
                    "delay": delay + setup, "depth": depth, "fan_in": len(all_sources),
                })

    for crossing in crossings:
        classify(crossing, netlist, modules, periods)
    return crossings


def classify(crossing, netlist, modules, periods):
    destination = netlist.cells[crossing["destination"]]
    source = netlist.cells[crossing["source"]]
    destination_file = source_file(destination)
    destination_name = register_name(crossing["destination"])
    instance = instance_of(crossing["destination"])
    parent = instance.rsplit(".", 1)[0] if "." in instance else ""
    reset_pin = crossing["port"] == "LSR"

    crossing["bound"] = min(periods[crossing["source_clock"]], periods[crossing["clock"]])
    crossing["instance"] = instance
    crossing["problem"] = None

    for exception in EXCEPTIONS:
        if (crossing["source_clock"] in exception["from"] and crossing["clock"] in exception["to"]
                and exception["edge"] in (None, crossing["edge"])
                and (destination["type"], crossing["port"]) in exception["cells"]):
            crossing["kind"] = exception["kind"]
            crossing["bound"] = exception["bound"]
            return

    if destination["type"] == "TRELLIS_FF" and destination_file == "wb_reset_sync.sv":
        crossing["kind"] = "reset"
        if not reset_pin:
            crossing["problem"] = ("structure", "reaches a reset synchronizer other than through its reset")
        return

    if destination["type"] == "TRELLIS_FF" and destination_file == "wb_sync2.sv" and not reset_pin:
        if not destination_name.endswith(".sync_meta") and ".sync_meta[" not in destination_name:
            crossing["kind"] = "two-flop"
            crossing["problem"] = ("structure", "lands in a synchronizer flop other than sync_meta")
        elif modules.get(parent) in FIFO_MODULES:
            synchronizer = instance.rsplit(".", 1)[-1]
            pointer = "gray" in synchronizer or "ptr" in synchronizer
            crossing["kind"] = "gray pointer" if pointer else "FIFO handshake"
        else:
            crossing["kind"] = "two-flop"
        if crossing["fan_in"] > 1:
            crossing["problem"] = ("logic", f"logic from {crossing['fan_in']} flops in front of the synchronizer")
        return

    ram_source = source["type"] in RAM_TYPES or source.get("parameters", {}).get("MODE") == "DPRAM"
    if ram_source:
        for prefix in fifo_prefixes(crossing["source"], modules):
            if crossing["destination"].startswith(prefix + "."):
                crossing["kind"] = "FIFO storage"
                crossing["instance"] = prefix
                return

    crossing["kind"] = "reset, unsynchronized" if reset_pin else "unsynchronized"
    crossing["problem"] = ("unsynchronized", "does not land in a synchronizer")


def fifo_prefixes(cell_name, modules):
    parts = cell_name.split(".")
    for length in range(len(parts) - 1, 0, -1):
        prefix = ".".join(parts[:length])
        if modules.get(prefix) in FIFO_MODULES:
            yield prefix


# report

def summarize(crossings, report):
    groups = defaultdict(list)
    for crossing in crossings:
        key = (crossing["source_clock"], crossing["clock"], crossing["kind"], crossing["instance"])
        groups[key].append(crossing)

    rows = []
    for (source_clock, clock, kind, instance), members in sorted(groups.items()):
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

    header = ("from", "to", "kind", "instance", "bits", "worst ns", "bound ns")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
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


exit_status = 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed design written by nextpnr --write")
    parser.add_argument("--sdf", help="delays written by nextpnr --sdf (default: routed.sdf beside the design)")
    parser.add_argument("--clocks", default="fpga/clocks.csv")
    parser.add_argument("--csv", help="write every crossing, one row a bit, to this file")
    parser.add_argument("--expect", metavar="KIND",
                        help="pass only if the check fails with at least one error of this kind")
    args = parser.parse_args()

    report = Report()
    crossings = []
    sdf = args.sdf or os.path.join(os.path.dirname(args.routed), "routed.sdf")
    try:
        for path in (args.routed, sdf, args.clocks):
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing", "missing")
        table = read_clocks(args.clocks)
        netlist = Netlist(args.routed)
        delays = Delays(sdf)
        crossings = find_crossings(netlist, delays, table, report)
        rows = summarize(crossings, report)
        if args.csv:
            write_csv(args.csv, crossings)
        if not crossings:
            report.error("parse", "no clock crossings found, which the write buffer cannot have")
        print(f"check_crossings: {len(crossings)} crossing bits in {len(rows)} groups, "
              f"{sum(1 for crossing in crossings if crossing['problem'])} without a synchronizer or with logic "
              f"in front of one, {sum(1 for crossing in crossings if crossing['delay'] >= crossing['bound'])} over "
              f"their bound")
    except CannotRun as problem:
        report.error(problem.kind, f"cannot run: {problem}")

    global exit_status
    kinds = {kind for kind, _ in report.errors}
    if args.expect:
        if args.expect in kinds:
            print(f"check_crossings: rejected as expected ({args.expect})")
            exit_status = 0
        else:
            print(f"check_crossings: expected an error of kind '{args.expect}', got "
                  f"{', '.join(sorted(kinds)) if kinds else 'none'}")
        return
    if report.errors:
        print(f"check_crossings: FAILED, {len(report.errors)} errors")
        return
    print("check_crossings: passed")
    exit_status = 0


if __name__ == "__main__":
    # the path search recurses once per cell along a path
    sys.setrecursionlimit(200000)
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=main)
    worker.start()
    worker.join()
    sys.exit(exit_status)
