#!/usr/bin/env python3
# ============================================================================
# layout_checksum.py
# Checksums of a routed DEF and GDS
# ============================================================================
"""Write or check SHA-256 checksums of layout files. A DEF is hashed as it
stands. A GDS is hashed with the dates of its library and structure records
set to zero, because the GDS writer stamps the time of the run there and the
content is otherwise the same from build to build."""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def gds_digest(path):
    digest = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: record header cut short after {records} records")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                # Pad bytes after the last record
                if length == 0 and not stream.read().strip(b"\0"):
                    break
                raise ValueError(f"{path}: record {records} has length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: record {records} cut short")
            if kind in (BGNLIB, BGNSTR):
                body = bytes(len(body))
            digest.update(header + body)
            records += 1
    if records == 0:
        raise ValueError(f"{path}: no GDS records")
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    parser.add_argument("--write", help="checksum file to write")
    parser.add_argument("--check", help="checksum file to check the files against")
    arguments = parser.parse_args()

    digests = {path: file_digest(path) for path in arguments.files}
    if arguments.write:
        with open(arguments.write, "w") as out:
            for path, digest in digests.items():
                out.write(f"{digest}  {path}\n")
        return 0

    if not arguments.check:
        for path, digest in digests.items():
            print(f"{digest}  {path}")
        return 0

    recorded = {}
    for line in open(arguments.check):
        if line.strip() and not line.startswith("#"):
            digest, path = line.split()
            recorded[path] = digest
    failed = 0
    for path, digest in digests.items():
        expected = recorded.get(path)
        if expected is None:
            print(f"layout_checksum: {path} has no recorded checksum")
            failed += 1
        elif expected != digest:
            print(f"layout_checksum: {path} differs from the recorded layout ({digest[:16]} against {expected[:16]})")
            failed += 1
        else:
            print(f"layout_checksum: {path} equals the recorded layout")
    for path in recorded:
        if path not in digests:
            print(f"layout_checksum: recorded {path} was not checked")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
