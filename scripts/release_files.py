#!/usr/bin/env python3
"""Sizes and digests of the hand-off files for a release record.

Usage: release_files.py FILE...

Prints an RST table row for each file: its size in bytes, the first 16
hex digits of its SHA-256, and for a GDS file also the SHA-256 of its
records with the times of BGNLIB and BGNSTR set to zero, since those
hold the time that the file was written and change with every build.
A GDS file that does not parse as a sequence of records ends in ENDLIB
exits 1.
"""
import hashlib
import os
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04


def gds_digest(path):
    """SHA-256 of a GDS stream with its record times zeroed."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    ended = False
    while position < len(data):
        if len(data) - position < 4:
            raise ValueError(f"{path}: truncated record header at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: time record of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
        digest.update(record)
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    # GDS files may be padded with zeros to a block size after ENDLIB
    if data[position:].strip(b"\0"):
        raise ValueError(f"{path}: data after ENDLIB")
    return digest.hexdigest()


def main(paths):
    if not paths:
        print(__doc__.strip())
        return 2
    status = 0
    for path in paths:
        try:
            with open(path, "rb") as stream:
                whole = hashlib.sha256(stream.read()).hexdigest()
            size = os.path.getsize(path)
            line = f"``{os.path.basename(path)}``  {size:,}  {whole[:16]}"
            if path.endswith(".gds"):
                line += f"  without times {gds_digest(path)[:16]}"
            print(line)
        except (OSError, ValueError) as error:
            print(f"FAIL release_files: {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
