#!/usr/bin/env python3
"""Check hold on every register path within each clock of a routed design, from nextpnr's SDF."""
import heapq
import json
import math
import os
import re
import sys
from collections import defaultdict

from check_crossings import (CLOCK_BUFFERS, CannotRun, ClockFinder, Delays, Netlist, Report, finish, inputs_present,
                             launch_delay, lut_ram_read_delay, print_table, read_clocks, routed_parser,
                             timing_arguments)

# Clocks that keep a fixed phase to another clock of the same period, in ns
# after it. hr_clk90 is CLKOS3 of the main PLL, 1.25 VCO periods after
# CLKOS2 (Clocks and resets, PLLs).
PHASES = {"hr_clk90": ("hr_clk", 2.5)}

# cell types whose timing nextpnr writes for this design
KNOWN_TYPES = {"TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "IOLOGIC", "SIOLOGIC",
               "DCCA", "TRELLIS_IO", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF"}
IO_LOGIC = {"IOLOGIC", "SIOLOGIC"}


def io_logic_read_delay(database, speed):
    """Least clock-to-output delay of an input DDR or register cell in the speed-grade data, in ns.

    nextpnr writes a fixed 0.5 ns for every IOLOGIC output, more than the
    0.318 ns that the speed-grade data gives IDDRX1F, so the check takes the
    smaller of the two to stay on the safe side for hold.
    """
    path = os.path.join(database, "timing", f"speed_{speed}", "cells.json")
    try:
        with open(path) as handle:
            cells = json.load(handle)
        values = [value for name, entries in cells.items() if name.startswith("IOLOGIC:")
                  for entry in entries if entry.get("type") == "IOPath" and entry.get("from_pin") == "CLK"
                  and entry.get("to_pin", "").startswith(("RXDATA", "INFF"))
                  for edge in ("rising", "falling") for value in entry[edge]]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as problem:
        raise CannotRun(f"{path}: cannot read the I/O logic timing ({problem})", "missing")
    if not values:
        raise CannotRun(f"{path}: no clock-to-output delay for IOLOGIC")
    return min(values) / 1000.0


class Timing:
    """Clock pins, launch points and capture checks of the routed design."""

    def __init__(self, netlist, delays, lut_ram, io_read, table):
        self.netlist = netlist
        self.delays = delays
        self.periods = {clock: period for clock, period in table.values()}
        self.clocks = ClockFinder(netlist, table)
        self.table_nets = set(table)

        for name, cell in netlist.cells.items():
            if cell["type"] not in KNOWN_TYPES:
                raise CannotRun(f"cell {name} has type {cell['type']}, whose timing this check does not model",
                                "cell")
            if delays.cell_type.get(name) != cell["type"]:
                raise CannotRun(f"cell {name} ({cell['type']}) has no matching entry in the SDF", "timing-data")
        extra = sorted(set(delays.cell_type) - set(netlist.cells) - {""})
        if extra:
            raise CannotRun(f"the SDF has {len(extra)} cells the routed design lacks, such as {extra[0]}",
                            "timing-data")

        # clock pins and the nets that carry a clock
        self.clock_pin = {}
        for name, cell in netlist.cells.items():
            for port in netlist.inputs(name):
                clock = self.clocks.name(netlist.pin_net(name, port))
                if clock is not None:
                    self.clock_pin[(name, port)] = clock
            if cell["type"] == "MULT18X18D" and any(port.startswith("CLK") for port in netlist.inputs(name)):
                raise CannotRun(f"multiplier {name} uses its registers, whose timing this check does not model",
                                "cell")

        # arcs of the SDF, indexed by their input pin
        self.arcs = defaultdict(list)
        self.launches = []
        for (name, source, target), value in delays.iopath.items():
            target_net = netlist.pin_net(name, target)
            if target_net is None or self.clocks.name(target_net) is not None:
                continue
            if (name, source) in self.clock_pin:
                # INDD is the pad's own data, which no clock launches
                if target == "INDD":
                    continue
                if netlist.cells[name]["type"] in IO_LOGIC:
                    value = (min(value[0], io_read), value[1])
                self.launches.append((name, source, target, value))
            else:
                self.arcs[(name, source)].append((target, value[0]))

        # LUT RAM outputs change after the write clock, which the SDF leaves out
        for name, cell in netlist.cells.items():
            if ((name, "WCK") in self.clock_pin and netlist.pin_net(name, "F") is not None
                    and delays.arc(name, "WCK", "F") is None):
                value = launch_delay(netlist, delays, lut_ram, name, "WCK", "F")
                if value is not None:
                    self.launches.append((name, "WCK", "F", value))

        self.check_edges = defaultdict(set)
        for (name, _), checks in delays.checks.items():
            for clock_port, edge in checks:
                self.check_edges[(name, clock_port)].add(edge)
        self.path_cache = {}

    # clock arrival

    def clock_path(self, cell, port):
        """Segments of the clock from a clock pin back to its table net, each (key, min, max) in ns."""
        key = (cell, port)
        if key in self.path_cache:
            return self.path_cache[key]
        segments = []
        seen = set()
        while key not in seen:
            seen.add(key)
            cell, port = key
            net = self.netlist.pin_net(cell, port)
            driver = self.netlist.driver.get(net)
            if driver is not None:
                wire = self.delays.wire(driver, (cell, port))
                if wire is None:
                    raise CannotRun(f"no routed delay on the clock from {driver[0]}.{driver[1]} to {cell}.{port}",
                                    "timing-data")
                segments.append(((driver, (cell, port)), wire[0], wire[1]))
            if driver is None or self.netlist.net_name.get(net) in self.table_nets:
                break
            kind = self.netlist.cells[driver[0]]["type"]
            if kind not in CLOCK_BUFFERS:
                break
            buffer_in, buffer_out = CLOCK_BUFFERS[kind]
            arc = self.delays.arc(driver[0], buffer_in, buffer_out)
            if arc is None:
                raise CannotRun(f"clock buffer {driver[0]} has no delay in the SDF", "timing-data")
            segments.append(((driver[0], buffer_in, buffer_out), arc[0], arc[1]))
            key = (driver[0], buffer_in)
        self.path_cache[(cell, port)] = segments = tuple(segments)
        return segments

    def insertion(self, cell, port):
        segments = self.clock_path(cell, port)
        return sum(segment[1] for segment in segments), sum(segment[2] for segment in segments)

    def common_credit(self, launch_pin, capture_pin):
        """Spread of the clock segments that launch and capture share, which cannot differ between them."""
        launch, capture = self.clock_path(*launch_pin), self.clock_path(*capture_pin)
        credit = 0.0
        for first, second in zip(reversed(launch), reversed(capture)):
            if first[0] != second[0]:
                break
            credit += first[2] - first[1]
        return credit

    def edge(self, cell, clock_port):
        """Active edge of a clock pin, from the cell's timing checks or else its clock inverter."""
        edges = self.check_edges.get((cell, clock_port), set())
        if len(edges) > 1:
            raise CannotRun(f"{cell}.{clock_port} has timing checks on both edges")
        if edges:
            return next(iter(edges))
        parameters = self.netlist.cells[cell].get("parameters", {})
        return "fall" if str(parameters.get(clock_port + "MUX", "")).strip() == "INV" else "rise"

    def related(self, launch_clock, capture_clock):
        launch_base, _ = PHASES.get(launch_clock, (launch_clock, 0.0))
        capture_base, _ = PHASES.get(capture_clock, (capture_clock, 0.0))
        return launch_base == capture_base

    def hold_edge_gap(self, launch, capture):
        """Launch edge time less the capture edge that the hold check uses, in ns."""
        (launch_clock, launch_edge), (capture_clock, capture_edge) = launch, capture
        period = self.periods[capture_clock]
        if not math.isclose(self.periods[launch_clock], period):
            raise CannotRun(f"{launch_clock} and {capture_clock} are related but have different periods")
        launch_time = PHASES.get(launch_clock, (launch_clock, 0.0))[1] + (period / 2 if launch_edge == "fall" else 0)
        first_capture = (PHASES.get(capture_clock, (capture_clock, 0.0))[1]
                         + (period / 2 if capture_edge == "fall" else 0))
        capture_time = first_capture + math.floor((launch_time - first_capture) / period + 1e-9) * period
        return launch_time - capture_time


def load_timing(args, sdf):
    """The routed design, its delays and its clocks, read for a timing check."""
    table = read_clocks(args.clocks)
    netlist = Netlist(args.routed)
    delays = Delays(sdf)
    lut_ram = lut_ram_read_delay(args.database, args.speed)
    io_read = io_logic_read_delay(args.database, args.speed)
    return Timing(netlist, delays, lut_ram, io_read, table)


def propagate(timing, sources):
    """Earliest data arrival (ns) at every pin that the given launch points reach."""
    netlist, delays = timing.netlist, timing.delays
    arrival = {}
    previous = {}
    origin = {}
    heap = []
    for cell, clock_port, port, value in sources:
        time = timing.insertion(cell, clock_port)[0] + value[0]
        node = (cell, port)
        if time < arrival.get(node, math.inf):
            arrival[node] = time
            previous[node] = None
            origin[node] = (cell, clock_port)
            heapq.heappush(heap, (time, node))

    while heap:
        time, node = heapq.heappop(heap)
        if time > arrival[node]:
            continue
        cell, port = node
        net = netlist.pin_net(cell, port)
        if netlist.driver.get(net) == node:
            steps = []
            for sink in netlist.sinks.get(net, []):
                if sink in timing.clock_pin:
                    continue
                wire = delays.wire(node, sink)
                if wire is None:
                    raise CannotRun(f"no routed delay from {cell}.{port} to {sink[0]}.{sink[1]}", "timing-data")
                steps.append((sink, wire[0]))
        else:
            steps = [((cell, target), delay) for target, delay in timing.arcs.get(node, [])]
        for target, delay in steps:
            candidate = time + delay
            if candidate < arrival.get(target, math.inf):
                arrival[target] = candidate
                previous[target] = node
                origin[target] = origin[node]
                heapq.heappush(heap, (candidate, target))
    return arrival, previous, origin


def nextpnr_violations(path):
    """Hold violations that nextpnr counted in its timing report after routing.

    nextpnr prints the count only when it is not zero, so the log must show
    that routing finished and the final report was written.
    """
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as problem:
        raise CannotRun(f"{path}: cannot read the nextpnr log ({problem})", "missing")
    routed = [number for number, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
    if not routed:
        raise CannotRun(f"{path}: no 'Routing complete.' line, so there is no timing report after routing", "parse")
    final = lines[routed[-1]:]
    if not any(line.startswith(("Info: Max frequency for clock", "Warning: Max frequency for clock",
                                "ERROR: Max frequency for clock")) for line in final):
        raise CannotRun(f"{path}: no timing report after routing", "parse")
    if not any("Program finished normally." in line for line in final):
        raise CannotRun(f"{path}: nextpnr did not finish", "parse")
    count = 0
    for line in final:
        match = re.match(r"Info: (\d+) Hold/min time violations", line)
        if match:
            count += int(match.group(1))
    return count


def trace(previous, node):
    path = []
    while node is not None:
        path.append(node)
        node = previous[node]
    return list(reversed(path))


def check(timing):
    netlist, delays = timing.netlist, timing.delays

    # capture pins with their clock, edge and hold requirement
    captures = []
    for (cell, pin), checks in delays.checks.items():
        if netlist.pin_net(cell, pin) is None or (cell, pin) in timing.clock_pin:
            continue
        for (clock_port, edge), (_, hold) in checks.items():
            if netlist.pin_net(cell, clock_port) is None:
                continue
            clock = timing.clock_pin.get((cell, clock_port))
            if clock is None:
                raise CannotRun(f"{cell}.{clock_port} is clocked by "
                                f"{netlist.net_name.get(netlist.pin_net(cell, clock_port))}, "
                                f"which is not in the clock table", "clock")
            captures.append((cell, pin, clock_port, clock, edge, hold))

    # launch points by clock and edge
    domains = defaultdict(list)
    for cell, clock_port, port, value in timing.launches:
        clock = timing.clock_pin[(cell, clock_port)]
        domains[(clock, timing.edge(cell, clock_port))].append(
            (cell, clock_port, port, value))

    results = {}
    used_pins = set()
    checked = set()
    foreign = set()
    violations = []
    for launch in sorted(domains):
        arrival, previous, origin = propagate(timing, domains[launch])
        for cell, pin, clock_port, clock, edge, hold in captures:
            time = arrival.get((cell, pin))
            if time is None:
                continue
            if not timing.related(launch[0], clock):
                foreign.add((cell, pin))
                continue
            gap = timing.hold_edge_gap(launch, (clock, edge))
            credit = timing.common_credit(origin[(cell, pin)], (cell, clock_port))
            slack = gap + time - timing.insertion(cell, clock_port)[1] + credit - hold
            checked.add((cell, pin))
            used_pins.update((origin[(cell, pin)], (cell, clock_port)))
            entry = {"launch": launch, "capture": (clock, edge), "cell": cell, "pin": pin, "slack": slack,
                     "arrival": time, "hold": hold, "gap": gap, "credit": credit,
                     "capture_clock": timing.insertion(cell, clock_port)[1],
                     "io": netlist.cells[cell]["type"] in IO_LOGIC}
            summary = results.setdefault(clock, {"endpoints": set(), "worst": None, "violations": 0,
                                                 "io": set()})
            summary["endpoints"].add((cell, pin))
            if entry["io"]:
                summary["io"].add((cell, pin))
            if summary["worst"] is None or slack < summary["worst"]["slack"]:
                entry["path"] = trace(previous, (cell, pin))
                summary["worst"] = entry
            if slack < 0:
                entry["path"] = trace(previous, (cell, pin))
                summary["violations"] += 1
                violations.append(entry)
        del arrival, previous, origin

    unclocked = {(cell, pin) for cell, pin, *_ in captures} - checked - foreign
    return results, violations, used_pins, len(checked), len(foreign - checked), len(unclocked)


def describe(timing, entry):
    lines = [f"  {entry['launch'][0]} {entry['launch'][1]} to {entry['capture'][0]} {entry['capture'][1]}: "
             f"data arrival {entry['arrival']:.3f} ns, edge gap {entry['gap']:.3f} ns, capture clock "
             f"{entry['capture_clock']:.3f} ns less {entry['credit']:.3f} ns common, hold {entry['hold']:.3f} ns, "
             f"slack {entry['slack']:.3f} ns"]
    for cell, pin in entry.get("path", []):
        lines.append(f"    {cell}.{pin}")
    return "\n".join(lines)


exit_status = 1


def main():
    parser = routed_parser(__doc__)
    timing_arguments(parser)
    parser.add_argument("--log", help="nextpnr log of the run (default: nextpnr.log beside the design)")
    args = parser.parse_args()

    report = Report("check_hold")
    summary = ""
    sdf = args.sdf or os.path.join(os.path.dirname(args.routed), "routed.sdf")
    log = args.log or os.path.join(os.path.dirname(args.routed), "nextpnr.log")
    try:
        inputs_present((args.routed, sdf, log, args.clocks))
        reported = nextpnr_violations(log)
        print(f"nextpnr: {reported} hold violations in its report after routing")
        if reported:
            report.error("hold", f"nextpnr reports {reported} hold violations in {log}")
        timing = load_timing(args, sdf)
        results, violations, used_pins, checked, foreign, unclocked = check(timing)

        arrivals = [timing.insertion(*pin) for pin in used_pins]
        if arrivals:
            print(f"clock pins on checked paths {len(arrivals)}, clock arrival from the SDF "
                  f"{min(value[0] for value in arrivals):.3f} to {max(value[1] for value in arrivals):.3f} ns")

        header = ("clock", "endpoints", "I/O logic", "worst slack ns", "violations", "worst endpoint")
        rows = []
        for clock in sorted(set(timing.periods) | set(results)):
            if clock not in results:
                rows.append((clock, "0", "0", "-", "0", "(no register paths)"))
                continue
            summary_row = results[clock]
            worst = summary_row["worst"]
            rows.append((clock, str(len(summary_row["endpoints"])), str(len(summary_row["io"])),
                         f"{worst['slack']:.3f}", str(summary_row["violations"]), f"{worst['cell']}.{worst['pin']}"))
        print_table(header, rows)
        print(f"endpoints checked {checked}, reached only from other clocks {foreign}, "
              f"reached from no clocked register {unclocked}")

        for clock in sorted(results):
            print(f"worst hold path of {clock}:")
            print(describe(timing, results[clock]["worst"]))
        for entry in sorted(violations, key=lambda entry: entry["slack"]):
            report.error("hold", f"{entry['cell']}.{entry['pin']} ({entry['capture'][0]}): hold slack "
                                 f"{entry['slack']:.3f} ns from {entry['path'][0][0]}")
            print(describe(timing, entry))
        if not checked:
            report.error("parse", "no register path found in the routed design")
        summary = f"{checked} endpoints, worst hold slack " + ", ".join(
            f"{clock} {results[clock]['worst']['slack']:.3f} ns" for clock in sorted(results))
    except CannotRun as problem:
        report.error(problem.kind, f"cannot run: {problem}")

    global exit_status
    exit_status = finish(report, args, summary)


if __name__ == "__main__":
    main()
    sys.exit(exit_status)
