#!/usr/bin/env python3
"""SLVT share of a netlist's cells."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(SL|SRAM|L|R))\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"vt_share: FAIL cannot read {arguments.netlist}: {error}")

    # Count logic cells by flavour, leaving out taps, fill and decap
    counts = collections.Counter()
    physical = 0
    for cell, flavour in CELL.findall(text):
        if PHYSICAL.match(cell):
            physical += 1
        else:
            counts[FLAVOUR[flavour]] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: FAIL {arguments.netlist} holds no ASAP7 logic cell")

    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"vt_share: {flavour:5s} {counts[flavour]:7d} cells  {100.0 * counts[flavour] / total:5.1f}%")
    print(f"vt_share: {total} logic cells, {physical} taps and fill left out")
    share = 100.0 * counts["SLVT"] / total
    if share > arguments.limit:
        print(f"vt_share: FAIL SLVT share {share:.1f}% is over {arguments.limit:g}%")
        sys.exit(1)
    print(f"vt_share: pass, SLVT share {share:.1f}% within {arguments.limit:g}%")


if __name__ == "__main__":
    main()
