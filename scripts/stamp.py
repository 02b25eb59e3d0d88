#!/usr/bin/env python3
# ============================================================================
# stamp.py : rerun a flow stage only when its inputs change
# ============================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(inputs, values):
    total = hashlib.sha256()
    for name in sorted(set(inputs)):
        path = Path(name)
        total.update(name.encode())
        if path.is_file():
            total.update(hashlib.sha256(path.read_bytes()).digest())
        else:
            total.update(b"missing")
    for value in values:
        total.update(value.encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Run a command unless its stamp matches its inputs.",
                                     usage="stamp.py STAMP [--inputs ..] [--values ..] [--outputs ..] -- COMMAND")
    parser.add_argument("stamp", help="stamp file of the stage")
    parser.add_argument("--inputs", nargs="*", default=[], help="files whose content the stage reads")
    parser.add_argument("--values", nargs="*", default=[], help="settings that the stage reads")
    parser.add_argument("--outputs", nargs="*", default=[], help="files that the stage must leave")
    words = sys.argv[1:]
    if "--" not in words:
        parser.error("give the command after --")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    command = words[split + 1:]
    stamp = Path(args.stamp)
    wanted = digest(args.inputs, args.values)

    missing = [name for name in args.inputs if not Path(name).is_file()]
    if missing:
        print(f"stamp: {stamp.stem}: missing inputs {' '.join(missing)}", file=sys.stderr)
        return 1

    outputs_there = all(Path(name).is_file() for name in args.outputs)
    if stamp.is_file() and stamp.read_text().strip() == wanted and outputs_there:
        print(f"stamp: {stamp.stem} is up to date")
        return 0

    stamp.unlink(missing_ok=True)
    result = subprocess.run(" ".join(command), shell=True)
    if result.returncode != 0:
        return result.returncode
    for name in args.outputs:
        if not Path(name).is_file():
            print(f"stamp: {stamp.stem} did not write {name}", file=sys.stderr)
            return 1
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
