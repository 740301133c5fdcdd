"""Compares two GDS files record by record, with the dates of BGNLIB and BGNSTR set aside.

Usage: python3 scripts/gds_same.py A.gds B.gds

Each GDS carries the date it was written in its library and structure headers, so two writes of
the same layout differ as files. The script hashes every record of each file (sha256), with those
records' date fields zeroed, and prints "GDS SAME" when the two agree, else "GDS DIFF" and exit 1.
A file that ends inside a record or holds a record shorter than its header is an error (exit 2).
"""
import hashlib
import struct
import sys

DATED = (b"\x01\x02", b"\x05\x02")   # BGNLIB, BGNSTR: record type and data type of the GDSII format


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    pos = 0
    records = 0
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f"{path}: ends inside a record header at byte {pos}")
        length = struct.unpack(">H", data[pos:pos + 2])[0]
        if length < 4 or pos + length > len(data):
            if length == 0 and not data[pos:].strip(b"\0"):
                break                    # zero padding after ENDLIB
            raise ValueError(f"{path}: record of {length} bytes at byte {pos}")
        record = data[pos:pos + length]
        if record[2:4] in DATED:
            record = record[:4] + b"\0" * (length - 4)
        sha.update(record)
        pos += length
        records += 1
    return sha.hexdigest(), records


def main():
    if len(sys.argv) != 3:
        print("usage: gds_same.py A.gds B.gds")
        return 2
    try:
        (a, na), (b, nb) = digest(sys.argv[1]), digest(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"GDS ERROR: {error}")
        return 2
    if a == b:
        print(f"GDS SAME: {sys.argv[1]} and {sys.argv[2]}, {na} records, dates set aside")
        return 0
    print(f"GDS DIFF: {sys.argv[1]} ({na} records) and {sys.argv[2]} ({nb} records)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
