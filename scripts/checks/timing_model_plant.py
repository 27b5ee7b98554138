#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path


def shift_values(text, shift):
    def moved(match):
        return f"{float(match.group()) + shift:.2f}"
    return re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", moved, text)


def main():
    parser = argparse.ArgumentParser(description="Copy the top's timing models and shift one arc of one pin.")
    parser.add_argument("--models", required=True, help="folder with fme_top_slow.lib and fme_top_fast.lib")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", default="src_data[27]")
    parser.add_argument("--timing-type", default="setup_rising")
    parser.add_argument("--shift", type=float, default=20.0, help="ps added to every entry of the arc's tables")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for corner in ("slow", "fast"):
        source = Path(arguments.models) / f"fme_top_{corner}.lib"
        text = source.read_text()
        start = text.find(f'pin("{arguments.pin}") {{')
        if start < 0:
            sys.exit(f"{source} has no pin {arguments.pin}")
        end = text.find("\n    pin(", start + 1)
        block = text[start:end]
        arc = re.search(r"timing\(\) \{\s*related_pin : \"\w+\";\s*timing_type : " + arguments.timing_type +
                        r";.*?\n      \}\n", block, re.S)
        if not arc:
            sys.exit(f"{arguments.pin} in {source} has no {arguments.timing_type} arc")
        values = re.compile(r"values\((.*?)\);", re.S)
        shifted = values.sub(lambda match: "values(" + shift_values(match.group(1), arguments.shift) + ");",
                             arc.group())
        block = block[:arc.start()] + shifted + block[arc.end():]
        (out / source.name).write_text(text[:start] + block + text[end:])
        print(f"{out / source.name}: {arguments.timing_type} of {arguments.pin} moved by {arguments.shift:+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
