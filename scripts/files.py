#!/usr/bin/env python3
"""Print the source files of one build set, package first."""
import glob
import sys

SETS = {
    "core-sim": ["rtl/core/*.sv", "rtl/lib/*.sv"],
    "fpga-synth": ["rtl/core/*.sv", "fpga/lib/*.sv", "fpga/wb_top.sv"],
    "fpga-sim": ["rtl/core/*.sv", "fpga/lib/*.sv", "fpga/wb_top.sv", "sim/ecp5/*.sv"],
}


def files(name):
    paths = ["rtl/core/wb_pkg.sv"]
    for pattern in SETS[name]:
        for path in sorted(glob.glob(pattern)):
            if path not in paths:
                paths.append(path)
    return paths


if __name__ == "__main__":
    if len(sys.argv) != 2 or sys.argv[1] not in SETS:
        sys.exit(f"usage: files.py {{{'|'.join(SETS)}}}")
    print(" ".join(files(sys.argv[1])))
