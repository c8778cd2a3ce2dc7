#!/usr/bin/env python3
"""GDS streams compared without their dates"""

import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry twelve date words each
DATED = {0x0102, 0x0502}


def digest(path):
    """Hash the stream record by record, with the date words set to zero, and count the records"""
    sha = hashlib.sha256()
    records = 0
    dated = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_compare: {path}: cut record at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_compare: {path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(len(record) - 4)
            dated += 1
        sha.update(record)
        records += 1
        offset += length
        # ENDLIB closes the stream; what follows is padding
        if kind == 0x0400:
            break
    else:
        sys.exit(f"gds_compare: {path}: no ENDLIB record")
    return sha.hexdigest(), records, dated


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_compare.py A.gds B.gds")
    results = []
    for path in sys.argv[1:]:
        sha, records, dated = digest(path)
        print(f"{path}: {records} records, {dated} with dates, {sha[:16]} without them")
        results.append(sha)
    if results[0] != results[1]:
        print("gds_compare: the streams differ")
        sys.exit(1)
    print("gds_compare: equal but for their dates")


if __name__ == "__main__":
    main()
