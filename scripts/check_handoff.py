#!/usr/bin/env python3
"""Hand-off views of both outlines, read back in the tools that use them."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tempfile

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
BOUNDS = ["max", "min"]
MODELS = [f"dpac_{mode}_{corner}_{bound}" for mode in MODES for corner in CORNERS for bound in BOUNDS]
VIEWS = [
    "dpac.gds", "dpac.lef", "dpac.v", "dpac.spef", "dpac_func.sdc", "dpac_shift.sdc",
    *[f"{model}.lib" for model in MODELS], "dpac_scan_chains.json",
    "libraries_slow.txt", "libraries_fast.txt",
]
# Ports that each mode's models time: setup and hold on the inputs, clock to
# output on the outputs
TIMED_PORTS = {
    "func": (r"in_|rst_n$|scan_in", r"out_"),
    "shift": (r"scan_in|scan_en$", r"scan_out"),
}
POWER_PINS = {"VDD", "VSS"}
MEMORY_CELLS = {"fakeram7_128x64", "fakeregfile_128x64"}
STA_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sta.tcl")

# Four OpenSTA sessions at a time
SESSIONS = 4
# A model arc may be optimistic against the flat block by at most this much
OPTIMISM_LIMIT_PS = 0.5
# Worst slack read with the hand-off SDC against that which its writer read
# with the repository's constraints
SLACK_TOLERANCE_PS = 0.5
# A pin position, in um
GRID_UM = 0.0005


class Report:
    def __init__(self):
        self.failures = 0

    def passed(self, rule, message):
        print(f"PASS {rule}: {message}", flush=True)

    def failed(self, rule, message):
        print(f"FAIL {rule}: {message}", flush=True)
        self.failures += 1


def run_sta(kind, label, folder, scratch, **settings):
    """One OpenSTA session; returns its phases, each a list of lines."""
    name = "_".join([kind, label] + [value for value in settings.values() if "/" not in value and " " not in value])
    work = os.path.join(scratch, name)
    os.makedirs(work, exist_ok=True)
    env = dict(os.environ, HANDOFF_KIND=kind, HANDOFF_DIR=folder, HANDOFF_SCRATCH=work)
    env.update({f"HANDOFF_{key.upper()}": value for key, value in settings.items()})
    log = os.path.join(scratch, f"sta_{name}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_splash", "-exit", STA_SCRIPT], env=env,
                                stdout=handle, stderr=subprocess.STDOUT, text=True)
    phases = {"kit": []}
    current = "kit"
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("PHASE "):
                current = line.split()[1]
                phases[current] = []
            else:
                phases[current].append(line)
    return {"name": name, "log": log, "status": result.returncode, "phases": phases}


def warnings(session, skip=("kit",)):
    """Warnings and errors after the kit's libraries are read."""
    found = []
    for phase, lines in session["phases"].items():
        if phase in skip:
            continue
        found += [f"{phase}: {line}" for line in lines if re.match(r"\s*(Warning|Error)", line)]
    return found


def session_complete(report, session):
    if session["status"] != 0 or "end" not in session["phases"]:
        tail = [line for lines in session["phases"].values() for line in lines][-3:]
        report.failed("sta", f"{session['name']} ended early (status {session['status']}, "
                      f"see {session['log']}): {' | '.join(tail)}")
        return False
    return True


def read_lef(path):
    """Outline and pins of the LEF macro: {name: (use, [(layer, rect)])}."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for raw in handle:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                pins[pin] = ["", []]
            elif key == "OBS":
                in_obs = True
            elif key == "USE" and pin:
                pins[pin][0] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and pin and not in_obs:
                pins[pin][1].append((layer, tuple(float(value) for value in words[1:5])))
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
    return size, pins


def pin_edges(rects, size):
    width, height = size
    edges = set()
    for _, (left, bottom, right, top) in rects:
        if abs(left) < GRID_UM:
            edges.add("west")
        if abs(right - width) < GRID_UM:
            edges.add("east")
        if abs(bottom) < GRID_UM:
            edges.add("south")
        if abs(top - height) < GRID_UM:
            edges.add("north")
    return edges


def check_views(report, label, folder):
    missing = [view for view in VIEWS if not os.path.isfile(os.path.join(folder, view))
               or os.path.getsize(os.path.join(folder, view)) == 0]
    if missing:
        report.failed("views", f"{label}: missing or empty: {', '.join(missing)}")
        return False
    report.passed("views", f"{label}: {len(VIEWS)} files in {folder}")
    for corner in CORNERS:
        with open(os.path.join(folder, f"libraries_{corner}.txt")) as handle:
            absent = [path for path in handle.read().split() if not os.path.isfile(path)]
        if absent:
            report.failed("views", f"{label}: kit libraries not found: {', '.join(absent)}")
            return False
    return True


def check_sdc_text(report, label, folder):
    """Each mode's SDC stands alone: plain numbers and one reference pin."""
    for mode in MODES:
        path = os.path.join(folder, f"dpac_{mode}.sdc")
        with open(path) as handle:
            text = handle.read()
        helpers = re.findall(r"^\s*source\s.*$|at_mean_arrival|mean_clock_arrival|/opt/signoff", text,
                             re.MULTILINE)
        references = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text))
        delays = len(re.findall(r"^set_(?:input|output)_delay ", text, re.MULTILINE))
        if helpers:
            report.failed("sdc", f"{label} {mode}: needs the sign-off helper ({helpers[0].strip()})")
        elif len(references) != 1 or delays == 0:
            report.failed("sdc", f"{label} {mode}: {delays} port delays with "
                          f"{len(references)} reference pins, expected one")
        else:
            report.passed("sdc", f"{label} {mode}: {delays} port delays as numbers from "
                          f"{references.pop()}")


def header_slack(folder, mode, corner):
    """Worst slack that the SDC's writer read on the routed database."""
    with open(os.path.join(folder, f"dpac_{mode}.sdc")) as handle:
        for line in handle:
            match = re.match(rf"#\s+{corner}: .*setup WNS (-?[\d.]+) ps, hold WNS (-?[\d.]+) ps", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    return None


def check_liberty(report, label, sessions):
    if not all(session_complete(report, session) for session in sessions):
        return {}
    problems = [problem for session in sessions for problem in warnings(session)]
    ports = {}
    for session in sessions:
        for lines in session["phases"].values():
            for line in lines:
                words = line.split()
                if len(words) == 4 and words[0] == "PORT":
                    ports.setdefault(words[1], {})[words[2]] = words[3]
    for model in MODELS:
        if not ports.get(model):
            problems.append(f"{model}.lib: no cell dpac with pins")
    if problems:
        report.failed("liberty", f"{label}: {'; '.join(problems[:5])}")
    else:
        report.passed("liberty", f"{label}: OpenSTA read {len(MODELS)} models without a warning")
    return ports


def liberty_pin_arcs(text):
    """Timing types of each pin group of a Liberty file."""
    arcs = {}
    for match in re.finditer(r'pin\s*\("([^"]+)"\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        arcs[match.group(1)] = set(re.findall(r"timing_type : (\w+);", text[match.end():position]))
    return arcs


def check_arcs(report, label, folder):
    """Checks on the inputs, clock to output on the outputs, insertion on the clock."""
    for model in MODELS:
        with open(os.path.join(folder, f"{model}.lib")) as handle:
            arcs = liberty_pin_arcs(handle.read())
        input_pattern, output_pattern = TIMED_PORTS[model.split("_")[1]]
        inputs = [pin for pin in arcs if re.match(input_pattern, pin)]
        outputs = [pin for pin in arcs if re.match(output_pattern, pin)]
        needs = {"clk": {"min_clock_tree_path", "max_clock_tree_path"}}
        needs.update({pin: {"setup_rising", "hold_rising"} for pin in inputs})
        needs.update({pin: {"rising_edge"} for pin in outputs})
        short = sorted(pin for pin, kinds in needs.items() if not kinds <= arcs.get(pin, set()))
        untimed = sorted(pin for pin, kinds in arcs.items() if not kinds)
        if short or not inputs or not outputs:
            report.failed("arcs", f"{label} {model}.lib: pins without their arcs: {short[:5]}")
        else:
            report.passed("arcs", f"{label} {model}.lib: setup and hold on {len(inputs)} "
                          f"inputs, clock to output on {len(outputs)} outputs, insertion on clk; "
                          f"no arcs on {len(untimed)} pins")


def check_constraints(report, label, folder, session, mode, corner):
    if not session_complete(report, session):
        return {}
    problems = warnings(session)
    if problems:
        for problem in problems[:10]:
            report.failed("names", f"{label} {mode} {corner}: {problem}")
        if len(problems) > 10:
            report.failed("names", f"{label} {mode} {corner}: {len(problems) - 10} more warnings")
    else:
        report.passed("names", f"{label} {mode} {corner}: netlist, SPEF and dpac_{mode}.sdc "
                      "read without a warning")

    annotation = [line for line in session["phases"]["parasitics"] if line.startswith("ANNOTATION")]
    summary = annotation[-1] if annotation else ""
    match = re.match(r"ANNOTATION (\d+) unannotated drivers, (\d+) of them with loads", summary)
    if not match:
        report.failed("parasitics", f"{label} {corner}: no annotation report")
    elif int(match.group(2)) > 0:
        report.failed("parasitics", f"{label} {corner}: {match.group(2)} loaded nets without "
                      f"parasitics, first {annotation[0].split()[-1]}")
    elif mode == "func":
        report.passed("parasitics", f"{label} {corner}: every loaded net annotated "
                      f"({match.group(1)} drivers without loads)")

    figures = {}
    for line in session["phases"].get("timing", []):
        words = line.split()
        if len(words) == 5 and words[0] == "FIGURE":
            figures[words[3]] = float(words[4])
    written = header_slack(folder, mode, corner)
    if len(figures) != 2 or written is None:
        report.failed("slack", f"{label} {mode} {corner}: no worst slack read or written")
    else:
        read = (figures["setup_wns"], figures["hold_wns"])
        if max(abs(read[0] - written[0]), abs(read[1] - written[1])) > SLACK_TOLERANCE_PS:
            report.failed("slack", f"{label} {mode} {corner}: setup and hold WNS {read[0]:.2f} and "
                          f"{read[1]:.2f} ps, the writer read {written[0]:.2f} and {written[1]:.2f}")
        else:
            report.passed("slack", f"{label} {mode} {corner}: setup WNS {read[0]:.2f} ps, hold WNS "
                          f"{read[1]:.2f} ps, as the writer read them")

    chains = [line for line in session["phases"].get("chains", []) if line.startswith("CHAIN")]
    if mode == "func" and corner == "slow":
        match = re.match(r"CHAIN (\d+) registers found, (\d+) missing", chains[-1] if chains else "")
        if not match or int(match.group(2)) > 0 or int(match.group(1)) == 0:
            first = chains[0] if chains else "no chain report"
            report.failed("chains", f"{label}: scan registers not in the netlist ({first})")
        else:
            report.passed("chains", f"{label}: all {match.group(1)} registers of the chain list "
                          "are in the netlist")

    ports = {}
    for line in session["phases"].get("ports", []):
        words = line.split()
        if len(words) == 4 and words[0] == "PORT":
            ports[words[2]] = words[3]
    return ports


def chain_registers(folder, scratch, label):
    with open(os.path.join(folder, "dpac_scan_chains.json")) as handle:
        chains = json.load(handle)["chains"]
    path = os.path.join(scratch, f"registers_{label}.txt")
    with open(path, "w") as handle:
        for chain in chains:
            for register in chain["registers"]:
                handle.write(register.replace("\\", "") + "\n")
    return path, chains


def check_ports(report, label, lef_pins, liberty_ports, netlist_ports, chains):
    signal = {name for name, (use, _) in lef_pins.items() if use != "POWER" and use != "GROUND"}
    views = {"LEF": signal, "netlist": set(netlist_ports)}
    for model in MODELS:
        names = set(liberty_ports.get(model, {})) - POWER_PINS
        buses = {name.split("[")[0] for name in names if "[" in name}
        views[f"{model}.lib"] = names - buses
    reference = views["netlist"]
    differences = [f"{view} has {sorted(names ^ reference)[:4]}" for view, names in views.items()
                   if names != reference]
    chain_ports = {chain["scan_in"] for chain in chains} | {chain["scan_out"] for chain in chains}
    if not chain_ports <= reference:
        differences.append(f"chain list names {sorted(chain_ports - reference)[:4]}")
    if differences or not reference:
        report.failed("ports", f"{label}: views disagree with the netlist: {'; '.join(differences)}")
    else:
        report.passed("ports", f"{label}: LEF, Liberty and netlist have the same {len(reference)} "
                      f"signal ports; {len(chains)} scan chains")


def check_gds(report, label, folder, size, lef_pins):
    try:
        import klayout.db as kdb
    except ImportError:
        report.failed("gds", f"{label}: no KLayout module in {sys.executable} (set PYTHON_EXE)")
        return
    layout = kdb.Layout()
    layout.read(os.path.join(folder, "dpac.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["dpac"]:
        report.failed("gds", f"{label}: top cells {tops}, expected dpac alone")
        return
    top = layout.top_cell()
    box = top.dbbox()
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype)
                    for index in layout.layer_indexes() if not top.dbbox_per_layer(index).empty())
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    outline = (box.left, box.bottom, box.right, box.top)
    expected = (0.0, 0.0) + size
    if any(abs(a - b) > GRID_UM for a, b in zip(outline, expected)):
        report.failed("gds", f"{label}: bounding box {outline} um, LEF outline {expected}")
    elif set(empty) - MEMORY_CELLS:
        report.failed("gds", f"{label}: cells without layout: {sorted(set(empty) - MEMORY_CELLS)}")
    else:
        report.passed("gds", f"{label}: top cell dpac, {len(layers)} layers, bounding box "
                      f"{box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um, "
                      f"{layout.cells()} cells, empty: {', '.join(empty) or 'none'}")

    labels = {}
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((text.x * layout.dbu, text.y * layout.dbu))
    unlabelled = []
    for name, (use, rects) in lef_pins.items():
        inside = any(left - GRID_UM <= x <= right + GRID_UM and bottom - GRID_UM <= y <= top + GRID_UM
                     for x, y in labels.get(name, [])
                     for _, (left, bottom, right, top) in rects)
        if not inside:
            unlabelled.append(name)
    if unlabelled:
        report.failed("gds", f"{label}: LEF pins without a GDS label on them: {unlabelled[:5]}")
    else:
        report.passed("gds", f"{label}: every one of {len(lef_pins)} LEF pins has its GDS label")


def check_pins(report, outlines):
    (full_label, full_size, full_pins), (short_label, short_size, short_pins) = outlines
    for label, size, pins in outlines:
        sides = {}
        wrong = []
        for name, (use, rects) in pins.items():
            if use in ("POWER", "GROUND"):
                continue
            edges = pin_edges(rects, size)
            if len(edges) != 1 or edges == {"north"}:
                wrong.append(f"{name} on {sorted(edges) or 'no edge'}")
            for edge in edges:
                sides[edge] = sides.get(edge, 0) + 1
        counts = ", ".join(f"{count} {edge}" for edge, count in sorted(sides.items()))
        if wrong:
            report.failed("pins", f"{label}: pins off the west, east and south edges: {wrong[:5]}")
        else:
            report.passed("pins", f"{label}: {size[0]:g} x {size[1]:g} um, pins {counts}")

    moved = []
    for name, (use, rects) in full_pins.items():
        if use in ("POWER", "GROUND"):
            continue
        other = short_pins.get(name, ("", []))[1]
        if sorted(rects) != sorted(other):
            moved.append(f"{name} {rects[:1]} in {full_label}, {other[:1]} in {short_label}")
    extra = sorted(set(short_pins) - set(full_pins))
    if full_size[0] != short_size[0]:
        report.failed("pins", f"widths differ: {full_size[0]} and {short_size[0]} um")
    if moved or extra:
        report.failed("pins", f"moved or new pins: {(moved + extra)[:5]}")
    else:
        report.passed("pins", f"every signal pin has the same layer and shape in {full_label} and "
                      f"{short_label}")


def check(arguments):
    report = Report()
    first, second = arguments.labels
    if first == second:
        sys.exit("check_handoff.py: the two folders need different labels")
    outlines = {first: arguments.full, second: arguments.short}
    ready = {label: check_views(report, label, folder) for label, folder in outlines.items()}
    if not all(ready.values()):
        return report

    lefs = {}
    for label, folder in outlines.items():
        check_sdc_text(report, label, folder)
        lefs[label] = read_lef(os.path.join(folder, "dpac.lef"))

    scratch = tempfile.mkdtemp(prefix="handoff_check_", dir=arguments.scratch)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(SESSIONS) as pool:
        for label, folder in outlines.items():
            registers, chains = chain_registers(folder, scratch, label)
            # One session a mode: OpenSTA takes cells of one name in several
            # libraries as corners of one cell and warns where their arcs differ
            jobs[(label, "liberty")] = [
                pool.submit(run_sta, "liberty", label, folder, scratch, mode=mode,
                            models=" ".join(model for model in MODELS if f"_{mode}_" in model))
                for mode in MODES]
            for mode in MODES:
                for corner in CORNERS:
                    jobs[(label, mode, corner)] = pool.submit(
                        run_sta, "constraints", label, folder, scratch, corner=corner, mode=mode,
                        registers=registers)
            jobs[(label, "chains")] = chains
        for label, folder in outlines.items():
            liberty_ports = check_liberty(report, label, [job.result() for job in jobs[(label, "liberty")]])
            check_arcs(report, label, folder)
            netlist_ports = {}
            for mode in MODES:
                for corner in CORNERS:
                    ports = check_constraints(report, label, folder, jobs[(label, mode, corner)].result(),
                                              mode, corner)
                    netlist_ports = netlist_ports or ports
            check_ports(report, label, lefs[label][1], liberty_ports, netlist_ports,
                        jobs[(label, "chains")])
            check_gds(report, label, folder, lefs[label][0], lefs[label][1])

    check_pins(report, [(label, *lefs[label]) for label in outlines])
    print(f"Logs of the OpenSTA sessions: {scratch}")
    return report


def wrapper(folder, scratch):
    """A top netlist holding the block as one cell, with the block's ports."""
    declarations = []
    with open(os.path.join(folder, "dpac.v")) as handle:
        started = False
        for line in handle:
            if line.startswith("module dpac"):
                started = True
            elif started and re.match(r"\s*(input|output)\s", line):
                declarations.append(line.strip())
            elif started and declarations:
                break
    names = [declaration.rstrip(";").split()[-1] for declaration in declarations]
    path = os.path.join(scratch, "dpac_top.v")
    with open(path, "w") as handle:
        handle.write(f"module dpac_top ({', '.join(names)});\n")
        handle.writelines(f"  {declaration}\n" for declaration in declarations)
        connections = ", ".join(f".{name}({name})" for name in names)
        handle.write(f"  dpac u_dpac ({connections});\nendmodule\n")
    return path


def compare(arguments):
    """Every arc of the models against the block timed flat, with the same
    drivers, loads and derates, except that the models get derate 1.0"""
    report = Report()
    folder = arguments.folder
    if not check_views(report, "compare", folder):
        return report
    scratch = tempfile.mkdtemp(prefix="handoff_compare_", dir=arguments.scratch)
    top = wrapper(folder, scratch)
    sessions = [(view, mode, corner) for mode in MODES for corner in CORNERS for view in ("flat", "model")]
    with concurrent.futures.ThreadPoolExecutor(SESSIONS) as pool:
        jobs = {key: pool.submit(run_sta, key[0], arguments.label, folder, scratch, mode=key[1],
                                 corner=key[2], **({"wrapper": top} if key[0] == "model" else {}))
                for key in sessions}
    figures = {}
    for (view, mode, corner), job in jobs.items():
        session = job.result()
        if not session_complete(report, session):
            continue
        for problem in warnings(session):
            report.failed("compare", f"{session['name']}: {problem}")
        for line in session["phases"].get("timing", []):
            words = line.split()
            if words[:1] == ["FIGURE"] and len(words) == 5 and words[3] != "missing":
                figures[(view, mode, corner, words[2], words[3])] = float(words[4])
            elif words[:1] == ["FIGURE"]:
                report.failed("compare", f"{session['name']}: {line}")

    # Pessimism is the model's figure minus the flat one, in the direction in
    # which the model is the safer: later data, later setup and hold limits,
    # later latest output and earlier earliest output
    print("Liberty models against the block timed flat, ps from the clock edge at the driver of clk")
    print(f"{'mode':6} {'corner':7} {'port':15} {'figure':26} {'flat':>9} {'model':>9} {'pessimism':>9}")
    rows = sorted({key[1:] for key in figures},
                  key=lambda row: (MODES.index(row[0]), CORNERS.index(row[1]), row[3], row[2]))
    spread = {}
    for mode, corner, port, kind in rows:
        flat = figures.get(("flat", mode, corner, port, kind))
        model = figures.get(("model", mode, corner, port, kind))
        if flat is None or model is None:
            side = "model" if model is None else "flat block"
            report.failed("compare", f"{mode} {corner} {port} {kind}: no figure from the {side}")
            continue
        pessimism = (flat - model) if kind.startswith("clock_to_output_min") else (model - flat)
        print(f"{mode:6} {corner:7} {port:15} {kind:26} {flat:9.1f} {model:9.1f} {pessimism:9.1f}")
        group = (mode, corner, kind.rsplit("_", 1)[0])
        spread.setdefault(group, []).append(pessimism)
        if pessimism < -OPTIMISM_LIMIT_PS:
            report.failed("optimistic", f"{mode} {corner} {port} {kind}: the model is "
                          f"{-pessimism:.1f} ps optimistic (flat {flat:.1f}, model {model:.1f})")
    if not rows:
        report.failed("compare", "no figures")
    print("Pessimism by arc, least and most (ps)")
    for (mode, corner, kind), values in sorted(spread.items(), key=lambda item: (
            MODES.index(item[0][0]), CORNERS.index(item[0][1]), item[0][2])):
        print(f"SUMMARY {mode:6} {corner:7} {kind:22} {min(values):7.1f} {max(values):7.1f} "
              f"({len(values)} arcs)")
    print(f"Logs of the OpenSTA sessions: {scratch}")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--scratch", default=None, help="folder for the session logs")
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="every view present and read back, pins equal "
                                   "in both outlines")
    checking.add_argument("full")
    checking.add_argument("short", help="the second folder: the short outline's views, or a grade's "
                          "in the same outline")
    checking.add_argument("--labels", nargs=2, default=["full", "short"], metavar=("FIRST", "SECOND"),
                          help="names of the two folders in the report (default: full short)")
    comparing = commands.add_parser("compare", help="every Liberty model against the block timed flat")
    comparing.add_argument("folder")
    comparing.add_argument("--label", default="block", help="outline name in the session logs")
    arguments = parser.parse_args()
    if arguments.scratch:
        os.makedirs(arguments.scratch, exist_ok=True)
    report = check(arguments) if arguments.command == "check" else compare(arguments)
    print(f"{'HANDOFF FAIL' if report.failures else 'HANDOFF PASS'}: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
