#!/usr/bin/env python3
# Timing models against the block's own port paths

import argparse
import csv
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
GROUPS = ("arcreq", "arc", "score", "word", "ahb", "scan", "reset")
CHECKS = (("input", "setup", "input setup"), ("input", "hold", "input hold"),
          ("output", "setup", "output, latest"), ("output", "hold", "output, earliest"))
COLUMNS = ("group", "direction", "check", "arc_ps", "port", "register", "launch", "capture", "kind")


def fail(text):
    print(f"views_compare: FAIL {text}")
    sys.exit(1)


def read_table(path):
    rows = {}
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            if tuple(reader.fieldnames or ()) != COLUMNS:
                fail(f"{path} has the columns {reader.fieldnames}")
            for row in reader:
                if row["group"] not in GROUPS or None in row.values():
                    fail(f"{path}: line not understood: {row}")
                try:
                    row["arc_ps"] = float(row["arc_ps"])
                except ValueError:
                    fail(f"{path}: arc not understood: {row}")
                rows[(row["group"], row["direction"], row["check"])] = row
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return rows


def cell(row):
    if row is None:
        return "none"
    text = f"{row['arc_ps']:.1f}"
    return text + "*" if row["kind"] == "max_delay" else text


def difference(first, second):
    if first is None or second is None:
        return ""
    return f"{first['arc_ps'] - second['arc_ps']:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the block and model tables")
    parser.add_argument("output", help="reStructuredText tables to write")
    args = parser.parse_args()

    tables = {}
    for kind in ("block", "model", "derated"):
        for mode in MODES:
            for corner in CORNERS:
                path = f"{args.folder}/{kind}_{mode}_{corner}.tsv"
                tables[kind, mode, corner] = read_table(path)
                print(f"views_compare: read {len(tables[kind, mode, corner])} arcs from {path}")

    lines = []
    one_sided = []
    for mode in MODES:
        for corner in CORNERS:
            lines += [f".. csv-table:: Worst port arcs in {mode} mode at {corner.upper()}, in ps",
                      '   :header: "Group", "Arc", "Model", "Model, derated", "Block", "Model - block", '
                      '"Derated - block"', ""]
            for group in GROUPS:
                for direction, check, label in CHECKS:
                    key = (group, direction, check)
                    model, derated, block = (tables[kind, mode, corner].get(key) for kind in ("model", "derated", "block"))
                    if model is None and block is None:
                        continue
                    cells = [group, label, cell(model), cell(derated), cell(block),
                             difference(model, block), difference(derated, block)]
                    lines.append("   " + ", ".join(f'"{text}"' for text in cells))
                    if (model is None) != (block is None):
                        side = "model" if model else "block"
                        one_sided.append(f"{mode} {corner} {group} {label}: only the {side} times it")
            lines.append("")
    lines.append("A star marks a path that a max_delay bound times (the resets).")
    lines.append("")

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines))
    for entry in one_sided:
        print(f"views_compare: {entry}")
    print(f"views_compare: wrote {args.output}")


if __name__ == "__main__":
    main()
