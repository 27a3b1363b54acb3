#!/usr/bin/env python3
"""Nets whose routed wiring differs between two DEFs, and the layers of the changed segments."""
import argparse
import re
import sys
from collections import defaultdict

SEGMENT = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF before the change")
    parser.add_argument("changed", help="DEF after the change")
    parser.add_argument("--report", help="file for the summary")
    args = parser.parse_args()

    base = read_wiring(args.base)
    changed = read_wiring(args.changed)
    nets = sorted(set(base) | set(changed))
    differing = []
    layers = defaultdict(int)
    for key in nets:
        before, after = base.get(key, set()), changed.get(key, set())
        if before == after:
            continue
        differing.append(key)
        for segment in before ^ after:
            match = SEGMENT.match(segment)
            if match:
                layers[match.group(1)] += 1
    lines = [f"{len(differing)} of {len(nets)} nets differ in their wiring"]
    lines += [f"  {section.lower()} {name}" for section, name in differing[:40]]
    if len(differing) > 40:
        lines.append(f"  ... and {len(differing) - 40} more")
    lines.append("changed segments by layer: " + (", ".join(f"{layer} {count}" for layer, count in
                                                        sorted(layers.items())) or "none"))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
