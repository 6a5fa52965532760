#!/usr/bin/env python3
"""Write a copy of a layout or report with one fault that checks/targets.py must catch.

slvt: every RVT cell of a DEF becomes its SLVT twin.
channel: u_sublink3 of a top DEF moves 8 um east, so its channel grows to 14 um.
tracks: a demux results folder whose track count falls short of its need.
"""

import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--fault", required=True, choices=["slvt", "channel", "tracks"])
    parser.add_argument("--source", required=True, help="a DEF, or for tracks the demux results folder")
    parser.add_argument("--out", required=True, help="a DEF, or for tracks a results folder")
    args = parser.parse_args()

    out = Path(args.out)
    if args.fault == "tracks":
        report = Path(args.source) / "reports" / "track_count.rpt"
        figures = dict(line.split() for line in report.read_text().splitlines())
        figures["total"] = str(int(figures["need"]) - 1)
        (out / "reports").mkdir(parents=True, exist_ok=True)
        (out / "reports" / "track_count.rpt").write_text("".join(f"{k} {v}\n" for k, v in figures.items()))
        for name in ("4_place.def", "6_final.def"):
            if (Path(args.source) / name).is_file():
                shutil.copy(Path(args.source) / name, out / name)
        print(f"{out}: {figures['total']} free tracks for {figures['need']} wires")
        return

    text = Path(args.source).read_text()
    if args.fault == "slvt":
        text, count = re.subn(r"^(\s*- \S+ \S+_ASAP7_75t)_R\b", r"\1_SL", text, flags=re.M)
        print(f"{count} RVT cells made SLVT")
    else:
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        pattern = r"^(\s*- u_sublink3 rxl_sublink \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))"
        text, count = re.subn(pattern, lambda m: f"{m.group(1)}{int(m.group(2)) + 8 * units}{m.group(3)}", text, flags=re.M)
        if count != 1:
            sys.exit("FAIL  no placed u_sublink3 in the DEF")
        print("u_sublink3 moved 8 um east")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main()
