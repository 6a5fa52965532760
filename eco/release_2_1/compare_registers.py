"""Compares the registers and clock gates of two synthesized netlists by instance name."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def registers(path):
    text = Path(path).read_text()
    found = {}
    for cell, name in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if SEQUENTIAL.match(cell):
            found[name.lstrip("\\")] = cell
    if not found:
        sys.exit(f"{path}: no register found")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="the frozen netlist")
    parser.add_argument("after", help="the changed netlist")
    args = parser.parse_args()
    before = registers(args.before)
    after = registers(args.after)

    lost = sorted(set(before) - set(after))
    new = sorted(set(after) - set(before))
    recelled = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    for name in lost:
        print(f"only in {args.before}: {name} ({before[name]})")
    for name in new:
        print(f"only in {args.after}: {name} ({after[name]})")
    for name in recelled:
        print(f"note: {name} is {before[name]} before and {after[name]} after")
    print(f"{len(before)} registers and clock gates before, {len(after)} after, "
          f"{len(lost)} lost, {len(new)} new, {len(recelled)} on another cell")
    if lost or new:
        sys.exit("the registers do not keep their names")


if __name__ == "__main__":
    main()
