#!/usr/bin/env python3
"""Compares GDS files by content, leaving out their dates.

A GDS stream carries the time of writing in each library and structure
header (BGNLIB, BGNSTR), so two writes of one layout differ byte for byte.
This script hashes every record, with those dates zeroed, and fails unless
all files named give the same digest. A stream that ends inside a record or
without ENDLIB fails too.
"""

import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as handle:
        data = handle.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError("%s: a record header is cut at byte %d" % (path, at))
        size, kind = struct.unpack(">HB", data[at:at + 3])
        if size < 4 or at + size > len(data):
            raise ValueError("%s: a record of %d bytes at byte %d does not fit" % (path, size, at))
        record = data[at:at + size]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(size - 4)
        sha.update(record)
        records += 1
        at += size
        if kind == ENDLIB:
            return sha.hexdigest(), records
    raise ValueError("%s: no ENDLIB record" % path)


def main():
    if len(sys.argv) < 3:
        print("usage: gds_digest.py A.gds B.gds [...]")
        return 2
    digests = set()
    for path in sys.argv[1:]:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print("GDS DIGEST FAILED: %s" % error)
            return 1
        print("%s  %d records  %s" % (value, records, path))
        digests.add(value)
    if len(digests) != 1:
        print("GDS DIGEST FAILED: the files differ beyond their dates")
        return 1
    print("GDS DIGEST: the files are equal but for their dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
