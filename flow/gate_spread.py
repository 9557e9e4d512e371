#!/usr/bin/env python3
# spread (width plus height of the box) of the loads of every clock gate in a placed netlist

import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from choose_copies import read_netlist, read_places, spread  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--limit", type=float, default=180.0)
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    places = read_places(args.placed)
    rows = []
    for name, master in cells.items():
        if not master.startswith("sg13g2_slgcp") or "/" in name:
            continue
        points = [places[load] for load in loads.get(cells.get(name + "/GCLK", ""), []) if load in places]
        if not points:
            sys.exit(f"gate {name} has no placed load")
        rows.append((spread(points), len(points), name))
    rows.sort(reverse=True)

    copies = [row for row in rows if ".u_clock_gate." in row[2]]
    print(f"gates {len(rows)}, of which unit copies {len(copies)}")
    for limit in (args.limit, 200.0, 250.0):
        print(f"gates with loads spread over {limit:.0f} um: {sum(1 for row in rows if row[0] > limit)}")
    print("spread_um\tloads\tgate")
    for row in rows:
        if row[0] > args.limit:
            print(f"{row[0]:.1f}\t{row[1]}\t{row[2]}")


if __name__ == "__main__":
    main()
