# python3 flow/placement_record.py [--iterations N,N...] BUILD_DIR...: placement and global route figures
# of builds side by side
import re
import sys

ITERATIONS = [50, 100, 150, 200, 250]


def read(path):
    with open(path) as handle:
        return handle.read()


def find(pattern, text, where):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        sys.exit(f"placement_record FAIL: no '{pattern}' in {where}")
    return match.groups()


def clock_fs_slack(path):
    return float(find(r"^clk_fs\s+wns\s+(-?[\d.]+) ps", read(path), path)[0])


def figures(build):
    place_log = f"{build}/logs/3_1_global_place.log"
    text = read(place_log)
    rows = {}
    for line in text.splitlines():
        match = re.match(r"^\s+(\d+) \|\s+([\d.]+) \|\s+([\d.e+]+) \|", line)
        if match:
            rows[int(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    final = int(find(r"Global placement finished at iteration (\d+)", text, place_log)[0])
    virtual = re.findall(r"Timing-driven iteration \d+/\d+, virtual: (\w+)", text)
    if not virtual:
        sys.exit(f"placement_record FAIL: no timing-driven step in {place_log}")
    result = {
        "cells": int(find(r"Movable instances:\s+(\d+)", text, place_log)[0]),
        "virtual": "/".join(virtual),
        "final": final,
    }
    for iteration in ITERATIONS + [final]:
        if iteration not in rows:
            sys.exit(f"placement_record FAIL: no iteration {iteration} in {place_log}")
        result[iteration] = rows[iteration]
    repair_log = f"{build}/logs/3_3_place.log"
    result["legalized"] = float(find(r"^legalized HPWL\s+([\d.]+) u", read(repair_log), repair_log)[0])
    result["setup_place"] = clock_fs_slack(f"{build}/reports/3_3_place_slack.txt")
    result["setup_cts"] = clock_fs_slack(f"{build}/reports/4_1_cts_slack.txt")
    result["setup_grt_before"] = clock_fs_slack(f"{build}/reports/5_1_grt_slack_before_repair.txt")
    result["setup_grt"] = clock_fs_slack(f"{build}/reports/5_1_grt_slack.txt")
    route_log = f"{build}/logs/5_1_grt.log"
    text = read(route_log)
    report = text[text.rfind("Final congestion report"):]
    layers = re.findall(r"^(M\d)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)", report, re.MULTILINE)
    total = find(r"^Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+ /\s+\d+ /\s+(\d+)", report, route_log)
    if not layers:
        sys.exit(f"placement_record FAIL: no congestion report in {route_log}")
    result["usage"] = float(total[0])
    result["overflow"] = int(total[1])
    result["busiest"] = max(layers, key=lambda layer: float(layer[3]))
    result["wire_grt"] = int(find(r"Total wirelength: (\d+) um", text, route_log)[0])
    return result


def main():
    global ITERATIONS
    builds = sys.argv[1:]
    if builds and builds[0] == "--iterations":
        ITERATIONS = [int(number) for number in builds[1].split(",")]
        builds = builds[2:]
    if len(builds) < 2:
        sys.exit("usage: placement_record.py BUILD_DIR BUILD_DIR...")
    results = [(build.rstrip("/").split("/")[-2], figures(build)) for build in builds]
    print("build", *(name for name, _ in results), sep=" | ")
    print("movable cells", *(result["cells"] for _, result in results), sep=" | ")
    print("timing-driven steps virtual", *(result["virtual"] for _, result in results), sep=" | ")
    for iteration in ITERATIONS:
        print(f"iteration {iteration}: overflow, HPWL (um)",
              *(f"{result[iteration][0]:.4f}, {result[iteration][1]:.0f}" for _, result in results), sep=" | ")
    print("final iteration: overflow, HPWL (um)",
          *(f"{result['final']}: {result[result['final']][0]:.4f}, {result[result['final']][1]:.0f}"
            for _, result in results), sep=" | ")
    print("legalized HPWL (um)", *(f"{result['legalized']:.0f}" for _, result in results), sep=" | ")
    print("clk_fs setup at SS, placement (ps)", *(f"{result['setup_place']:.1f}" for _, result in results), sep=" | ")
    print("clk_fs setup at SS, clock tree (ps)", *(f"{result['setup_cts']:.1f}" for _, result in results), sep=" | ")
    print("clk_fs setup at SS, global route before its repair (ps)",
          *(f"{result['setup_grt_before']:.1f}" for _, result in results), sep=" | ")
    print("clk_fs setup at SS, global route after its repair (ps)",
          *(f"{result['setup_grt']:.1f}" for _, result in results), sep=" | ")
    print("global route wire (um)", *(result["wire_grt"] for _, result in results), sep=" | ")
    print("global route usage, overflow", *(f"{result['usage']:.2f}%, {result['overflow']}" for _, result in results),
          sep=" | ")
    print("busiest layer", *(f"{result['busiest'][0]} {float(result['busiest'][3]):.2f}%" for _, result in results),
          sep=" | ")
    reference = results[0][1]
    for name, result in results[1:]:
        for key in ("legalized", "wire_grt"):
            change = 100.0 * (result[key] - reference[key]) / reference[key]
            print(f"{name} {key} against {results[0][0]}: {change:+.1f}%")


main()
