#!/usr/bin/env python3
"""Manifest of the hand-off folder.

Lists every view in the folder with its level, its use and its SHA-256, the commit the
views were built from, the releases they belong to and the sign-off run of each level.
A view that the sign-off run
read itself (a GDS, a DEF, the lane's LEF and timing views, the constraints) must have the
checksum that the run's report gives for that file; the others are written from the same
routed databases. A release can add views from a second list, each named by --view. The
manifest is not written, and the script fails, when a view is missing, a file in the
folder is not listed below, a level's sign-off report is missing or gives no SIGNOFF PASS,
or a checksum disagrees with the report.
"""
import argparse
import hashlib
import json
import os
import subprocess
import sys

# (file, level, view, use)
VIEWS = [
    ("fme_top.gds", "fme_top", "layout", "top-level layout with the lanes and SRAMs merged in, for the chip's GDS merge"),
    ("fme_top.lef", "fme_top", "abstract", "pins, obstructions and power pins, for the chip's floorplan and routing"),
    ("fme_top_slow.lib", "fme_top", "timing model SS", "the engine's port timing at SS for chip timing"),
    ("fme_top_typical.lib", "fme_top", "timing model TT", "the engine's port timing at TT"),
    ("fme_top_fast.lib", "fme_top", "timing model FF", "the engine's port timing at FF for chip hold"),
    ("fme_top.v", "fme_top", "netlist", "final netlist, lanes as instances of fme_lane, for flat timing and LVS"),
    ("fme_top.spef", "fme_top", "parasitics", "extracted parasitics of the top's own nets"),
    ("fme_top_func.sdc", "fme_top", "constraints", "functional mode"),
    ("fme_top_shift.sdc", "fme_top", "constraints", "scan shift mode"),
    ("fme_lane.lef", "fme_lane", "abstract", "partition abstract, as the top's layout placed it"),
    ("fme_lane_slow.lib", "fme_lane", "timing model SS", "partition timing at SS, as the top was timed with it"),
    ("fme_lane_typical.lib", "fme_lane", "timing model TT", "partition timing at TT"),
    ("fme_lane_fast.lib", "fme_lane", "timing model FF", "partition timing at FF"),
    ("fme_lane.v", "fme_lane", "netlist", "final netlist of the partition, linked under each lane instance of fme_top.v"),
    ("fme_lane.spef", "fme_lane", "parasitics", "extracted parasitics of the partition, read under each lane instance"),
    ("fme_lane.gds", "fme_lane", "layout", "routed partition, as merged four times into fme_top.gds"),
    ("memories.csv", "both", "memory list", "the rebanked memory list, from the final netlists and DEFs"),
    ("spares.csv", "both", "spare cell list", "every spare cell of both levels with its place and tie nets, from the final DEFs"),
]

# Added views
ADDED_VIEWS = [
    ("masks.csv", "fme_top", "changed-mask list", "every GDS layer of the top and whether it differs from the previous release's top"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def show(path, root):
    """A path inside the checkout from its root, any other in full."""
    path, root = os.path.abspath(path), os.path.abspath(root)
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


def fail(message):
    print(f"FAIL hand-off manifest: {message}")
    sys.exit(1)


def git(root, *args):
    result = subprocess.run(["git", "-C", root, *args], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--root", required=True, help="the project's checkout")
    parser.add_argument("--report", action="append", required=True, metavar="LEVEL=REPORT",
                        help="a level's sign-off report.json")
    parser.add_argument("--source", action="append", default=[], metavar="FILE=PATH",
                        help="a view's source, as a path from the project's root")
    parser.add_argument("--release", action="append", default=[], metavar="NAME=TEXT",
                        help="a release that the views belong to, with its commit or build")
    parser.add_argument("--view", action="append", default=[], metavar="FILE",
                        help="an added view that the folder must hold")
    args = parser.parse_args()

    added = {name for name, *_ in ADDED_VIEWS}
    unknown = sorted(set(args.view) - added)
    if unknown:
        fail(f"--view names {' '.join(unknown)}, which is not an added view ({' '.join(sorted(added))})")
    views = VIEWS + [entry for entry in ADDED_VIEWS if entry[0] in args.view]

    reports = {}
    for entry in args.report:
        level, _, path = entry.partition("=")
        if not os.path.isfile(path):
            fail(f"no sign-off report for {level} at {path}")
        with open(path) as handle:
            report = json.load(handle)
        if report.get("verdict") != "PASS" or report.get("name") != level:
            fail(f"{path} gives {report.get('name')} SIGNOFF {report.get('verdict')}, not {level} SIGNOFF PASS")
        reports[level] = (path, report, sha256(path))

    sources = dict(entry.split("=", 1) for entry in args.source)
    listed = {name for name, *_ in views} | {"manifest.txt"}
    extra = sorted(set(os.listdir(args.handoff)) - listed)
    if extra:
        fail(f"files not in the manifest's list: {' '.join(extra)}")

    commit = git(args.root, "rev-parse", "HEAD")
    changes = git(args.root, "status", "--porcelain", "--untracked-files=no")
    rows = []
    judged = 0
    for name, level, view, use in views:
        path = os.path.join(args.handoff, name)
        if not os.path.isfile(path):
            fail(f"{name} is missing from {args.handoff}")
        digest = sha256(path)
        source = sources.get(name, "")
        signed = "written from the signed-off database"
        for report_level, (_, report, _) in reports.items():
            if source and source in report["inputs"]:
                if report["inputs"][source] != digest:
                    fail(f"{name} differs from {source} as the {report_level} sign-off run read it")
                signed = f"read by the {report_level} sign-off run"
                judged += 1
                break
        rows.append((name, level, view, digest, signed, use))

    lines = ["Bideford-FME hand-off manifest (written by scripts/handoff_manifest.py)", ""]
    lines.append(f"commit   {commit}" + (" with uncommitted changes to tracked files" if changes else ""))
    for entry in args.release:
        name, _, text = entry.partition("=")
        lines.append(f"release  {name}: {text}")
    for level, (path, report, digest) in sorted(reports.items()):
        release = "release bars" if report.get("release") else "without the release bars"
        lines.append(f"sign-off {level}: SIGNOFF {report['verdict']}, {release}, command version "
                     f"{report.get('version')}, report {show(path, args.root)} sha256 {digest}")
    lines.append("")
    for name, level, view, digest, signed, use in rows:
        lines.append(f"{digest}  {name}")
        lines.append(f"    {level}, {view}: {use}; {signed}")
    with open(os.path.join(args.handoff, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"PASS hand-off manifest: {len(rows)} views, {judged} with the checksum the sign-off runs read, "
          f"commit {commit[:12]}{' (uncommitted changes)' if changes else ''}")


if __name__ == "__main__":
    main()
