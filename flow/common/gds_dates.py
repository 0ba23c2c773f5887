#!/usr/bin/env python3
"""Copies a GDS stream with the dates of its library and structures set to zero."""
import argparse
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATES = 24


def date_fields(data, name):
    """Returns the offsets of the date fields of every BGNLIB and BGNSTR record."""
    offsets = []
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            raise ValueError("%s has a bad record of %d bytes at byte %d" % (name, length, offset))
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise ValueError("%s has a date record of %d bytes at byte %d" % (name, length, offset))
            offsets.append(offset + 4)
        offset += length
        if kind == ENDLIB:
            if len(offsets) < 2:
                raise ValueError("%s holds no structure" % name)
            return offsets
    raise ValueError("%s ends without ENDLIB after %d bytes" % (name, offset))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        with open(arguments.input, "rb") as handle:
            data = bytearray(handle.read())
        offsets = date_fields(data, arguments.input)
    except (OSError, ValueError) as error:
        print("gds dates: %s" % error)
        sys.exit(1)
    for offset in offsets:
        data[offset:offset + DATES] = bytes(DATES)

    # written beside the output first, so that make never sees half a file
    part = arguments.output + ".part"
    with open(part, "wb") as handle:
        handle.write(data)
    os.replace(part, arguments.output)
    print("gds dates: %s from %s, %d dates set to zero" % (arguments.output, arguments.input, len(offsets)))


if __name__ == "__main__":
    main()
