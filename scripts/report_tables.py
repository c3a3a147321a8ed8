import argparse
import re
import sys


def fail(message):
    sys.exit(f"report not written: {message}")


def report_arguments(*inputs):
    """the inputs named, then the run, its commit, the command that writes the report and the output"""
    parser = argparse.ArgumentParser()
    for name in inputs + ("run", "commit", "command", "output"):
        parser.add_argument(f"--{name}", required=True)
    arguments = parser.parse_args()
    if not arguments.run.strip() or not arguments.commit.strip():
        fail("the run and the commit must be named")
    return arguments


def read_table(path, columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split() != columns:
        fail(f"{path}: the header is not '{' '.join(columns)}'")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != len(columns):
            fail(f"{path} line {number}: {len(words)} fields, expected {len(columns)}")
        rows.append(dict(zip(columns, words)))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        fail(f"{path}: '{row[key]}' in column {key} is not a number")


def instance_name(name):
    """a netlist name as the RTL spells it: no escapes, no mapped cell suffix, no macro wrapper"""
    name = name.replace("\\", "")
    name = re.sub(r"\$_[A-Z0-9_]+_(?=/|$)", "", name)
    return name.replace(".u_macro/", "/")


def table(headers, rows):
    cells = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(text) for text in column) for column in zip(headers, *cells)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)
