#!/usr/bin/env python3
# RTL before a patch

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"rtl before patch: FAIL, {message}")


def sections(text):
    # Split a unified diff into one part for each file, keyed by the path that it writes
    parts = re.split(r"^(?=--- )", text, flags=re.M)
    found = []
    for part in parts:
        target = re.match(r"--- [^\n]*\n\+\+\+ (\S+)", part)
        if target is None:
            if part.strip() and part.startswith("--- "):
                fail(f"a file header without its +++ line: {part.splitlines()[0]}")
            continue
        path = target.group(1)
        # Leave out the git header lines of the next file, which end the part before it
        part = "".join(line for line in part.splitlines(keepends=True)
                       if not line.startswith(("diff ", "index ", "new file", "deleted file", "similarity")))
        found.append((path.split("/", 1)[1] if path.startswith("b/") else path, part))
    return found


def main():
    parser = argparse.ArgumentParser(description="Write a copy of rtl/ with the RTL part of a patch taken "
                                     "back, so that the copy holds the RTL from before the patch. The "
                                     "patch must come off without offset or fuzz.")
    parser.add_argument("patch")
    parser.add_argument("out", help="folder that receives rtl/ and the RTL part of the patch")
    parser.add_argument("--source", default="rtl", help="the RTL folder that holds the patch applied")
    args = parser.parse_args()

    try:
        text = Path(args.patch).read_text()
    except OSError as error:
        fail(f"{args.patch} cannot be read ({error})")
    source = Path(args.source)
    parts = sections(text)
    rtl = [(path, part) for path, part in parts if path.startswith(source.name + "/")]
    if not rtl:
        fail(f"{args.patch} changes nothing under {source.name}/")
    print(f"rtl before patch: {args.patch} changes {len(parts)} files, "
          f"{len(rtl)} of them under {source.name}/: {' '.join(path for path, _ in rtl)}")

    # Copy the RTL folder alone
    out = Path(args.out)
    shutil.rmtree(out / source.name, ignore_errors=True)
    out.mkdir(parents=True, exist_ok=True)
    shutil.copytree(source, out / source.name)
    for path, _ in rtl:
        if not (out / path).is_file():
            fail(f"the patch changes {path}, which {source} lacks")
    part_file = out / "rtl.patch"
    part_file.write_text("".join(part for _, part in rtl))

    # Take the patch back, first as a trial, and stop at any offset, fuzz or failed hunk
    command = ["patch", "-R", "-f", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out),
               "-i", str(part_file.resolve())]
    for trial in (True, False):
        run = subprocess.run(command + (["--dry-run"] if trial else []), capture_output=True, text=True,
                             stdin=subprocess.DEVNULL)
        output = run.stdout + run.stderr
        if run.returncode != 0 or re.search(r"offset|fuzz|FAILED|reversed|malformed", output, re.I):
            print(output.rstrip())
            fail(f"the RTL part of {args.patch} does not come off {source} cleanly")
    hunks = sum(len(re.findall(r"^@@ ", part, flags=re.M)) for _, part in rtl)
    print(f"rtl before patch: {hunks} hunks taken back, the RTL before the patch is in {out / source.name}")


if __name__ == "__main__":
    main()
