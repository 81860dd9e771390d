#!/usr/bin/env python3
"""Takes the routed nets that the ECO changed out of the routing session's DEF.

usage: route_splice.py ROUTED_DEF NET_LIST OUT_DEF
"""

import re
import sys


def main():
    routed_path, list_path, out_path = sys.argv[1:]
    with open(list_path) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    with open(routed_path) as handle:
        text = handle.read()
    header = []
    for line in text.split("\n"):
        if line.startswith(("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "ROW", "TRACKS", "GCELLGRID")):
            break
        header.append(line)
    vias = re.search(r"^VIAS \d+ ;.*?^END VIAS", text, flags=re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, flags=re.M | re.S)
    if not nets:
        print("route_splice FAIL: no NETS section")
        sys.exit(1)
    plain = {item.replace("\\", "") for item in wanted}
    entries = []
    found = set()
    for entry in re.findall(r"^\s*- .*?;\s*$", nets.group(1), flags=re.M | re.S):
        name = entry.split()[1]
        unescaped = name.replace("\\", "")
        if unescaped in plain:
            entries.append(entry)
            found.add(unescaped)
    missing = plain - found
    if missing:
        print(f"route_splice FAIL: {len(missing)} changed nets not in the routed DEF: {sorted(missing)[:5]}")
        sys.exit(1)
    with open(out_path, "w") as handle:
        handle.write("\n".join(header) + "\n")
        if vias:
            handle.write(vias.group(0) + "\n\n")
        handle.write(f"NETS {len(entries)} ;\n")
        handle.write("\n".join(entries) + "\n")
        handle.write("END NETS\n\nEND DESIGN\n")
    print(f"route_splice: {len(entries)} nets")


if __name__ == "__main__":
    main()
