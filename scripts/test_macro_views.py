#!/usr/bin/env python3
"""Macro corner view test"""

import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBERTY = PLATFORM / "fakeregfile_128x64.lib"


def write_views(folder, ratios):
    (folder / "ratios.txt").write_text(ratios)
    return subprocess.run([sys.executable, "flow/macro_liberty.py", str(folder), str(LIBERTY),
                           "--ratios", str(folder / "ratios.txt")], capture_output=True, text=True)


def first_value(text, kind, table):
    group = re.search(r"timing_type\s*:\s*%s\b.*?%s\s*\([^)]*\)\s*\{[^{}]*?values\s*\(\s*\\?\s*\"([-\d.]+)" % (kind, table),
                      text, re.S)
    return float(group.group(1))


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)

        # Scale a known view and read its numbers back
        run = write_views(folder, "slow 1.5 2.0 3.0\n")
        print(run.stdout.strip())
        view = (folder / "fakeregfile_128x64_slow.lib").read_text()
        typical = (folder / "fakeregfile_128x64.lib").read_text()
        checks = [
            ("library name", view.startswith("library(fakeregfile_128x64_slow)"), True),
            ("clock to output", first_value(view, "rising_edge", "cell_rise"), 0.218 * 1.5),
            ("output slew", first_value(view, "rising_edge", "rise_transition"), 0.009 * 1.5),
            ("setup", first_value(view, "setup_rising", "rise_constraint"), 0.050 * 2.0),
            ("hold", first_value(view, "hold_rising", "rise_constraint"), 0.050 * 3.0),
            ("typical clock to output", first_value(typical, "rising_edge", "cell_rise"), 0.218),
        ]
        for name, seen, expected in checks:
            good = seen == expected if isinstance(expected, bool) else abs(seen - expected) < 1e-4
            print(f"{'pass' if good else 'FAIL'} {name}: {seen} (expected {expected})")
            failed += not good

        # See a ratio file with a missing column refused
        run = write_views(folder, "slow 1.5 2.0\n")
        good = run.returncode != 0
        print(f"{'pass' if good else 'FAIL'} short ratio line refused: exit {run.returncode}")
        failed += not good

    print("macro views: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
