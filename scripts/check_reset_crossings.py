#!/usr/bin/env python3
"""Find every asynchronous reset that reaches running logic of another clock unsynchronized."""
import argparse
import csv
import json
import os
import re
import sys
import threading
from collections import defaultdict

from check_crossings import CannotRun, Report, finish, read_clocks

# Cells whose outputs follow their inputs without a clock. The carry, the
# multiplier and the LUT RAM read are taken as reaching every output from
# every input, which can only add paths. A delay line passes only its data
# input to Z. LOADN, MOVE and DIRECTION change how long that takes, not what
# passes, and Z carries pad data that its capture flops sample without a
# fixed phase anyway (HyperRAM read capture), so a reset reaching LOADN is
# not a reset crossing.
COMBINATIONAL = {
    "LUT4": None, "PFUMX": None, "L6MUX21": None, "CCU2C": None, "MULT18X18D": None, "ALU54B": None,
    "DCCA": None, "DELAYG": None,
    "DELAYF": {"Z": ("A",), "CFLAG": ("LOADN", "MOVE", "DIRECTION")},
    "TRELLIS_DPR16X4": {"DO": ("RAD",)},
}
CLOCK_BUFFERS = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "TRELLIS_ECLKBUF": "ECLKI", "TRELLIS_IO": "B"}
CHECKED_PINS = ("DI", "M", "CE")


class Netlist:
    """Flattened Yosys netlist of synth_ecp5, one bit a net."""

    def __init__(self, path, top):
        try:
            with open(path) as handle:
                modules = json.load(handle)["modules"]
            if top is None:
                tops = [name for name, module in modules.items()
                        if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
                if len(tops) != 1:
                    raise CannotRun(f"{path}: expected one top module, found {len(tops)}")
                top = tops[0]
            module = modules[top]
            self.cells = module["cells"]
            netnames = module["netnames"]
            ports = module.get("ports", {})
        except (OSError, ValueError, KeyError, TypeError, AttributeError) as problem:
            raise CannotRun(f"{path}: cannot read the synthesized design ({problem})")
        if not any(cell.get("type") == "TRELLIS_FF" for cell in self.cells.values()):
            raise CannotRun(f"{path}: no TRELLIS_FF cell, so this is not a synth_ecp5 netlist")

        # A register's own name comes from the RTL (hdlname), the names that
        # synthesis makes up for its copies do not.
        self.bits_of = {}
        self.name_of = {}
        rank = {}
        for name, net in netnames.items():
            bits = net.get("bits", [])
            offset = int(net.get("offset", 0))
            upto = bool(net.get("upto", 0))
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                number = offset + (len(bits) - 1 - index if upto else index)
                label = name if len(bits) == 1 else f"{name}[{number}]"
                self.bits_of[label] = bit
                key = ("hdlname" not in net.get("attributes", {}), net.get("hide_name", 0), len(label))
                if bit not in rank or key < rank[bit]:
                    rank[bit] = key
                    self.name_of[bit] = label
        self.made_up = {bit for bit, key in rank.items() if key[0]}

        self.driver = {}
        self.sinks = defaultdict(list)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if not isinstance(directions, dict) or not isinstance(cell.get("connections"), dict):
                raise CannotRun(f"{path}: cell {cell_name} has no port directions")
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) in ("output", "inout"):
                        self.driver.setdefault(bit, (cell_name, port))
                    if directions.get(port) in ("input", "inout"):
                        self.sinks[bit].append((cell_name, port))
        for name, port in ports.items():
            if port.get("direction") == "input":
                for bit in port.get("bits", []):
                    if isinstance(bit, int):
                        self.driver.setdefault(bit, ("(port)", name))

    def pin(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None

    def net(self, bit):
        return self.name_of.get(bit, str(bit))


def source_line(cell):
    """File and line of the first project source named in a cell's src attribute."""
    for entry in cell.get("attributes", {}).get("src", "").split("|"):
        path, _, place = entry.partition(":")
        if path and "/share/yosys/" not in path:
            return f"{os.path.basename(path)}:{place.split('.')[0]}"
    return None


def source_file(cell):
    line = source_line(cell)
    return line.split(":")[0] if line else None


def register_name(netlist, cell_name):
    """The flop's output net, which carries the register's own name."""
    return netlist.net(netlist.pin(cell_name, "Q"))


def flop_label(netlist, cell_name):
    """A register that synthesis renamed is named by its source line too."""
    name = register_name(netlist, cell_name)
    line = source_line(netlist.cells[cell_name])
    if netlist.pin(cell_name, "Q") in netlist.made_up and line:
        name += f" from {line}"
    return name


def base_name(name):
    return re.sub(r"\[\d+\]( from |$)", r"\1", name)


def asynchronous(cell):
    return cell["type"] == "TRELLIS_FF" and cell.get("parameters", {}).get("SRMODE") == "ASYNC"


def synchronizer_input(netlist, cell_name):
    """True for the first flop of a wb_sync2 bit, the one that may go metastable."""
    cell = netlist.cells[cell_name]
    if source_file(cell) != "wb_sync2.sv":
        return False
    return re.search(r"\.sync_meta(\[\d+\])?$", register_name(netlist, cell_name)) is not None


class Clocks:
    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = {}
        for obj, (clock, _) in table.items():
            bit = netlist.bits_of.get(obj)
            if bit is not None:
                self.table[bit] = clock
        if not self.table:
            raise CannotRun("no net of the clock table is in the design", "clock")
        self.cache = {}

    def name(self, cell_name):
        bit = self.netlist.pin(cell_name, "CLK")
        start = bit
        if bit in self.cache:
            return self.cache[bit]
        seen = set()
        while bit is not None and bit not in seen and bit not in self.table:
            seen.add(bit)
            driver = self.netlist.driver.get(bit)
            if driver is None or driver[0] == "(port)":
                break
            kind = self.netlist.cells[driver[0]]["type"]
            bit = self.netlist.pin(driver[0], CLOCK_BUFFERS[kind]) if kind in CLOCK_BUFFERS else None
        clock = self.table.get(bit)
        if clock is None:
            raise CannotRun(f"{cell_name} is clocked by {self.netlist.net(start)}, which is not in the clock table",
                            "clock")
        self.cache[start] = clock
        return clock


def combinational_inputs(netlist, cell_name, port):
    cell = netlist.cells[cell_name]
    arcs = COMBINATIONAL.get(cell["type"], False)
    if arcs is False:
        return None
    inputs = [name for name, direction in cell["port_directions"].items() if direction == "input"]
    if arcs is None:
        return inputs
    prefixes = arcs.get(re.sub(r"\d+$", "", port), ())
    return [name for name in inputs if re.sub(r"\d+$", "", name) in prefixes]


def find_resets(netlist, clocks):
    """Every reset source and the set of sources that can change each net between clock edges.

    A source is a flop, an input port or a hard cell output whose value
    reaches the asynchronous reset of some flop through logic. An
    asynchronously reset flop passes the sources of its reset on to its
    output, because its output changes the moment that reset asserts.
    """
    tree = set()
    stack = [netlist.pin(name, "LSR") for name, cell in netlist.cells.items() if asynchronous(cell)]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit is None or bit in seen:
            continue
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver is None:
            continue
        cell_name, port = driver
        inputs = combinational_inputs(netlist, cell_name, port) if cell_name != "(port)" else None
        if inputs is None:
            tree.add(driver)
        else:
            stack += [netlist.pin(cell_name, name) for name in inputs]

    def source(driver):
        cell_name, port = driver
        if cell_name == "(port)":
            return (f"input {port}", None)
        cell = netlist.cells[cell_name]
        if cell["type"] == "TRELLIS_FF":
            return (flop_label(netlist, cell_name), clocks.name(cell_name))
        return (f"{cell_name}.{port}", None)

    memo = {}
    empty = frozenset()

    def events(bit):
        if bit is None:
            return empty
        if bit in memo:
            return memo[bit]
        memo[bit] = empty
        found = set()
        driver = netlist.driver.get(bit)
        if driver is not None:
            if driver in tree:
                found.add(source(driver))
            cell_name, port = driver
            if cell_name != "(port)":
                cell = netlist.cells[cell_name]
                if asynchronous(cell) and port == "Q":
                    found |= events(netlist.pin(cell_name, "LSR"))
                else:
                    for name in combinational_inputs(netlist, cell_name, port) or ():
                        found |= events(netlist.pin(cell_name, name))
        result = frozenset(found)
        memo[bit] = result
        return result

    return tree, events


def trace(netlist, events, bit, wanted):
    """Flops and reset pins on one path from a source back from this net."""
    steps = []
    seen = set()
    while bit is not None and bit not in seen:
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] == "(port)":
            break
        cell_name, port = driver
        cell = netlist.cells[cell_name]
        if cell["type"] == "TRELLIS_FF":
            steps.append(register_name(netlist, cell_name))
            if wanted[0].split(" from ")[0] == steps[-1] or not asynchronous(cell):
                break
            bit = netlist.pin(cell_name, "LSR")
            continue
        following = None
        for name in combinational_inputs(netlist, cell_name, port) or ():
            if wanted in events(netlist.pin(cell_name, name)):
                following = netlist.pin(cell_name, name)
                break
        bit = following
    return list(reversed(steps))


def domain_resets(netlist, clocks, events):
    """For each clock, the sources that reset every asynchronously reset flop of that clock."""
    common = {}
    for cell_name, cell in netlist.cells.items():
        if asynchronous(cell):
            clock = clocks.name(cell_name)
            held = events(netlist.pin(cell_name, "LSR"))
            common[clock] = common[clock] & held if clock in common else held
    return common


def find_paths(netlist, clocks):
    _, events = find_resets(netlist, clocks)
    domain = domain_resets(netlist, clocks, events)
    paths = []
    for cell_name, cell in netlist.cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        clock = clocks.name(cell_name)
        reset = netlist.pin(cell_name, "LSR")
        held = (events(reset) if asynchronous(cell) else frozenset()) | domain.get(clock, frozenset())
        pins = list(CHECKED_PINS) + ([] if asynchronous(cell) else ["LSR"])
        for pin in pins:
            bit = netlist.pin(cell_name, pin)
            if bit is None:
                continue
            if pin in ("DI", "M") and synchronizer_input(netlist, cell_name):
                continue
            for event in events(bit):
                if event[1] == clock or event in held:
                    continue
                paths.append({"source": event[0], "source_clock": event[1] or "none",
                              "destination": flop_label(netlist, cell_name), "pin": pin, "clock": clock,
                              "net": netlist.net(bit), "bit": bit, "event": event})
    for path in paths:
        path["through"] = trace(netlist, events, path["bit"], path["event"])
    return paths


def group_key(path):
    through = path["through"][-1] if path["through"] else path["source"]
    return (path["source"], path["source_clock"], base_name(through), base_name(path["destination"]), path["pin"],
            path["clock"])


def summarize(paths, report):
    groups = defaultdict(list)
    for path in paths:
        groups[group_key(path)].append(path)
    for key in sorted(groups):
        members = groups[key]
        source, source_clock, _, destination, pin, clock = key
        chain = " -> ".join(members[0]["through"]) or source
        register, _, line = destination.partition(" from ")
        where = f" from {line}" if line else ""
        report.error("unsynchronized",
                     f"{source} ({source_clock}) -> {register}.{pin}{where} ({clock}), {len(members)} bits, "
                     f"by {chain} -> {members[0]['net']}")
    return groups


def write_csv(path, paths):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["source", "source_clock", "destination", "pin", "clock", "net", "through"])
        for item in sorted(paths, key=lambda item: (item["destination"], item["pin"], item["source"])):
            writer.writerow([item["source"], item["source_clock"], item["destination"], item["pin"], item["clock"],
                             item["net"], " ".join(item["through"])])


exit_status = 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/synth/wb_top.json",
                        help="JSON written by synth_ecp5")
    parser.add_argument("--top", help="top module (default: the one marked top)")
    parser.add_argument("--clocks", default="fpga/clocks.csv")
    parser.add_argument("--csv", help="write every path, one row a bit, to this file")
    parser.add_argument("--expect", metavar="KIND",
                        help="pass only if the check fails with at least one error of this kind")
    args = parser.parse_args()

    report = Report("check_reset_crossings")
    summary = ""
    try:
        for path in (args.netlist, args.clocks):
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing", "missing")
        table = read_clocks(args.clocks)
        netlist = Netlist(args.netlist, args.top)
        clocks = Clocks(netlist, table)
        tree, _ = find_resets(netlist, clocks)
        if not tree:
            report.error("parse", "no asynchronous reset found, which the design cannot lack")
        paths = find_paths(netlist, clocks)
        groups = summarize(paths, report)
        if args.csv:
            write_csv(args.csv, paths)
        flops = sum(1 for cell in netlist.cells.values() if cell["type"] == "TRELLIS_FF")
        summary = f"{flops} flops, {len(tree)} reset sources, {len(paths)} unsynchronized paths in {len(groups)} groups"
        print(f"check_reset_crossings: {summary}")
    except CannotRun as problem:
        report.error(problem.kind, f"cannot run: {problem}")

    global exit_status
    exit_status = finish(report, args, summary)


def run(entry):
    # the event search recurses once per cell along a path
    sys.setrecursionlimit(400000)
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=entry)
    worker.start()
    worker.join()


if __name__ == "__main__":
    run(main)
    sys.exit(exit_status)
