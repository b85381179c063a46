"""Reader of the port nets that flow/scripts/views_physical.tcl writes."""
import sys


def read_ports(path):
    """Database units per micron, and each signal port's direction, net, pin shapes, cell pins and wire."""
    units = None
    ports = {}
    port = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "units":
                units = int(words[1])
            elif words[0] == "port":
                port = {"direction": words[2], "net": None if words[3] == "-" else words[3], "pins": [],
                        "terms": [], "shapes": [], "other_ports": []}
                ports[words[1]] = port
            elif words[0] == "term":
                port["terms"].append({"instance": words[1], "master": words[2], "pin": words[3],
                                      "direction": words[4], "shapes": []})
            elif words[0] == "other_port":
                port["other_ports"].append(words[1])
            elif words[0] in ("pin", "shape", "term_shape"):
                shape = (words[1], tuple(int(value) for value in words[2:6]))
                if words[0] == "pin":
                    port["pins"].append(shape)
                elif words[0] == "shape":
                    port["shapes"].append(shape)
                else:
                    port["terms"][-1]["shapes"].append(shape)
            else:
                sys.exit(f"{path}: unknown line '{line.strip()}'")
    if units is None or not ports:
        sys.exit(f"{path}: no units or no ports")
    return units, ports
