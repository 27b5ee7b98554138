#!/usr/bin/env python3
"""Table of two releases' sign-off figures.

Reads the sign-off reports (report.json) of fme_lane, fme_top and fme_top_eco from two
sign-off folders and prints an RST table of the figures that a base-layer respin moves,
with each report's verdict. A figure that a report lacks is printed as 'missing' and
makes the script exit with status 1 after the table, so that no gap passes for a zero.
"""
import argparse
import json
import os
import sys

LEVELS = ["fme_lane", "fme_top", "fme_top_eco"]

# (label, check, figure, scale, format)
FIGURES = [
    ("setup at SS, ps", "slack", "setup_slack_func_SS_ns", 1000, "{:+.1f}"),
    ("setup at FF, ps", "slack", "setup_slack_func_FF_ns", 1000, "{:+.1f}"),
    ("hold at SS, ps", "slack", "hold_slack_func_SS_ns", 1000, "{:+.1f}"),
    ("hold at FF, ps", "slack", "hold_slack_func_FF_ns", 1000, "{:+.1f}"),
    ("static IR drop, %", "ir", "ir_drop_pct", 1, "{:.2f}"),
    ("utilization, %", "placement", "utilisation_pct", 1, "{:.1f}"),  # lane only: the top's core is its spine
    ("placed cells", "placement", "placed_cells", 1, "{:,.0f}"),
    ("cells at synthesis", "size", "synth_cells", 1, "{:,.0f}"),
    ("clock latency at SS, ps", "clocks", "clock_latency_ns", 1000, "{:.1f}"),
    ("clock skew, ps", "clocks", "clock_skew_ns", 1000, "{:.1f}"),
    ("wire length, um", "routing", "wire_length_um", 1, "{:,.0f}"),
    ("DRC markers judged", "drc", "drc_violations", 1, "{:.0f}"),
    ("ECO cells added", "frozen", "cells_added", 1, "{:.0f}"),
    ("ECO cells removed", "frozen", "cells_removed", 1, "{:.0f}"),
    ("ECO cells resized", "frozen", "cells_resized", 1, "{:.0f}"),
    ("ECO cells moved", "frozen", "cells_moved", 1, "{:.0f}"),
    ("ECO nets rerouted", "frozen", "nets_rerouted", 1, "{:.0f}"),
]
ECO_ONLY = {"frozen"}
NOT_ECO = {"placement", "size"}


def load(folder, level):
    path = os.path.join(folder, level, "report.json")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return json.load(handle)


def value(report, check, figure, scale, form):
    if report is None:
        return None
    entry = report.get("checks", {}).get(check, {}).get("figures", {}).get(figure)
    if entry is None or entry.get("value") is None:
        return None
    return form.format(entry["value"] * scale)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, metavar="NAME=FOLDER", help="earlier release's sign-off folder")
    parser.add_argument("--new", required=True, metavar="NAME=FOLDER", help="later release's sign-off folder")
    args = parser.parse_args()
    (old_name, _, old_dir), (new_name, _, new_dir) = args.old.partition("="), args.new.partition("=")
    reports = {(side, level): load(folder, level) for side, folder in (("old", old_dir), ("new", new_dir))
               for level in LEVELS}
    missing = 0
    rows = [("figure", "level", old_name, new_name)]
    for level in LEVELS:
        verdicts = []
        for side in ("old", "new"):
            report = reports[(side, level)]
            verdicts.append("no report" if report is None else
                            f"{report['verdict']}{', release bars' if report.get('release') else ''}")
            if report is None:
                missing += 1
        rows.append(("verdict", level, *verdicts))
    for label, check, figure, scale, form in FIGURES:
        for level in LEVELS:
            if check in ECO_ONLY and level != "fme_top_eco":
                continue
            if check in NOT_ECO and level == "fme_top_eco" and check != "size":
                continue
            if figure == "utilisation_pct" and level != "fme_lane":
                continue
            cells = []
            for side in ("old", "new"):
                text = value(reports[(side, level)], check, figure, scale, form)
                if text is None:
                    missing += 1
                    text = "missing"
                cells.append(text)
            rows.append((label, level, *cells))
    widths = [max(len(row[i]) for row in rows) for i in range(4)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    if missing:
        print(f"FAIL release table: {missing} figures or reports missing", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
