#!/usr/bin/env python3
"""Netlist patch of the functional ECO.

Compares the netlist synthesized from the patched copy with the released one,
and writes the fan-in cones of the new and changed registers as tables that
eco/netlist.tcl applies to the routed database.

usage: netlist_patch.py NEW_NETLIST RELEASED_NETLIST LIBERTY_DIR OUT_DIR
"""

import glob
import gzip
import re
import sys

FLOP = re.compile(r"^(DFF|SDF)")
KEPT = re.compile(r"^(ICG|TIEHI|TIELO|DHL|DLL)")
MACROS = ("fakeregfile_64x64", "fakeram7_256x32")
PREFIX = "eco_"
TRANSPARENT = re.compile(r"^(BUF|HB)")
FAMILY = re.compile(r"^(\w+?)x(?:p?\d+)_ASAP7_75t_(?:L|R|SL)$")


def fail(message):
    print(f"netlist_patch FAIL: {message}")
    sys.exit(1)


def pin_directions(liberty_dir):
    directions = {}
    for path in glob.glob(f"{liberty_dir}/asap7sc7p5t_*_SS_*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    pin = None
    if not directions:
        fail(f"no Liberty found in {liberty_dir}")
    return directions


def read_netlist(path):
    """Instances {name: (cell, {pin: net})}, aliases from assigns, input ports."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    identifier = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    widths = {}
    for high, low, name in re.findall(r"^\s*(?:wire|input|output)\s+\[(\d+):(\d+)\]\s*(\S+)\s*;", text, flags=re.M):
        widths[clean(name)] = (int(high), int(low))
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+" + identifier + r"\s*\((.*?)\);", text, flags=re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, flags=re.S):
            if cell not in MACROS:
                pins[pin] = clean(net)
                continue
            # macro buses, whole or concatenated, most significant bit first
            if net.startswith("{"):
                bits = [clean(part) for part in net.strip("{} ").split(",")]
            elif clean(net) in widths:
                high, low = widths[clean(net)]
                bits = [f"{clean(net)}[{bit}]" for bit in range(high, low - 1, -1)]
            else:
                bits = [clean(net)]
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        instances[clean(name)] = (cell, pins)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", text, flags=re.M):
        aliases[clean(left)] = clean(right)
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+(.*?);", text, flags=re.M):
        bus = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", declaration)
        if bus:
            high, low, name = int(bus.group(1)), int(bus.group(2)), clean(bus.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(clean(declaration))
    return instances, aliases, inputs


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name.strip())


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def is_register(cell):
    return bool(FLOP.match(cell)) or bool(KEPT.match(cell)) or cell in MACROS


def main():
    if len(sys.argv) != 5:
        fail("usage: netlist_patch.py NEW_NETLIST RELEASED_NETLIST LIBERTY_DIR OUT_DIR")
    new_path, released_path, liberty_dir, out_dir = sys.argv[1:]
    directions = pin_directions(liberty_dir)
    new, aliases, inputs = read_netlist(new_path)
    released, _, _ = read_netlist(released_path)

    # drivers of the new netlist
    drivers = {}
    for name, (cell, pins) in new.items():
        for pin, net in pins.items():
            net = resolve(net, aliases)
            if cell in MACROS:
                continue
            if cell not in directions or pin not in directions[cell]:
                fail(f"no direction for {cell}/{pin}")
            if directions[cell][pin] == "output":
                drivers[net] = (name, pin)
    for name, (cell, pins) in new.items():
        if cell in MACROS:
            for pin, net in pins.items():
                net = resolve(net, aliases)
                if net not in drivers and net not in inputs:
                    drivers[net] = (name, pin)

    # new registers, and released ones whose data cone reaches a new register
    released_flops = {name for name, (cell, _) in released.items() if FLOP.match(cell)}
    new_flops = sorted(name for name, (cell, _) in new.items() if FLOP.match(cell) and name not in released_flops)
    if not new_flops:
        fail("no new register in the patched netlist")

    def cone(net):
        cells = []
        leaves = set()
        stack = [resolve(net, aliases)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in inputs or re.fullmatch(r"\d+'[bh][01]+", net):
                leaves.add(net)
                continue
            if net not in drivers:
                fail(f"net {net} has no driver")
            name, pin = drivers[net]
            cell, pins = new[name]
            if is_register(cell):
                leaves.add(net)
                continue
            cells.append(name)
            for input_pin, input_net in pins.items():
                if directions[cell][input_pin] == "input":
                    stack.append(resolve(input_net, aliases))
        return cells, leaves

    new_outputs = {resolve(new[name][1]["QN"], aliases) for name in new_flops}
    targets = {}
    for name, (cell, pins) in new.items():
        if not FLOP.match(cell):
            continue
        cells, leaves = cone(pins["D"])
        if name in new_flops:
            clock = resolve(pins["CLK"], aliases)
            if clock != "clk_d4":
                fail(f"new register {name} is clocked by {clock}, not by clk_d4 with no gate")
            targets[name] = (cells, leaves)
        elif leaves & new_outputs:
            if name not in released:
                fail(f"changed register {name} is not in the released netlist")
            targets[name] = (cells, leaves)
    changed = sorted(set(targets) - set(new_flops))

    # the released database's gates, keyed by function and by the nets of their inputs seen
    # through buffers, so that a gate of the cone that the database already holds is reused
    released_drivers = {}
    for name, (cell, pins) in released.items():
        if cell in MACROS or cell not in directions:
            continue
        for pin, net in pins.items():
            if directions[cell].get(pin) == "output":
                released_drivers[net] = (name, pin)

    def released_root(net):
        while net in released_drivers:
            name, _ = released_drivers[net]
            if not TRANSPARENT.match(released[name][0]):
                break
            net = released[name][1]["A"]
        return net

    gates = {}
    for name, (cell, pins) in released.items():
        family = FAMILY.match(cell)
        if not family or is_register(cell) or TRANSPARENT.match(cell) or cell not in directions:
            continue
        inputs_of = tuple(sorted((pin, released_root(net)) for pin, net in pins.items()
                                 if directions[cell].get(pin) == "input"))
        outputs_of = [pin for pin in pins if directions[cell].get(pin) == "output"]
        if len(outputs_of) == 1:
            gates.setdefault((family.group(1), inputs_of), (name, outputs_of[0]))

    mapped = {}
    copied = []
    reused = set()

    def leaf(net):
        if net in inputs:
            return ("port", net, None)
        if re.fullmatch(r"\d+'[bh][01]+", net):
            fail(f"constant {net} in a copied cone")
        name, pin = drivers[net]
        if name in new_flops:
            return ("net", PREFIX + net, None)
        if name not in released:
            fail(f"leaf {name}/{pin} is not in the released netlist")
        return ("pin", name, pin)

    def released_net(reference):
        kind, name, pin = reference
        if kind == "pin":
            return released_root(released[name][1].get(pin, ""))
        return None

    def map_net(net):
        net = resolve(net, aliases)
        if net in mapped:
            return mapped[net]
        if net in inputs or net not in drivers or is_register(new[drivers[net][0]][0]):
            mapped[net] = leaf(net)
            return mapped[net]
        name, pin = drivers[net]
        cell, pins = new[name]
        input_refs = {input_pin: map_net(input_net) for input_pin, input_net in pins.items()
                      if directions[cell][input_pin] == "input"}
        if TRANSPARENT.match(cell):
            mapped[net] = input_refs["A"]
            return mapped[net]
        family = FAMILY.match(cell)
        roots = tuple(sorted((input_pin, released_net(ref)) for input_pin, ref in input_refs.items()))
        if family and all(root is not None for _, root in roots) and (family.group(1), roots) in gates:
            match_name, match_pin = gates[(family.group(1), roots)]
            reused.add(match_name)
            mapped[net] = ("pin", match_name, match_pin)
            return mapped[net]
        copied.append((name, input_refs))
        mapped[net] = ("net", PREFIX + net, None)
        return mapped[net]

    data_refs = {name: map_net(new[name][1]["D"]) for name in sorted(targets)}

    def text(reference):
        kind, name, pin = reference
        return f"{kind}\t{name}" + (f"\t{pin}" if pin else "")

    with open(f"{out_dir}/cells.tsv", "w") as handle:
        for name, _ in copied:
            handle.write(f"{PREFIX}{name}\t{new[name][0]}\n")
    with open(f"{out_dir}/connections.tsv", "w") as handle:
        for name, input_refs in copied:
            cell, pins = new[name]
            for pin, reference in sorted(input_refs.items()):
                handle.write(f"{PREFIX}{name}\t{pin}\t{text(reference)}\n")
            for pin, net in sorted(pins.items()):
                if directions[cell][pin] == "output":
                    handle.write(f"{PREFIX}{name}\t{pin}\tnet\t{PREFIX}{resolve(net, aliases)}\n")
    with open(f"{out_dir}/registers.tsv", "w") as handle:
        for name in new_flops:
            cell, pins = new[name]
            handle.write(f"new\t{name}\t{cell}\t{PREFIX}{resolve(pins['QN'], aliases)}\t{text(data_refs[name])}\n")
        for name in changed:
            handle.write(f"changed\t{name}\t{new[name][0]}\t-\t{text(data_refs[name])}\n")
    print(f"netlist_patch: {len(new_flops)} new registers, {len(changed)} changed, {len(copied)} gates copied, "
          f"{len(reused)} released gates reused, buffers of the cones left out")
    for name in new_flops:
        print(f"  new     {name}")
    for name in changed:
        print(f"  changed {name}")


if __name__ == "__main__":
    main()
