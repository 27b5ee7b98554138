#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(fakeram\w+)\s+(\S+)\s*\(", re.MULTILINE)


def macros(path):
    with open(path) as netlist:
        return INSTANCE.findall(netlist.read())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="final netlist of fme_top")
    parser.add_argument("--lane", required=True, help="final netlist of fme_lane")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    for master, instance in macros(args.top):
        rows.append(("fme_top", master, instance.replace("\\", "")))
    lane_macros = macros(args.lane)
    for lane in range(args.lanes):
        for master, instance in lane_macros:
            rows.append((f"fme_top/u_lane{lane}", master, instance.replace("\\", "")))
    if not rows:
        sys.exit("no SRAM macro found in the netlists")

    with open(args.out, "w") as listing:
        listing.write("level,macro,instance\n")
        for row in rows:
            listing.write(",".join(row) + "\n")

    counts = collections.Counter(master for _, master, _ in rows)
    for master, count in sorted(counts.items()):
        print(f"{master}: {count}")
    print(f"macros: {len(rows)}")
    if any("256x128" in master for master in counts):
        sys.exit("the withdrawn 256x128 SRAM is in the memory list")


if __name__ == "__main__":
    main()
