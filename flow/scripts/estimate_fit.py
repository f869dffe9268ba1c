#!/usr/bin/env python3
"""Fit the layer RC of the tree step's and global route's estimates to the extraction."""

import argparse
import csv
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Nets under this much extracted wire capacitance are mostly pin access
MIN_CAP_FF = 0.5


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"{path}: no nets")
    return rows


def column(rows, name):
    return numpy.array([float(row[name]) for row in rows])


def relative_fit(lengths, target):
    """Least squares on the ratio of estimate to extraction, per-unit values
    kept positive by dropping a layer whose value comes out negative."""
    active = [index for index in range(lengths.shape[1]) if lengths[:, index].sum() > 0]
    while True:
        scaled = lengths[:, active] / target[:, None]
        values, *_ = numpy.linalg.lstsq(scaled, numpy.ones(len(target)), rcond=None)
        if (values > 0).all():
            break
        active.pop(int(numpy.argmin(values)))
    result = numpy.zeros(lengths.shape[1])
    result[active] = values
    return result


def ratio_line(label, estimate, target):
    ratio = estimate / target
    quartiles = numpy.percentile(ratio, [25, 50, 75])
    return (f"{label:34s} {len(ratio):6d}  median {quartiles[1]:5.2f}"
            f"  quartiles {quartiles[0]:5.2f} {quartiles[2]:5.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="CSV of estimate_fit.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = read_table(args.table)
    kind = numpy.array([row["kind"] for row in rows])
    loads = column(rows, "loads")
    extracted = column(rows, "extracted_cap_ff")

    # Global-route length on each layer, from the unit capacitance passes
    route_length = numpy.stack([column(rows, f"route_{layer}_cap_ff") for layer in LAYERS], axis=1)
    routed_length = numpy.stack([column(rows, f"routed_{layer}_um") for layer in LAYERS], axis=1)
    tree_length = column(rows, "tree_unit_cap_ff")

    lines = []
    keep = extracted >= MIN_CAP_FF
    groups = {
        "signal": keep & (kind == "signal") & (loads <= 16),
        "signal, more than 16 loads": keep & (kind == "signal") & (loads > 16),
        "clock": keep & (kind == "clock"),
    }
    lines.append(f"Nets with at least {MIN_CAP_FF} fF of extracted wire capacitance: {keep.sum()} of {len(rows)}")
    lines.append("")

    # Which layers: global-route against routed length by layer
    lines.append("Length by layer, um (global route / routed)")
    for label, mask in groups.items():
        cells = [f"{layer} {route_length[mask, index].sum():8.0f} / {routed_length[mask, index].sum():8.0f}"
                 for index, layer in enumerate(LAYERS)
                 if routed_length[mask, index].sum() + route_length[mask, index].sum() > 0]
        lines.append(f"  {label}: " + ", ".join(cells))
    lines.append("")

    # Global route: one capacitance per layer over every kept net
    cap_per_um = relative_fit(route_length[keep], extracted[keep])
    fitted_route = route_length @ cap_per_um
    lines.append("Global route, wire capacitance over extraction")
    for label, mask in groups.items():
        lines.append(ratio_line(f"  {label}, now", column(rows, "route_cap_ff")[mask], extracted[mask]))
        lines.append(ratio_line(f"  {label}, fitted", fitted_route[mask], extracted[mask]))
    lines.append("")

    # Tree step: one capacitance for signals and one for the clock
    tree = {}
    lines.append("Tree step, wire capacitance over extraction")
    for name in ("signal", "clock"):
        mask = keep & (kind == name) & (tree_length > 0)
        if not mask.any():
            lines.append(f"  {name}: no estimate at the tree step")
            continue
        cap = relative_fit(tree_length[mask, None], extracted[mask])[0]
        tree[name] = cap
        lines.append(ratio_line(f"  {name}, now", column(rows, "tree_cap_ff")[mask], extracted[mask]))
        lines.append(ratio_line(f"  {name}, fitted ({cap:.4f} fF/um)", tree_length[mask] * cap, extracted[mask]))
    lines.append("")

    lines.append("Fitted capacitance, fF/um")
    for index, layer in enumerate(LAYERS):
        if cap_per_um[index] > 0:
            lines.append(f"  layer {layer} {cap_per_um[index]:.5E}")
    for name, cap in tree.items():
        lines.append(f"  tree {name} {cap:.5E}")

    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
