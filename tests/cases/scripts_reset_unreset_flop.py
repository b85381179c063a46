# expect: FAIL s_csr_bvalid is x
"""Bad input for the reset check: the synthesized netlist with the reset pin of the flop behind one control output
tied inactive. With bready held low the write response keeps its own value, so the flop stays unknown."""
import re
import sys

netlist, output = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else "s_csr_bvalid"
with open(netlist) as handle:
    text = handle.read()

# follow buffers back from the port to the flop that drives it
net = port
for _ in range(20):
    driver = re.search(r"\n(\s*(sg13g2_\w+)\s+\S+\s*\((?:(?!\);).)*?\.(Q|X)\(" + re.escape(net) + r"\)(?:(?!\);).)*\);)",
                       text, re.S)
    if driver is None:
        sys.exit(f"no driver of {net}")
    statement, cell = driver.group(1), driver.group(2)
    if driver.group(3) == "Q":
        break
    net = re.search(r"\.A\(([^()]*)\)", statement).group(1).strip()
else:
    sys.exit(f"no flop behind {port}")

cut, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", statement)
if count != 1:
    sys.exit(f"{cell} behind {port} has no reset pin")
with open(output, "w") as handle:
    handle.write(text.replace(statement, cut, 1))
print(f"{port}: reset of its {cell} tied inactive")
