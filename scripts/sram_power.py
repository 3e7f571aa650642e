#!/usr/bin/env python3
# =============================================================================
# sram_power.py: SRAM power basis for the power and IR checks
# =============================================================================
"""Access rates, basis figures and the configuration's per-cell SRAM power."""

import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

# The specification's figures for one SRAM at 1.0 GHz, in mW. A faster grade
# gives its own full-rate figure.
FULL_RATE_MW = 3.0
IDLE_MW = 0.6

CELLS = ("fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32")


def fail(message):
    print(f"sram power: {message}", file=sys.stderr)
    print("sram power: FAIL")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Simulation logs
# -----------------------------------------------------------------------------

def window(log):
    """Plusargs that bound the workload's steady window, from its FIGURE lines."""
    text = Path(log).read_text()
    if "BENCH PASS" not in text:
        fail(f"{log} does not end in BENCH PASS")
    bounds = {}
    for name in ("start", "end"):
        match = re.search(rf"^FIGURE steady_{name}_ns ([0-9.]+)$", text, re.M)
        if not match:
            fail(f"{log} has no steady_{name}_ns figure")
        bounds[name] = float(match[1])
    if bounds["end"] <= bounds["start"]:
        fail(f"the steady window of {log} is empty")
    print(f"+test=workload +rate_start_ns={bounds['start']} +rate_end_ns={bounds['end']}")


def rates(log, out):
    """Accesses per cycle of each SRAM instance over the window."""
    text = Path(log).read_text()
    if "BENCH PASS" not in text:
        fail(f"{log} does not end in BENCH PASS")
    rows = []
    for match in re.finditer(r"^SRAM_RATE \S*?\.dut\.(\S+)\.rate (\d+) (\d+)$", text, re.M):
        instance, accesses, cycles = match[1], int(match[2]), int(match[3])
        if cycles == 0:
            fail(f"{instance} saw no cycle of the window")
        rows.append((instance, accesses, cycles, accesses / cycles))
    if len(rows) != 16:
        fail(f"{log} gives {len(rows)} SRAM rates, not 16")
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("instance", "accesses", "cycles", "rate"))
        for row in rows:
            writer.writerow((row[0], row[1], row[2], f"{row[3]:.4f}"))


# -----------------------------------------------------------------------------
# Basis and configuration
# -----------------------------------------------------------------------------

def read_rates(path):
    with open(path, newline="") as handle:
        return {row["instance"]: float(row["rate"]) for row in csv.DictReader(handle)}


def read_views(path):
    """{instance: (cell, mW)} of the SRAMs in a power run's instance table."""
    views = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] in CELLS:
                views[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
    return views


def basis(rates_csv, instances_tsv, full_rate_mw):
    """Per instance: cell, rate, basis figure and the views' own power."""
    rates_by_instance = read_rates(rates_csv)
    views = read_views(instances_tsv)
    if set(rates_by_instance) != set(views):
        missing = sorted(set(rates_by_instance) ^ set(views))
        fail(f"the rates and the power run name different SRAMs: {', '.join(missing)}")
    table = {}
    for instance, (cell, view_mw) in sorted(views.items()):
        rate = rates_by_instance[instance]
        table[instance] = (cell, rate, IDLE_MW + (full_rate_mw - IDLE_MW) * rate, view_mw)
    return table


def added(table):
    """The least figure for each cell that lifts every instance to its basis."""
    figures = {}
    for cell in CELLS:
        shortfalls = [target - view for kind, _, target, view in table.values() if kind == cell]
        if not shortfalls:
            fail(f"no instance of {cell}")
        figures[cell] = max(0.0, math.ceil(max(shortfalls) * 1000.0 - 1e-9) / 1000.0)
    return figures


def derive(rates_csv, instances_tsv, full_rate_mw):
    table = basis(rates_csv, instances_tsv, full_rate_mw)
    figures = added(table)
    print(f"{'instance':<14} {'cell':<16} {'rate':>5} {'basis mW':>9} {'views mW':>9} {'counted mW':>11}")
    for instance, (cell, rate, target, view) in table.items():
        print(f"{instance:<14} {cell:<16} {rate:5.3f} {target:9.3f} {view:9.3f} {view + figures[cell]:11.3f}")
    print(f"basis total {sum(row[2] for row in table.values()):.2f} mW, "
          f"counted total {sum(row[3] + figures[row[0]] for row in table.values()):.2f} mW")
    print("[power.macro_mw]")
    for cell in CELLS:
        print(f"{cell:<15} = {figures[cell]:.3f}")


def check(rates_csv, instances_tsv, config, full_rate_mw):
    """Every SRAM counts at least its basis figure in the configuration."""
    table = basis(rates_csv, instances_tsv, full_rate_mw)
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    configured = settings.get("power", {}).get("macro_mw", {})
    failed = 0
    for instance, (cell, rate, target, view) in table.items():
        if cell not in configured:
            fail(f"{config} gives no power.macro_mw for {cell}")
        counted = view + configured[cell]
        verdict = "PASS" if counted >= target - 1e-9 else "FAIL"
        failed += verdict == "FAIL"
        print(f"{instance:<14} rate {rate:5.3f} basis {target:6.3f} mW counted {counted:6.3f} mW {verdict}")
    if failed:
        fail(f"{failed} SRAMs count less than their basis figure")
    print("sram power: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    steps.add_parser("window").add_argument("log")
    step = steps.add_parser("rates")
    step.add_argument("log")
    step.add_argument("out")
    for name in ("derive", "check"):
        step = steps.add_parser(name)
        step.add_argument("rates")
        step.add_argument("instances")
        if name == "check":
            step.add_argument("config")
        step.add_argument("--full-rate", type=float, default=FULL_RATE_MW,
                          help="mW at one access a cycle")
    args = parser.parse_args()
    if args.step == "window":
        window(args.log)
    elif args.step == "rates":
        rates(args.log, args.out)
    elif args.step == "derive":
        derive(args.rates, args.instances, args.full_rate)
    else:
        check(args.rates, args.instances, args.config, args.full_rate)


if __name__ == "__main__":
    main()
