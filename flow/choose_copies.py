#!/usr/bin/env python3
# The groups of registers are read from a netlist that gives every group a copy of
# its own (release 1.5's), and their places from the DEF of a netlist with one copy
# a unit. Groups merge, nearest first, while the merged group spreads over no more
# than the limit (width plus height of its box) in every lane.

import argparse
import re
import sys
from collections import defaultdict

units = {
    "quantizer": (r"g_lane\[(\d)\]\.u_lane\.u_quantizer\.g_group\[(\d+)\]\.u_clock_gate\.u_cell", 23),
    "tracker": (r"g_lane\[(\d)\]\.u_lane\.u_coverage_tracker\.g_group\[(\d+)\]\.u_clock_gate\.u_cell", 7),
    "lane": (r"g_lane\[(\d)\]\.u_lane\.g_group\[(\d+)\]\.u_clock_gate\.u_cell", 7),
}


def base_name(name):
    return name.lstrip("\\").split("$")[0].strip()


def read_netlist(path):
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    cells = {}
    loads = defaultdict(list)
    with open(path) as netlist:
        text = netlist.read()
    for match in statement.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        name = base_name(match.group(2))
        cells[name] = match.group(1)
        for port, net in pin.findall(match.group(3)):
            if port in ("CLK", "GATE_N"):
                loads[net.strip()].append(name)
            elif port == "GCLK":
                cells[name + "/GCLK"] = net.strip()
    return cells, loads


def read_places(path):
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units_per_micron = 1000.0
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name = base_name(match.group(1).replace("\\", ""))
                    places[name] = (int(match.group(3)) / units_per_micron, int(match.group(4)) / units_per_micron)
    return places


# a gate below a copy stands at the mean place of its bank, as the flow moves it
def bank_place(gate, cells, loads, places):
    points = [places[load] for load in loads.get(cells.get(gate + "/GCLK", ""), []) if load in places]
    if not points:
        return places[gate]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def spread(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True, help="netlist with one copy for every group")
    parser.add_argument("--placed", required=True, help="placed DEF of the per-unit split")
    parser.add_argument("--limit", type=float, default=180.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells, loads = read_netlist(args.groups)
    places = read_places(args.placed)
    report = open(args.report, "w")
    missing = 0

    for unit, (pattern, groups) in units.items():
        gate = re.compile(pattern + "$")
        members = defaultdict(dict)
        for name in cells:
            match = gate.match(name)
            if not match:
                continue
            lane, group = int(match.group(1)), int(match.group(2))
            points = []
            for load in loads.get(cells[name + "/GCLK"], []):
                if load not in places:
                    missing += 1
                elif cells[load].startswith("sg13g2_slgcp"):
                    points.append(bank_place(load, cells, loads, places))
                else:
                    points.append(places[load])
            members[group][lane] = points
        lanes = sorted({lane for group in members.values() for lane in group})
        if len(members) != groups:
            sys.exit(f"{unit}: {len(members)} groups found, {groups} expected")

        def worst(cluster):
            return max(spread([p for group in cluster for p in members[group][lane]]) for lane in lanes)

        clusters = [(group,) for group in range(groups)]
        while True:
            best = None
            for i in range(len(clusters)):
                for j in range(i + 1, len(clusters)):
                    merged = clusters[i] + clusters[j]
                    cost = worst(merged)
                    if cost <= args.limit and (best is None or cost < best[0]):
                        best = (cost, i, j)
            if best is None:
                break
            _, i, j = best
            clusters[i] = tuple(sorted(clusters[i] + clusters[j]))
            del clusters[j]
        clusters.sort()

        copy_of = {group: index for index, cluster in enumerate(clusters) for group in cluster}
        table = ", ".join(f"5'd{copy_of[group]}" for group in reversed(range(groups)))
        print(f"{unit}: {groups} groups to {len(clusters)} copies", file=report)
        print(f"    localparam COPIES = {len(clusters)};", file=report)
        print(f"    localparam [5*GROUPS-1:0] COPY_OF = {{{table}}};", file=report)
        print("copy\tgroups\tloads\t" + "\t".join(f"lane {lane} um" for lane in lanes), file=report)
        for index, cluster in enumerate(clusters):
            count = sum(len(members[group][lanes[0]]) for group in cluster)
            widths = [spread([p for group in cluster for p in members[group][lane]]) for lane in lanes]
            print(f"{index}\t{' '.join(map(str, cluster))}\t{count}\t" + "\t".join(f"{w:.1f}" for w in widths), file=report)
        print(file=report)

    print(f"loads without a place: {missing}", file=report)
    report.close()
    if missing:
        sys.exit(f"{missing} loads have no place in {args.placed}")


if __name__ == "__main__":
    main()
