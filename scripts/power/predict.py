#!/usr/bin/env python3
"""Predicted saving of the bank gates: for each gated bank of the 1.2 activity table, the flop clock edges per clk
cycle that its gate removes (flops times its 1.2 clocked share less its enable share), at a given power per flop
clocked every cycle, and a cost for each gate's own clock pin and head."""
import argparse
import collections
import csv
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--activity", required=True, help="activity table of 1.2 (first row of a name counts)")
parser.add_argument("--banks", required=True, help="list of the gated banks")
parser.add_argument("--flop-uw", type=float, required=True, help="power of one flop clocked every cycle, in uW")
parser.add_argument("--gate-uw", type=float, required=True, help="power of one gate clocked every cycle, in uW")
parser.add_argument("--gates", type=int, required=True, help="gates added")
parser.add_argument("--out", help="table by bank (TSV)")
args = parser.parse_args()

table = {}
with open(args.activity, newline="") as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if row["kind"] == "bank":
            table.setdefault(row["name"], row)
with open(args.banks) as handle:
    banks = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
missing = [bank for bank in banks if bank not in table]
if missing:
    sys.exit(f"banks not in {args.activity}: {', '.join(missing)}")

rows = ["bank\tflops\tclocked_share\tenable_share\tedges_saved\tsaved_mw"]
units = collections.defaultdict(lambda: [0, 0.0])
for bank in banks:
    row = table[bank]
    flops = int(row["flops"])
    saved = flops * (float(row["clocked_share"]) - float(row["enable_or_access_share"]))
    units[bank.split(".")[0]][0] += flops
    units[bank.split(".")[0]][1] += saved
    rows.append(f"{bank}\t{flops}\t{row['clocked_share']}\t{row['enable_or_access_share']}\t{saved:.1f}"
                f"\t{saved * args.flop_uw / 1000:.4f}")
if args.out:
    with open(args.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")

print("unit\tgated_flops\tedges_saved\tsaved_mw")
total_flops = total_edges = 0
for unit, (flops, edges) in sorted(units.items()):
    total_flops += flops
    total_edges += edges
    print(f"{unit}\t{flops}\t{edges:.1f}\t{edges * args.flop_uw / 1000:.3f}")
cost = args.gates * args.gate_uw / 1000
print(f"gates\t{args.gates}\t\t{-cost:.3f}")
print(f"total\t{total_flops}\t{total_edges:.1f}\t{total_edges * args.flop_uw / 1000 - cost:.3f}")
