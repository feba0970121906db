#!/usr/bin/env python3
"""Check the routed delay of a reset that travels on a primary clock network."""
import os
import sys

from check_crossings import (CannotRun, ClockFinder, Delays, Netlist, Report, finish, inputs_present, read_clocks,
                             routed_parser)

# nextpnr gives a net on a primary network no delay and times nothing through
# it. The reset is launched on the falling edge of its clock, so its release
# must reach every LSR within half a period. The network's own insertion
# delay is taken whole, at the top of the 1.5 to 3.0 ns assumed for a clock
# network in the interface budgets, and the capture clock's insertion is not
# subtracted.
NETWORK_DELAY = (0.0, 3.0)


def reset_globals(netlist, name):
    """Every DCCA whose instance name contains name."""
    return sorted(cell_name for cell_name, cell in netlist.cells.items()
                  if cell["type"] == "DCCA" and name in cell_name)


def check_one(netlist, delays, clocks, periods, buffer_name, report):
    launch_net = netlist.pin_net(buffer_name, "CLKI")
    reset_net = netlist.pin_net(buffer_name, "CLKO")
    if launch_net is None or reset_net is None:
        raise CannotRun(f"{buffer_name}: CLKI or CLKO is not connected")

    # launching flop
    driver = netlist.driver.get(launch_net)
    if driver is None:
        raise CannotRun(f"{buffer_name}: nothing drives CLKI")
    flop, port = driver
    cell = netlist.cells[flop]
    if cell["type"] != "TRELLIS_FF" or port != "Q":
        report.error("launch", f"{buffer_name}: CLKI comes from {cell['type']}.{port}, not straight from a flop")
        return None
    clock = clocks.name(netlist.pin_net(flop, "CLK"))
    if clock is None:
        raise CannotRun(f"{flop}: its clock is not in the clock table", "clock")
    if cell.get("parameters", {}).get("CLKMUX") != "INV":
        report.error("launch", f"{flop}: launches on the rising edge of {clock}, so it has no half period")
    sinks = [sink for sink in netlist.sinks[launch_net]]
    if sinks != [(buffer_name, "CLKI")]:
        report.error("launch", f"{flop}: Q also drives {len(sinks) - 1} other pins")

    clock_to_q = delays.arc(flop, "CLK", "Q")
    route = delays.wire((flop, "Q"), (buffer_name, "CLKI"))
    if clock_to_q is None or route is None:
        raise CannotRun(f"{flop}: no clock-to-Q or no routed delay to {buffer_name}")

    # loads
    loads = netlist.sinks[reset_net]
    if not loads:
        raise CannotRun(f"{buffer_name}: CLKO has no loads")
    setup = hold = 0.0
    for load, pin in loads:
        if pin != "LSR" or netlist.cells[load]["type"] != "TRELLIS_FF":
            report.error("load", f"{buffer_name}: drives {netlist.cells[load]['type']}.{pin} of {load}, not a flop's LSR")
            continue
        load_clock = clocks.name(netlist.pin_net(load, "CLK"))
        if load_clock != clock:
            report.error("load", f"{load}: clocked by {load_clock}, not by the reset's own {clock}")
        checks = delays.checks.get((load, "LSR"), {}).get(("CLK", "rise"))
        if checks is None:
            raise CannotRun(f"{load}: no LSR set-up and hold check in the delays")
        setup = max(setup, checks[0])
        hold = max(hold, checks[1])

    half_period = periods[clock] / 2.0
    latest = clock_to_q[1] + route[1] + NETWORK_DELAY[1] + setup
    earliest = half_period + clock_to_q[0] + route[0] + NETWORK_DELAY[0] - NETWORK_DELAY[1]
    lsr_loads = sum(1 for load, pin in loads if pin == "LSR")
    print(f"{buffer_name}: {lsr_loads} LSR loads in {clock}, clock to Q {clock_to_q[1]:.3f} ns, "
          f"route to the buffer {route[1]:.3f} ns, network {NETWORK_DELAY[1]:.3f} ns (assumed), "
          f"set-up {setup:.3f} ns: release {latest:.3f} ns against {half_period:.3f} ns, "
          f"earliest {earliest:.3f} ns after the previous rising edge against a hold of {hold:.3f} ns")
    if latest > half_period:
        report.error("setup", f"{buffer_name}: release arrives {latest:.3f} ns after the falling edge, "
                     f"over half a period ({half_period:.3f} ns)")
    if earliest < hold:
        report.error("hold", f"{buffer_name}: release arrives {earliest:.3f} ns after the rising edge, "
                     f"under the hold of {hold:.3f} ns")
    return sum(1 for load, pin in loads if pin == "LSR")


exit_status = 1


def main():
    parser = routed_parser(__doc__)
    parser.add_argument("--buffer", default="reset_buffer", help="part of the DCCA instance name")
    parser.add_argument("--count", type=int, default=1, help="number of such buffers expected")
    args = parser.parse_args()

    report = Report("check_reset_global")
    summary = ""
    sdf = args.sdf or os.path.join(os.path.dirname(args.routed), "routed.sdf")
    try:
        inputs_present((args.routed, sdf, args.clocks))
        table = read_clocks(args.clocks)
        periods = {clock: period for clock, period in table.values()}
        netlist = Netlist(args.routed)
        delays = Delays(sdf)
        buffers = reset_globals(netlist, args.buffer)
        if len(buffers) != args.count:
            raise CannotRun(f"{len(buffers)} DCCA named *{args.buffer}*, {args.count} expected", "missing")
        clocks = ClockFinder(netlist, table)
        loads = [check_one(netlist, delays, clocks, periods, name, report) for name in buffers]
        summary = f"{len(buffers)} reset networks, {sum(count or 0 for count in loads)} LSR loads"
    except CannotRun as problem:
        report.error(problem.kind, f"cannot run: {problem}")

    global exit_status
    exit_status = finish(report, args, summary)


if __name__ == "__main__":
    main()
    sys.exit(exit_status)
