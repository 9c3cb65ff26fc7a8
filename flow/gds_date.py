#!/usr/bin/env python3
"""Fixed date of a GDS file.

usage: gds_date.py IN.gds OUT.gds
       gds_date.py --check FILE.gds
The GDS writer stamps the build time into the library header (BGNLIB) and into
each structure header (BGNSTR). The first form copies IN to OUT with every one of
those dates set to FIXED_DATE, so that two builds of the same layout give the same
file. The second form fails unless every date in FILE is already FIXED_DATE.
"""

import os
import struct
import sys

# Year, month, day, hour, minute, second; written as both modification and access time
FIXED_DATE = (2000, 1, 1, 0, 0, 0)

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATED_LENGTH = 28


def fail(message):
    print(f"FAIL: gds_date.py: {message}")
    sys.exit(1)


def dated_records(data, path):
    """Offsets of the BGNLIB and BGNSTR records, found by walking every record."""
    if len(data) < 4 or (data[0] << 8 | data[1]) != 6 or (data[2] << 8 | data[3]) != HEADER:
        fail(f"{path} does not begin with a GDS HEADER record")
    library, structures = None, []
    position, size = 0, len(data)
    while True:
        if position + 4 > size:
            fail(f"{path} ends at byte {position} without an ENDLIB record")
        length = data[position] << 8 | data[position + 1]
        kind = data[position + 2] << 8 | data[position + 3]
        if length < 4 or length % 2 or position + length > size:
            fail(f"{path} has a broken record of {length} bytes at byte {position}")
        if kind == BGNLIB or kind == BGNSTR:
            if length != DATED_LENGTH:
                fail(f"{path} has a date record of {length} bytes at byte {position}")
            if kind == BGNLIB:
                if library is not None:
                    fail(f"{path} has a second BGNLIB at byte {position}")
                library = position
            else:
                structures.append(position)
        position += length
        if kind == ENDLIB:
            break

    # Only zero padding may follow ENDLIB
    if any(data[position:]):
        fail(f"{path} has data after ENDLIB at byte {position}")
    if library is None:
        fail(f"{path} has no BGNLIB record")
    if not structures:
        fail(f"{path} has no BGNSTR record")
    return library, structures


def dates(data, offset):
    return struct.unpack_from(">12h", data, offset + 4)


def main():
    arguments = sys.argv[1:]
    if len(arguments) != 2:
        sys.exit(__doc__.strip())
    check = arguments[0] == "--check"
    path = arguments[1] if check else arguments[0]
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    library, structures = dated_records(data, path)
    fixed = FIXED_DATE * 2
    stamp = "%04d-%02d-%02d %02d:%02d:%02d" % FIXED_DATE

    # Check the dates in place
    if check:
        wrong = [offset for offset in [library] + structures if dates(data, offset) != fixed]
        if wrong:
            fail(f"{path}: {len(wrong)} of {len(structures) + 1} headers are not dated {stamp}, "
                 f"the first at byte {wrong[0]} with {dates(data, wrong[0])}")
        print(f"gds date: {path}: the library and {len(structures)} structures dated {stamp}")
        return

    # Rewrite the dates, then read them back
    for offset in [library] + structures:
        struct.pack_into(">12h", data, offset + 4, *fixed)
    changed = sum(dates(data, offset) == fixed for offset in [library] + structures)
    if changed != len(structures) + 1:
        fail(f"set {changed} of {len(structures) + 1} dates")
    output = arguments[1]
    partial = output + ".partial"
    with open(partial, "wb") as stream:
        stream.write(data)
    os.replace(partial, output)
    print(f"gds date: {output}: the library and {len(structures)} structures dated {stamp}")


if __name__ == "__main__":
    main()
