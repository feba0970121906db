#!/usr/bin/env python3
"""Name the C++ files of a Verilator model that hold a coroutine too long to optimize.

A testbench's initial block, with every task it calls inlined, becomes one
coroutine. GCC's optimizers grow faster than linearly with a function's
length: the top bench's coroutine of some 180,000 lines took about 14 minutes
at -O3 and 15 at -O1, against under a minute at -O0. Such a coroutine spends
its time waiting on clocks and register replies, so it gains nothing from
optimization. The model's evaluation code is never a coroutine and is never
named here.

Prints the object files (.o) to compile without optimization, one a line, and
writes what it found to standard error. Exits 1 if the folder holds no model.
"""
import argparse
import glob
import os
import re
import sys

START = re.compile(r"^(VlCoroutine|VL_ATTR_COLD void|void|[A-Za-z_][\w:<>*& ]*)\s+(\w+)\(.*\) \{$")


def functions(path):
    """Yield (kind, name, lines) for each function defined at the start of a line."""
    current, kind, start = None, None, 0
    number = 0
    with open(path, errors="replace") as source:
        for number, line in enumerate(source, 1):
            match = START.match(line.rstrip("\n"))
            if match:
                if current:
                    yield kind, current, number - start
                kind, current, start = match.group(1), match.group(2), number
    if current:
        yield kind, current, number - start + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="Verilator's output folder (-Mdir)")
    parser.add_argument("--lines", type=int, default=20000,
                        help="a coroutine longer than this is compiled without optimization")
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.folder, "*.cpp")))
    if not sources:
        sys.exit(f"unoptimized_units: no C++ files in {args.folder}")
    for path in sources:
        found = list(functions(path))
        long = [(name, lines) for kind, name, lines in found if kind == "VlCoroutine" and lines > args.lines]
        if not long:
            continue
        print(os.path.basename(path)[:-len(".cpp")] + ".o")
        for name, lines in long:
            print(f"unoptimized_units: {os.path.basename(path)}: coroutine {name}, {lines} lines", file=sys.stderr)
        others = [(name, lines) for kind, name, lines in found if kind != "VlCoroutine"]
        if others:
            largest = max(others, key=lambda item: item[1])
            print(f"unoptimized_units: {os.path.basename(path)} also holds {len(others)} other functions, "
                  f"the longest {largest[0]} of {largest[1]} lines", file=sys.stderr)


if __name__ == "__main__":
    main()
