#!/usr/bin/env python3
# =============================================================================
# view_arcs.py: timing model arcs by corner and against flat timing
# =============================================================================
"""Setup, hold and clock-to-output arcs of the block's timing models, by corner, and
the models as the top reads them against flat timing of the same netlist."""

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


# -----------------------------------------------------------------------------
# Timing models against flat timing
# -----------------------------------------------------------------------------

# An arc is compared through the slack that it gives at its port, with the
# clock uncertainty at 0: the model is optimistic by as much as its slack
# exceeds that of flat timing. Late arcs show in setup slack, early arcs in
# hold slack, so a clock-to-output too short or a setup requirement too small
# both give the model more setup slack.
ARCS = {
    "setup": "setup",
    "hold": "hold",
    "bound": "setup",
    "recovery": "setup",
    "removal": "hold",
    "clock to output, late": "setup",
    "clock to output, early": "hold",
}
INPUT_ARCS = ("setup", "hold")
OUTPUT_ARCS = ("clock to output, late", "clock to output, early")

# Port groups: name, pin pattern, direction, mode and arcs. Each port is
# compared in the mode in which it has its budget.
PORT_GROUPS = (
    ("req_* in", r"req_.*", "input", "func", INPUT_ARCS),
    ("cpl_* in", r"cpl_.*", "input", "func", INPUT_ARCS),
    ("host_* in", r"host_.*", "input", "func", INPUT_ARCS),
    ("rst_n", r"rst_n", "input", "func", ("bound",)),
    ("scan_in", r"scan_in.*", "input", "shift", INPUT_ARCS),
    ("req_* out", r"req_.*", "output", "func", OUTPUT_ARCS),
    ("cpl_* out", r"cpl_.*", "output", "func", OUTPUT_ARCS),
    ("host_* out", r"host_.*", "output", "func", OUTPUT_ARCS),
    ("scan_out", r"scan_out.*", "output", "shift", OUTPUT_ARCS),
)
NOT_COMPARED = (
    "rst_n hold: both SDC files set a false path on it",
    "scan_in and scan_out in func: no function, bounded by set_max_delay only",
    "scan_en: held by case analysis in both modes, no arc",
)

# With the port bounds, the chain ports are also compared on their functional
# bounds, and rst_n on its recovery and removal arcs in the reading "reset",
# which times it as a clocked input.
PORT_BOUNDS = (
    ("scan_in", r"scan_in.*", "input", "func", ("bound",)),
    ("scan_out", r"scan_out.*", "output", "func", ("bound",)),
    ("rst_n", r"rst_n", "input", "reset", ("recovery", "removal")),
)
NOT_COMPARED_BOUNDS = (
    "rst_n hold in func and shift: both SDC files set a false path on it",
    "scan_en: held by case analysis in both modes, no arc",
)
EDGES = ("rise", "fall")


def port_timing(path):
    """Rows of a port timing file of the read-back check, by port."""
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("# ")]
    header = lines[0].split(",")
    rows = {}
    for line in lines[1:]:
        row = dict(zip(header, line.split(",")))
        rows[row["port"]] = row
    return rows


def slack(row, check, edge):
    """Setup or hold slack at a port for one data edge, None where untimed."""
    if check == "setup":
        value = float(row[f"required_max_{edge}"]) - float(row[f"arrival_max_{edge}"])
    else:
        value = float(row[f"arrival_min_{edge}"]) - float(row[f"required_min_{edge}"])
    return value if abs(value) != float("inf") and value == value else None


def compare(folder, corner, bar, port_bounds=False):
    """Lines of the comparison at one corner, and the number of failures."""
    modes = ("func", "shift", "reset") if port_bounds else ("func", "shift")
    groups = PORT_GROUPS + PORT_BOUNDS if port_bounds else PORT_GROUPS
    timing = {}
    for kind in ("flat", "model"):
        for mode in modes:
            path = Path(folder) / f"{kind}_{mode}_{corner}.csv"
            if not path.is_file():
                return [f"no port timing {path.name} at {corner}  FAIL"], 1
            timing[(kind, mode)] = port_timing(path)
    lines = [f"Timing model against flat timing at {corner}, slack at the port with the "
             f"delivered SDC and no uncertainty, ps. Optimism is model minus flat, bar {bar:.1f} ps.",
             f"{'ports':12s}{'arc':25s}{'mode':>6s}{'timed':>6s}{'flat':>9s}{'model':>9s}"
             f"{'optimism':>10s}  {'port':20s}{'pessimism':>10s}"]
    failures = 0
    for name, pattern, direction, mode, arcs_of_group in groups:
        flat_rows = timing[("flat", mode)]
        model_rows = timing[("model", mode)]
        ports = [port for port, row in flat_rows.items()
                 if row["direction"] == direction and re.fullmatch(pattern, port)]
        for arc in arcs_of_group:
            check = ARCS[arc]
            pairs = []
            missing = []
            for port in ports:
                for edge in EDGES:
                    flat = slack(flat_rows[port], check, edge)
                    if flat is None:
                        continue
                    model = slack(model_rows[port], check, edge) if port in model_rows else None
                    if model is None:
                        missing.append(port)
                        continue
                    pairs.append((model - flat, port, model, flat))
            if not pairs or missing:
                detail = (f"no arc in the model for {missing[0]}" if missing else "no port timed flat")
                lines.append(f"{name:12s}{arc:25s}{mode:>6s}  {detail}  FAIL")
                failures += 1
                continue
            optimism, port, _, _ = max(pairs)
            pessimism = min(pairs)[0]
            timed = len({port for _, port, _, _ in pairs})
            flat_worst = min(flat for _, _, _, flat in pairs)
            model_worst = min(model for _, _, model, _ in pairs)
            verdict = "  FAIL" if optimism > bar else ""
            failures += bool(verdict)
            lines.append(f"{name:12s}{arc:25s}{mode:>6s}{timed:6d}{flat_worst:9.1f}{model_worst:9.1f}"
                         f"{optimism:+10.1f}  {port:20s}{pessimism:+10.1f}{verdict}")
    # A port timed flat that no group names would pass unseen.
    for mode in modes:
        for port, row in timing[("flat", mode)].items():
            named = any(row["direction"] == direction and re.fullmatch(pattern, port)
                        for _, pattern, direction, _, _ in groups)
            timed = any(slack(row, check, edge) is not None
                        for check in ("setup", "hold") for edge in EDGES)
            if timed and not named:
                lines.append(f"{port:37s}{mode:>6s}  timed flat, in no group  FAIL")
                failures += 1
    lines.append("not compared:")
    lines.extend(f"  {reason}" for reason in (NOT_COMPARED_BOUNDS if port_bounds else NOT_COMPARED))
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="Liberty files, fast corner first")
    parser.add_argument("--inputs", default=r"req_.*", help="input pins to report")
    parser.add_argument("--outputs", default=r"cpl_.*", help="output pins to report")
    parser.add_argument("--timing", help="folder of the read-back check's port timing files")
    parser.add_argument("--compare", nargs="*", default=[], help="corners to compare with flat timing")
    parser.add_argument("--bar", type=float, default=2.0, help="largest optimism allowed, ps")
    parser.add_argument("--port-bounds", action="store_true",
                        help="compare the chain ports' bounds and the clocked arcs of rst_n too")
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

    for corner in arguments.compare:
        if not arguments.timing:
            print(f"view arcs: no port timing for {corner}  FAIL")
            failures += 1
            continue
        lines, failed = compare(arguments.timing, corner, arguments.bar, arguments.port_bounds)
        print()
        print("\n".join(lines))
        failures += failed

    print("view arcs: PASS" if not failures else f"view arcs: {failures} items FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
