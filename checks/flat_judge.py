#!/usr/bin/env python3
"""Judge the flat timing sessions of rxl_top against zero slack and the pending list."""

import argparse
import re
import sys
from pathlib import Path

SESSIONS = (("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold"))
CROSSINGS = ("release", "check", "sublink_to_demux", "flit_accept", "flit_valid", "top_to_demux")
# Hold sessions only: the demux band inputs' margin over the demux's minimum input delay
HOLD_ONLY = ("demux_band_min",)


def read_pending(path):
    # Rows of the project's own checks have a key without a colon
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                if ":" not in key:
                    rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the sessions' output, MODE_CORNER.out")
    parser.add_argument("--rev", required=True)
    parser.add_argument("--stage", required=True, choices=["placed", "routed"])
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = read_pending(Path(args.pending))
    failures = []
    if args.stage == "placed":
        print("flat timing on the placed netlists, with parasitics estimated from placement and ideal clocks")
    else:
        print("flat timing on the routed netlists, with extracted parasitics and propagated clocks")

    print(f"{'path':<18} {'func setup':>11} {'func hold':>11} {'shift setup':>12} {'shift hold':>11}")
    table = {name: [] for name in CROSSINGS + HOLD_ONLY + ("worst", "tns")}
    items = []
    for mode, corner, check in SESSIONS:
        output = Path(args.dir) / f"{mode}_{corner}.out"
        text = output.read_text() if output.is_file() else ""
        found = {}
        for line in text.splitlines():
            fields = line.split()
            if len(fields) >= 5 and fields[0] == "FLAT" and fields[1:3] == [mode, corner]:
                found[fields[4]] = fields[5:]
        worst = found.get("worst")
        if not worst or len(worst) != 3 or worst[1] != "tns":
            failures.append(f"{mode} {corner}: no result in {output}")
            print(f"FAIL  {mode} mode at {corner}: the session gave no result, see {output}")
            for name in table:
                table[name].append("-")
            continue
        slacks = [float(worst[0])]
        table["worst"].append(f"{float(worst[0]):.3f}")
        table["tns"].append(f"{float(worst[2]):.3f}")
        for name in CROSSINGS + HOLD_ONLY:
            if name in HOLD_ONLY and check != "hold":
                table[name].append("n/a")
                continue
            result = found.get(name, ["absent"])
            if re.fullmatch(r"-?\d+\.\d+", result[0]):
                slacks.append(float(result[0]))
                table[name].append(f"{float(result[0]):.3f}")
            else:
                failures.append(f"{mode} {corner} {name}: {' '.join(result)}")
                table[name].append(result[0])
        items.append((f"rxl_top_flat_{check}_{mode}_rev_{args.rev}", f"{mode} {check} at {corner}", min(slacks)))

    for name, values in table.items():
        print(f"{name:<18} {values[0]:>11} {values[1]:>11} {values[2]:>12} {values[3]:>11}")
    print("slack and total negative slack in ns")

    for failure in failures:
        print(f"FAIL  {failure}")
    for key, what, slack in items:
        message = f"{what}: worst slack {slack:.3f} ns"
        if key in pending:
            if slack < 0:
                print(f"MISS  {message} (listed in signoff/pending as {key})")
                continue
            message += f", but signoff/pending still lists {key}"
            failures.append(message)
            print(f"FAIL  {message}")
        elif slack < 0:
            failures.append(message)
            print(f"FAIL  {message}")
        else:
            print(f"ok    {message}")

    print(f"{len(failures)} failed" if failures else "flat timing met, or listed in signoff/pending")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
