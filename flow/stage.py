#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stage.py
# Reruns a flow stage only when its inputs change
# -----------------------------------------------------------------------------
# The stamp of a stage holds a hash of the contents of its inputs and of its
# settings, so a checkout laid anew with new file dates reruns nothing.
# Upstream stamps are listed as inputs, which chains the stages.

import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path


def digest(text, inputs):
    root = os.getcwd()
    hasher = hashlib.sha256(text.replace(root, ".").encode())
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        hasher.update(os.path.relpath(name, root).encode())
        hasher.update(path.read_bytes())
    return hasher.hexdigest()


def dry_run():
    flags = os.environ.get("MAKEFLAGS", "").split()
    if any(flag in ("--just-print", "--dry-run", "--recon") for flag in flags):
        return True
    return bool(flags) and not flags[0].startswith("-") and "n" in flags[0]


def main():
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stage: no command after --")
    split = argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--stamps", type=Path, required=True)
    parser.add_argument("--text", default="")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]

    stamp = args.stamps / args.name
    wanted = digest(args.text, args.inputs)
    # make -n still runs a recipe line that calls $(MAKE), so a dry run
    # would run the stage's sub-make as a dry run and stamp it as built.
    # A stage after one that would run is judged by the old stamps here.
    if dry_run():
        state = "up to date" if stamp.is_file() and stamp.read_text().strip() == wanted else "would run"
        print(f"{args.name}: {state}: {' '.join(command)}")
        return 0
    outputs_present = all(Path(name).exists() for name in args.outputs)
    if outputs_present and stamp.is_file() and stamp.read_text().strip() == wanted:
        print(f"{args.name}: up to date")
        return 0

    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"{args.name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [name for name in args.outputs if not Path(name).exists()]
    if missing:
        print(f"{args.name}: missing outputs {' '.join(missing)}", file=sys.stderr)
        return 1
    args.stamps.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
