#!/usr/bin/env python3
"""Standard-cell power by group, from the power check's cell and bank tables.

Reads cells.txt and banks.txt that scripts/power_ratio.tcl writes, and prints for each window
the power of each class, the clock buffers by master and by level, and the inferred clock
gates' banks by size, with the load that each gate size drives within a clock slew limit at
the typical corner, from the kit's Liberty tables. Exits 1 on a missing or unreadable table.
"""

import argparse
import bisect
import collections
import gzip
import pathlib
import re

from report_tables import fail, read_table


CELL_COLUMNS = "window cell master class clock level internal_mw switching_mw leakage_mw total_mw".split()
BANK_COLUMNS = "gate kind master flops buffers gates pin_ff wire_ff slew_ps".split()


def signoff_rows(path, cells):
    """The sign-off's figures of each instance, with the class and level of the power check."""
    if not path.is_file():
        fail(f"cannot read {path}")
    known = {}
    for row in cells:
        if row["window"] == "load":
            known[row["cell"].replace("\\", "")] = row
    rows = []
    with open(path) as table:
        head = table.readline().rstrip("\n").split("\t")
        columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if head != columns:
            fail(f"{path}: head {head}, expected {columns}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path} line {number}: {len(fields)} fields")
            name = fields[0].replace("\\", "").replace(" ", "_")
            if name not in known:
                if float(fields[5]) == 0.0 or fields[1].startswith(("FILLER", "DECAP", "TAPCELL", "fake")):
                    continue
                fail(f"{path} line {number}: {fields[0]} is not in the power check's tables")
            row = dict(known[name])
            row["window"] = "signoff"
            for key, value in zip(("internal_mw", "switching_mw", "leakage_mw", "total_mw"), fields[2:]):
                row[key] = str(float(value) * 1e3)
            rows.append(row)
    if not rows:
        fail(f"{path}: no rows")
    return rows


def gate_reach(lib_path, masters, input_slew_ps, slew_limit_ps):
    """Load in fF at which each gate's GCLK rise transition reaches the limit."""
    opener = gzip.open if lib_path.suffix == ".gz" else open
    with opener(lib_path, "rt") as lib:
        text = lib.read()
    reach = {}
    for master in masters:
        start = text.find(f"cell ({master})")
        if start < 0:
            fail(f"{lib_path}: no cell {master}")
        end = text.find("\n  cell (", start + 1)
        cell = text[start:end if end > 0 else len(text)]
        pin = cell.find("pin (GCLK)")
        match = re.search(r"rise_transition \([^)]*\) \{\s*index_1 \(\"([^\"]*)\"\);\s*index_2 \(\"([^\"]*)\"\);"
                          r"\s*values \(([^;]*)\);", cell[pin:])
        if pin < 0 or not match:
            fail(f"{lib_path}: no GCLK rise_transition table for {master}")
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
        # the row at the given input slew, by linear interpolation between rows
        index = min(max(bisect.bisect_left(slews, input_slew_ps), 1), len(slews) - 1)
        share = (input_slew_ps - slews[index - 1]) / (slews[index] - slews[index - 1])
        row = [low + share * (high - low) for low, high in zip(rows[index - 1], rows[index])]
        for position in range(1, len(loads)):
            if row[position] >= slew_limit_ps:
                share = (slew_limit_ps - row[position - 1]) / (row[position] - row[position - 1])
                reach[master] = loads[position - 1] + share * (loads[position] - loads[position - 1])
                break
        else:
            reach[master] = loads[-1]
    return reach


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, type=pathlib.Path, help="the power check's tables")
    parser.add_argument("--lib", required=True, type=pathlib.Path, help="the typical sequential Liberty file")
    parser.add_argument("--gates", nargs="+", default=["ICGx1_ASAP7_75t_R", "ICGx2_ASAP7_75t_R", "ICGx3_ASAP7_75t_R",
                                                        "ICGx4_ASAP7_75t_R"])
    parser.add_argument("--signoff-instances", type=pathlib.Path,
                        help="the sign-off's power/instances.tsv: its figures, by the power check's classes, as window signoff")
    parser.add_argument("--slew-limit-ps", type=float, default=60.0)
    parser.add_argument("--input-slew-ps", type=float, default=20.0)
    args = parser.parse_args()

    cells = read_table(args.tables / "cells.txt", CELL_COLUMNS)
    banks = read_table(args.tables / "banks.txt", BANK_COLUMNS)
    if args.signoff_instances:
        cells += signoff_rows(args.signoff_instances, cells)

    for window in sorted({row["window"] for row in cells}):
        rows = [row for row in cells if row["window"] == window]
        total = sum(float(row["total_mw"]) for row in rows)
        print(f"window {window}: {len(rows)} standard cells, {total:.3f} mW")
        by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for row in rows:
            entry = by_class[row["class"]]
            entry[0] += 1
            for index, key in enumerate(("internal_mw", "switching_mw", "leakage_mw", "total_mw"), start=1):
                entry[index] += float(row[key])
        print(f"  {'class':22s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>6s}")
        for name, (count, internal, switching, leakage, power) in sorted(by_class.items(), key=lambda item: -item[1][4]):
            print(f"  {name:22s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {power:9.3f} {100 * power / total:5.1f}%")

        clock_rows = [row for row in rows if row["class"] in ("clock_buffers", "memory_clock_buffers")]
        print("  clock buffers by master:")
        by_master = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for row in clock_rows:
            entry = by_master[(row["class"], row["master"])]
            entry[0] += 1
            entry[1] += float(row["internal_mw"])
            entry[2] += float(row["total_mw"])
        for (kind, master), (count, internal, power) in sorted(by_master.items()):
            print(f"    {kind:22s} {master:22s} {count:5d} internal {internal:7.3f} total {power:7.3f} mW")
        print("  clock buffers and gates by level (clock, level: buffers, gates, mW):")
        by_level = collections.defaultdict(lambda: [0, 0, 0.0])
        for row in rows:
            if row["level"] == "-":
                continue
            entry = by_level[(row["clock"], int(row["level"]))]
            if row["class"] in ("root_gate", "inferred_gate"):
                entry[1] += 1
            else:
                entry[0] += 1
            entry[2] += float(row["total_mw"])
        for (clock, level), (buffers, gates, power) in sorted(by_level.items()):
            print(f"    {clock:8s} {level:3d}: {buffers:5d} {gates:5d} {power:7.3f}")

    inferred = [bank for bank in banks if bank["kind"] == "inferred_gate"]
    print(f"inferred gates: {len(inferred)}, flops behind them {sum(int(bank['flops']) for bank in inferred)}")
    sizes = collections.Counter(int(bank["flops"]) for bank in inferred)
    masters = collections.Counter(bank["master"] for bank in inferred)
    print("  by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    print("  banks by flops behind the gate (flops: gates, mean load fF, worst TT slew ps):")
    for size in sorted(sizes):
        group = [bank for bank in inferred if int(bank["flops"]) == size]
        load = sum(float(bank["pin_ff"]) + float(bank["wire_ff"]) for bank in group) / len(group)
        slew = max(float(bank["slew_ps"]) for bank in group)
        print(f"    {size:3d}: {len(group):5d} {load:6.2f} {slew:6.1f}")
    buffered = [bank for bank in inferred if int(bank["buffers"]) > 0]
    print(f"  gates that drive buffers: {len(buffered)}")
    direct = [bank for bank in inferred if int(bank["buffers"]) == 0 and int(bank["flops"]) > 0]
    if direct:
        per_flop = sum((float(bank["pin_ff"]) + float(bank["wire_ff"])) / int(bank["flops"]) for bank in direct) / len(direct)
        reach = gate_reach(args.lib, args.gates, args.input_slew_ps, args.slew_limit_ps)
        print(f"  load per flop on a gate's net, pin and wire: {per_flop:.3f} fF")
        print(f"  within {args.slew_limit_ps:.0f} ps at TT, input slew {args.input_slew_ps:.0f} ps:")
        for master in args.gates:
            print(f"    {master:22s} {reach[master]:6.2f} fF, about {reach[master] / per_flop:5.1f} flops")


if __name__ == "__main__":
    main()
