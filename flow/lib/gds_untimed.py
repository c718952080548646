#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_untimed.py          GDS library and cell dates cleared
# ------------------------------------------------------------------

# KLayout stamps the library and each cell with the time of writing, so
# an unchanged layout would give a new file and restart every later
# stage. The dates are set to zero in place, as KLayout writes them when
# told to leave them out.

import mmap
import os
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATES = 24


def clear_dates(path):
    if os.path.getsize(path) == 0:
        sys.exit(f"gds_untimed: {path} is empty")
    with open(path, "r+b") as file, mmap.mmap(file.fileno(), 0) as data:
        offset = 0
        cleared = 0
        kind = None
        while offset < len(data):
            length = int.from_bytes(data[offset:offset + 2], "big")
            kind = data[offset + 2]
            if length < 4 or length % 2 or offset + length > len(data):
                sys.exit(f"gds_untimed: bad record of {length} bytes at {offset} in {path}")
            if kind in (BGNLIB, BGNSTR):
                if length != 4 + DATES:
                    sys.exit(f"gds_untimed: date record of {length} bytes at {offset} in {path}")
                data[offset + 4:offset + 4 + DATES] = bytes(DATES)
                cleared += 1
            offset += length
            if kind == ENDLIB:
                break
        if kind != ENDLIB or cleared == 0:
            sys.exit(f"gds_untimed: {path} has no library end or no dates")
    return cleared


if len(sys.argv) != 2:
    sys.exit("usage: gds_untimed.py GDS")
print(f"gds_untimed: {clear_dates(sys.argv[1])} dates cleared in {sys.argv[1]}")
