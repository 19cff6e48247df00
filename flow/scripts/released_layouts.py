#!/usr/bin/env python3
"""Compare the final layouts of a build with the hashes that a release recorded."""

import argparse
import hashlib
import os
import re
import sys

ENTRY = re.compile(r"^([0-9a-f]{64})  (\S+)$")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_list(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = ENTRY.match(line)
            if not match:
                raise ValueError(f"{path}:{number} can't be read: {line}")
            entries.append(match.groups())
    if not entries:
        raise ValueError(f"{path} lists no file")
    names = [name for _, name in entries]
    if len(set(names)) != len(names):
        raise ValueError(f"{path} lists a file twice")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="SHA-256 and path under the build folder, one file a line")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()

    try:
        entries = read_list(args.list)
    except (OSError, ValueError) as error:
        print(f"released layouts: FAIL, {error}")
        return 1

    faults = 0
    for recorded, name in entries:
        path = os.path.join(args.build, name)
        try:
            found = file_hash(path)
        except OSError as error:
            print(f"released layouts: FAIL {name}: can't be read ({error.strerror})")
            faults += 1
            continue
        if found != recorded:
            print(f"released layouts: FAIL {name}: sha256 {found}, {args.list} has {recorded}")
            faults += 1
        else:
            print(f"released layouts: same {name}")

    if faults:
        print(f"released layouts: FAIL, {faults} of {len(entries)} files in {args.build} differ from {args.list} or are missing")
        return 1
    print(f"released layouts: PASS, all {len(entries)} files in {args.build} as {args.list} records them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
