#!/usr/bin/env python3
# =============================================================================
# model_ports.py: port corrections of a layout tool timing model
# =============================================================================
"""Writes the delivered timing model from the layout tool's, with the corrections
of its port arcs added to their tables."""

import argparse
import csv
import re
import sys
from pathlib import Path

# arc of the corrections file: timing type, early group, and its tables for the
# rising and the falling data edge. A bound is a setup arc that must not depend
# on the clock's slew, because the SDC bounds the port ignoring clock latency.
# The late clock-to-output serves the bad case of the views' check.
ARCS = {
    "hold": ("hold_rising", False, ("rise_constraint", "fall_constraint")),
    "bound": ("setup_rising", False, ("rise_constraint", "fall_constraint")),
    "late": ("rising_edge", False, ("cell_rise", "cell_fall")),
}

# Corrections that add arcs. A chain port keeps its arcs for shift while
# scan_en is high and gets a copy bounded like rst_n while it is low. A clocked
# port keeps the layout tool's setup and hold as recovery and removal beside
# its bound.
ADDED = {
    "chain_bound": {"setup_rising": ("rise_constraint", "fall_constraint"),
                    "rising_edge": ("cell_rise", "cell_fall")},
    "clocked": {"setup_rising": ("rise_constraint", "fall_constraint")},
}
SCAN_ENABLE = "scan_en"
IDEAL_EDGE = (["related_pin_transition", 0.0], ["input_net_transition", 0.0])
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def read_templates(lines):
    """{template: (variable_1, first index_1 value)} of the library."""
    templates = {}
    name = None
    for line in lines:
        if match := re.match(r"\s*lu_table_template\((\w+)\)", line):
            name = match[1]
            templates[name] = [None, None]
        elif name and (match := re.match(r"\s*variable_1\s*:\s*(\w+)", line)):
            templates[name][0] = match[1]
        elif name and (match := re.match(r'\s*index_1\("\s*([-\d.eE+]+)', line)):
            templates[name][1] = float(match[1])
        elif name and line.strip() == "}":
            name = None
    return templates


def read_corrections(path):
    """{(port, arc): (rise, fall)} in ps."""
    corrections = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["arc"] not in ARCS and row["arc"] not in ADDED:
                raise ValueError(f"{path}: unknown arc {row['arc']} for {row['port']}")
            corrections[(row["port"], row["arc"])] = (float(row["rise"]), float(row["fall"]))
    return corrections


def shifted(line, amount):
    """A values line with amount added to every number inside its quotes."""
    def add(match):
        return NUMBER.sub(lambda number: f"{float(number[0]) + amount:.2f}", match[0])
    return re.sub(r'"[^"]*"', add, line)


def bound_rows(lines, amount):
    """Every row of a table's values replaced by its first, which has an ideal clock
    edge, with amount added."""
    text = " ".join(line.strip().rstrip("\\") for line in lines)
    rows = re.findall(r'"([^"]*)"', text)
    first = ",".join(f"{float(value) + amount:.2f}" for value in rows[0].split(","))
    indent = lines[0][:len(lines[0]) - len(lines[0].lstrip())]
    body = [f'{indent}values("{first}",\\'] + [f' "{first}",\\'] * (len(rows) - 2) + [f' "{first}");']
    return body if len(rows) > 1 else [f'{indent}values("{first}");']


def rewrite_tables(lines, pin, amounts, bound, templates):
    """A timing group's lines with amounts added to the named tables, each row of
    a table replaced by its first where the arc is a bound."""
    result = []
    table = None
    values = []
    for line in lines:
        if match := re.match(r"\s*(\w+)\((\w+)\)\s*\{", line):
            table = match[1] if match[1] in amounts else None
            if table and bound and templates.get(match[2]) not in IDEAL_EDGE:
                raise ValueError(f"{pin}: the {table} of its bound has no ideal clock edge")
        if table and ("values(" in line or values):
            values.append(line)
            if line.rstrip().endswith(");"):
                if bound:
                    result.extend(bound_rows(values, amounts[table]))
                else:
                    result.extend(shifted(value, amounts[table]) for value in values)
                values = []
                table = None
            continue
        result.append(line)
    return result


def retyped(lines, timing_type=None, when=None):
    """A timing group's lines with another timing type, or a condition added."""
    result = []
    for line in lines:
        if match := re.match(r"(\s*)timing_type\s*:", line):
            if timing_type:
                line = f"{match[1]}timing_type : {timing_type};"
            result.append(line)
            if when:
                result.append(f'{match[1]}when : "{when}";')
            continue
        result.append(line)
    return result


def correct_group(lines, pin, corrections, templates, applied):
    """A timing group's lines with the correction of its pin and arc, if any."""
    text = "\n".join(lines)
    timing_type = re.search(r"timing_type\s*:\s*(\w+)", text)
    related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
    if not timing_type or not related or related[1] != "clk":
        return lines
    early = "sdf_cond" in text
    for arc, (kind, is_early, tables) in ARCS.items():
        if kind != timing_type[1] or early != is_early or (pin, arc) not in corrections:
            continue
        amounts = dict(zip(tables, corrections[(pin, arc)]))
        applied[(pin, arc)] = applied.get((pin, arc), 0) + 1
        return rewrite_tables(lines, pin, amounts, arc == "bound", templates)
    return lines


def port_groups(lines, pin, corrections, templates, applied):
    """The timing groups of the delivered model for one group of the layout tool's."""
    text = "\n".join(lines)
    timing_type = re.search(r"timing_type\s*:\s*(\w+)", text)
    kind = timing_type[1] if timing_type else None
    early = "sdf_cond" in text

    if (pin, "chain_bound") in corrections and kind in ("setup_rising", "rising_edge"):
        shift = retyped(correct_group(lines, pin, corrections, templates, applied), when=SCAN_ENABLE)
        if early:
            return shift
        tables = ADDED["chain_bound"][kind]
        amounts = dict(zip(tables, corrections[(pin, "chain_bound")]))
        function = rewrite_tables(lines, pin, amounts, True, templates)
        applied[(pin, "chain_bound")] = applied.get((pin, "chain_bound"), 0) + 1
        return shift + retyped(function, when=f"!{SCAN_ENABLE}")

    if (pin, "clocked") in corrections and kind == "hold_rising":
        return retyped(correct_group(lines, pin, corrections, templates, applied), "removal_rising")
    if (pin, "clocked") in corrections and kind == "setup_rising":
        amounts = dict(zip(ADDED["clocked"][kind], corrections[(pin, "clocked")]))
        recovery = retyped(rewrite_tables(lines, pin, amounts, False, templates), "recovery_rising")
        applied[(pin, "clocked")] = applied.get((pin, "clocked"), 0) + 1
        return recovery + correct_group(lines, pin, corrections, templates, applied)

    return correct_group(lines, pin, corrections, templates, applied)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty of the layout tool's timing model")
    parser.add_argument("corrections", help="CSV of port, arc, rise and fall in ps")
    parser.add_argument("--derate", nargs=2, type=float, metavar=("EARLY", "LATE"), required=True,
                        help="derate that the top applies to the model's cell delays")
    parser.add_argument("-o", "--output", required=True, help="delivered Liberty")
    arguments = parser.parse_args()

    source = Path(arguments.model).read_text().splitlines()
    if not any(re.match(r'\s*time_unit\s*:\s*"1ps"', line) for line in source):
        print(f"model ports: {arguments.model} is not in ps  FAIL")
        return 1
    corrections = read_corrections(arguments.corrections)
    templates = read_templates(source)

    early, late = arguments.derate
    comment = (f"Clock-to-output arcs at nominal delay, for the top to derate by {early} early "
               f"and {late} late. Setup and hold arcs carry the derate. Input hold arcs without "
               f"the port net delay, rst_n setup without the clock.")
    if any(arc in ADDED for _, arc in corrections):
        comment += (f" Chain ports bounded without the clock while {SCAN_ENABLE} is low, "
                    f"rst_n also as recovery and removal.")
    output = [source[0], f"/* Port arcs corrected by scripts/model_ports.py from "
                         f"{Path(arguments.model).name} and {Path(arguments.corrections).name}. */"]
    applied = {}
    holds = set()
    pin = None
    group = None
    depth = 0
    commented = False
    for line in source[1:]:
        if not commented and re.match(r'\s*comment\s*:\s*"', line):
            line = re.sub(r'"[^"]*"', f'"{comment}"', line, count=1)
            commented = True
        if match := re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line):
            pin = match[1]
        if group is None and re.match(r"\s*timing\(\)\s*\{", line):
            group = []
            group_depth = depth
        depth += line.count("{") - line.count("}")
        if group is None:
            output.append(line)
            continue
        group.append(line)
        if depth <= group_depth:
            if re.search(r"timing_type\s*:\s*hold_rising", "\n".join(group)):
                holds.add(pin)
            output.extend(port_groups(group, pin, corrections, templates, applied))
            group = None

    failures = []
    if not commented:
        failures.append("no library comment to state the derate")
    for port in sorted(holds):
        if (port, "hold") not in corrections:
            failures.append(f"no port net delay for the hold arcs of {port}")
    for (port, arc) in sorted(corrections):
        if arc != "hold" and (port, arc) not in applied:
            failures.append(f"no {arc} arc on {port} to correct")
    if failures:
        for failure in failures:
            print(f"model ports: {failure}  FAIL")
        return 1

    Path(arguments.output).write_text("\n".join(output) + "\n")
    corrected = [key for key in applied if key[1] == "hold"]
    largest = max(corrected, key=lambda key: max(corrections[key]), default=None)
    chains = [max(corrections[key]) for key in applied if key[1] == "chain_bound"]
    print(f"model ports: {Path(arguments.output).name}, hold arcs of {len(corrected)} inputs"
          + (f" (largest {max(corrections[largest]):.1f} ps, {largest[0]})" if largest else "")
          + "".join(f", {arc} of {port} {max(corrections[(port, arc)]):+.1f} ps"
                    for port, arc in sorted(applied) if arc not in ("hold", "chain_bound"))
          + (f", bounds of {len(chains)} chain ports {min(chains):+.1f} to {max(chains):+.1f} ps"
             if chains else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
