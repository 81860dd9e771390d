#!/usr/bin/env python3
"""Puts the routed nets of the routing session's DEF into the main DEF.

usage: route_splice.py MAIN_DEF ROUTED_DEF NET_LIST OUT_DEF

Every net on the list takes its entry from the routed DEF, every other net keeps
its own, and the vias that the routed entries use are added.
"""

import re
import sys


def fail(message):
    print(f"route_splice FAIL: {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, flags=re.M | re.S)
    if not match:
        return None, []
    entries = re.findall(r"^\s*- .*?;\s*$", match.group(2), flags=re.M | re.S)
    if len(entries) != int(match.group(1)):
        fail(f"{name}: {len(entries)} entries read, {match.group(1)} declared")
    return match, entries


def key(entry):
    return entry.split()[1].replace("\\", "")


def main():
    main_path, routed_path, list_path, out_path = sys.argv[1:]
    with open(list_path) as handle:
        wanted = {line.strip().replace("\\", "") for line in handle if line.strip()}
    with open(main_path) as handle:
        main_text = handle.read()
    with open(routed_path) as handle:
        routed_text = handle.read()

    _, routed_nets = section(routed_text, "NETS")
    routed = {key(entry): entry for entry in routed_nets if key(entry) in wanted}
    missing = wanted - set(routed)
    if missing:
        fail(f"{len(missing)} nets not in the routed DEF: {sorted(missing)[:5]}")

    nets_match, main_nets = section(main_text, "NETS")
    if not nets_match:
        fail("no NETS section in the main DEF")
    replaced = 0
    entries = []
    for entry in main_nets:
        if key(entry) in routed:
            entries.append(routed[key(entry)])
            replaced += 1
        else:
            entries.append(entry)
    if replaced != len(wanted):
        fail(f"{replaced} of {len(wanted)} nets found in the main DEF")
    nets_text = f"NETS {len(entries)} ;\n" + "\n".join(entries) + "\nEND NETS\n"

    vias_match, main_vias = section(main_text, "VIAS")
    _, routed_vias = section(routed_text, "VIAS")
    known = {key(entry) for entry in main_vias}
    added = [entry for entry in routed_vias if key(entry) not in known]
    vias_text = f"VIAS {len(main_vias) + len(added)} ;\n" + "\n".join(main_vias + added) + "\nEND VIAS\n"

    text = main_text[:nets_match.start()] + nets_text + main_text[nets_match.end():]
    if vias_match:
        text = text.replace(vias_match.group(0), vias_text, 1)
    elif added:
        fail("the main DEF has no VIAS section for the routed vias")
    with open(out_path, "w") as handle:
        handle.write(text)
    print(f"route_splice: {replaced} nets from the routing session, {len(added)} vias added")


if __name__ == "__main__":
    main()
