#!/usr/bin/env python3
"""The own checks' rows in signoff/pending: a pass on one level must keep another level's miss, and rows of other
kinds stay where they are. Runs scripts/pending.py in a scratch folder, once for each level."""
import os
import subprocess
import sys
import tempfile

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts")


def step(folder, level, call):
    environment = dict(os.environ, PENDING_FILE=os.path.join(folder, "pending"), CHECK_LEVEL=level)
    code = "import sys; sys.path.insert(0, sys.argv[1]); import pending; pending.%s" % call
    subprocess.run([sys.executable, "-c", code, SCRIPTS], cwd=folder, env=environment, check=True)


def main():
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, "pending"), "w") as out:
            out.write("limit_cells  a row of the project's own\n")
        step(folder, "grade128", 'update("own_clock_slew", "grade miss")')
        step(folder, "", 'update("own_clock_slew", "base miss")')
        step(folder, "", 'clear("own_clock_slew")')
        rows = open(os.path.join(folder, "pending")).read().splitlines()
    expected = ["limit_cells  a row of the project's own", "own_clock_slew_grade128  grade miss"]
    if rows != expected:
        print("FAIL pending_levels: rows %r, expected %r" % (rows, expected))
        return 1
    print("PASS pending_levels: a pass of the base keeps the grade's miss, and the other row stays")
    return 0


if __name__ == "__main__":
    sys.exit(main())
