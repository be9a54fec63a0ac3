#!/usr/bin/env python3
"""Compare two GDS streams record by record, leaving out the dates of the library and its cells."""
import argparse
import struct
import sys

# BGNLIB and BGNSTR hold the modification and access dates
DATED = (0x01, 0x05)


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    position, result = 0, []
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: stream cut short at byte {position}")
        length = struct.unpack(">H", data[position:position + 2])[0]
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        kind = data[position + 2]
        record = data[position:position + length]
        result.append(record[:4] if kind in DATED else record)
        position += length
        if kind == 0x04:
            break
    if not result or result[-1][2] != 0x04:
        raise ValueError(f"{path}: no ENDLIB record")
    return result


def main():
    parser = argparse.ArgumentParser(description="compare two GDS files apart from their dates")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        first, second = records(args.first), records(args.second)
    except (OSError, ValueError) as error:
        print(f"compare_gds: cannot run: {error}")
        return 1
    if first == second:
        print(f"GDS SAME: {len(first)} records equal apart from dates")
        return 0
    index = next((i for i, (a, b) in enumerate(zip(first, second)) if a != b), min(len(first), len(second)))
    print(f"GDS DIFFER: {len(first)} and {len(second)} records, first difference at record {index}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
