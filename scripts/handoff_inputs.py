#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def judged(run, files):
    """the sign-off run in folder run, if its report names exactly these files"""
    try:
        with open(os.path.join(run, "report.json")) as file:
            inputs = json.load(file)["inputs"]
    except (OSError, ValueError, KeyError):
        return None
    for key, digest in files.items():
        if inputs.get(key) != digest:
            return None
    return inputs


def main():
    parser = argparse.ArgumentParser(description="GDS and sign-off's SPEF of the layout that is handed off")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--whole-run", default="build/signoff/full", help="folder of sign-off's last whole run")
    parser.add_argument("--config", default="signoff/grodno.toml")
    parser.add_argument("--signoff-def", default="build/flow/final/grodno.def",
                        help="the DEF that the sign-off configuration names")
    parser.add_argument("--signoff-gds", default="build/flow/final/grodno.gds")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--threads", default="2")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    digests = {args.signoff_def: sha256(args.def_path), args.signoff_gds: sha256(args.gds)}
    source = args.whole_run
    if judged(source, digests):
        how = f"the whole sign-off run in {source}, which judged this DEF and GDS"
    else:
        # no whole run has judged this layout: run sign-off's extraction alone, on the files it names
        if not (os.path.exists(args.signoff_def) and os.path.samefile(args.def_path, args.signoff_def)):
            print(f"handoff: no sign-off run has judged {args.def_path}, and sign-off names {args.signoff_def}")
            return 1
        source = os.path.join(args.out, "signoff")
        command = ["signoff", "run", args.config, "--only", "parasitics", "--out", source, "-j", args.threads]
        print(" ".join(command), flush=True)
        result = subprocess.run(command)
        if result.returncode != 0 or not judged(source, {args.signoff_def: digests[args.signoff_def]}):
            print(f"handoff: sign-off's extraction in {source} failed or read another DEF")
            return 1
        how = f"sign-off's extraction alone in {source}; no whole run has judged this GDS yet"

    lines = [f"layout {args.def_path} sha256 {digests[args.signoff_def]}",
             f"gds {args.gds} sha256 {digests[args.signoff_gds]}",
             f"parasitics from {how}"]
    shutil.copyfile(args.gds, os.path.join(args.out, "grodno.gds"))
    for corner in args.corners:
        spef = os.path.join(source, "parasitics", f"{corner}.spef")
        if not os.path.exists(spef):
            print(f"handoff: {spef} is missing")
            return 1
        shutil.copyfile(spef, os.path.join(args.out, f"grodno_{corner}.spef"))
        lines.append(f"spef {corner} from {spef} sha256 {sha256(spef)}")
    with open(os.path.join(args.out, "sources.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
