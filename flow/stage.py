#!/usr/bin/env python3
"""Run a flow stage when the content of its inputs or its command has changed.

usage: stage.py NAME STAMP_DIR --inputs FILE... --outputs FILE... -- COMMAND
"""
import argparse
import hashlib
import json
import os
import subprocess
import sys


def file_digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def manifest(command, inputs):
    return {"command": command, "inputs": {path: file_digest(path) for path in inputs}}


def changes(old, new):
    if old.get("command") != new["command"]:
        yield "command"
    old_inputs = old.get("inputs", {})
    for path, value in new["inputs"].items():
        if old_inputs.get(path) != value:
            yield path


def main():
    if "--" not in sys.argv:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("name")
    parser.add_argument("stamps")
    parser.add_argument("--inputs", nargs="+", default=[])
    parser.add_argument("--outputs", nargs="+", default=[])
    args = parser.parse_args(sys.argv[1:split])
    command = " ".join(sys.argv[split + 1:])

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: missing input {missing[0]}")

    stamp = os.path.join(args.stamps, args.name + ".json")
    wanted = manifest(command, args.inputs)
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            try:
                kept = json.load(handle)
            except json.JSONDecodeError:
                kept = {}
        changed = list(changes(kept, wanted))
        if not changed and all(os.path.isfile(path) for path in args.outputs):
            print(f"{args.name}: inputs unchanged, stage kept")
            return
        print(f"{args.name}: changed {' '.join(changed) or 'outputs'}")
        os.remove(stamp)
    print(f"{args.name}: running", flush=True)
    result = subprocess.run(command, shell=True, executable="/bin/bash")
    if result.returncode != 0:
        sys.exit(f"{args.name}: failed with exit code {result.returncode}")
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: command left no {missing[0]}")
    os.makedirs(args.stamps, exist_ok=True)
    with open(stamp, "w") as handle:
        json.dump(wanted, handle, indent=1)


if __name__ == "__main__":
    main()
