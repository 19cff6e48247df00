#!/usr/bin/env python3
"""Write the content hashes of a stage's inputs to a stamp file.

The stamp is rewritten only when a hash or a setting differs, so that make,
which compares dates, redoes a stage only when the content of its inputs
changes.
"""

import argparse
import hashlib
import os
import sys


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--value", action="append", default=[],
                        help="NAME=VALUE setting that the stage depends on")
    parser.add_argument("--input", action="append", default=[],
                        help="an input file that every stage of a product depends on")
    args = parser.parse_args()

    lines = []
    for path in sorted(set(args.files + args.input)):
        if not os.path.isfile(path):
            sys.exit(f"hash_inputs: missing input {path}")
        lines.append(f"{file_hash(path)}  {path}")
    for value in args.value:
        lines.append(f"value  {' '.join(value.split())}")
    text = "\n".join(lines) + "\n"

    try:
        with open(args.stamp) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    temporary = args.stamp + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.stamp)


if __name__ == "__main__":
    main()
