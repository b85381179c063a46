# expect: FAIL spare_c
"""Bad input for the reset check's named registers: a netlist with the reset pin of one named register tied
inactive. The spare flop that holds OUTPUT_HELD in 1.2 keeps its own value while no output is held, so it stays
unknown."""
import re
import sys

netlist, output, register = sys.argv[1], sys.argv[2], sys.argv[3]
with open(netlist) as handle:
    text = handle.read()
statement = re.search(r"\n(\s*sg13g2_\w+\s+" + re.escape(register) + r"\s*\((?:(?!\);).)*\);)", text, re.S)
if statement is None:
    sys.exit(f"no register {register}")
cut, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", statement.group(1))
if count != 1:
    sys.exit(f"{register} has no reset pin")
with open(output, "w") as handle:
    handle.write(text.replace(statement.group(1), cut, 1))
print(f"{register}: reset tied inactive")
