#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes."""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--text", action="append", default=[],
                        help="a setting that counts as an input")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"stamp: input {path} does not exist")
        digest.update(b"file\0" + str(path).encode() + b"\0")
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    value = digest.hexdigest() + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == value:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(value)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
