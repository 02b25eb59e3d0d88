#!/usr/bin/env python3
# ============================================================================
# timing_exceptions.py : timing exceptions of the SDC by mode
# ============================================================================

import argparse
import os
import re
import sys

COMMANDS = ("set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
            "set_disable_timing", "set_clock_groups")


def read_exceptions(path, seen):
    """Exception commands of an SDC and the files it sources, with the comment above each."""
    found = []
    if path in seen:
        return found
    seen.add(path)
    # A comment serves every command below it up to the next blank line or
    # comment, and a ruled title is no reason
    comment = []
    after_command = False
    with open(path) as sdc:
        for number, text in enumerate(sdc, 1):
            line = text.strip()
            if line.startswith("#"):
                words = line.lstrip("#").strip()
                if after_command or not words or set(words) <= set("-="):
                    comment = []
                    after_command = False
                if words and not set(words) <= set("-="):
                    comment.append(words)
                continue
            if not line:
                comment = []
                continue
            after_command = True
            source = re.match(r"^source\s+(\S+)$", line)
            if source and os.path.exists(source.group(1)):
                found += read_exceptions(source.group(1), seen)
            elif line.split()[0] in COMMANDS:
                found.append({"file": path, "line": number, "command": line, "reason": " ".join(comment)})
    return found


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="step", required=True)
    listing = commands.add_parser("list", help="write the exceptions of one mode for the layout tool")
    listing.add_argument("sdc")
    listing.add_argument("--out", required=True)
    table = commands.add_parser("table", help="endpoints of every exception, by mode")
    table.add_argument("counts", nargs="+", help="MODE=FILE, the layout tool's counts of each mode")
    args = parser.parse_args()

    if args.step == "list":
        exceptions = read_exceptions(args.sdc, set())
        if not exceptions:
            print(f"timing_exceptions: no exceptions in {args.sdc}", file=sys.stderr)
            return 1
        with open(args.out, "w") as out:
            for exception in exceptions:
                out.write(f"{exception['file']}:{exception['line']}\t{exception['command']}\n")
        return 0

    rows = []
    union = set()
    for item in args.counts:
        mode, path = item.split("=", 1)
        reasons = {}
        expected = {f"{e['file']}:{e['line']}" for e in read_exceptions(f"constraints/{mode}.sdc", set())}
        with open(path) as counts:
            counted = {text.split("\t", 1)[0] for text in counts if text.strip()}
        if counted != expected:
            print(f"timing_exceptions: mode {mode} counts {len(counted)} of {len(expected)} exceptions", file=sys.stderr)
            return 1
        with open(path) as counts:
            for text in counts:
                where, kind, count, *endpoints = text.rstrip("\n").split("\t")
                file, line = where.rsplit(":", 1)
                if file not in reasons:
                    reasons[file] = {e["line"]: e for e in read_exceptions(file, set())}
                exception = reasons[file][int(line)]
                if kind == "none":
                    print(f"timing_exceptions: {where} matches nothing in mode {mode}", file=sys.stderr)
                    return 1
                rows.append((mode, exception, kind, int(count)))
                union |= {(mode, name) for name in endpoints}
    for mode, exception, kind, count in rows:
        where = f"{os.path.basename(exception['file'])}:{exception['line']}"
        shown = count if kind == "endpoints" else f"{count} pins"
        print(f"{mode}\t{where}\t{exception['command']}\t{shown}\t{exception['reason']}")
    covered = sum(count for _, _, kind, count in rows if kind == "endpoints")
    print(f"total\tsum over exceptions and modes\t{covered} endpoints")
    modes = sorted({mode for mode, *_ in rows})
    for mode in modes:
        print(f"total\t{mode}\t{len({name for m, name in union if m == mode})} endpoints")
    print(f"total\tall modes\t{len(union)} endpoints, {len({name for _, name in union})} distinct pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
