#!/usr/bin/env python3
"""Zero the dates in a GDS file's BGNLIB and BGNSTR records.

The stream writer stores the time of the write there and nowhere else, so a
rebuild of the same layout only gives the same bytes once they are zero.
With --check, exit 1 if any date is not zero.
"""
import os
import struct
import sys
import tempfile

HEADER, BGNLIB, BGNSTR, ENDLIB = 0x0002, 0x0102, 0x0502, 0x0400
DATE_LEN = 4 + 24  # head + twelve 2-byte words


def date_offsets(data):
    """Offsets of the date records' payloads; raises ValueError on a bad file."""
    offsets = []
    pos = 0
    first = True
    seen_lib = False
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f"record head cut off at byte {pos}")
        length, kind = struct.unpack(">HH", data[pos:pos + 4])
        if length < 4 or length % 2:
            raise ValueError(f"record of length {length} at byte {pos}")
        if pos + length > len(data):
            raise ValueError(f"record at byte {pos} runs past the end of the file")
        if first and kind != HEADER:
            raise ValueError("the file does not start with a HEADER record")
        first = False
        if kind in (BGNLIB, BGNSTR):
            if length != DATE_LEN:
                raise ValueError(f"date record of length {length} at byte {pos}")
            offsets.append(pos + 4)
            seen_lib |= kind == BGNLIB
        pos += length
        if kind == ENDLIB:
            if any(data[pos:]):
                raise ValueError(f"bytes other than padding after ENDLIB at byte {pos}")
            if not seen_lib:
                raise ValueError("no BGNLIB record")
            return offsets
    raise ValueError("no ENDLIB record")


def main(argv):
    check = False
    if argv and argv[0] == "--check":
        check, argv = True, argv[1:]
    if len(argv) != 1:
        sys.exit("usage: gds_stamps.py [--check] FILE")
    path = argv[0]
    with open(path, "rb") as f:
        data = bytearray(f.read())
    try:
        offsets = date_offsets(data)
    except ValueError as err:
        sys.exit(f"FAIL gds_stamps {path}: {err}")
    stamped = [o for o in offsets if any(data[o:o + 24])]
    if check:
        if stamped:
            print(f"FAIL gds_stamps {path}: {len(stamped)} of {len(offsets)} date records carry a time")
            return 1
        print(f"PASS gds_stamps {path}: {len(offsets)} date records, all zero")
        return 0
    for o in stamped:
        data[o:o + 24] = bytes(24)
    fd, tmp = tempfile.mkstemp(dir=os.path.dirname(os.path.abspath(path)), suffix=".gds")
    with os.fdopen(fd, "wb") as f:
        f.write(data)
    os.chmod(tmp, 0o644)
    os.replace(tmp, path)
    print(f"gds_stamps {path}: {len(stamped)} of {len(offsets)} date records set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
