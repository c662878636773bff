#!/usr/bin/env python3
# RTL of a metal-only change

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ID_CODE = re.compile(r"^\s*set_id_code\s+(0x[0-9A-Fa-f_]+)\s*(#.*)?$")
DEFAULT = re.compile(r"(parameter\s+logic\s*\[31:0\]\s*IDCODE\s*=\s*)32'h[0-9A-Fa-f_]+")


def fail(text):
    print(f"changed_rtl: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("changes", nargs="*")
    args = parser.parse_args()

    out = Path(args.out)
    design = json.loads(Path(args.design).read_text())
    if (out / "rtl").exists():
        shutil.rmtree(out / "rtl")
    (out / "rtl").mkdir(parents=True)

    # Copy the RTL
    files = []
    for name in design["files"]:
        source = Path(name)
        if not source.is_file():
            fail(f"{name} is missing")
        target = out / "rtl" / source.name
        shutil.copy(source, target)
        files.append(str(target))

    # Apply each change in order: its RTL patch, if it has one beside it, and its identification code
    code = None
    for change in args.changes:
        path = Path(change)
        if not path.is_file():
            fail(f"change {change} is missing")
        for line in path.read_text().splitlines():
            match = ID_CODE.match(line)
            if match:
                code = int(match.group(1).replace("_", ""), 16)
                if code >> 32:
                    fail(f"{change} gives a code of more than 32 bits")
        patch = path.with_suffix(".patch")
        if patch.is_file():
            result = subprocess.run(["patch", "-s", "-p2", "-d", str(out / "rtl"), "-i", str(patch.resolve())])
            if result.returncode:
                fail(f"{patch} does not apply")
            print(f"changed_rtl: applied {patch}")

    # Set the identification code
    top = out / "rtl" / "tinian_ptw.sv"
    text = top.read_text()
    found = DEFAULT.search(text)
    if not found:
        fail("no IDCODE default in tinian_ptw.sv")
    if code is None:
        code = int(found.group(0).split("'h")[1].replace("_", ""), 16)
    if not code & 1:
        fail(f"identification code 0x{code:08X} has bit 0 at 0")
    text = DEFAULT.sub(lambda match: f"{match.group(1)}32'h{code >> 16:04X}_{code & 0xFFFF:04X}", text, count=1)
    top.write_text(text)
    print(f"changed_rtl: identification code 0x{code:08X} in {top}")

    # Point the design at the copy, and tell every bench run the code
    design["files"] = files
    design["bench"]["plusargs"] = [f"{run} +idcode={code:08X}" for run in design["bench"]["plusargs"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    (out / "id_code.txt").write_text(f"{code:08X}\n")
    print(f"changed_rtl: {len(files)} files and {out / 'design.json'}")


if __name__ == "__main__":
    main()
