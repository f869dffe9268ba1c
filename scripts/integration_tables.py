#!/usr/bin/env python3
"""Clock insertion and reference-register tables of the integration notes,
read from hand-off folders (the SDC headers that flow/scripts/handoff_sdc.tcl
writes, and the clock-tree-path arcs of the functional Liberty models at a
20 ps transition at clk). Prints reStructuredText; a value that cannot be read
stops the script.

usage: integration_tables.py --run NAME LABEL=FOLDER [LABEL=FOLDER ...]
"""
import argparse
import re
import sys
from pathlib import Path

CORNERS = (("slow", "SS"), ("fast", "FF"))
TRANSITION = 20.0


def fail(message):
    sys.exit(f"integration_tables: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    return path.read_text()


def sdc_header(path):
    text = read(path)
    pin = re.search(r"^# Every port delay counts from the rising clock at (\S+)/CLK,", text, re.M)
    if not pin:
        fail(f"{path}: no reference register in the header")
    figures = {}
    for corner, _ in CORNERS:
        line = re.search(rf"^#   {corner}: (?:mean arrival ([0-9.]+) ps; )?this pin [0-9.]+ to [0-9.]+ ps,"
                         rf" midpoint ([0-9.]+) ps$", text, re.M)
        if not line:
            fail(f"{path}: no {corner} arrival line in the header")
        mean = float(line.group(1)) if line.group(1) else None
        figures[corner] = (mean, float(line.group(2)))
    return pin.group(1), figures


def tree_arcs(path):
    text = read(path)
    template = re.search(r"lu_table_template \(tree\) \{.*?index_1 \(\"([^\"]+)\"\)", text, re.S)
    if not template:
        fail(f"{path}: no tree table template")
    index = [float(value) for value in template.group(1).split(",")]
    if TRANSITION not in index:
        fail(f"{path}: {TRANSITION} ps is not an index of the tree tables")
    column = index.index(TRANSITION)
    arcs = {}
    for bound in ("min", "max"):
        arc = re.search(rf"timing_type : {bound}_clock_tree_path;\s*cell_rise \(tree\) \{{\s*values \(\"([^\"]+)\"\)",
                        text)
        if not arc:
            fail(f"{path}: no {bound}_clock_tree_path rise arc")
        arcs[bound] = float(arc.group(1).split(",")[column])
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    outlines = []
    for item in args.folders:
        label, _, folder = item.partition("=")
        if not folder:
            fail(f"{item}: give LABEL=FOLDER")
        outlines.append((label, Path(folder)))

    print(f".. list-table:: Clock insertion from the edge at the driver of ``clk`` (ps), run ``{args.run}``")
    print("   :header-rows: 1\n")
    print("   * - Outline\n     - Corner\n     - Mean register arrival\n     - Model, earliest pin\n"
          "     - Model, latest register")
    for label, folder in outlines:
        _, figures = sdc_header(folder / "dpac_func.sdc")
        if any(figures[corner][0] is None for corner, _ in CORNERS):
            fail(f"{folder}/dpac_func.sdc: no mean arrival in the header")
        for corner, name in CORNERS:
            arcs = tree_arcs(folder / f"dpac_func_{corner}_max.lib")
            print(f"   * - {label}\n     - {name}\n     - {figures[corner][0]:.1f}\n"
                  f"     - {arcs['min']:.1f}\n     - {arcs['max']:.1f}")
    print()
    print(f".. list-table:: Reference registers of the hand-off SDCs, arrival midpoints (ps), run ``{args.run}``")
    print("   :header-rows: 1\n")
    print("   * - Outline\n     - Mode\n     - Register\n     - SS\n     - FF")
    for label, folder in outlines:
        for mode in ("func", "shift"):
            pin, figures = sdc_header(folder / f"dpac_{mode}.sdc")
            print(f"   * - {label}\n     - ``{mode}``\n     - ``{pin}``\n"
                  f"     - {figures['slow'][1]:.1f}\n     - {figures['fast'][1]:.1f}")


if __name__ == "__main__":
    main()
