#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_digest.py    Dateless checksums and record comparison of views
# ---------------------------------------------------------------------------
#
# Usage: scripts/view_digest.py FILE ...          size and checksum of each
#                                                 GDS or SPEF file
#        scripts/view_digest.py --compare A B     two GDS files record by record

import hashlib
import re
import struct
import sys
from pathlib import Path

# GDSII record types
HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATE_RECORDS = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}
DATE_LENGTH = 28


class ViewError(Exception):
    pass


# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------


# Offset, length and type of every record in turn. Zero bytes may pad the
# file after ENDLIB and belong to no record.
def gds_records(data, name):
    offset = 0
    size = len(data)
    index = 0
    while True:
        if offset + 4 > size:
            raise ViewError(f"{name}: ends at byte {size} without an ENDLIB record (truncated)")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or length % 2:
            raise ViewError(f"{name}: record {index} at byte {offset} has length {length}")
        if offset + length > size:
            raise ViewError(f"{name}: record {index} at byte {offset} needs {length} bytes, "
                            f"{size - offset} remain (truncated)")
        if index == 0 and kind != HEADER:
            raise ViewError(f"{name}: first record has type 0x{kind:02x}, not HEADER")
        if kind in DATE_RECORDS and length != DATE_LENGTH:
            raise ViewError(f"{name}: {DATE_RECORDS[kind]} at byte {offset} has length {length}, not {DATE_LENGTH}")
        yield offset, length, kind
        offset += length
        index += 1
        if kind == ENDLIB:
            break
    if any(data[offset:]):
        raise ViewError(f"{name}: {size - offset} bytes after ENDLIB are not all zero")


# The checksum leaves out the modification and access dates of the library
# and of every structure, which are set to zero in a copy.
def gds_digest(path, data):
    dateless = bytearray(data)
    records = 0
    structures = 0
    for offset, length, kind in gds_records(data, path.name):
        records += 1
        if kind in DATE_RECORDS:
            dateless[offset + 4:offset + length] = bytes(length - 4)
            structures += kind == BGNSTR
    checksum = hashlib.sha256(dateless).hexdigest()
    return f"{records} records", checksum, f"dates of the library and {structures} structures left out"


def gds_compare(first, second):
    data = [memoryview(read(path)) for path in (first, second)]
    walks = [gds_records(content, path.name) for content, path in zip(data, (first, second))]
    index = 0
    while True:
        one = next(walks[0], None)
        other = next(walks[1], None)
        if one is None or other is None:
            if one is not None or other is not None:
                shorter, longer = (first, second) if one is None else (second, first)
                raise ViewError(f"{shorter.name} ends after {index} records, {longer.name} goes on")
            return index
        # a date record is compared by its header alone
        body = 4 if one[2] in DATE_RECORDS else one[1]
        if one[1:] != other[1:] or data[0][one[0]:one[0] + body] != data[1][other[0]:other[0] + body]:
            raise ViewError(f"record {index} differs: type 0x{one[2]:02x} of {one[1]} bytes at byte {one[0]} "
                            f"of {first.name}, type 0x{other[2]:02x} of {other[1]} bytes at byte {other[0]} "
                            f"of {second.name}")
        index += 1


# ---------------------------------------------------------------------------
# SPEF
# ---------------------------------------------------------------------------


# Every *D_NET section ends with *END, and so must the file. A cut exactly
# between two sections is not detected.
def spef_digest(path, data):
    if not data.startswith(b"*SPEF"):
        raise ViewError(f"{path.name}: does not begin with *SPEF")
    dates = list(re.finditer(rb"^\*DATE\b.*\n", data, re.M))
    if len(dates) != 1:
        raise ViewError(f"{path.name}: {len(dates)} *DATE lines, not 1")
    nets = len(re.findall(rb"^\*D_NET\s", data, re.M))
    ends = len(re.findall(rb"^\*END\s*$", data, re.M))
    if nets == 0 or nets != ends:
        raise ViewError(f"{path.name}: {nets} *D_NET sections and {ends} *END lines (truncated)")
    if data.rstrip().splitlines()[-1].strip() != b"*END":
        raise ViewError(f"{path.name}: last line is not *END (truncated)")
    date = dates[0]
    checksum = hashlib.sha256(data[:date.start()] + data[date.end():]).hexdigest()
    return f"{nets} nets", checksum, "*DATE line left out"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def read(path):
    if not path.is_file():
        raise ViewError(f"{path} not found")
    data = path.read_bytes()
    if not data:
        raise ViewError(f"{path} is empty")
    return data


def digest(path):
    data = read(path)
    if path.suffix == ".gds":
        count, checksum, note = gds_digest(path, data)
    elif path.suffix == ".spef":
        count, checksum, note = spef_digest(path, data)
    else:
        raise ViewError(f"{path.name}: neither .gds nor .spef")
    print(f"view_digest: {path.name:<22} {len(data):>11} bytes  {count:>16}  sha256 {checksum}  ({note})")


def main(arguments):
    if arguments[:1] == ["--compare"]:
        if len(arguments) != 3:
            print("usage: view_digest.py --compare FIRST.gds SECOND.gds")
            print("GDS COMPARE FAIL")
            return 1
        first, second = (Path(argument) for argument in arguments[1:])
        try:
            count = gds_compare(first, second)
        except ViewError as error:
            print(f"gds_compare: {error}")
            print("GDS COMPARE FAIL")
            return 1
        print(f"gds_compare: {first} and {second}: {count} records, each equal with the dates left out")
        print("GDS COMPARE PASS")
        return 0

    if not arguments:
        print("usage: view_digest.py FILE ...")
        print("VIEW DIGEST FAIL")
        return 1
    failed = 0
    for argument in arguments:
        try:
            digest(Path(argument))
        except ViewError as error:
            print(f"view_digest: FAIL {error}")
            failed += 1
    if failed:
        print(f"VIEW DIGEST FAIL ({failed} of {len(arguments)} files)")
        return 1
    print(f"VIEW DIGEST PASS ({len(arguments)} files)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
