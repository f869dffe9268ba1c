#!/usr/bin/env python3
"""Copy a folder of hand-off views with two functional models made optimistic.

The copy links every view of SOURCE but two Liberty models, which it rewrites:
in dpac_func_slow_min.lib the hold checks of in_valid are SHIFT ps smaller, and
in dpac_func_fast_min.lib the clock-to-output delays of out_valid are SHIFT ps
larger. Both changes make a top's hold check pass where the block would fail it,
so the comparison with the block timed flat must fail on them. The shift-mode
models stay as they are.

usage: handoff_bad_models.py SOURCE TARGET [--shift PS]
"""

import argparse
import os
import re
import sys

EDITS = {
    # model: (pin, timing types or delay tables to move, sign)
    "dpac_func_slow_min.lib": ("in_valid", ("hold_rising",), -1),
    "dpac_func_fast_min.lib": ("out_valid", ("rising_edge",), +1),
}
TABLES = {"hold_rising": ("rise_constraint", "fall_constraint"), "rising_edge": ("cell_rise", "cell_fall")}


def fail(message):
    sys.exit(f"handoff_bad_models.py: {message}")


def shifted_values(block, shift):
    def move(match):
        numbers = [float(value) for value in match.group(1).split(",")]
        return '"' + ", ".join(f"{value + shift:.3f}" for value in numbers) + '"'
    return re.sub(r'"([-0-9., ]+)"', move, block)


def edit_model(text, pin, timing_types, shift):
    start = text.find(f'pin ("{pin}") {{')
    if start < 0:
        fail(f"no pin {pin}")
    end = text.find("\n      pin (", start + 1)
    end = len(text) if end < 0 else end
    body = text[start:end]
    edited = 0
    out = []
    # Each timing group of the pin, changed only where its type is one of ours
    pieces = re.split(r"(?=\n {8}timing \(\) \{)", body)
    for piece in pieces:
        kind = re.search(r"timing_type : (\w+);", piece)
        if kind and kind.group(1) in timing_types:
            for table in TABLES[kind.group(1)]:
                pattern = re.compile(rf"({table} \([^)]*\) \{{\s*values \()(.*?)(\);)", re.S)
                piece, count = pattern.subn(lambda m: m.group(1) + shifted_values(m.group(2), shift) + m.group(3),
                                            piece)
                edited += count
        out.append(piece)
    if edited == 0:
        fail(f"no {'/'.join(timing_types)} table found on pin {pin}")
    return text[:start] + "".join(out) + text[end:], edited


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--shift", type=float, default=5.0)
    arguments = parser.parse_args()
    os.makedirs(arguments.target, exist_ok=True)
    for name in sorted(os.listdir(arguments.source)):
        if name == "compare.txt":
            continue
        target = os.path.join(arguments.target, name)
        if os.path.lexists(target):
            os.remove(target)
        source = os.path.abspath(os.path.join(arguments.source, name))
        if name not in EDITS:
            os.symlink(source, target)
            continue
        pin, timing_types, sign = EDITS[name]
        with open(source) as handle:
            text = handle.read()
        text, edited = edit_model(text, pin, timing_types, sign * arguments.shift)
        with open(target, "w") as handle:
            handle.write(text)
        print(f"{name}: {edited} tables of {pin} moved by {sign * arguments.shift:+.1f} ps")
    for name in EDITS:
        if not os.path.isfile(os.path.join(arguments.target, name)):
            fail(f"{arguments.source} has no {name}")


if __name__ == "__main__":
    main()
