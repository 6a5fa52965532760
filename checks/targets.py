#!/usr/bin/env python3
"""Hold a level's layout to the targets that sign-off does not measure."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

SLVT_SHARE_MAX = 32.0
CHANNEL_MAX_UM = 12.0
PARTITIONS = ("rxl_sublink", "rxl_demux")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

failures = []
pending = {}


def read_pending(path):
    # Rows of the project's own checks have a key without a colon
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.strip().partition(" ")
            if ":" not in key:
                rows[key] = reason.strip()
    return rows


def check(condition, message, key):
    if key in pending:
        if not condition:
            print(f"MISS  {message} (listed in signoff/pending as {key})")
            return
        message = f"{message}, but signoff/pending still lists {key}"
        condition = False
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_components(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if units is None or body is None:
        sys.exit(f"FAIL  {path} has no units or no COMPONENTS section")
    units = int(units.group(1))
    components = []
    for statement in body.group(1).split(";"):
        fields = statement.split()
        if not fields or fields[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
        components.append((fields[1], fields[2], location))
    return components


def without_wires(def_file, out):
    # The flow's check reads every bracket pair of a net as a connection, so a
    # routed DEF goes to it with its nets' wiring cut off.
    text = Path(def_file).read_text()
    body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if body is None or "+ ROUTED" not in body.group(1):
        return def_file
    nets = re.sub(r"\s*\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b[^;]*;", " ;", body.group(1))
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text[:body.start(1)] + nets + text[body.end(1):])
    return out


def lef_size(paths, master):
    for path in paths:
        match = re.search(rf"^MACRO {re.escape(master)}\b.*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.S | re.M)
        if match:
            return float(match.group(1)), float(match.group(2))
    sys.exit(f"FAIL  no LEF gives the size of {master}")


def slvt_share(level, rev, components):
    cells = [master for _, master, _ in components
             if re.search(r"_ASAP7_75t_(R|L|SL)$", master) and not master.startswith(PHYSICAL_ONLY)]
    if not cells:
        sys.exit("FAIL  the layout holds no standard cell")
    slvt = sum(master.endswith("_SL") for master in cells)
    share = 100.0 * slvt / len(cells)
    check(share <= SLVT_SHARE_MAX, f"SLVT share {share:.1f}% ({slvt} of {len(cells)} cells), at most {SLVT_SHARE_MAX:g}%",
          f"{level}_slvt_share_rev_{rev}")


def channels(rev, components, lefs):
    boxes = {}
    for name, master, location in components:
        if master not in PARTITIONS:
            continue
        if location is None:
            sys.exit(f"FAIL  partition {name} is not placed")
        width, height = lef_size(lefs, master)
        if location[2] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (location[0], location[1], location[0] + width, location[1] + height)
    if len(boxes) != 5:
        sys.exit(f"FAIL  {len(boxes)} partitions placed, not 5")

    # A channel lies between two partitions that face each other with no
    # third one in between.
    found = []
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if min(a[2], b[2]) > max(a[0], b[0]):
                gap = (max(a[1], b[1]) - min(a[3], b[3]))
                channel = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
            elif min(a[3], b[3]) > max(a[1], b[1]):
                gap = (max(a[0], b[0]) - min(a[2], b[2]))
                channel = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
            else:
                continue
            if gap <= 0:
                check(False, f"partitions {first} and {second} overlap", f"rxl_top_channel_width_rev_{rev}")
                continue
            between = [other for other in names if other not in (first, second)
                       and boxes[other][0] < channel[2] and boxes[other][2] > channel[0]
                       and boxes[other][1] < channel[3] and boxes[other][3] > channel[1]]
            if not between:
                found.append((gap, first, second))
    if not found:
        sys.exit("FAIL  no channel found between the partitions")
    widest = max(found)
    for gap, first, second in sorted(found, key=lambda item: (item[1], item[2])):
        print(f"      channel {first} to {second}: {gap:.3f} um")
    check(widest[0] <= CHANNEL_MAX_UM + 1e-6,
          f"channels: {len(found)} between partitions, widest {widest[0]:.3f} um ({widest[1]} to {widest[2]}), at most {CHANNEL_MAX_UM:g} um",
          f"rxl_top_channel_width_rev_{rev}")


def track_count(rev, results):
    # The floorplan stage counts the free tracks at a bank cut
    report = results / "reports" / "track_count.rpt"
    if not report.is_file():
        sys.exit(f"FAIL  no track count in {report}")
    figures = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"FAIL  {report}: unreadable line '{line}'")
        figures[fields[0]] = float(fields[1])
    for name in ("cut_x_um", "over_macro", "clear_of_macro", "total", "need"):
        if name not in figures:
            sys.exit(f"FAIL  {report} gives no {name}")
    check(figures["total"] >= figures["need"],
          f"bank cut at x = {figures['cut_x_um']:g} um: {figures['total']:.0f} free M4 and M6 tracks "
          f"({figures['over_macro']:.0f} over the macro, {figures['clear_of_macro']:.0f} clear of it) for {figures['need']:.0f} wires",
          f"rxl_demux_track_count_rev_{rev}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["rxl_sublink", "rxl_demux", "rxl_top"])
    parser.add_argument("--rev", required=True, choices=["a", "b"])
    parser.add_argument("--results", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", help="layout, by default the final DEF, else the placed one")
    parser.add_argument("--lef", action="append", default=[], help="a partition's view, at the top")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--scratch", default="build/checks/targets", help="folder for a routed DEF without its wires")
    args = parser.parse_args()

    results = Path(args.results)
    final, placed = results / "6_final.def", results / "4_place.def"
    if args.def_file:
        def_file = Path(args.def_file)
    elif final.is_file() and (not placed.is_file() or final.stat().st_mtime >= placed.stat().st_mtime):
        def_file = final
    else:
        def_file = placed
    if not def_file.is_file():
        sys.exit(f"FAIL  no layout of {args.level} in {results}")
    print(f"targets of {args.level} revision {args.rev} on {def_file}")

    # Utilisation, floorplan and scan targets are held by the flow's own check
    flow_def = without_wires(def_file, Path(args.scratch) / f"{args.level}_rev_{args.rev}.def")
    flow_check = [sys.executable, str(Path(__file__).parent.parent / "flow" / "check_targets.py"),
                  "--level", args.level, "--rev", args.rev, "--results", str(results), "--platform", args.platform,
                  "--def", str(flow_def), "--pending", args.pending] + [item for lef in args.lef for item in ("--lef", lef)]
    flow_result = subprocess.run(flow_check, capture_output=True, text=True)
    sys.stdout.write(flow_result.stdout + flow_result.stderr)
    if flow_result.returncode != 0:
        failures.append("floorplan and scan targets")

    pending.update(read_pending(Path(args.pending)))
    components = read_components(def_file)
    slvt_share(args.level, args.rev, components)
    if args.level == "rxl_top":
        channels(args.rev, components, args.lef)
    if args.level == "rxl_demux":
        track_count(args.rev, results)

    print(f"{len(failures)} failed" if failures else "targets met, or listed in signoff/pending")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
