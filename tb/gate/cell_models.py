#!/usr/bin/env python3
"""Fold the one-operator assigns of Yosys's Liberty models into one expression per output."""
import re
import sys

# Icarus spends most of a scan shift on the internal nets of the cells, so
# every internal wire that only carries an assign is folded into its reader.
NAME = re.compile(r"\\\S+ |[A-Za-z_][\w$]*")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(.*);\s*$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg)\s+(?:\[[^]]*\]\s*)?(\S+);\s*$")


def fold(lines):
    ports = set()
    sensed = set()
    assigns = {}
    for line in lines:
        match = DECLARATION.match(line)
        if match and match.group(1) in ("input", "output", "inout"):
            ports.add(match.group(2))
        if line.lstrip().startswith("always @("):
            sensed.update(NAME.findall(line.split("@", 1)[1]))
        match = ASSIGN.match(line)
        if match:
            assigns[match.group(1)] = match.group(2)

    internal = {name for name in assigns if name not in ports and name not in sensed}
    folded = {}

    def expand(name):
        if name not in folded:
            folded[name] = "(" + NAME.sub(substitute, assigns[name]) + ")"
        return folded[name]

    def substitute(match):
        name = match.group(0)
        return expand(name) if name in internal else name

    result = []
    for line in lines:
        match = DECLARATION.match(line)
        if match and match.group(1) == "wire" and match.group(2) in internal:
            continue
        match = ASSIGN.match(line)
        if match and match.group(1) in internal:
            continue
        if match:
            line = f"  assign {match.group(1)} = {NAME.sub(substitute, match.group(2))};\n"
        elif not DECLARATION.match(line) and not line.lstrip().startswith(("module", "always @(")):
            line = NAME.sub(substitute, line)
        result.append(line)
    return drop_unread(result)


def drop_unread(lines):
    # Yosys also models the second state variable of a flop, which no pin reads
    blocks = []
    for line in lines:
        if line.lstrip().startswith(("always", "assign", "endmodule")) or not blocks:
            blocks.append([line])
        elif blocks[-1][0].lstrip().startswith("always") and not DECLARATION.match(line):
            blocks[-1].append(line)
        else:
            blocks.append([line])

    result = []
    for block in blocks:
        if block[0].lstrip().startswith("always"):
            targets = set(re.findall(r"([A-Za-z_][\w$]*)\s*<?=", "".join(block[1:])))
            others = "".join(line for other in blocks if other is not block for line in other
                             if not DECLARATION.match(line))
            if targets and not any(re.search(rf"\b{re.escape(name)}\b", others) for name in targets):
                continue
        result.extend(block)

    body = "".join(line for line in result if not DECLARATION.match(line))
    kept = []
    for line in result:
        match = DECLARATION.match(line)
        if match and match.group(1) == "reg" and not re.search(rf"\b{re.escape(match.group(2))}\b", body):
            continue
        kept.append(line)
    return kept


source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.readlines()

output = []
module = []
for line in text:
    if line.startswith("module "):
        module = [line]
    elif module:
        module.append(line)
        if line.startswith("endmodule"):
            output.extend(fold(module))
            module = []
    else:
        output.append(line)
if module:
    sys.exit(f"cell models: {source} ends inside a module")

with open(target, "w") as handle:
    handle.writelines(output)
