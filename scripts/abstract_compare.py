#!/usr/bin/env python3
"""Compares a block's LEF abstract with a reference, antenna figures aside: every other line must be equal. The
reference is a LEF or the SHA-1 of such a LEF with its antenna lines removed, as --digest writes it."""
import argparse
import hashlib
import re
import sys

ANTENNA = re.compile(r"^\s*ANTENNA\w*\s")


def body(path):
    with open(path) as handle:
        lines = [line.rstrip() for line in handle if not ANTENNA.match(line)]
    if not any(line.startswith("MACRO ") for line in lines):
        sys.exit(f"abstract_compare: {path} has no MACRO")
    return lines


def digest(lines):
    return hashlib.sha1("\n".join(lines).encode()).hexdigest()


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", required=True)
parser.add_argument("--reference", help="reference LEF")
parser.add_argument("--reference-digest", help="file whose first word is the reference's SHA-1")
parser.add_argument("--digest", action="store_true", help="print the SHA-1 of the LEF without antenna lines")
args = parser.parse_args()

lines = body(args.lef)
if args.digest:
    print(f"{digest(lines)}  {args.lef}")
    sys.exit(0)
if args.reference:
    reference = body(args.reference)
    if lines != reference:
        for number, (mine, theirs) in enumerate(zip(lines, reference), 1):
            if mine != theirs:
                sys.exit(f"ABSTRACT FAIL: line {number} differs: '{mine.strip()}' against '{theirs.strip()}'")
        sys.exit(f"ABSTRACT FAIL: {len(lines)} lines against {len(reference)}")
    print(f"ABSTRACT PASS: {args.lef} equals {args.reference} but for antenna figures")
elif args.reference_digest:
    with open(args.reference_digest) as handle:
        words = handle.read().split()
    if not words or not re.fullmatch(r"[0-9a-f]{40}", words[0]):
        sys.exit(f"abstract_compare: {args.reference_digest} holds no SHA-1")
    if digest(lines) != words[0]:
        sys.exit(f"ABSTRACT FAIL: {args.lef} without antenna lines has SHA-1 {digest(lines)}, the reference {words[0]}")
    print(f"ABSTRACT PASS: {args.lef} equals the reference {words[0][:8]} but for antenna figures")
else:
    sys.exit("abstract_compare: give --reference, --reference-digest or --digest")
