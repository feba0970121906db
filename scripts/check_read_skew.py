#!/usr/bin/env python3
"""Check the routed spread of each HyperRAM channel's read capture flops, from nextpnr's SDF.

Training sets one tap and one phase for the nine pins of a channel, so the
nine pins' capture flops of one phase must all sample inside one eye. For
each flop the check takes the delay from the pin's delay line output (INDD)
to the flop, the flop's clock arrival and its set-up and hold, and from
those the window over which the pin must be stable. The aperture of a phase
is the span of the 18 windows of its rise and fall flops, each referred to
its own clock edge, and it must stay within LIMIT.

What the check does not model:

* nextpnr writes 0 ps from a global buffer to every clock pin, so the skew
  of the primary network between the flops is not seen.
* The pad, the input buffer and the delay line up to INDD are taken as equal
  for the nine pins. Their mismatch is in the read budget already.
* The two phases are judged apart, so the skew between hr_clk and hr_clk90
  does not enter. Training picks a phase and never mixes them.
* Jitter, duty cycle and the eye itself are left to the read budget, which
  the limit assumes.
"""
import os
import sys
from collections import defaultdict

from check_crossings import CannotRun, Report, finish, inputs_present, print_table, routed_parser, timing_arguments
from check_hold import load_timing

# The read budget takes 0.57 ns of set-up and hold for the IDDRX1F, and
# scripts/hr_read_reach.py keeps a positive worst margin with 0.50 ns more
# lost to fabric routing, so a channel's capture may spread over 1.07 ns.
LIMIT = 1.07

PINS = 9
PHASES = {"hr_clk": 0, "hr_clk90": 1}
DATA_PINS = ("DI", "M")
IO_LOGIC = ("IOLOGIC", "SIOLOGIC")


def channel_pins(netlist):
    """Each channel's pins as {channel: {pin name: pad net}}, from the top-level ports."""
    channels = defaultdict(dict)
    for port, (name, per_channel) in {"hr_dq": ("hr_dq", 8), "hr_rwds": ("hr_rwds", 1)}.items():
        entry = netlist.ports.get(port)
        if entry is None:
            continue
        bits = entry.get("bits", [])
        offset = entry.get("offset", 0)
        for position, bit in enumerate(bits):
            index = offset + (len(bits) - 1 - position if entry.get("upto") else position)
            channels[index // per_channel][f"{name}[{index}]"] = bit
    return channels


def pad_buffers(netlist):
    """The I/O buffer of every pad net."""
    buffers = defaultdict(list)
    for cell, data in netlist.cells.items():
        if data["type"] == "TRELLIS_IO" and netlist.pin_net(cell, "B") is not None:
            buffers[netlist.pin_net(cell, "B")].append(cell)
    return buffers


def delay_output(netlist, buffers, pin, pad_net):
    """The I/O logic cell that takes the pad and drives INDD into the fabric, or None."""
    if len(buffers.get(pad_net, [])) != 1:
        raise CannotRun(f"{pin}: found {len(buffers.get(pad_net, []))} I/O buffers on the pad", "structure")
    pad_in = netlist.pin_net(buffers[pad_net][0], "O")
    for cell, port in netlist.sinks.get(pad_in, []) if pad_in is not None else []:
        if netlist.cells[cell]["type"] in IO_LOGIC and port == "PADDI" and netlist.pin_net(cell, "INDD") is not None:
            return cell
    return None


def data_paths(timing, cell, port, depth=4):
    """Every flop input that a cell output reaches through logic, with its (min, max) delay in ns, and any
    other cell input that it reaches."""
    netlist, delays = timing.netlist, timing.delays
    found = {}
    others = []

    def walk(driver, driver_port, low, high, level, stack):
        net = netlist.pin_net(driver, driver_port)
        for sink, sink_port in netlist.sinks.get(net, []):
            wire = delays.wire((driver, driver_port), (sink, sink_port))
            if wire is None:
                raise CannotRun(f"no routed delay from {driver}.{driver_port} to {sink}.{sink_port}", "timing-data")
            arrival = (low + wire[0], high + wire[1])
            kind = netlist.cells[sink]["type"]
            if kind == "TRELLIS_FF":
                old = found.get((sink, sink_port), (arrival[0], arrival[1]))
                found[(sink, sink_port)] = (min(old[0], arrival[0]), max(old[1], arrival[1]))
            elif kind == "TRELLIS_COMB" and level < depth and sink not in stack:
                for output in ("F", "OFX"):
                    arc = delays.arc(sink, sink_port, output)
                    if arc is not None and netlist.pin_net(sink, output) is not None:
                        walk(sink, output, arrival[0] + arc[0], arrival[1] + arc[1], level + 1, stack | {sink})
            else:
                others.append((sink, sink_port, kind))

    walk(cell, port, 0.0, 0.0, 0, frozenset())
    return found, others


def capture_windows(timing, report, pin, io_cell):
    """The pin's capture flops by (phase, edge), each with its stability window and parts."""
    netlist, delays = timing.netlist, timing.delays
    flops = {}
    paths, others = data_paths(timing, io_cell, "INDD")
    for sink, sink_port, kind in others:
        report.error("structure", f"{pin} reaches {sink}.{sink_port} ({kind}), which is not a fabric capture flop")
    for (flop, data_pin), (low, high) in paths.items():
        clock = timing.clock_pin.get((flop, "CLK"))
        edge = timing.edge(flop, "CLK")
        key = (PHASES.get(clock), edge)
        if data_pin not in DATA_PINS:
            report.error("structure", f"{pin} reaches {flop}.{data_pin}, which is not a data input")
            continue
        if clock not in PHASES:
            report.error("structure", f"{pin} is captured by {flop} on {clock}, not on hr_clk or hr_clk90")
            continue
        if key in flops:
            report.error("structure", f"{pin} has two capture flops on the {edge} edge of {clock}: "
                                      f"{flops[key]['flop']} and {flop}")
            continue
        checks = delays.checks.get((flop, data_pin), {}).get(("CLK", edge))
        if checks is None:
            raise CannotRun(f"{flop}.{data_pin} has no set-up and hold check in the SDF", "timing-data")
        setup, hold = checks
        clock_min, clock_max = timing.insertion(flop, "CLK")
        flops[key] = {"pin": pin, "flop": flop, "clock": clock, "edge": edge, "data": (low, high),
                      "insertion": (clock_min, clock_max), "setup": setup, "hold": hold,
                      "early": clock_min - setup - high, "late": clock_max + hold - low}
    return flops


def aperture(windows):
    early = min(windows, key=lambda window: window["early"])
    late = max(windows, key=lambda window: window["late"])
    return late["late"] - early["early"], early, late


def check(timing, report):
    channels = channel_pins(timing.netlist)
    if not channels:
        raise CannotRun("the routed design has no hr_dq or hr_rwds port", "structure")
    buffers = pad_buffers(timing.netlist)

    rows = []
    for channel in sorted(channels):
        pins = channels[channel]
        if len(pins) != PINS:
            report.error("structure", f"channel {channel} has {len(pins)} pins, not {PINS}")
        by_phase = defaultdict(list)
        for pin in sorted(pins):
            io_cell = delay_output(timing.netlist, buffers, pin, pins[pin])
            flops = capture_windows(timing, report, pin, io_cell) if io_cell else {}
            for phase in PHASES.values():
                for edge in ("rise", "fall"):
                    if (phase, edge) in flops:
                        by_phase[phase].append(flops[(phase, edge)])
                    else:
                        report.error("structure", f"{pin} (channel {channel}) has no capture flop on the "
                                                  f"{edge} edge of phase {phase}")

        for phase in sorted(PHASES.values()):
            windows = by_phase[phase]
            captured = {window["pin"] for window in windows}
            if len(captured) != PINS or len(windows) != 2 * PINS:
                report.error("structure", f"channel {channel} phase {phase} has capture flops on "
                                          f"{len(captured)} pins ({len(windows)} flops), not {PINS} "
                                          f"({2 * PINS})")
            if not windows:
                continue
            span, early, late = aperture(windows)

            # the pin whose flops, taken out, shrink the aperture most
            worst = min(sorted(captured), key=lambda pin: aperture(
                [window for window in windows if window["pin"] != pin])[0]
                if len(captured) > 1 else 0.0)
            rows.append({"channel": channel, "phase": phase, "flops": len(windows), "aperture": span,
                         "worst": worst, "setup": early["setup"], "hold": late["hold"],
                         "skew": span - early["setup"] - late["hold"], "early": early, "late": late})
            if span > LIMIT:
                report.error("aperture", f"channel {channel} phase {phase}: aperture {span:.3f} ns over "
                                         f"{LIMIT:.2f} ns, worst pin {worst}, window from {early['flop']} to "
                                         f"{late['flop']}")
    return rows


def describe(window):
    return (f"{window['pin']} {window['flop']} ({window['clock']} {window['edge']}): data "
            f"{window['data'][0]:.3f} to {window['data'][1]:.3f} ns, clock {window['insertion'][0]:.3f} to "
            f"{window['insertion'][1]:.3f} ns, set-up {window['setup']:.3f} ns, hold {window['hold']:.3f} ns")


exit_status = 1


def main():
    parser = routed_parser(__doc__.split("\n")[0])
    timing_arguments(parser)
    args = parser.parse_args()

    report = Report("check_read_skew")
    summary = ""
    sdf = args.sdf or os.path.join(os.path.dirname(args.routed), "routed.sdf")
    try:
        inputs_present((args.routed, sdf, args.clocks))
        timing = load_timing(args, sdf)
        rows = check(timing, report)

        header = ("channel", "phase", "flops", "aperture ns", "worst pin", "set-up ns", "hold ns", "skew ns")
        lines = [(str(row["channel"]), str(row["phase"]), str(row["flops"]), f"{row['aperture']:.3f}", row["worst"],
                  f"{row['setup']:.3f}", f"{row['hold']:.3f}", f"{row['skew']:.3f}") for row in rows]
        print_table(header, lines)
        for row in rows:
            print(f"channel {row['channel']} phase {row['phase']}, earliest window start:")
            print(f"  {describe(row['early'])}")
            print(f"channel {row['channel']} phase {row['phase']}, latest window end:")
            print(f"  {describe(row['late'])}")
        if rows:
            worst = max(rows, key=lambda row: row["aperture"])
            summary = (f"{len(rows)} channel phases, widest aperture {worst['aperture']:.3f} ns "
                       f"(channel {worst['channel']} phase {worst['phase']}) of {LIMIT:.2f} ns")
    except CannotRun as problem:
        report.error(problem.kind, f"cannot run: {problem}")

    global exit_status
    exit_status = finish(report, args, summary)


if __name__ == "__main__":
    main()
    sys.exit(exit_status)
