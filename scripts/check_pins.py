#!/usr/bin/env python3
"""Check the pin plan, the LPF and the clock table against the top level and the ECP5 database."""
import argparse
import ast
import csv
import json
import operator
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_lpf  # noqa: E402

TRELLIS = "/usr/local/share/trellis/database/ECP5"
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# nominal VCCIO of each standard; the check requires the bank to match it
STANDARD_VCCIO = {
    "LVCMOS33": "3.3", "LVTTL33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8",
    "LVCMOS15": "1.5", "LVCMOS12": "1.2", "LVDS": "2.5",
    "SSTL18_I": "1.8", "SSTL18_II": "1.8", "SSTL18D_I": "1.8", "SSTL18D_II": "1.8",
}
DIFFERENTIAL = {"LVDS", "SSTL18D_I", "SSTL18D_II"}
SIDE_BANKS = {2, 3, 6, 7}
DRIVES = {"4", "8", "12", "16"}
DIRECTIONS = {"in": "INPUT", "out": "OUTPUT", "inout": "BIDIR"}
CLOCK_FUNCTIONS = re.compile(r"^(PCLKT\d_\d|GR_PCLK\d_\d|[UL][LR]C_GPLL\dT_IN)$")


class Report:
    def __init__(self):
        self.errors = []

    def error(self, kind, message):
        self.errors.append((kind, message))
        print(f"check_pins: error[{kind}]: {message}")


def read_csv(path, columns, report):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or set(columns) - set(rows[0].keys()):
        report.error("parse", f"{path}: expected columns {', '.join(columns)}")
        return []
    return rows


# top-level ports

OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
             ast.FloorDiv: operator.floordiv, ast.Div: operator.floordiv}


def evaluate(text, names):
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in names:
            return names[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        raise ValueError(text)
    return walk(ast.parse(text, mode="eval"))


def package_constants(path):
    names = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);", line)
            if match:
                try:
                    names[match.group(1)] = evaluate(match.group(2).strip(), names)
                except (ValueError, SyntaxError):
                    pass
    return names


def top_ports(path, names, report):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    header = re.search(r"\bmodule\s+wb_top\b\s*((?:import\s[^;]*;\s*)*(?:#\s*\([^()]*\))?)\s*\(\s*(.*?)\)\s*;", text, re.S)
    if not header:
        report.error("parse", f"{path}: no wb_top port list found")
        return {}
    ports = {}
    declaration = re.compile(r"^(input|output|inout)\s+(?:logic|wire)?\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)$")
    for item in header.group(2).split(","):
        item = " ".join(item.split())
        if not item:
            continue
        match = declaration.match(item)
        if not match:
            report.error("parse", f"{path}: cannot parse port declaration '{item}'")
            continue
        direction, high, low, name = match.groups()
        try:
            bits = list(range(evaluate(low, names), evaluate(high, names) + 1)) if high else [None]
        except (ValueError, SyntaxError):
            report.error("parse", f"{path}: cannot evaluate the width of {name}")
            continue
        ports[name] = (direction, bits)
    return ports


# device database

def load_database(root):
    with open(f"{root}/{DEVICE}/iodb.json") as handle:
        iodb = json.load(handle)
    with open(f"{root}/{DEVICE}/tilegrid.json") as handle:
        tilegrid = json.load(handle)
    sites = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    tiles = {}
    for name, tile in tilegrid.items():
        match = re.search(r"R(\d+)C(\d+):", name)
        tiles.setdefault((int(match.group(1)), int(match.group(2))), []).append(tile["type"])
    enums = {}

    def base_types(tile_type, letter):
        if tile_type not in enums:
            enums[tile_type] = {}
            path = f"{root}/tiledata/{tile_type}/bits.db"
            if os.path.exists(path):
                current = None
                with open(path) as handle:
                    for line in handle:
                        match = re.match(r"\.config_enum (PIO[A-D])\.BASE_TYPE ", line)
                        if match:
                            current = enums[tile_type].setdefault(match.group(1), set())
                        elif line.startswith(".") or not line.strip():
                            current = None
                        elif current is not None:
                            current.add(line.split()[0])
        return enums[tile_type].get(f"PIO{letter}", set())

    balls = {}
    for ball, location in iodb["packages"][PACKAGE].items():
        row, col, letter = location["row"], location["col"], location["pio"]
        site = sites[(row, col, letter)]
        # a side PIO is configured from the tiles of its own and the next two
        # rows, a top or bottom PIO from its own and the next column
        nearby = [(row + step, col) for step in range(3)] + [(row, col + 1)]
        standards = set()
        for position in nearby:
            for tile_type in tiles.get(position, []):
                standards |= base_types(tile_type, letter)
        balls[ball] = {"row": row, "col": col, "pio": letter, "bank": site["bank"],
                       "function": site.get("function", ""), "standards": standards}
    return balls


def partner(balls, ball):
    info = balls[ball]
    letter = {"A": "B", "C": "D"}.get(info["pio"])
    for other, candidate in balls.items():
        if (candidate["row"], candidate["col"], candidate["pio"]) == (info["row"], info["col"], letter):
            return other
    return None


# checks

def check_ports(pins, ports, report):
    seen = set()
    for row in pins:
        name = gen_lpf.port_name(row)
        bit = int(row["bit"]) if row["bit"] else None
        if row["port"] not in ports:
            report.error("port", f"{name}: no such port in wb_top")
            continue
        direction, bits = ports[row["port"]]
        if bit not in bits:
            report.error("port", f"{name}: bit outside the port's range")
        if row["dir"] != {"input": "in", "output": "out", "inout": "inout"}[direction]:
            report.error("port", f"{name}: pin table says {row['dir']}, wb_top declares {direction}")
        if (row["port"], bit) in seen:
            report.error("duplicate", f"{name}: listed twice")
        seen.add((row["port"], bit))
    for port, (_, bits) in ports.items():
        for bit in bits:
            if (port, bit) not in seen:
                label = f"{port}[{bit}]" if bit is not None else port
                report.error("port", f"{label}: no pin assigned")


def check_pins(pins, balls, report):
    users = {}
    bank_vccio = {}
    for row in pins:
        name = gen_lpf.port_name(row)
        ball = row["ball"]
        if ball not in balls:
            report.error("ball", f"{name}: ball {ball} is not a bonded I/O of {DEVICE} {PACKAGE}")
            continue
        info = balls[ball]
        users.setdefault(ball, []).append(name)

        if str(info["bank"]) != row["bank"]:
            report.error("bank", f"{name}: {ball} is in bank {info['bank']}, the table says {row['bank']}")
        bank_vccio.setdefault(info["bank"], {}).setdefault(row["vccio"], []).append(name)

        standard = row["io_type"]
        if standard not in STANDARD_VCCIO:
            report.error("standard", f"{name}: unknown I/O standard {standard}")
            continue
        if STANDARD_VCCIO[standard] != row["vccio"]:
            report.error("vccio", f"{name}: {standard} needs VCCIO {STANDARD_VCCIO[standard]} V, "
                                  f"bank {info['bank']} is at {row['vccio']} V")
        if row["dir"] not in DIRECTIONS:
            report.error("parse", f"{name}: direction must be in, out or inout")
            continue
        base_type = f"{DIRECTIONS[row['dir']]}_{standard}"
        if base_type not in info["standards"]:
            report.error("standard", f"{name}: {base_type} is not available at {ball} "
                                     f"(bank {info['bank']}, PIO {info['pio']})")

        differential = standard in DIFFERENTIAL
        if differential != (row["diff"] == "yes"):
            report.error("pair", f"{name}: differential flag '{row['diff']}' does not match {standard}")
        if differential:
            expected = partner(balls, ball)
            if info["pio"] not in "AC" or expected is None:
                report.error("pair", f"{name}: the true side of a pair must be an A or C pin, {ball} is {info['pio']}")
            elif row["complement"] != expected:
                report.error("pair", f"{name}: complement of {ball} is {expected}, the table says {row['complement'] or 'nothing'}")
            if standard == "LVDS" and row["dir"] != "in" and (info["pio"] != "A" or info["bank"] not in SIDE_BANKS):
                report.error("pair", f"{name}: true LVDS outputs need an A/B pair in a left or right bank, "
                                     f"{ball} is PIO {info['pio']} in bank {info['bank']}")
            if row["complement"] in balls:
                users.setdefault(row["complement"], []).append(f"{name} (complement)")
        elif row["complement"]:
            report.error("pair", f"{name}: single-ended pin with a complement")

        if row["drive"]:
            if row["drive"] not in DRIVES:
                report.error("attribute", f"{name}: DRIVE={row['drive']} is not one of 4, 8, 12, 16")
            if standard != "LVCMOS33" or row["dir"] == "in":
                report.error("attribute", f"{name}: DRIVE is only set on 3.3 V outputs")
        if row["slew"] not in ("", "FAST", "SLOW") or (row["slew"] and row["dir"] == "in"):
            report.error("attribute", f"{name}: SLEWRATE '{row['slew']}' is not valid here")
        if row["pull"] not in ("", "NONE", "UP", "DOWN", "KEEPER"):
            report.error("attribute", f"{name}: PULLMODE '{row['pull']}' is not valid")
        if row["termination"] and (row["termination"] != "100" or standard != "LVDS" or row["dir"] != "in"):
            report.error("attribute", f"{name}: DIFFRESISTOR is only 100 on LVDS inputs")

    for ball, names in users.items():
        if len(names) > 1:
            report.error("duplicate", f"ball {ball} is used by {' and '.join(names)}")
    for bank, levels in sorted(bank_vccio.items()):
        if len(levels) > 1:
            summary = "; ".join(f"{level} V at {', '.join(names[:2])}{' ...' if len(names) > 2 else ''}"
                                for level, names in levels.items())
            report.error("vccio", f"bank {bank} has more than one VCCIO: {summary}")


def check_clocks(clocks, pins, balls, report):
    by_port = {gen_lpf.port_name(row): row for row in pins}
    for clock in clocks:
        if clock["kind"] not in ("port", "net"):
            report.error("clock", f"{clock['clock']}: kind must be port or net")
            continue
        try:
            frequency = float(clock["mhz"])
        except ValueError:
            frequency = 0.0
        if frequency <= 0.0:
            report.error("clock", f"{clock['clock']}: frequency '{clock['mhz']}' is not a positive number")
        if clock["kind"] != "port":
            continue
        row = by_port.get(clock["object"])
        if row is None or row["dir"] != "in":
            report.error("clock", f"{clock['clock']}: {clock['object']} is not an input pin")
            continue
        if not CLOCK_FUNCTIONS.match(clock["pin_function"]):
            report.error("clock", f"{clock['clock']}: '{clock['pin_function']}' is not a clock input function")
        function = balls.get(row["ball"], {}).get("function", "")
        if function != clock["pin_function"]:
            report.error("clock", f"{clock['clock']}: {clock['object']} must sit on {clock['pin_function']}, "
                                  f"{row['ball']} is '{function or 'a plain I/O'}'")


def check_lpf(path, pins, clocks, report):
    located, buffers, frequencies = {}, {}, {}
    patterns = {
        "locate": re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$'),
        "iobuf": re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"\s+(.*?)\s*;$'),
        "frequency": re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;$', re.I),
    }
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            for kind, pattern in patterns.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                report.error("lpf", f"{path}:{number}: cannot parse '{line}'")
                continue
            if kind == "locate":
                if match.group(1) in located:
                    report.error("lpf", f"{path}:{number}: {match.group(1)} is located twice")
                located[match.group(1)] = match.group(2)
            elif kind == "iobuf":
                buffers[match.group(1)] = match.group(2)
            else:
                key = (match.group(1).lower(), match.group(2))
                if key in frequencies:
                    report.error("frequency", f"{path}:{number}: second FREQUENCY for {match.group(2)}")
                frequencies[key] = float(match.group(3))

    for row in pins:
        name = gen_lpf.port_name(row)
        if located.pop(name, None) != row["ball"]:
            report.error("lpf", f"{name}: the LPF does not locate it at {row['ball']}")
        expected = gen_lpf.iobuf(row).split(" ", 3)[3].rstrip(";")
        if buffers.pop(name, None) != expected:
            report.error("lpf", f"{name}: the LPF buffer settings differ from '{expected}'")
    for name in list(located) + list(buffers):
        report.error("lpf", f"{name}: constrained in the LPF but absent from the pin table")

    for clock in clocks:
        key = (clock["kind"], clock["object"])
        if key not in frequencies:
            report.error("frequency", f"{clock['clock']}: no FREQUENCY {clock['kind'].upper()} constraint on {clock['object']}")
            continue
        constrained = frequencies.pop(key)
        try:
            planned = float(clock["mhz"])
        except ValueError:
            continue
        if abs(constrained - planned) > 1e-6 * planned:
            report.error("frequency", f"{clock['clock']}: LPF constrains {clock['object']} to {constrained:g} MHz, "
                                      f"the clock table says {planned:g} MHz")
    for kind, name in frequencies:
        report.error("frequency", f"FREQUENCY {kind.upper()} {name} is not in the clock table")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="fpga/wb_top.sv")
    parser.add_argument("--package", default="rtl/core/wb_pkg.sv")
    parser.add_argument("--pins", default="fpga/pins.csv")
    parser.add_argument("--clocks", default="fpga/clocks.csv")
    parser.add_argument("--lpf", default="fpga/wb_top.lpf")
    parser.add_argument("--database", default=TRELLIS)
    parser.add_argument("--expect", metavar="KIND",
                        help="pass only if the check fails with at least one error of this kind")
    args = parser.parse_args()

    report = Report()
    for path in (args.top, args.package, args.pins, args.clocks, args.lpf,
                 f"{args.database}/{DEVICE}/iodb.json", f"{args.database}/{DEVICE}/tilegrid.json"):
        if not os.path.exists(path):
            print(f"check_pins: cannot run, {path} is missing")
            sys.exit(2)

    balls = load_database(args.database)
    pin_columns = ["interface", "port", "bit", "ball", "bank", "vccio", "io_type", "dir", "diff",
                   "complement", "drive", "slew", "pull", "termination"]
    pins = read_csv(args.pins, pin_columns, report)
    clocks = read_csv(args.clocks, ["clock", "mhz", "kind", "object", "source", "pin_function"], report)
    ports = top_ports(args.top, package_constants(args.package), report)
    if not ports:
        report.error("parse", f"{args.top}: no ports found")

    check_ports(pins, ports, report)
    check_pins(pins, balls, report)
    check_clocks(clocks, pins, balls, report)
    check_lpf(args.lpf, pins, clocks, report)
    if pins and clocks:
        try:
            generated = gen_lpf.generate(args.pins, args.clocks, f"{args.database}/{DEVICE}/iodb.json")
        except SystemExit:
            generated = None
        with open(args.lpf) as handle:
            if handle.read() != generated:
                report.error("stale", f"{args.lpf} is not what scripts/gen_lpf.py writes from "
                                      f"{args.pins} and {args.clocks}")

    kinds = {kind for kind, _ in report.errors}
    if args.expect:
        if args.expect in kinds:
            print(f"check_pins: rejected as expected ({args.expect})")
            sys.exit(0)
        print(f"check_pins: expected an error of kind '{args.expect}', got "
              f"{', '.join(sorted(kinds)) if kinds else 'none'}")
        sys.exit(1)
    if report.errors:
        print(f"check_pins: {len(report.errors)} errors")
        sys.exit(1)
    balls_used = len(pins) + sum(1 for row in pins if row["complement"])
    bits = sum(len(bits) for _, bits in ports.values())
    print(f"check_pins: {bits} port bits on {balls_used} balls, {len(clocks)} clocks, LPF up to date")


if __name__ == "__main__":
    main()
