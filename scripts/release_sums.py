# ============================================================================
# release_sums.py  Sums of a release's built files, without dates
# ============================================================================
"""Writes or checks the MD5 sums of a release's built files.

A GDS carries the date on which each library and cell was written, and a
SPEF the date of its extraction, so two builds of the same layout differ in
those bytes alone. The sums are taken with the date fields of a GDS set to
zero and without the date line of a SPEF. Every other file is summed as it
stands. The sums file has the format of md5sum, with # comment lines.
"""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDS record types whose payload is two dates
DATED_RECORDS = {0x01, 0x05}


def gds_digest(data):
    digest = hashlib.md5()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"record header cut short at byte {offset}")
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            if length == 0 and not data[offset:].strip(b"\0"):
                break
            raise ValueError(f"record of length {length} at byte {offset} runs past the file")
        chunk = data[offset:offset + length]
        if record in DATED_RECORDS:
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        offset += length
    return digest.hexdigest()


def file_digest(path):
    data = path.read_bytes()
    if path.suffix == ".gds":
        return gds_digest(data)
    if path.suffix == ".spef":
        lines = data.splitlines(keepends=True)
        data = b"".join(line for line in lines if not line.startswith(b"*DATE"))
    return hashlib.md5(data).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--root",   required=True, help="build folder that the names count from")
    parser.add_argument("--sums",   required=True, help="sums file to write or check")
    parser.add_argument("--header", default="", help="comment line of a written file")
    parser.add_argument("files", nargs="*", help="files to sum, relative to the root")
    arguments = parser.parse_intermixed_args()
    root = Path(arguments.root)

    # Write
    if arguments.action == "write":
        lines = [f"# {arguments.header}"] if arguments.header else []
        for name in arguments.files:
            lines.append(f"{file_digest(root / name)}  {name}")
        Path(arguments.sums).write_text("\n".join(lines) + "\n")
        return 0

    # Check
    entries = []
    for line in Path(arguments.sums).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        digest, _, name = line.partition("  ")
        if len(digest) != 32 or not name:
            print(f"FAIL  release  line not parsed: {line}")
            return 1
        entries.append((digest, name))
    if not entries:
        print(f"FAIL  release  {arguments.sums} lists no file")
        return 1

    failed = 0
    for digest, name in entries:
        path = root / name
        try:
            actual = file_digest(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  release  {name}: {error}")
            failed += 1
            continue
        same = actual == digest
        failed += not same
        print(f"{'PASS' if same else 'FAIL'}  release  {name} {'equal to' if same else 'differs from'} release 1.0's")
    if failed:
        print(f"FAIL  release  {failed} of {len(entries)} files differ from release 1.0's")
        return 1
    print(f"PASS  release  {len(entries)} files equal to release 1.0's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
