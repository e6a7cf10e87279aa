#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# age_liberty.py
# Aged copies of the kit's SS standard-cell libraries
# -----------------------------------------------------------------------------
# Only cell_rise, cell_fall, rise_transition and fall_transition values are
# scaled. Constraint, power and index tables stay as the kit has them.

import argparse
import gzip
import re
import sys
from pathlib import Path

SCALED_GROUPS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
GROUP_START = re.compile(r"^\s*(\w+)\s*\(.*\)\s*\{")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def aged_name(path):
    name = path.name.removesuffix(".gz")
    if "_SS_" not in name:
        sys.exit(f"age_liberty: {path} is not an SS library")
    return name.replace("_SS_", "_SS_aged_")


def scale_quoted(line, scale):
    def scale_string(match):
        text = NUMBER.sub(lambda number: f"{float(number.group()) * scale:.6g}", match.group(1))
        return f'"{text}"'
    return re.sub(r'"([^"]*)"', scale_string, line)


def age(source, target, scale):
    opener = gzip.open if source.suffix == ".gz" else open
    counts = dict.fromkeys(SCALED_GROUPS, 0)
    depth = 0
    scaled_depth = None
    in_values = False

    with opener(source, "rt") as lines, open(target, "w") as out:
        for line in lines:
            if scaled_depth is None:
                match = GROUP_START.match(line)
                if match and match.group(1) in SCALED_GROUPS:
                    scaled_depth = depth
                    counts[match.group(1)] += 1
            elif re.match(r"^\s*values\s*\(", line):
                in_values = True

            if line.startswith("library ("):
                line = line.replace("_SS_", "_SS_aged_")
            elif in_values:
                line = scale_quoted(line, scale)
                if ");" in line:
                    in_values = False

            depth += line.count("{") - line.count("}")
            if scaled_depth is not None and depth <= scaled_depth:
                scaled_depth = None
                in_values = False
            out.write(line)

    if depth != 0 or not all(counts.values()):
        target.unlink()
        sys.exit(f"age_liberty: {source} did not parse (depth {depth}, tables {counts})")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("libs", type=Path, nargs="+")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for source in args.libs:
        target = args.out / aged_name(source)
        counts = age(source, target, args.scale)
        tables = " ".join(f"{group} {count}" for group, count in counts.items())
        print(f"{target.name}: {tables}")


if __name__ == "__main__":
    main()
