#!/usr/bin/env python3
# Pictures of the top's spread-current drop estimate

import argparse
import importlib.machinery
import importlib.util
import os
import re
import sys

import numpy

# Draw with the project's own map script, which has no .py name
SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)
loader = importlib.machinery.SourceFileLoader("ir_maps", os.path.join(SCRIPTS, "ir_maps"))
ir_maps = importlib.util.module_from_spec(importlib.util.spec_from_loader("ir_maps", loader))
loader.exec_module(ir_maps)

SUPPLY = 0.63


def die_area(path):
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            if line.lstrip().startswith("DIEAREA") and units:
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                return min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])
    sys.exit(f"spread_map: no DIEAREA in {path}")


def main():
    parser = argparse.ArgumentParser(description="Draws the spread-current estimate of the top's static drop.")
    parser.add_argument("--folder", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die")
    parser.add_argument("--out", required=True, help="folder of the pictures")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    die = die_area(args.def_file)
    for rail in ("VDD", "VSS"):
        path = os.path.join(args.folder, f"{rail}.voltage.csv")
        x, y, volts = ir_maps.read_voltages(path)
        drop = SUPPLY - volts if rail == "VDD" else volts
        worst = int(numpy.argmax(drop))
        print(f"spread_map: {rail} worst {1e3 * drop[worst]:.2f} mV ({100 * drop[worst] / SUPPLY:.2f}%) "
              f"at ({x[worst]:.1f}, {y[worst]:.1f}) um", flush=True)
        lines = [
            f"ldpc_slice  {rail}  estimate, partitions' current spread over their pins",
            f"worst {1e3 * drop[worst]:.2f} millivolts, {100 * drop[worst] / SUPPLY:.2f}% of {SUPPLY:.3f} V, "
            f"at ({x[worst]:.1f}, {y[worst]:.1f}) um, over {len(drop)} pins",
            f"file {path}",
        ]
        picture = os.path.join(args.out, f"ldpc_slice_spread_{rail}.png")
        ir_maps.write_png(picture, ir_maps.draw(x, y, 100 * drop / SUPPLY, worst, lines, die))
        print(f"spread_map: wrote {picture}", flush=True)


if __name__ == "__main__":
    main()
