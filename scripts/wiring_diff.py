#!/usr/bin/env python3
"""Nets whose routed wiring differs between two DEFs, and the layers of the changed segments."""
import argparse
import re
import sys
from collections import defaultdict

SEGMENT = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")
VIA = re.compile(r"\)\s+(?!RECT\b|MASK\b|VIRTUAL\b)([A-Za-z]\w*)")


def read_wiring(path):
    """Maps each net of NETS and SPECIALNETS to the set of its routing segments."""
    wiring = defaultdict(set)
    section = None
    statement = []
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                if not text.startswith("- "):
                    sys.exit(f"wiring_diff: unreadable statement in {section} of {path}: {text[:60]}")
                name = text.split()[1]
                for part in re.split(r"(?=\b(?:ROUTED|NEW|FIXED|COVER)\b)", text)[1:]:
                    wiring[(section, name)].add(" ".join(part.split()))
    if statement:
        sys.exit(f"wiring_diff: {path} ends inside a statement")
    if not wiring:
        sys.exit(f"wiring_diff: no routed net in {path}")
    return wiring


def read_touched(path):
    """The nets that a metal-only change record names on its line 'nets'."""
    with open(path) as handle:
        for line in handle:
            if line.startswith("nets "):
                return {name.strip() for name in line[5:].split(",") if name.strip()}
    sys.exit(f"wiring_diff: no line 'nets' in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF before the change")
    parser.add_argument("changed", help="DEF after the change")
    parser.add_argument("--touched", help="the change's record, whose nets are expected to differ")
    parser.add_argument("--report", help="file for the summary")
    args = parser.parse_args()

    base = read_wiring(args.base)
    changed = read_wiring(args.changed)
    touched = read_touched(args.touched) if args.touched else set()
    nets = sorted(set(base) | set(changed))
    differing = []
    layers = {True: defaultdict(int), False: defaultdict(int)}
    for key in nets:
        before, after = base.get(key, set()), changed.get(key, set())
        if before == after:
            continue
        differing.append(key)
        own = key[1] in touched
        for segment in before ^ after:
            match = SEGMENT.match(segment)
            if match:
                layers[own][match.group(1)] += 1
            via = VIA.search(segment)
            if via:
                layers[own]["via " + via.group(1)] += 1
    others = [key for key in differing if key[1] not in touched]
    lines = [f"{len(differing)} of {len(nets)} nets differ in their wiring"]
    if args.touched:
        lines.append(f"{len(differing) - len(others)} of them are the change's own, {len(others)} are not")
        shown = others
    else:
        shown = differing
    lines += [f"  {section.lower()} {name}" for section, name in shown[:40]]
    if len(shown) > 40:
        lines.append(f"  ... and {len(shown) - 40} more")
    for own, title in ((True, "the change's nets"), (False, "other nets")):
        if not args.touched and own:
            continue
        label = title if args.touched else "all nets"
        lines.append(f"changed segments by layer, {label}: " + (", ".join(
            f"{layer} {count}" for layer, count in sorted(layers[own].items())) or "none"))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
