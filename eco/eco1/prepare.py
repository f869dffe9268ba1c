#!/usr/bin/env python3
"""Make the patched copy of the sources for ECO 1 (run from the repository root)."""

import json
import pathlib
import shutil
import subprocess
import sys

ECO = pathlib.Path("eco/eco1")
COPIED = ["rtl", "model", "tests", "tb", "design.json"]
PATCHES = ["rtl", "model", "tests", "tb"]
CASES = "tests/cases/"


def fail(message):
    sys.exit(f"eco1: {message}")


def main():
    copy = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/eco1/src")
    if copy.is_absolute() or ".." in copy.parts:
        fail(f"{copy} must lie below the repository root")

    # Fresh copy of the frozen sources
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for name in COPIED:
        if pathlib.Path(name).is_dir():
            shutil.copytree(name, copy / name, ignore=shutil.ignore_patterns("__pycache__", ".pytest_cache"))
        else:
            shutil.copy2(name, copy / name)

    # Patches in order, each exactly as written
    for name in PATCHES:
        patch = ECO / f"{name}.patch"
        if not patch.exists():
            print(f"eco1: no {patch}")
            continue
        done = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                               "-d", str(copy), "-i", str(patch.resolve())])
        if done.returncode:
            fail(f"{patch} does not apply")
        rejects = sorted(copy.rglob("*.rej"))
        if rejects:
            fail(f"{patch} left {', '.join(map(str, rejects))}")
        print(f"eco1: applied {patch}")

    # The sign-off command reads every path of design.json from the repository
    # root, so the copy's own files get its folder in front. Spec and flow stay
    # those of the repository.
    path = copy / "design.json"
    design = json.loads(path.read_text())

    # The flow reads its RTL relative to the JSON's folder, so it gets the
    # patched design.json as it stands
    shutil.copy2(path, copy / "flow_design.json")

    inside = f"{copy.as_posix()}/"
    design["files"] = [inside + name for name in design["files"]]
    design["inc"] = [inside + name for name in design["inc"]]
    design["model"] = inside + design["model"]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [inside + name for name in design["bench"][key]]
    path.write_text(json.dumps(design, indent=2) + "\n")

    # The bench runs from the repository root too, and the tb patch points it
    # at the copy's cases, which therefore must lie in build/eco1/src
    if not any(f'"{inside}{CASES}"' in bench.read_text() for bench in (copy / "tb").glob("*.sv")):
        fail(f'the copy\'s bench does not read "{inside}{CASES}"')

    # Cases from the copy's own generator and model, none kept from the frozen ones
    for case in (copy / CASES).glob("*.hex"):
        case.unlink()
    done = subprocess.run([sys.executable, str(copy / "tests" / "gen_cases.py")])
    if done.returncode:
        fail("the copy's case generator failed")


if __name__ == "__main__":
    main()
