#!/usr/bin/env python3
"""Hold the share of SLVT cells in a netlist or DEF to the specification's limit."""
import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"\b[A-Za-z0-9]+_ASAP7_75t_(SL|L|R)\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("file", help="a gate netlist or a DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        with open(args.file, errors="replace") as design:
            text = design.read()
    except OSError as error:
        sys.exit(f"VT FAIL: {error}")
    if args.file.endswith(".def"):
        start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
        if start < 0 or end < 0:
            sys.exit(f"VT FAIL: {args.file} has no COMPONENTS")
        text = text[start:end]
    counts = Counter(match.group(1) for match in FLAVOUR.finditer(text))
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"VT FAIL: no ASAP7 cell in {args.file}")
    share = 100.0 * counts["SL"] / total
    print(f"{total} cells: {counts['L']} LVT, {counts['R']} RVT, {counts['SL']} SLVT ({share:.1f}%, limit {args.limit:.0f}%)")
    print("VT PASS" if share <= args.limit else "VT FAIL")
    sys.exit(0 if share <= args.limit else 1)


if __name__ == "__main__":
    main()
