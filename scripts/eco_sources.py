#!/usr/bin/env python3
"""Copy the frozen sources into a folder, apply an ECO's patches there and write its design.json."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "sim", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy, relative to the project")
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    out = pathlib.Path(args.out)
    if out.is_absolute():
        sys.exit("eco_sources: --out must be relative to the project, since design.json names files from its root")
    target = root / out
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in COPIED:
        source = root / name
        if source.is_dir():
            shutil.copytree(source, target / name)
        else:
            shutil.copy2(source, target / name)

    # patches apply in the order given, and none may leave a reject or fuzz behind
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-F", "0", "-d", str(target),
                                 "-i", str((root / patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            sys.stderr.write(result.stdout + result.stderr)
            sys.exit(f"eco_sources: {patch} does not apply to the frozen sources")

    # the copy's design names its own RTL and bench, and keeps the project's spec, model and cases
    design = json.loads((target / "design.json").read_text())
    design["files"] = [str(out / name) for name in design["files"]]
    design["bench"]["files"] = [str(out / name) for name in design["bench"]["files"]]
    (target / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_sources: {len(args.patches)} patches applied in {out}")


if __name__ == "__main__":
    main()
