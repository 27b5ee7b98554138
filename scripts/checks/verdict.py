#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Print the figures and verdicts of check logs.")
    parser.add_argument("--figures", default="", help="alternatives that start a figure line, as a regular expression")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()
    shown = re.compile(rf"^(PASS|FAIL|miss:|note:{'|' + arguments.figures if arguments.figures else ''})")

    failed = 0
    for name in arguments.logs:
        path = Path(name)
        if not path.is_file():
            print(f"FAIL {name}: no log, the check did not run")
            failed += 1
            continue
        lines = path.read_text(errors="replace").splitlines()
        verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
        for line in lines:
            if shown.match(line):
                print(line)
        if not verdicts:
            print(f"FAIL {name}: no verdict, the session stopped. Its last lines:")
            for line in lines[-5:]:
                print(f"    {line}")
            failed += 1
        elif any(line.startswith("FAIL") for line in verdicts):
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
