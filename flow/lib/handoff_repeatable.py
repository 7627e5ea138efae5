#!/usr/bin/env python3
"""Take the time of writing out of the hand-off GDS and SPEF, so that a rebuild of the same layout gives the same
bytes and the manifest's checksums repeat.

The GDS's BGNLIB and BGNSTR records carry the time the stream was written, and each SPEF's *DATE line the time of
extraction; two runs of the same flow from empty build folders (rebuild-5 and rebuild-6) gave views that differed only there. The GDS
dates are set to zero, as KLayout writes them with its gds2_write_timestamps option off, and the SPEF date to a
fixed text. Nothing else is changed; the script fails on a file that is not a GDS or has no SPEF *DATE line.

Usage: handoff_repeatable.py HANDOFF_DIR
"""
import os
import re
import struct
import sys

DATE_RECORDS = {0x01, 0x05}  # BGNLIB and BGNSTR
SPEF_DATE = b'*DATE "not recorded, so that a rebuilt view is identical"'


def fail(message):
    print(f"handoff_repeatable: FAIL, {message}")
    sys.exit(1)


def zero_gds_dates(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    position = 0
    changed = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            fail(f"{path}: record of length {length} at byte {position}")
        if kind >> 8 in DATE_RECORDS:
            if length != 28:
                fail(f"{path}: date record of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            changed += 1
        position += length
        if kind >> 8 == 0x04:  # ENDLIB
            ended = True
            break
    if not ended or not changed:
        fail(f"{path}: no ENDLIB or no date record")
    with open(path, "wb") as handle:
        handle.write(data)
    return changed


def fix_spef_date(path):
    with open(path, "rb") as handle:
        data = handle.read()
    header = data[:4096]
    match = re.search(rb'^\*DATE "[^"\n]*"', header, re.MULTILINE)
    if not match:
        fail(f"{path}: no *DATE line in the header")
    data = data[:match.start()] + SPEF_DATE + data[match.end():]
    with open(path, "wb") as handle:
        handle.write(data)


def main():
    if len(sys.argv) != 2:
        fail("usage: handoff_repeatable.py HANDOFF_DIR")
    folder = sys.argv[1]
    gds = os.path.join(folder, "akita_cca.gds")
    if not os.path.isfile(gds):
        fail(f"{gds} is missing")
    records = zero_gds_dates(gds)
    spefs = sorted(name for name in os.listdir(folder) if name.endswith(".spef"))
    if len(spefs) != 3:
        fail(f"{len(spefs)} SPEF files in {folder}, 3 expected")
    for name in spefs:
        fix_spef_date(os.path.join(folder, name))
    print(f"handoff: dates taken out of akita_cca.gds ({records} records) and {len(spefs)} SPEF files")


if __name__ == "__main__":
    main()
