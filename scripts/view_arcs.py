#!/usr/bin/env python3
# =============================================================================
# view_arcs.py: timing model arcs by corner and against flat timing
# =============================================================================
"""Setup, hold and clock-to-output arcs of the block's timing models, by corner and
against flat timing of the same netlist."""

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

# arc: model timing type, early group, and whether the worst is the largest
ARCS = {
    "setup": ("setup_rising", False, True),
    "hold": ("hold_rising", False, True),
    "clock to output, late": ("rising_edge", False, True),
    "clock to output, early": ("rising_edge", True, False),
}
INPUT_ARCS = ("setup", "hold")
OUTPUT_ARCS = ("clock to output, late", "clock to output, early")

# Port groups of the comparison: name, pin pattern, direction, the mode of the
# flat timing and the arcs. The chain inputs are timed against clk in shift
# alone, and the model, written in func, has no hold arc for them.
PORT_GROUPS = (
    ("req_* in", r"req_.*", "input", "func", INPUT_ARCS),
    ("cpl_* in", r"cpl_.*", "input", "func", INPUT_ARCS),
    ("host_* in", r"host_.*", "input", "func", INPUT_ARCS),
    ("scan_in", r"scan_in.*", "input", "shift", ("setup",)),
    ("req_* out", r"req_.*", "output", "func", OUTPUT_ARCS),
    ("cpl_* out", r"cpl_.*", "output", "func", OUTPUT_ARCS),
    ("host_* out", r"host_.*", "output", "func", OUTPUT_ARCS),
    ("scan_out", r"scan_out.*", "output", "func", OUTPUT_ARCS),
)
NOT_COMPARED = (
    "scan_in hold: the func SDC has no hold check from scan_in, so neither has the model",
    "rst_n: both SDC files bound it by set_max_delay, so flat timing has no clocked arc",
    "scan_en: held by case analysis in both modes, no arc",
)
CLOCK_SLEW = {"related_pin_transition", "input_net_transition"}


def numbers(text):
    """Floats of the quoted, comma-separated lists in a Liberty attribute."""
    return [[float(value) for value in row.split(",") if value.strip()]
            for row in re.findall(r'"([^"]*)"', text)]


def tables(path):
    """{(pin, timing_type, early): {table: (variables, axes, rows)}} of the arcs from clk, and
    {pin: capacitance}."""
    templates = {}
    found = {}
    capacitance = {}
    template = pin = group = table = None
    pending = None
    depth = 0
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if pending is not None:
            pending += line
            if line.endswith(");"):
                table["rows"] = numbers(pending)
                pending = None
            continue
        if match := re.match(r"lu_table_template\((\w+)\)\s*\{", line):
            template = templates.setdefault(match[1], {"variables": {}, "axes": {}})
            template["depth"] = depth
        elif match := re.match(r'(?:pin|bus)\("?([^")]+)"?\)\s*\{', line):
            pin = match[1]
        elif line.startswith("timing()"):
            group = {"depth": depth, "related": None, "type": None, "early": False, "tables": {}}
        elif not group and (match := re.match(r"capacitance\s*:\s*([-\d.eE+]+)", line)):
            capacitance[pin] = float(match[1])
        elif group and (match := re.match(r'related_pin\s*:\s*"([^"]+)"', line)):
            group["related"] = match[1]
        elif group and (match := re.match(r"timing_type\s*:\s*(\w+)", line)):
            group["type"] = match[1]
        elif group and line.startswith("sdf_cond"):
            group["early"] = True
        elif group and (match := re.match(r"(\w+)\((\w+)\)\s*\{", line)):
            table = {"template": match[2], "axes": {}, "rows": None, "depth": depth}
            group["tables"][match[1]] = table
        elif (match := re.match(r"(variable|index)_(\d)\s*(?::\s*(\w+)|\((.*)\))", line)):
            kind, number, variable, axis = match.groups()
            owner = table if table else template
            if owner is not None and kind == "index":
                owner["axes"][int(number)] = numbers(axis)[0]
            elif owner is template and template is not None:
                template["variables"][int(number)] = variable
        elif table and line.startswith("values("):
            pending = line
            if line.endswith(");"):
                table["rows"] = numbers(pending)
                pending = None

        depth += line.count("{") - line.count("}")
        if table and depth <= table["depth"]:
            table = None
        if template and depth <= template["depth"]:
            template = None
        if group and depth <= group["depth"]:
            if group["related"] == "clk" and group["tables"]:
                key = (pin, group["type"], group["early"])
                found.setdefault(key, {}).update(resolve(group["tables"], templates))
            group = None
    return found, capacitance


def resolve(group_tables, templates):
    """Tables with their template's variables and axes, its own axes first."""
    result = {}
    for name, table in group_tables.items():
        template = templates.get(table["template"], {"variables": {}, "axes": {}})
        variables = [template["variables"][number] for number in sorted(template["variables"])]
        axes = [table["axes"].get(number, template["axes"].get(number))
                for number in range(1, len(variables) + 1)]
        result[name] = (variables, axes, table["rows"])
    return result


def interpolate(axis, values, point):
    """Linear in the segment around point, and beyond the ends as the timer extends a table."""
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def lookup(table, point):
    """A table's value at {variable: value}."""
    variables, axes, rows = table
    if not variables:
        return rows[0][0]
    if len(variables) == 1:
        return interpolate(axes[0], rows[0], point[variables[0]])
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


def flat_timing(path):
    """Metadata and per-port rows of a flat timing file of the read-back check."""
    meta = {}
    lines = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("# "):
            key, *values = line[2:].split(",")
            meta[key] = [float(value) for value in values]
        else:
            lines.append(line)
    rows = {}
    header = lines[0].split(",")
    for line in lines[1:]:
        row = dict(zip(header, line.split(",")))
        rows[row["port"]] = row
    return meta, rows


def finite(text):
    value = float(text)
    return value if abs(value) != float("inf") else None


def flat_arc(arc, edge, row, meta):
    """The flat arc of one port and data edge, counted from the clk pin."""
    period = meta["period"][0]
    early, late = meta["clk_arrival"]
    if arc == "setup":
        required = finite(row[f"required_max_{edge}"])
        return None if required is None else period + early - required
    if arc == "hold":
        required = finite(row[f"required_min_{edge}"])
        return None if required is None else required - late
    if arc.endswith("late"):
        arrival = finite(row[f"arrival_max_{edge}"])
        return None if arrival is None else arrival - late
    arrival = finite(row[f"arrival_min_{edge}"])
    return None if arrival is None else arrival - early


def model_arc(arc, edge, row, meta, model_tables, capacitance):
    """The model's arc of one port and data edge at the flat slews and load. The load of an
    output's tables is the whole net, the block's part of it (the pin's capacitance) included."""
    slow_clock = arc in ("hold", "clock to output, late")
    clock_slew = meta["clk_slew"][1 if slow_clock else 0]
    data_side = "max" if arc == "setup" else "min"
    point = {variable: clock_slew for variable in CLOCK_SLEW}
    point["constrained_pin_transition"] = float(row[f"slew_{data_side}_{edge}"])
    if row["load_ff"]:
        point["total_output_net_capacitance"] = float(row["load_ff"]) + capacitance
    name = {"rise": ("rise_constraint", "cell_rise"), "fall": ("fall_constraint", "cell_fall")}[edge]
    for table in name:
        if table in model_tables:
            return lookup(model_tables[table], point)
    return None


def compare(model, flat_dir, corner):
    """Lines of the comparison at one corner, and the number of failures."""
    found, capacitance = tables(model)
    flats = {mode: flat_timing(Path(flat_dir) / f"flat_{mode}_{corner}.csv") for mode in ("func", "shift")}
    lines = [f"Timing model {Path(model).name} against flat timing at {corner} "
             f"(netlist, {corner} SPEF and amo_proxy_MODE_{corner}.sdc), ps from the clk pin",
             f"{'ports':12s}{'arc':25s}{'timed':>6s}{'model':>9s}{'flat':>9s}{'model-flat':>12s}"
             f"{'largest':>9s}  port of the largest"]
    failures = 0
    for name, pattern, direction, mode, arcs_of_group in PORT_GROUPS:
        meta, rows = flats[mode]
        ports = [port for port, row in rows.items()
                 if row["direction"] == direction and re.fullmatch(pattern, port)]
        for arc in arcs_of_group:
            timing_type, early, largest = ARCS[arc]
            pairs = []
            missing = []
            untimed = []
            for port in ports:
                flats_of_port = {edge: flat_arc(arc, edge, rows[port], meta) for edge in ("rise", "fall")}
                if all(flat is None for flat in flats_of_port.values()):
                    untimed.append(port)
                for edge, flat in flats_of_port.items():
                    if flat is None:
                        continue
                    model_tables = found.get((port, timing_type, early))
                    value = None
                    if model_tables:
                        value = model_arc(arc, edge, rows[port], meta, model_tables,
                                          capacitance.get(port, 0.0))
                    if value is None:
                        missing.append(port)
                        continue
                    pairs.append((port, value, flat))
            if not pairs or missing or untimed:
                detail = (f"no arc in the model for {missing[0]}" if missing else
                          f"{untimed[0]} untimed in flat timing" if untimed else "no port timed flat")
                lines.append(f"{name:12s}{arc:25s}  {detail}  FAIL")
                failures += 1
                continue
            pick = max if largest else min
            model_worst = pick(value for _, value, _ in pairs)
            flat_worst = pick(flat for _, _, flat in pairs)
            port, value, flat = max(pairs, key=lambda pair: abs(pair[1] - pair[2]))
            timed = len({port for port, _, _ in pairs})
            lines.append(f"{name:12s}{arc:25s}{timed:6d}{model_worst:9.1f}{flat_worst:9.1f}"
                         f"{model_worst - flat_worst:+12.1f}{value - flat:+9.1f}  {port}")
    lines.append("not compared:")
    lines.extend(f"  {reason}" for reason in NOT_COMPARED)
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="Liberty files, fast corner first")
    parser.add_argument("--inputs", default=r"req_.*", help="input pins to report")
    parser.add_argument("--outputs", default=r"cpl_.*", help="output pins to report")
    parser.add_argument("--flat", help="folder of the read-back check's flat timing files")
    parser.add_argument("--compare", nargs="*", default=[], help="corners to compare with flat timing")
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
        models = [model for model in arguments.models if Path(model).stem.endswith(f"_{corner}")]
        if len(models) != 1 or not arguments.flat:
            print(f"view arcs: no model or no flat timing for {corner}  FAIL")
            failures += 1
            continue
        lines, failed = compare(models[0], arguments.flat, corner)
        print()
        print("\n".join(lines))
        failures += failed

    print("view arcs: PASS" if not failures else f"view arcs: {failures} items FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
