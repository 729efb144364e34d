#!/usr/bin/env python3
"""Fixed dates in GDS and SPEF files."""

import os
import struct
import sys

# GDS records whose body starts with two dates of six 16-bit fields
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
DATE_BYTES = 24
SPEF_DATE = b'*DATE "not recorded"\n'


def fix_gds(path):
    with open(path, "r+b") as stream:
        data = bytearray(stream.read())
        offset = 0
        counts = {name: 0 for name in DATED_RECORDS.values()}
        while offset < len(data):
            if offset + 4 > len(data):
                sys.exit(f"FIXED DATES FAIL: {path} ends inside a record header at byte {offset}")
            length, kind = struct.unpack_from(">HH", data, offset)
            if length < 4 or offset + length > len(data):
                sys.exit(f"FIXED DATES FAIL: {path} has a record of {length} bytes at byte {offset}")
            if kind in DATED_RECORDS:
                if length < 4 + DATE_BYTES:
                    sys.exit(f"FIXED DATES FAIL: {path} has a short {DATED_RECORDS[kind]} at byte {offset}")
                data[offset + 4:offset + 4 + DATE_BYTES] = bytes(DATE_BYTES)
                counts[DATED_RECORDS[kind]] += 1
            offset += length
            if kind == 0x0400:
                break
        if counts["BGNLIB"] != 1:
            sys.exit(f"FIXED DATES FAIL: {path} has {counts['BGNLIB']} BGNLIB records")

        # Write back only what changed, so a fixed file keeps its bytes
        stream.seek(0)
        stream.write(data)
    print(f"{path}: zero dates in 1 BGNLIB and {counts['BGNSTR']} BGNSTR records")


def fix_spef(path):
    temporary = path + ".dates"
    replaced = 0
    with open(path, "rb") as source, open(temporary, "wb") as target:
        for number, line in enumerate(source):
            if number < 20 and line.startswith(b"*DATE "):
                line = SPEF_DATE
                replaced += 1
            target.write(line)
    if replaced != 1:
        os.remove(temporary)
        sys.exit(f"FIXED DATES FAIL: {path} has {replaced} *DATE lines in its header")
    os.replace(temporary, path)
    print(f"{path}: *DATE line fixed")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: fixed_dates.py FILE.gds|FILE.spef ...")
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            sys.exit(f"FIXED DATES FAIL: {path} is missing")
        if path.endswith(".gds"):
            fix_gds(path)
        elif path.endswith(".spef"):
            fix_spef(path)
        else:
            sys.exit(f"FIXED DATES FAIL: {path} is neither GDS nor SPEF")


if __name__ == "__main__":
    main()
