#!/usr/bin/env python3
"""Fail when a withdrawn macro appears in any netlist, DEF or GDS given."""
import argparse
import re
import sys

WITHDRAWN = ["fakeregfile_128x64"]


def gds_structures(path):
    """Names of the structures (STRNAME records) and references (SNAME) of a GDS."""
    names = set()
    with open(path, "rb") as gds:
        data = gds.read()
    at = 0
    while at + 4 <= len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        record = data[at + 2]
        if length < 4:
            raise ValueError(f"{path}: broken record at byte {at}")
        if record in (0x06, 0x12):
            names.add(data[at + 4:at + length].rstrip(b"\0").decode("ascii", "replace"))
        at += length
        if record == 0x04:
            return names
    raise ValueError(f"{path}: no end of library")


def text_masters(path):
    with open(path, errors="replace") as text_file:
        text = text_file.read()
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="netlists (.v), DEF (.def) and GDS (.gds) files")
    args = parser.parse_args()

    failures = 0
    for path in args.files:
        try:
            names = gds_structures(path) if path.endswith((".gds", ".gds2")) else text_masters(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {path}: cannot be read ({error})")
            failures += 1
            continue
        found = [name for name in WITHDRAWN if name in names]
        if found:
            print(f"FAIL  {path}: holds {', '.join(found)}")
            failures += 1
        else:
            print(f"PASS  {path}: no withdrawn macro among {len(names)} names")
    print(f"{'MACROS PASS' if failures == 0 else 'MACROS FAIL'}: {failures} of {len(args.files)} files failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
