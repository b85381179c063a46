# expect: the marker never reached scan_out
"""Bad input for the scan shift check: the scan netlist with one chain link cut, the scan data input of the middle
scan flop in the file tied low."""
import re
import sys

netlist, output = sys.argv[1], sys.argv[2]
with open(netlist) as handle:
    text = handle.read()

links = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
if not links:
    sys.exit(f"no scan flop in {netlist}")
link = links[len(links) // 2]
with open(output, "w") as handle:
    handle.write(text[:link.start()] + ".SCD(1'b0)" + text[link.end():])
print(f"scan link from {link.group(1).strip()} cut")
