"""Compares two GDS files record by record, with the library's and the
structures' dates left out, and fails where any other record differs."""
import struct
import sys

DATED = (0x0102, 0x0502)   # BGNLIB and BGNSTR carry the write time
END_LIBRARY = 0x0400


def records(path):
    data = open(path, "rb").read()
    found = []
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            sys.exit(f"{path}: record of length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        found.append((kind, b"" if kind in DATED else body))
        offset += length
        if kind == END_LIBRARY:
            return found
    sys.exit(f"{path}: no end-of-library record")


if len(sys.argv) != 3:
    sys.exit("usage: gds_compare.py FIRST.gds SECOND.gds")
first = records(sys.argv[1])
second = records(sys.argv[2])
for index, (left, right) in enumerate(zip(first, second)):
    if left != right:
        print(f"GDS DIFFER at record {index}: type {left[0]:#06x} against {right[0]:#06x}")
        sys.exit(1)
if len(first) != len(second):
    print(f"GDS DIFFER: {len(first)} records against {len(second)}")
    sys.exit(1)
print(f"GDS SAME: {len(first)} records, dates left out")
