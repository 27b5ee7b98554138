#!/usr/bin/env python3
"""Run release 1.3's top bench on faulty copies of its last-word flag.

Each patch in the fault folder is applied to the twice-patched result formatter in
build/metal/src, the twelve runs of the bench target (the 1.06 GHz or the 1.2 GHz grade's
top, both built from that copy) are made against it, and the formatter
is put back. A fault is caught when at least the given number of runs fail;
the table gives each fault's count of failing runs.
"""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

EXPECTED = {"held_zero": 12, "always_set": 12, "cleared_on_error": 7, "reset_to_one": 12}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--faults", default="tests/cases/faults/last_word")
    parser.add_argument("--out", default="build/faults/last_word")
    parser.add_argument("--target", default="sim-top-1060", choices=["sim-top-1060", "sim-top-1200"])
    args = parser.parse_args()

    target = pathlib.Path("build/metal/src/rtl/fme_result_fmt.sv")
    if not target.exists():
        sys.exit(f"last_word_faults: no {target} (make metal-cases)")
    saved = target.read_bytes()
    out = pathlib.Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    missed = 0
    print(f"{'fault':20s} {'failing':>8s} {'needed':>7s}")
    for patch in sorted(pathlib.Path(args.faults).glob("*.patch")):
        name = patch.stem
        if name not in EXPECTED:
            sys.exit(f"last_word_faults: no expected count for {name}")
        try:
            subprocess.run(["patch", "-s", "-p1", "-d", "build/metal/src", "-i", str(patch.resolve())],
                           check=True)
            log = out / f"{name}.log"
            with open(log, "w") as handle:
                subprocess.run(["make", args.target, f"BENCH_DIR={(out / name).resolve()}"],
                               stdout=handle, stderr=subprocess.STDOUT)
        finally:
            target.write_bytes(saved)
        counts = re.findall(r"^(\d+) passed, (\d+) failed$", log.read_text(), re.MULTILINE)
        if len(counts) != 1:
            sys.exit(f"last_word_faults: {log} has no count of runs")
        passed, failed = map(int, counts[0])
        if passed + failed != 12:
            sys.exit(f"last_word_faults: {log} counts {passed + failed} runs, not 12")
        missed += failed < EXPECTED[name]
        print(f"{name:20s} {failed:5d}/12 {EXPECTED[name]:7d}")
    if missed:
        sys.exit(f"last_word_faults: {missed} fault(s) escaped")


if __name__ == "__main__":
    main()
