#!/usr/bin/env python3
# ============================================================================
# gds_dates.py: copies a GDS with its dates set to one fixed value
# ============================================================================
"""Copy a GDS stream file, setting the dates of the library and of every
structure to 2000-01-01 00:00:00, so that the same layout always gives the
same bytes."""

import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
FIXED_DATE = struct.pack(">6h", 2000, 1, 1, 0, 0, 0) * 2


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_dates.py INPUT.gds OUTPUT.gds")
    with open(sys.argv[1], "rb") as source:
        data = bytearray(source.read())

    position = 0
    dated = 0
    ended = False
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            if length == 0 and ended:
                break
            sys.exit(f"gds_dates.py: record of length {length} at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"gds_dates.py: date record of length {length} at byte {position}")
            data[position + 4:position + 28] = FIXED_DATE
            dated += 1
        ended = record == 0x04
        position += length
    if not ended:
        sys.exit("gds_dates.py: no end of library")

    with open(sys.argv[2], "wb") as target:
        target.write(data)
    print(f"gds_dates.py: {dated} dates set in {sys.argv[2]}")


if __name__ == "__main__":
    main()
