#!/usr/bin/env python3
# ============================================================================
# make_inputs.py : hand-off views with one fault each
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def pin_block(text, name):
    pattern = rf"^(\s*PIN {re.escape(name)}\s*$)(.*?)(^\s*END {re.escape(name)}\s*$)"
    return re.search(pattern, text, re.M | re.S)


def rects(block):
    return [[float(value) for value in match.groups()]
            for match in re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", block)]


def set_rects(text, name, shapes):
    match = pin_block(text, name)
    body = iter(shapes)
    new_body = re.sub(r"RECT\s+\S+\s+\S+\s+\S+\s+\S+",
                      lambda _: "RECT  {:g} {:g} {:g} {:g}".format(*next(body)), match.group(2))
    return text[:match.start(2)] + new_body + text[match.end(2):]


def swap_pins(text, first, second):
    first_shapes = rects(pin_block(text, first).group(2))
    second_shapes = rects(pin_block(text, second).group(2))
    first_x = first_shapes[0][0]
    second_x = second_shapes[0][0]
    moved_first = [[x0 - first_x + second_x, y0, x1 - first_x + second_x, y1] for x0, y0, x1, y1 in first_shapes]
    moved_second = [[x0 - second_x + first_x, y0, x1 - second_x + first_x, y1] for x0, y0, x1, y1 in second_shapes]
    text = set_rects(text, first, moved_first)
    return set_rects(text, second, moved_second)


def to_north(text, name):
    height = float(re.search(r"^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;", text, re.M).group(1))
    shapes = rects(pin_block(text, name).group(2))
    moved = [[x0, height - (y1 - y0), x1, height] for x0, y0, x1, y1 in shapes]
    return set_rects(text, name, moved)


def main():
    parser = argparse.ArgumentParser(description="Write copies of the views, each with one fault.")
    parser.add_argument("views", type=Path, help="folder of the good views")
    parser.add_argument("out", type=Path, help="folder of the cases")
    parser.add_argument("--top", default="plcrx_lane")
    args = parser.parse_args()
    top = args.top
    good = sorted(path for path in args.views.iterdir() if path.is_file() and path.name.startswith(top))
    lef = (args.views / f"{top}.lef").read_text()

    # Each case: the file that it changes, its new content (None leaves it
    # out) and the failure that the check must report
    cases = {
        "bit_order": (f"{top}.lef", swap_pins(lef, "fe_i[0]", "fe_i[1]"), "bit 1 of fe_i lies west of bit 0"),
        "north_pin": (f"{top}.lef", to_north(lef, "dec_valid"), "pin dec_valid does not touch the south edge"),
        "group_order": (f"{top}.lef", swap_pins(lef, "clk", "hclk"), "does not lie east of group"),
        "empty_view": (f"{top}_ff_n40C_1v95.spef", "", "is empty"),
        "missing_view": (f"{top}_shift_ss_100C_1v60.lib", None, "is missing"),
    }
    for case, (changed, content, expected) in cases.items():
        folder = args.out / case
        folder.mkdir(parents=True, exist_ok=True)
        for path in folder.iterdir():
            path.unlink()
        for path in good:
            if path.name != changed:
                (folder / path.name).symlink_to(path.resolve())
        if content is not None:
            (folder / changed).write_text(content)
        (args.out / f"{case}.expected").write_text(expected + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
