#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structures zeroed.

The GDS writer stores the time of writing in every BGNLIB and BGNSTR record,
so two streams of the same block differ in those bytes alone. This checksum
covers every other byte of the file, so it repeats from build to build.
Usage: scripts/gds_checksum.py FILE.gds
"""
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04


def checksum(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    offset = 0
    dated = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"record header cut short at byte {offset}")
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {offset} does not fit the file")
        body = data[offset:offset + length]
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {offset}")
            body = body[:4] + bytes(24)
            dated += 1
        digest.update(body)
        offset += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    if data[offset:].strip(b"\0"):
        raise ValueError(f"bytes after ENDLIB at byte {offset}")
    if dated < 2:
        raise ValueError("no library or structure header")
    return digest.hexdigest(), dated


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_checksum.py FILE.gds")
    try:
        value, dated = checksum(sys.argv[1])
    except (OSError, ValueError) as error:
        sys.exit(f"gds_checksum: {sys.argv[1]}: {error}")
    print(f"{value}  {dated} date records zeroed")


if __name__ == "__main__":
    main()
