#!/usr/bin/env python3
"""Power by group from sign-off's power/instances.tsv and the clock census of clock_census.tcl: the clock tree by
level and by the gate above it, flops by unit and by gate, SRAMs by instance, and the rest as buffers and logic."""
import argparse
import collections
import csv
import re
import sys


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def column(rows, path, *names):
    for name in names:
        if name in rows[0]:
            return name
    sys.exit(f"{path}: none of the columns {', '.join(names)} in {', '.join(rows[0])}")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
parser.add_argument("--census", required=True, help="clock census of the same database")
parser.add_argument("--out", help="groups as TSV")
args = parser.parse_args()

power_rows = read_table(args.instances)
name_key = column(power_rows, args.instances, "instance", "name", "inst")
total_key = column(power_rows, args.instances, "total_mw", "total", "power_mw", "total_w")
master_key = column(power_rows, args.instances, "cell", "master", "lib_cell", "ref")
scale = 1e3 if total_key.endswith("_w") or total_key == "total" else 1.0
power = {}
masters = {}
for row in power_rows:
    power[row[name_key]] = float(row[total_key]) * scale
    masters[row[name_key]] = row[master_key]

# The database escapes brackets in names, and sign-off does not.
census = {row["instance"].replace("\\", ""): row for row in read_table(args.census)}
missing = [name for name in census if name not in power]
if missing:
    sys.exit(f"{len(missing)} census cells have no power row, first {missing[0]}")

groups = collections.defaultdict(float)
counts = collections.Counter()


def add(group, name):
    groups[group] += power[name]
    counts[group] += 1


for name, row in census.items():
    gate = row["gate"] if row["gate"] != "none" else "ungated"
    if row["kind"] in ("buffer", "gate"):
        add(f"clock tree\tlevel {int(row['level']):02d}", name)
        add(f"clock tree by gate\t{gate}", name)
        add("clock tree\ttotal", name)
        add(f"clock tree by cell\t{row['master']}", name)
    elif row["kind"] == "sram":
        add(f"sram\t{name}", name)
        add("sram\ttotal", name)
    else:
        add(f"flops by unit\t{row['unit']}", name)
        add(f"flops by gate\t{gate}", name)
        add("flops\ttotal", name)
for name, value in power.items():
    if name in census:
        continue
    master = masters[name]
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        group = "other buffers and inverters"
    elif re.match(r"sg13g2_(fill|decap|tap|antenna)", master):
        group = "fill, taps and diodes"
    else:
        group = "logic"
    add(f"{group}\ttotal", name)

total = sum(power.values())
lines = ["group\titem\tcells\tpower_mw\tshare"]
for key in sorted(groups):
    lines.append(f"{key}\t{counts[key]}\t{groups[key]:.3f}\t{groups[key] / total:.3f}")
lines.append(f"design\ttotal\t{len(power)}\t{total:.3f}\t1.000")
text = "\n".join(lines) + "\n"
if args.out:
    with open(args.out, "w") as handle:
        handle.write(text)
print(text, end="")
