#!/usr/bin/env python3
"""Compare a rebuilt release's databases with its SHA-1 list.

Each list line is a SHA-1 (40 hex digits, or a prefix of at least eight where only the prefix was recorded) and a
path relative to the rebuilt checkout. Every file must exist and match; a line that cannot be read fails the
comparison. With --full, the full SHA-1 of each matching file is printed in list form, for a list that held only
prefixes.
"""
import argparse
import hashlib
import os
import re
import sys

LINE = re.compile(r"^([0-9a-f]{8,40})\s+(\S+)$")


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="the rebuilt checkout")
    parser.add_argument("--full", help="write the full list of matching files here")
    parser.add_argument("lists", nargs="+")
    args = parser.parse_args()

    failed = 0
    checked = 0
    full = []
    for name in args.lists:
        with open(name) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                match = LINE.match(line)
                if not match:
                    print(f"{name}:{number}: unreadable line: {line}")
                    failed += 1
                    continue
                expected, path = match.groups()
                target = os.path.join(args.root, path)
                if not os.path.isfile(target):
                    print(f"{path}: FAILED (missing)")
                    failed += 1
                    continue
                actual = sha1(target)
                checked += 1
                kind = "" if len(expected) == 40 else f" (prefix of {len(expected)} digits)"
                if actual.startswith(expected):
                    print(f"{path}: OK {actual}{kind}")
                    full.append(f"{actual}  {path}")
                else:
                    print(f"{path}: FAILED {actual}, list {expected}")
                    failed += 1
    if args.full and not failed:
        with open(args.full, "w") as handle:
            handle.write("\n".join(full) + "\n")
    if checked == 0 and not failed:
        print("no database listed")
        return 1
    print(f"{checked} databases compared, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
