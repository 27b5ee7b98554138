#!/usr/bin/env python3
import argparse
import json
import pathlib
import subprocess
import sys
import time


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def main():
    parser = argparse.ArgumentParser(description="Runs every entry of a bench and judges each by its verdict line.")
    parser.add_argument("--design", help="design description whose bench runs are taken")
    parser.add_argument("--plusargs", action="append", default=[], help="a run, when no design is given")
    parser.add_argument("--period", type=float, help="core clock period in ns, default from the design")
    parser.add_argument("--logs", required=True, help="folder for one log a run")
    parser.add_argument("--timeout", type=float, default=600.0)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command, after --")
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulator command given")

    runs = list(args.plusargs)
    period = args.period
    if args.design:
        design = json.loads(pathlib.Path(args.design).read_text())
        runs = runs or design["bench"]["plusargs"]
        period = period or design["clocks"][0]["period_ns"]
    if not runs or period is None:
        parser.error("no runs or no clock period")

    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    total_seconds = 0.0

    for plusargs in runs:
        name = run_name(plusargs)
        argv = command + plusargs.split() + [f"+period_ns={period}"]
        start = time.monotonic()
        try:
            result = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=args.timeout)
            output = result.stdout
            code = result.returncode
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            output += f"\ntimed out after {args.timeout:.0f} s\n"
            code = -1
        seconds = time.monotonic() - start
        total_seconds += seconds
        (logs / f"{name}.log").write_text(" ".join(argv) + "\n" + output)

        lines = [line for line in output.splitlines() if line.strip()]
        last = lines[-1].strip() if lines else "(no output)"
        # the simulators append their own summary after $finish
        bench_lines = [line.strip() for line in lines if line.startswith("BENCH ")]
        verdict = bench_lines[-1] if bench_lines else last
        good = code == 0 and verdict == "BENCH PASS" and "BENCH FAIL" not in output
        if good:
            passed += 1
            print(f"PASS {name} ({seconds:.1f} s)")
        else:
            failed += 1
            print(f"FAIL {name} ({seconds:.1f} s, exit {code}): {verdict}")
        for line in lines:
            if line.startswith("FIGURE "):
                print(f"     {line.strip()}")

    print(f"all runs together took {total_seconds:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
