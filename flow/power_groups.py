#!/usr/bin/env python3
# ==============================================================
# power_groups.py  Sign-off power by unit and register array
# ==============================================================

import argparse
import collections
import csv
import json
import re
import sys

UNITS = ["u_in", "u_lane0.u_coef", "u_lane0.u_ctx", "u_lane0.u_bitrd", "u_lane0.u_rans", "u_lane0",
         "u_lane1.u_coef", "u_lane1.u_ctx", "u_lane1.u_bitrd", "u_lane1.u_rans", "u_lane1",
         "u_cdc", "u_apb", "u_clkrst"]
CLASSES = ["macro", "sequential", "clock", "combinational", "leakage"]


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return "top"


# Register array of a flop instance: its name without bit indices and
# without the cell type that synthesis appends
def register_of(name):
    base = name.split("$")[0].replace("\\", "")
    return re.sub(r"(\[\d+\])+$", "", base) if "[" in base else base


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a sign-off run's output folder")
    parser.add_argument("--activity", help="enable_activity.tsv, for each array's enable share")
    parser.add_argument("--top", type=int, default=30, help="register arrays to list")
    args = parser.parse_args()

    try:
        with open(f"{args.signoff}/report.json") as stream:
            report = json.load(stream)
        with open(f"{args.signoff}/power/instances.tsv") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off power results: {error}")
    figures = report.get("figures", {})
    missing = [name for name in ["power_mw"] + [f"{kind}_power_mw" for kind in CLASSES] if name not in figures]
    if missing or not rows:
        fail(f"report lacks {', '.join(missing) or 'instances'}")

    # Classes
    print(f"Power by class, mW ({args.signoff})")
    print()
    for kind in CLASSES:
        print(f"{kind:16s} {figures[f'{kind}_power_mw']:8.2f}")
    print(f"{'total':16s} {figures['power_mw']:8.2f}")
    print(f"{'clock + seq':16s} {figures['clock_power_mw'] + figures['sequential_power_mw']:8.2f}")

    # Units
    units = collections.defaultdict(lambda: collections.Counter())
    arrays = collections.defaultdict(lambda: collections.Counter())
    for row in rows:
        name, cell = row["instance"], row["cell"]
        try:
            watts = float(row["total_w"])
        except ValueError:
            fail(f"unparsed power of {name}: {row['total_w']!r}")
        unit = unit_of(name)
        if cell.startswith(("fakeram", "fakeregfile")):
            kind = "macro"
        elif cell.startswith(("SDF", "DFF", "DHL", "DLL")):
            kind = "flop"
            arrays[register_of(name)]["flops"] += 1
            arrays[register_of(name)]["mw"] += watts * 1e3
        elif cell.startswith("ICG"):
            kind = "gate"
        else:
            kind = "other"
        units[unit][kind + "_count"] += 1
        units[unit][kind + "_mw"] += watts * 1e3
    print()
    print("Flops, clock gates and macros by unit (cell power, mW; 'top' holds the clock")
    print("tree, repair buffers and logic that synthesis left unnamed)")
    print()
    print(f"{'unit':18s} {'flops':>6s} {'mW':>7s} {'gates':>6s} {'mW':>6s} {'macros':>6s} {'mW':>7s} {'other mW':>9s}")
    for unit in UNITS + ["top"]:
        counts = units[unit]
        print(f"{unit:18s} {counts['flop_count']:6d} {counts['flop_mw']:7.2f} {counts['gate_count']:6d} "
              f"{counts['gate_mw']:6.2f} {counts['macro_count']:6d} {counts['macro_mw']:7.2f} {counts['other_mw']:9.2f}")

    # Register arrays
    shares = {}
    if args.activity:
        weighted = collections.Counter()
        try:
            with open(args.activity) as stream:
                for row in csv.DictReader(stream, delimiter="\t"):
                    flops = int(row["flops"])
                    share = 1.0 if row["enable"] == "none" else float(row["enable_share"])
                    for register in row["registers"].split(", "):
                        key = row["unit"] + "." + register.split("[")[0]
                        weighted[key, "flops"] += flops
                        weighted[key, "share"] += flops * share
        except (OSError, KeyError, ValueError) as error:
            fail(f"cannot read {args.activity}: {error}")
        for (key, field), value in weighted.items():
            if field == "flops":
                shares[key] = weighted[key, "share"] / value
    print()
    print(f"The {args.top} register arrays of highest flop power")
    print()
    print(f"{'register array':44s} {'flops':>6s} {'mW':>7s} {'enable':>7s}")
    for name, counts in sorted(arrays.items(), key=lambda item: -item[1]["mw"])[:args.top]:
        share = f"{100 * shares[name]:6.1f}%" if name in shares else "     --"
        print(f"{name:44s} {counts['flops']:6d} {counts['mw']:7.3f} {share:>7s}")


if __name__ == "__main__":
    main()
