#!/usr/bin/env python3
"""Write a copy of the RTL file list in which one register has lost its reset.

The reset check must fail on it. The first assignment to the register in its
file is taken for the reset branch and dropped.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--files", default="rtl/top.f", help="the RTL file list")
    parser.add_argument("--file", required=True, help="the RTL file that holds the register")
    parser.add_argument("--register", required=True)
    parser.add_argument("--out", required=True, help="folder for the changed file and the new list")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.file).read_text()
    match = re.search(rf"^[ \t]*{re.escape(args.register)}\s*<=[^;]*;[ \t]*\n", text, re.M)
    if match is None:
        sys.exit(f"FAIL  no assignment to {args.register} in {args.file}")
    changed = out / Path(args.file).name
    changed.write_text(text[:match.start()] + text[match.end():])
    print(f"dropped from {args.file}: {match.group(0).strip()}")

    files = Path(args.files).read_text().split()
    if args.file not in files:
        sys.exit(f"FAIL  {args.file} is not on {args.files}")
    (out / "top.f").write_text("\n".join(str(changed) if name == args.file else name for name in files) + "\n")


if __name__ == "__main__":
    main()
