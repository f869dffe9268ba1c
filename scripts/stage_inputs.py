#!/usr/bin/env python3
"""Show that the released levels' flow stages read no repository file that has
changed since a given commit.

Each stage of the flow keeps a stamp (flow/stage.py) with the content digest of
every input and the command it ran. For every stamp in the given folders, each
input that is a file of the repository is compared with the commit (git diff)
and with the digest in the stamp. Inputs under build/ are made by earlier stages
or by scripts from repository files, and are listed apart. The script fails on
a changed file, a file the stamp does not match, or a stamp folder it cannot read.

usage: stage_inputs.py [--root STAMP_ROOT] REVISION STAMP_FOLDER...

STAMP_ROOT is the repository folder in which the stamps were made (another
clone), whose absolute input paths are then read in this repository.
"""

import hashlib
import json
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    arguments = sys.argv[1:]
    root = os.getcwd()
    if arguments[:1] == ["--root"]:
        root, arguments = os.path.abspath(arguments[1]), arguments[2:]
    if len(arguments) < 2:
        sys.exit(__doc__)
    revision, folders = arguments[0], arguments[1:]
    tracked = set(subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split())
    failures = 0
    for folder in folders:
        stamps = sorted(name for name in os.listdir(folder) if name.endswith(".json")) \
            if os.path.isdir(folder) else []
        if not stamps:
            print(f"FAIL {folder}: no stamps to read")
            failures += 1
            continue
        for name in stamps:
            with open(os.path.join(folder, name)) as handle:
                stamp = json.load(handle)
            repository, built, changed = [], [], []
            for path, kept in stamp["inputs"].items():
                relative = os.path.relpath(path, root) if os.path.isabs(path) else path
                if relative not in tracked:
                    built.append(relative)
                    continue
                repository.append(relative)
                same = subprocess.run(["git", "diff", "--quiet", revision, "--", relative]).returncode == 0
                if not same:
                    changed.append(f"{relative} differs from {revision}")
                elif not os.path.isfile(relative) or digest(relative) != kept:
                    changed.append(f"{relative} differs from the stamp")
            stage = f"{folder}/{name[:-5]}"
            if changed:
                failures += len(changed)
                print(f"FAIL {stage}: {'; '.join(changed)}")
            else:
                print(f"PASS {stage}: {len(repository)} repository inputs unchanged since {revision}, "
                      f"{len(built)} built inputs")
    print(f"{'FAIL' if failures else 'PASS'}: {failures} changed inputs")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
