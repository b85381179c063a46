#!/usr/bin/env python3
"""Compares the flip-flop names of two synthesized netlists: none may be lost, and a given number added."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "masks"))

from points import flops, read  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="netlist of the earlier revision")
    parser.add_argument("--after", required=True, help="netlist of the later revision")
    parser.add_argument("--added", type=int, required=True, help="number of registers that the later one adds")
    arguments = parser.parse_args()

    before = flops(read(arguments.before)[0])
    after = flops(read(arguments.after)[0])
    if not before or not after:
        sys.exit(f"registers: no flip-flop in {arguments.before if not before else arguments.after}")
    lost = sorted(before - after)
    added = sorted(after - before)
    print(f"registers: {len(before)} before, {len(after)} after")
    for name in added:
        print(f"registers: added {name}")
    for name in lost:
        print(f"registers: lost {name}")

    if lost:
        sys.exit(f"registers: {len(lost)} registers of the earlier revision are missing from the later one")
    if len(added) != arguments.added:
        sys.exit(f"registers: {len(added)} registers added, expected {arguments.added}")
    print(f"registers: every name kept, {len(added)} added")


if __name__ == "__main__":
    main()
