#!/usr/bin/env python3
"""Make the sources of the 1.25 GHz grade (run from the repository root).

The grade's RTL is a copy of its own of ECO 1's patched copy, with the grade's
patches (grade/fast/rtl.patch, when there is one) applied to it, so that ECO 1's
copy and the ECO levels' netlists stay as built. The grade changes no bench,
vector or model: its design.json points the bench and the model at ECO 1's copy,
and only its RTL files and its clock differ.

usage: prepare.py [ECO1_COPY] [GRADE_COPY]
"""

import json
import pathlib
import shutil
import subprocess
import sys

GRADE = pathlib.Path("grade/fast")
PATCHES = ["rtl"]
PERIOD_NS = 0.800
FLOW = {"config": "grade/fast/config.mk", "sdc": ["constraints/fast/dpac_func.sdc"]}


def fail(message):
    sys.exit(f"fast: {message}")


def main():
    eco1 = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/eco1/src")
    copy = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else "build/fast/src")
    for folder in (eco1, copy):
        if folder.is_absolute() or ".." in folder.parts:
            fail(f"{folder} must lie below the repository root")
    for name in ("rtl", "design.json", "flow_design.json"):
        if not (eco1 / name).exists():
            fail(f"ECO 1's copy has no {eco1 / name}: make eco1-copy first")

    # Fresh copy of ECO 1's RTL
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    shutil.copytree(eco1 / "rtl", copy / "rtl")

    # The grade's patches in order, each exactly as written
    for name in PATCHES:
        patch = GRADE / f"{name}.patch"
        if not patch.exists():
            print(f"fast: no {patch}, the RTL is ECO 1's copy as it stands")
            continue
        done = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                               "-d", str(copy), "-i", str(patch.resolve())])
        if done.returncode:
            fail(f"{patch} does not apply")
        rejects = sorted(copy.rglob("*.rej"))
        if rejects:
            fail(f"{patch} left {', '.join(map(str, rejects))}")
        print(f"fast: applied {patch}")

    def with_clock(design):
        clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
        if len(clocks) != 1 or len(design["clocks"]) != 1:
            fail("ECO 1's design.json must have the one clock clk")
        clocks[0]["period_ns"] = PERIOD_NS
        clocks[0]["target_ns"] = PERIOD_NS
        design["flow"] = FLOW
        return design

    # The flow reads its RTL relative to the JSON's folder: ECO 1's flow JSON
    # with the grade's clock
    flow = with_clock(json.loads((eco1 / "flow_design.json").read_text()))
    (copy / "flow_design.json").write_text(json.dumps(flow, indent=2) + "\n")

    # The sign-off command reads every path from the repository root: the RTL
    # from the grade's copy, the bench, vectors and model from ECO 1's
    design = with_clock(json.loads((eco1 / "design.json").read_text()))
    inside_eco1 = f"{eco1.as_posix()}/"
    inside = f"{copy.as_posix()}/"
    files = []
    for name in design["files"]:
        if not name.startswith(inside_eco1 + "rtl/"):
            fail(f"ECO 1's design.json names {name} outside its RTL")
        files.append(inside + name[len(inside_eco1):])
    design["files"] = files
    (copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"fast: {copy} holds {len(files)} RTL files at {PERIOD_NS} ns")


if __name__ == "__main__":
    main()
