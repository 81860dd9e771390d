#!/usr/bin/env python3
"""Lists the patches (RECT) of every routed net of a DEF that is not routed again.

usage: route_patches.py DEF NET_LIST OUT

The routing session holds these nets as special wiring built from their paths,
which carry no patches, so each patch is listed as NET LAYER X1 Y1 X2 Y2.
"""

import re
import sys


def main():
    def_path, list_path, out_path = sys.argv[1:]
    with open(list_path) as handle:
        routed = {line.strip().replace("\\", "") for line in handle if line.strip()}
    with open(def_path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, flags=re.M | re.S)
    if not match:
        print("route_patches FAIL: no NETS section")
        sys.exit(1)
    count = 0
    with open(out_path, "w") as out:
        for entry in re.findall(r"^\s*- .*?;\s*$", match.group(1), flags=re.M | re.S):
            name = entry.split()[1]
            if name.replace("\\", "") in routed or "RECT" not in entry:
                continue
            start = min(position for position in (entry.find("+ ROUTED"), entry.find("+ FIXED"), entry.find("+ COVER"))
                        if position >= 0) if re.search(r"\+ (ROUTED|FIXED|COVER)", entry) else len(entry)
            tokens = entry[start:].replace("(", " ( ").replace(")", " ) ").split()
            layer = None
            x = y = 0
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    layer = tokens[index + 1]
                    index += 2
                    continue
                if token == "RECT":
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                    out.write(f"{name} {layer} {x + dx1} {y + dy1} {x + dx2} {y + dy2}\n")
                    count += 1
                    index += 7
                    continue
                if token == "VIRTUAL":
                    index += 5
                    continue
                if token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER"):
                    break
                if token == "(":
                    values = []
                    index += 1
                    while tokens[index] != ")":
                        values.append(tokens[index])
                        index += 1
                    if values[0] != "*":
                        x = int(values[0])
                    if values[1] != "*":
                        y = int(values[1])
                index += 1
    print(f"route_patches: {count} patches of held nets")


if __name__ == "__main__":
    main()
