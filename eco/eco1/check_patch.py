#!/usr/bin/env python3
# Check of the ECO 1 patch: frozen netlist with the patch applied against the new netlist

import argparse
import json
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_patch as patching  # noqa: E402

MUTATIONS = ("drop-move", "swap-select", "wrong-clock", "drop-cell", "keep-swept", "swap-pins")


class PatchError(Exception):
    pass


# Deliberately broken patches, to see the check fail

def mutate(patch, kind):
    if kind == "drop-move":
        patch["moves"][0]["pins"].pop()
    elif kind == "swap-select":
        targets = [move["to"] for move in patch["moves"] if "new" in move["to"]]
        first = targets[0]["new"]
        other = next(target["new"] for target in targets if target["new"] != first)
        for move in patch["moves"]:
            if move["to"].get("new") == first:
                move["to"] = {"new": other}
            elif move["to"].get("new") == other:
                move["to"] = {"new": first}
    elif kind == "wrong-clock":
        register = next(r for r in patch["registers"] if r["unit"] == "u_ingress")
        register["clock"] = {"kind": "gate", "source": "u_fft_row_fwd/u_clock_gate/u_cell",
                             "net": "u_fft_row_fwd/gated_clk"}
    elif kind == "drop-cell":
        patch["cells"].pop(0)
    elif kind == "keep-swept":
        patch["swept"].pop()
    elif kind == "swap-pins":
        cell = next(c for c in patch["cells"] if c["cell"].startswith("OA21"))
        cell["pins"]["A1"], cell["pins"]["B"] = cell["pins"]["B"], cell["pins"]["A1"]
    return patch


# Patch applied to the old netlist

def apply_patch(old, patch):
    known_nets = set(old.driver) | set(old.loads)
    new_nets = set()
    baseline = dead_cells(old)

    def resolve(reference, where):
        if "old" in reference:
            if reference["old"] not in known_nets:
                raise PatchError("%s: old net %s is not in the old netlist" % (where, reference["old"]))
            return reference["old"]
        name = reference["new"]
        if name in known_nets:
            raise PatchError("%s: new net %s already exists" % (where, name))
        new_nets.add(name)
        return name

    added = []
    for register in patch["registers"]:
        clock = register["clock"]
        if clock["kind"] == "gate":
            gate = old.cells.get(clock["source"])
            if gate is None or gate.model.kind != "gate":
                raise PatchError("%s: no clock gate %s" % (register["name"], clock["source"]))
            clock_net = gate.pins["GCLK"]
        else:
            clock_net = clock["source"]
        if clock_net != clock.get("net"):
            raise PatchError("%s: clock net %s is not the output %s of %s"
                             % (register["name"], clock.get("net"), clock_net, clock["source"]))
        cell = patching.Cell(register["name"], register["cell"], old.model(register["cell"]))
        cell.pins = {pin: resolve(ref, register["name"]) for pin, ref in register["pins"].items()}
        cell.pins["CLK"] = clock_net
        added.append(cell)
    for entry in patch["cells"]:
        cell = patching.Cell(entry["name"], entry["cell"], old.model(entry["cell"]))
        cell.pins = {pin: resolve(ref, entry["name"]) for pin, ref in entry["pins"].items()}
        added.append(cell)
    for cell in added:
        if cell.name in old.cells:
            raise PatchError("cell %s already exists" % cell.name)
        missing = [pin for pin in cell.model.inputs if pin not in cell.pins]
        if missing and cell.model.kind == "logic":
            raise PatchError("%s: unconnected inputs %s" % (cell.name, missing))
        old.cells[cell.name] = cell

    for move in patch["moves"]:
        source = resolve({"old": move["from"]}, "move")
        target = resolve(move["to"], "move from %s" % source)
        for text in move["pins"]:
            name, pin = text.rsplit("/", 1)
            cell = old.cells.get(name)
            if cell is None or cell.pins.get(pin) != source:
                raise PatchError("move: %s is not on %s" % (text, source))
            cell.pins[pin] = target

    # Swept cells must be dead, and no other cell may be left without a load
    old.index()
    before = dead_cells(old)
    swept = {entry["name"] for entry in patch["swept"]}
    for name in sorted(swept):
        if name not in old.cells:
            raise PatchError("swept cell %s does not exist" % name)
        if name not in before:
            raise PatchError("swept cell %s still drives a load" % name)
        del old.cells[name]
    old.index()
    left = dead_cells(old) - baseline
    if left:
        raise PatchError("cells without a load after the patch, not swept: %s"
                         % " ".join(sorted(left)[:10]))
    undriven = sorted(net for net in new_nets if net not in old.driver)
    if undriven:
        raise PatchError("new nets without a driver: %s" % " ".join(undriven[:10]))
    if hasattr(old, "_order"):
        del old._order
    old.order()
    return old


def dead_cells(netlist):
    # Logic cells whose outputs reach nothing, directly or through other dead cells
    outputs = set(netlist.outputs)
    dead = set()
    changed = True
    while changed:
        changed = False
        for cell in netlist.cells.values():
            if cell.name in dead or cell.model.kind not in ("logic", "tie"):
                continue
            nets = [cell.pins[pin] for pin in cell.model.functions if pin in cell.pins]
            if any(net in outputs or any(user not in dead for user, _ in netlist.loads.get(net, ()))
                   for net in nets):
                continue
            dead.add(cell.name)
            changed = True
    return dead


# Comparison with the new netlist

def compare(patched, new, seed, log):
    failures = []
    leaf_values = patching.LeafValues(seed)
    patcher = patching.Patcher(patched, new, leaf_values, log)
    changed, added, removed, same = patcher.compare_sinks()
    log("inputs compared by random simulation: %d equal, %d differ, %d only in the new netlist, "
        "%d only in the patched one" % (same, len(changed), len(added), len(removed)))
    for label, keys in (("differs", changed), ("only in the new netlist", added),
                        ("only in the patched netlist", removed)):
        for key in keys[:20]:
            failures.append("%s/%s %s" % (key[0], key[1], label))

    clocks = 0
    for name in new.registers + sorted(n for n, c in new.cells.items() if c.model.kind == "gate"):
        counterpart = patcher.register_map.get(name, name)
        cell = patched.cells.get(counterpart)
        if cell is None:
            continue
        ours = patched.clock_source(cell.pins["CLK"])
        theirs = new.clock_source(new.cells[name].pins["CLK"])
        clocks += 1
        if ours != theirs:
            failures.append("%s/CLK clocked by %s, %s in the new netlist" % (counterpart, ours[1], theirs[1]))
    log("clock pins compared: %d" % clocks)
    for name in new.registers:
        counterpart = patcher.register_map.get(name, name)
        if counterpart in patched.cells and patched.cells[counterpart].type != new.cells[name].type:
            failures.append("%s is a %s, %s in the new netlist" % (counterpart, patched.cells[counterpart].type,
                                                                    new.cells[name].type))

    structural = sum(1 for key, net in patcher.new_sinks.items() if patcher.old_key(key) is not None
                     and patched.structural_of(patcher.old_hashes, patcher.old_sinks[patcher.old_key(key)])
                     == new.structural_of(patcher.new_hashes, net))
    log("inputs with the same structure: %d of %d" % (structural, len(patcher.new_sinks)))
    return patcher, failures


def touched_keys(patcher, patch):
    # Inputs whose patched cone holds a new cell or a moved pin
    marks = {cell["name"] for cell in patch["cells"]} | {r["name"] for r in patch["registers"]}
    for move in patch["moves"]:
        marks.update(pin.rsplit("/", 1)[0] for pin in move["pins"])
    keys = []
    for key, net in patcher.new_sinks.items():
        old_key = patcher.old_key(key)
        if old_key is None:
            continue
        if old_key[0] in marks:
            keys.append(key)
            continue
        cells = patching.cone(patcher.old, [patcher.old_sinks[old_key]])
        if cells & marks:
            keys.append(key)
    return sorted(keys)


# Proof with ABC: both netlists as combinational AIGs cut at the registers

class Aig:
    def __init__(self, inputs):
        self.inputs = inputs
        self.literal = {key: 2 * (i + 1) for i, key in enumerate(inputs)}
        self.ands = []
        self.cache = {}

    def conjunction(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0:
            return 0
        if a == 1:
            return b
        if a == b:
            return a
        if a ^ 1 == b:
            return 0
        key = (a, b)
        if key not in self.cache:
            self.ands.append((b, a))
            self.cache[key] = 2 * (len(self.inputs) + len(self.ands))
        return self.cache[key]

    def build(self, tree, values):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.build(tree[1], values) ^ 1
        left, right = self.build(tree[1], values), self.build(tree[2], values)
        if kind == "and":
            return self.conjunction(left, right)
        if kind == "or":
            return self.conjunction(left ^ 1, right ^ 1) ^ 1
        return self.conjunction(self.conjunction(left, right ^ 1) ^ 1,
                                self.conjunction(left ^ 1, right) ^ 1) ^ 1

    def write(self, path, outputs):
        count = len(self.inputs) + len(self.ands)
        with open(path, "wb") as handle:
            handle.write(("aig %d %d 0 %d %d\n" % (count, len(self.inputs), len(outputs), len(self.ands))).encode())
            for literal in outputs:
                handle.write(("%d\n" % literal).encode())
            for index, (left, right) in enumerate(self.ands):
                lhs = 2 * (len(self.inputs) + index + 1)
                for delta in (lhs - left, left - right):
                    while delta >= 0x80:
                        handle.write(bytes([(delta & 0x7F) | 0x80]))
                        delta >>= 7
                    handle.write(bytes([delta]))


def netlist_aig(netlist, nets, inputs, leaf_name):
    aig = Aig(inputs)
    literal = {}
    for net in nets:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in literal:
                stack.pop()
                continue
            key = netlist.leaf_key(current) if current is not None else ("const", 0)
            if key is not None:
                if key[0] == "const":
                    literal[current] = key[1]
                else:
                    literal[current] = aig.literal[leaf_name(key)]
                stack.pop()
                continue
            cell = netlist.cells[netlist.driver[current][0]]
            pending = [cell.pins.get(pin) for pin in cell.model.inputs if cell.pins.get(pin) not in literal]
            if pending:
                stack.extend(pending)
                continue
            values = {pin: literal[cell.pins.get(pin)] for pin in cell.model.inputs}
            for pin, tree in cell.model.trees.items():
                if pin in cell.pins:
                    literal[cell.pins[pin]] = aig.build(tree, values)
            stack.pop()
    return aig, [literal[net] for net in nets]


def prove(patcher, keys, folder, log):
    old_nets = [patcher.old_sinks[patcher.old_key(key)] for key in keys]
    new_nets = [patcher.new_sinks[key] for key in keys]
    aliases = patcher.leaf_values.aliases

    def leaf_name(key):
        return aliases.get(key, key)

    leaves = set()
    for netlist, nets in ((patcher.old, old_nets), (patcher.new, new_nets)):
        cells = patching.cone(netlist, nets)
        leaves.update(leaf_name(key) for key in patching.cone_leaves(netlist, cells, nets) if key[0] != "const")
    inputs = sorted(leaves, key=repr)
    files = []
    for name, netlist, nets in (("patched", patcher.old, old_nets), ("new", patcher.new, new_nets)):
        aig, outputs = netlist_aig(netlist, nets, inputs, leaf_name)
        path = os.path.join(folder, "%s.aig" % name)
        aig.write(path, outputs)
        files.append(path)
        log("%s: %d inputs, %d outputs, %d AND nodes" % (path, len(inputs), len(outputs), len(aig.ands)))
    result = subprocess.run(["yosys-abc", "-c", "cec %s %s" % tuple(files)], capture_output=True, text=True)
    text = result.stdout + result.stderr
    lines = [line for line in text.splitlines() if "equivalent" in line.lower() or "cec" in line.lower()]
    for line in lines[-3:]:
        log("abc: " + line.strip())
    return "Networks are equivalent" in text and "NOT EQUIVALENT" not in text.upper()


# Names in a placed or routed database

DUMP = r'''
import sys
from openroad import Tech, Design
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
with open(sys.argv[2], "w") as out:
    for inst in block.getInsts():
        pins = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                pins.append("%s=%s" % (iterm.getMTerm().getName(), net.getName()))
        out.write("I %s %s %s\n" % (inst.getName(), inst.getMaster().getName(), " ".join(pins)))
    for net in block.getNets():
        out.write("N %s\n" % net.getName())
'''


def database_names(odb, folder):
    dump = os.path.join(folder, os.path.basename(odb) + ".names")
    if not os.path.exists(dump) or os.path.getmtime(dump) < os.path.getmtime(odb):
        with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
            script.write(DUMP)
        subprocess.run(["openroad", "-python", "-no_splash", "-exit", script.name, odb, dump], check=True,
                       stdout=subprocess.DEVNULL)
        os.unlink(script.name)
    instances, nets = {}, set()
    with open(dump) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "N":
                nets.add(fields[1])
                continue
            pins = dict(field.split("=", 1) for field in fields[3:])
            instances[fields[1]] = (fields[2], pins)
    return instances, nets


def check_names(patch, old, odb, folder, log):
    instances, nets = database_names(odb, folder)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "L", "H") or pin.startswith(("rd_out", "rdata_out")):
                drivers[net] = (name, master, pins)
    failures, notes = [], []

    def upstream(net):
        # Walk back through buffers the flow added, to the net that synthesis named
        seen = 0
        while net not in old.driver and net in drivers and seen < 32:
            name, master, pins = drivers[net]
            if name in old.cells or not master.startswith("BUF"):
                break
            net = pins.get("A")
            seen += 1
        return net

    referenced = set()
    for entry in patch["registers"] + patch["cells"]:
        referenced.update(ref["old"] for ref in entry["pins"].values() if "old" in ref)
        if entry in patch["registers"] and entry["clock"].get("net"):
            referenced.add(entry["clock"]["net"])
    referenced.update(move["from"] for move in patch["moves"])
    referenced.update(move["to"]["old"] for move in patch["moves"] if "old" in move["to"])
    for net in sorted(referenced):
        if net not in nets:
            failures.append("net %s is not in the database" % net)
    for entry in patch["registers"] + patch["cells"] + [{"pins": {"to": m["to"]}} for m in patch["moves"]]:
        for ref in entry["pins"].values():
            if "old" not in ref or not ref.get("driver") or ref["driver"].startswith("port "):
                continue
            name, pin = ref["driver"].rsplit("/", 1)
            if name not in instances:
                failures.append("driver %s of %s is not in the database" % (ref["driver"], ref["old"]))
            elif instances[name][1].get(pin) != ref["old"]:
                failures.append("driver %s is on %s in the database, not %s"
                                % (ref["driver"], instances[name][1].get(pin), ref["old"]))
    for entry in patch["registers"]:
        clock = entry["clock"]
        if clock["kind"] != "gate":
            continue
        gate = instances.get(clock["source"])
        if gate is None or gate[1].get("GCLK") != clock["net"]:
            failures.append("%s: clock gate %s does not drive %s in the database"
                            % (entry["name"], clock["source"], clock["net"]))
    for move in patch["moves"]:
        for text in move["pins"]:
            name, pin = text.rsplit("/", 1)
            if name not in instances:
                failures.append("moved pin %s: no such instance" % text)
                continue
            net = instances[name][1].get(pin)
            if net != move["from"]:
                if upstream(net) == move["from"]:
                    notes.append("moved pin %s is on %s, behind buffers on %s" % (text, net, move["from"]))
                else:
                    failures.append("moved pin %s is on %s, not %s" % (text, net, move["from"]))
    for entry in patch["swept"]:
        if entry["name"] not in instances:
            failures.append("swept cell %s: no such instance" % entry["name"])
        elif instances[entry["name"]][0] != entry["cell"]:
            notes.append("swept cell %s is a %s in the database" % (entry["name"], instances[entry["name"]][0]))
    for entry in patch["registers"] + patch["cells"]:
        if entry["name"] in instances:
            failures.append("new instance %s already exists" % entry["name"])
        for ref in entry["pins"].values():
            if "new" in ref and ref["new"] in nets:
                failures.append("new net %s already exists" % ref["new"])
    log("database %s: %d instances, %d nets; %d names referenced, %d notes"
        % (odb, len(instances), len(nets), len(referenced), len(notes)))
    for note in notes[:20]:
        log("  note: " + note)
    return failures


def main():
    parser = argparse.ArgumentParser(description="check of the ECO 1 patch")
    parser.add_argument("--patch", default="build/eco1-patch/patch.json")
    parser.add_argument("--old", default=patching.OLD_NETLIST)
    parser.add_argument("--new", default=patching.NEW_NETLIST)
    parser.add_argument("--lib-dir", default=patching.LIB_DIR)
    parser.add_argument("--seed", default="check")
    parser.add_argument("--prove", choices=("none", "touched", "all"), default="touched")
    parser.add_argument("--odb", action="append", default=[])
    parser.add_argument("--mutate", choices=MUTATIONS)
    parser.add_argument("--work", default="build/eco1-patch/check")
    args = parser.parse_args()

    def log(text):
        print(text, flush=True)

    with open(args.patch) as handle:
        patch = json.load(handle)
    if args.mutate:
        patch = mutate(patch, args.mutate)
        log("patch broken on purpose: %s" % args.mutate)
    os.makedirs(args.work, exist_ok=True)

    old, new = patching.load_netlists(args.old, args.new, args.lib_dir, log)
    reference = {name: cell.type for name, cell in old.cells.items()}
    failures = []
    for odb in args.odb:
        failures += check_names(patch, old, odb, args.work, log)
    try:
        patched = apply_patch(old, patch)
    except PatchError as error:
        failures.append("patch does not apply: %s" % error)
        patched = None
    if patched is not None:
        added = sorted(set(patched.cells) - set(reference))
        removed = sorted(set(reference) - set(patched.cells))
        log("patched netlist: %d cells, %d added, %d removed" % (len(patched.cells), len(added), len(removed)))
        patcher, found = compare(patched, new, args.seed, log)
        failures += found
        if args.prove != "none" and not found:
            keys = touched_keys(patcher, patch) if args.prove == "touched" else \
                sorted(key for key in patcher.new_sinks if patcher.old_key(key) is not None)
            log("proving %d inputs (%s)" % (len(keys), args.prove))
            if not prove(patcher, keys, args.work, log):
                failures.append("ABC does not prove the %s inputs equivalent" % args.prove)
    if failures:
        for failure in failures:
            log("FAIL " + failure)
        log("patch check FAILED (%d)" % len(failures))
        sys.exit(1)
    log("patch check PASSED")


if __name__ == "__main__":
    main()
