#!/usr/bin/env python3
"""Compares the flip-flop names of two synthesized netlists: none may be lost, and only the cell type may change."""
import argparse
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(\s*$")
FLOP = re.compile(r"sg13g2_s?df\w+$")

# Yosys appends the internal cell type to a flop's name (x[3]$_DFFE_PN0P_), and the type changes when a hold
# multiplexer goes, so names are compared without it.
CELL_TYPE = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")
INDEX = re.compile(r"\[\d+\]")
TRAILING_INDICES = re.compile(r"(\[\d+\])+$")


def flops(path):
    registers = {}
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if not match or not FLOP.match(match.group(1)):
                continue
            instance = match.group(2).lstrip("\\")
            suffix = CELL_TYPE.search(instance)
            cell_type = suffix.group(0) if suffix else ""
            name = instance[: len(instance) - len(cell_type)]
            if name in registers:
                sys.exit(f"registers: {name} names two flops in {path}")
            registers[name] = cell_type
    if not registers:
        sys.exit(f"registers: no flip-flop in {path}")
    return registers


def without_enable(cell_type):
    # $_DFFE_PN0P_ is $_DFF_PN0_ with an enable of positive polarity
    match = re.fullmatch(r"\$_DFFE_([A-Z0-9]+)[PN]_", cell_type)
    return f"$_DFF_{match.group(1)}_" if match else cell_type


def bank(name):
    return INDEX.sub("[*]", TRAILING_INDICES.sub("", name))


def added_count(text):
    if text == "any":
        return None
    if not text.isdigit():
        raise argparse.ArgumentTypeError(f"{text} is neither a count nor 'any'")
    return int(text)


def matches(pattern, name):
    # '*' is the only wildcard, so brackets stand for themselves
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def removed_patterns(path):
    # one pattern a line, then '#' and the reason
    patterns = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            pattern, _, reason = line.partition("#")
            if not pattern.strip() or not reason.strip():
                sys.exit(f"registers: {path}:{number} needs a pattern and a reason")
            patterns[pattern.strip()] = reason.strip()
    return patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="netlist of the earlier revision")
    parser.add_argument("--after", required=True, help="netlist of the later revision")
    parser.add_argument("--added", type=added_count, required=True,
                        help="number of registers that the later one adds, or 'any'")
    parser.add_argument("--removed", help="list of name patterns that the later revision removes, each with a reason")
    arguments = parser.parse_args()
    removed = removed_patterns(arguments.removed) if arguments.removed else {}

    before = flops(arguments.before)
    after = flops(arguments.after)
    print(f"registers: {len(before)} flops in {arguments.before}")
    print(f"registers: {len(after)} flops in {arguments.after}")

    lost = sorted(set(before) - set(after))
    listed = {pattern: [name for name in lost if matches(pattern, name)] for pattern in removed}
    lost = [name for name in lost if not any(name in names for names in listed.values())]
    unmatched = [pattern for pattern, names in listed.items() if not names]
    added = sorted(set(after) - set(before))
    changes = defaultdict(lambda: defaultdict(int))
    other = []
    for name in sorted(set(before) & set(after)):
        if before[name] != after[name]:
            changes[bank(name)][(before[name], after[name])] += 1
            if without_enable(before[name]) != without_enable(after[name]):
                other.append(name)

    for name, types in changes.items():
        flop_count = sum(types.values())
        kinds = ", ".join(f"{old or 'none'} to {new or 'none'}" for old, new in sorted(types))
        print(f"registers: type change {name}: {flop_count} flops, {kinds}")
    for name in added:
        print(f"registers: added {name}{after[name]}")
    for pattern, names in listed.items():
        print(f"registers: removed {pattern}: {len(names)} flops ({removed[pattern]})")
    for name in lost:
        print(f"registers: LOST {name}{before[name]}")
    for name in other:
        print(f"registers: CHANGED {name}: {before[name]} to {after[name]}, more than its enable")

    # verdict
    failures = []
    if lost:
        failures.append(f"{len(lost)} of {len(before)} registers of the earlier revision are missing from the later"
                        " one")
    if unmatched:
        failures.append(f"{len(unmatched)} listed removals match no lost register ({', '.join(unmatched)})")
    if other:
        failures.append(f"{len(other)} registers changed their clock or reset, not only their enable")
    if arguments.added is not None and len(added) != arguments.added:
        failures.append(f"{len(added)} registers added, expected {arguments.added}")
    if failures:
        print(f"REGISTERS FAIL: {', and '.join(failures)}")
        sys.exit(1)
    changed = sum(sum(types.values()) for types in changes.values())
    banks = f"{len(changes)} bank" + ("" if len(changes) == 1 else "s")
    kept = len(before) - sum(len(names) for names in listed.values())
    print(f"REGISTERS PASS: {kept} registers kept, {changed} of them in {banks} with a new cell type,"
          f" {len(added)} added, {len(before) - kept} removed as listed")


if __name__ == "__main__":
    main()
