#!/usr/bin/env python3
# =============================================================================
# view_arcs.py: port arcs of the timing models by corner
# =============================================================================
"""Setup, hold and clock-to-output arcs of the block's timing models."""

import argparse
import re
import sys
from pathlib import Path

# Each figure is the first entry of its tables: the sharpest clock and data
# edges and the smallest load. Clock-to-output must grow strictly from the fast
# corner to the slow one. Setup and hold also carry the clock insertion, so
# they are only printed.
GROUPS = {
    "setup": ("setup_rising", False, "input", False),
    "hold": ("hold_rising", False, "input", False),
    "clock to output, late": ("rising_edge", False, "output", True),
    "clock to output, early": ("rising_edge", True, "output", True),
}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def arcs(path):
    """{(pin, timing_type, early, direction): [first table entries]} of the arcs from clk."""
    found = {}
    pin = direction = None
    group = table = None
    depth = 0
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if match := re.match(r'(?:pin|bus)\("?([^")]+)"?\)\s*\{', line):
            pin, direction = match[1], None
        elif match := re.match(r"direction\s*:\s*(\w+)", line):
            direction = match[1]
        elif line.startswith("timing()"):
            group = {"depth": depth, "related": None, "type": None, "early": False, "values": []}
        elif group and (match := re.match(r'related_pin\s*:\s*"([^"]+)"', line)):
            group["related"] = match[1]
        elif group and (match := re.match(r"timing_type\s*:\s*(\w+)", line)):
            group["type"] = match[1]
        elif group and line.startswith("sdf_cond"):
            group["early"] = True
        elif group and line.split("(")[0] in TABLES:
            table = line.split("(")[0]
        elif group and table and (match := re.match(r'values\("\s*([-\d.eE+]+)', line)):
            group["values"].append(float(match[1]))
            table = None

        depth += line.count("{") - line.count("}")
        if group and depth <= group["depth"]:
            if group["related"] == "clk" and group["values"]:
                key = (pin, group["type"], group["early"], direction)
                found.setdefault(key, []).extend(group["values"])
            group = None
    return found


def summary(found, pattern):
    """{figure: (worst value, pin)} over the pins that match the pattern."""
    result = {}
    for figure, (kind, early, direction, _) in GROUPS.items():
        values = [(max(values) if not early else min(values), pin)
                  for (pin, timing_type, is_early, pin_direction), values in found.items()
                  if timing_type == kind and is_early == early and pin_direction == direction
                  and re.fullmatch(pattern[direction], pin)]
        if values:
            result[figure] = max(values) if not early else min(values)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="Liberty files, fast corner first")
    parser.add_argument("--inputs", default=r"req_.*", help="input pins to report")
    parser.add_argument("--outputs", default=r"cpl_.*", help="output pins to report")
    arguments = parser.parse_args()

    pattern = {"input": arguments.inputs, "output": arguments.outputs}
    table = {}
    for model in arguments.models:
        found = arcs(model)
        if not found:
            print(f"view arcs: {model} has no arc from clk  FAIL")
            return 1
        table[model] = summary(found, pattern)

    names = [Path(model).stem for model in arguments.models]
    print(f"{'arc, ps':32s}" + "".join(f"{name:>16s}" for name in names) + "  pin at the first corner")
    failures = 0
    for figure in GROUPS:
        row = [table[model].get(figure) for model in arguments.models]
        if None in row:
            print(f"{figure:32s} missing in some model  FAIL")
            failures += 1
            continue
        values = [value for value, pin in row]
        ordered = GROUPS[figure][3]
        rising = all(low < high for low, high in zip(values, values[1:]))
        verdict = "  FAIL (not fast to slow)" if ordered and not rising else ""
        failures += bool(verdict)
        print(f"{figure:32s}" + "".join(f"{value:16.1f}" for value in values) + f"  {row[0][1]}{verdict}")

    print("view arcs: PASS" if not failures else f"view arcs: {failures} items FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
