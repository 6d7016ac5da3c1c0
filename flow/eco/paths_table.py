#!/usr/bin/env python3
"""Table of the worst paths through the ECO's logic, before and after.

Reads the four outputs of paths.tcl (release 1.0.1 and the ECO block, setup
at SS and hold at FF) and prints an RST table of slack in ps. Every group
must have a line in each file; "none" (no such endpoint) prints as n/a. A
missing file, line or an unparsed line stops it with exit 1.

    paths_table.py BEFORE_SS BEFORE_FF AFTER_SS AFTER_FF
"""
import sys

LABELS = [
    ("freq_word_ports", "``freq_word`` ports"),
    ("fint_d", "fint D"),
    ("freq_d", "freq D"),
    ("response_data_d", "response_data D"),
    ("response_header_d", "response_header D"),
    ("word_d", "registered word D (new)"),
    ("freq_limit_d", "FREQ_LIMIT D (new)"),
    ("limited_d", "LIMITED D (new)"),
    ("whole_block", "whole block"),
]


def read(path, kind):
    found = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("PATH "):
                continue
            fields = line.split()
            if len(fields) < 4 or fields[2] != kind:
                sys.exit(f"paths_table: {path}: unparsed line: {line.strip()}")
            label, value = fields[1], fields[3]
            if value == "none":
                found[label] = ("n/a", "")
            elif value == "untimed":
                sys.exit(f"paths_table: {path}: {label} has endpoints but no timed path")
            else:
                try:
                    found[label] = (f"{float(value):+.2f}", fields[4] if len(fields) > 4 else "")
                except ValueError:
                    sys.exit(f"paths_table: {path}: unparsed slack: {line.strip()}")
    missing = [label for label, _ in LABELS if label not in found]
    if missing:
        sys.exit(f"paths_table: {path}: no line for {', '.join(missing)}")
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    before_ss, before_ff, after_ss, after_ff = (
        read(sys.argv[1], "max"), read(sys.argv[2], "min"),
        read(sys.argv[3], "max"), read(sys.argv[4], "min"))
    widths = (27, 14, 14, 13, 13)
    rule = " ".join("=" * width for width in widths)
    heads = ("Endpoints", "Setup before", "Setup after", "Hold before", "Hold after")
    print(rule)
    print(" ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(rule)
    for label, title in LABELS:
        cells = (title, before_ss[label][0], after_ss[label][0], before_ff[label][0], after_ff[label][0])
        print(" ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print(rule)
    print()
    print(f"Worst setup after: {after_ss['whole_block'][1]}; worst hold after: {after_ff['whole_block'][1]}")


if __name__ == "__main__":
    main()
