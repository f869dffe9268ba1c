#!/usr/bin/env python3
"""Chain lengths and register order of scan_chains.json, for the scan shift bench."""
import argparse
import json
import re
import sys

CHAINS = 16


def fail(message):
    print(f"chain list: FAIL {message}")
    sys.exit(1)


def verilog_name(name):
    # The database escapes brackets in its names, the netlist escapes whole names
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def scan_registers(netlist):
    pattern = re.compile(r"^\s*SDF\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    registers = set()
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                registers.add(match.group(1).lstrip("\\"))
    return registers


parser = argparse.ArgumentParser()
parser.add_argument("chains")
parser.add_argument("netlist")
parser.add_argument("lengths")
parser.add_argument("order")
args = parser.parse_args()

try:
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    netlist_registers = scan_registers(args.netlist)
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the inputs: {error}")

# Chains by scan port index
by_index = {}
for chain in chains:
    match = re.fullmatch(r"scan_in\[(\d+)\]", chain.get("scan_in", ""))
    if not match:
        fail(f"chain without a scan_in port: {chain.get('scan_in')}")
    index = int(match.group(1))
    if chain.get("scan_out") != f"scan_out[{index}]":
        fail(f"scan_in[{index}] ends on {chain.get('scan_out')}")
    if index in by_index:
        fail(f"scan_in[{index}] starts two chains")
    if not chain.get("registers"):
        fail(f"scan_in[{index}] has no registers")
    by_index[index] = [name.replace("\\", "") for name in chain["registers"]]
if sorted(by_index) != list(range(CHAINS)):
    fail(f"chains on scan_in {sorted(by_index)}, expected 0 to {CHAINS - 1}")

# Every scan register of the netlist in exactly one chain
listed = [name for index in range(CHAINS) for name in by_index[index]]
if len(set(listed)) != len(listed):
    fail("a register is listed twice")
missing = sorted(set(listed) - netlist_registers)
if missing:
    fail(f"{len(missing)} listed registers are not scan flops of the netlist, first {missing[0]}")
unlisted = sorted(netlist_registers - set(listed))
if unlisted:
    fail(f"{len(unlisted)} scan flops are in no chain, first {unlisted[0]}")

with open(args.lengths, "w") as handle:
    for index in range(CHAINS):
        handle.write(f"{index} {len(by_index[index])}\n")

with open(args.order, "w") as handle:
    for index in range(CHAINS):
        for position, name in enumerate(by_index[index], start=1):
            handle.write(f'check_register({index}, {position}, dut.{verilog_name(name)}.QN, "{name}");\n')

lengths = [len(by_index[index]) for index in range(CHAINS)]
print(f"chain list: {len(listed)} registers in {CHAINS} chains of {min(lengths)} to {max(lengths)}")
