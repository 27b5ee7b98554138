#!/usr/bin/env python3
import gzip
import re
import sys
from pathlib import Path

USAGE = "usage: check_no_256x128.py PATH... (netlists, LEFs, DEFs, GDS, or folders of them)"
WITHDRAWN = re.compile(r"\bfakeram7?_256x128\b")
KINDS = {
    ".v": "netlist", ".sv": "netlist", ".vg": "netlist",
    ".lef": "lef", ".def": "def",
    ".gds": "gds", ".gds2": "gds", ".oas": "gds",
}


def kind_of(path):
    suffixes = [s for s in path.suffixes if s != ".gz"]
    return KINDS.get(suffixes[-1].lower()) if suffixes else None


def text_lines(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as stream:
        yield from stream


def text_hits(path):
    # A LEF line that opens a MACRO counts as much as any later reference.
    for number, line in enumerate(text_lines(path), 1):
        if WITHDRAWN.search(line):
            yield f"{path}:{number}: {line.strip()[:120]}"


def gds_hits(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    for cell in layout.each_cell():
        if WITHDRAWN.search(cell.name):
            yield f"{path}: GDS cell {cell.name}"


def main(arguments):
    if not arguments:
        print(USAGE, file=sys.stderr)
        return 2
    files, missing = [], []
    for argument in arguments:
        path = Path(argument)
        if path.is_dir():
            found = [p for p in sorted(path.rglob("*")) if p.is_file() and kind_of(p)]
            if not found:
                missing.append(f"{path}: no netlist, LEF, DEF or GDS inside")
            files += found
        elif path.is_file() and kind_of(path):
            files.append(path)
        else:
            missing.append(f"{path}: not a netlist, LEF, DEF or GDS file")

    hits, counts = [], {}
    for path in files:
        kind = kind_of(path)
        counts[kind] = counts.get(kind, 0) + 1
        try:
            hits += list(gds_hits(path) if kind == "gds" else text_hits(path))
        except Exception as error:  # an unreadable file is a failed check, not a pass
            missing.append(f"{path}: could not be read ({error})")

    for line in missing:
        print(f"ERROR {line}")
    for line in hits:
        print(f"FOUND {line}")
    scanned = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) or "nothing"
    if missing or hits:
        print(f"FAIL: 256x128 check, {len(hits)} references, {len(missing)} inputs unread; scanned {scanned}")
        return 1
    print(f"PASS: no 256x128 reference in {scanned}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
