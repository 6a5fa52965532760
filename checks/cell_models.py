#!/usr/bin/env python3
"""Write the kit's cell models for every threshold flavour used in the netlists."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The kit ships RVT models only. LVT and SLVT cells have the same function,
    # so each module is written again under their names. The primitive
    # definitions are guarded by the kit's own ifdefs and may repeat.
    folder = Path(args.platform) / "verilog" / "stdcell"
    sources = []
    for group in GROUPS:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            sys.exit(f"FAIL  expected one {group} model in {folder}, found {len(found)}")
        sources.append(found[0].read_text())

    modules = 0
    parts = []
    for flavour in FLAVOURS:
        for text in sources:
            renamed, count = re.subn(r"^(module\s+\w+_ASAP7_75t)_R\b", rf"\1_{flavour}", text, flags=re.M)
            parts.append(renamed)
            modules += count
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(parts))
    print(f"cell models: {modules} modules in {args.out}")


if __name__ == "__main__":
    main()
