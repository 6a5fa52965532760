"""Inputs and verdicts of eqcheck's runs"""

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"equiv.py: {message}")


# Sources of a file list (one a line, // and # comments) or of a design.json
# A file list names its sources from --root, which is the project's root
# for its own lists and the copy's folder for a patched copy's.
def sources(args):
    path = Path(args.list)
    if not path.is_file():
        fail(f"no source list {path}")
    if path.suffix == ".json":
        design = json.loads(path.read_text())
        if design.get("inc"):
            fail(f"{path} names include folders, which the reference is not given")
        files = design.get("files", [])
    else:
        files = [line.strip() for line in path.read_text().splitlines()]
        files = [Path(args.root, line).as_posix() for line in files if line and not line.startswith(("//", "#"))]
    if not files:
        fail(f"{path} names no source")
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        fail(f"{path} names missing files: {' '.join(missing)}")
    print(" ".join(files))


# Netlist copies: a port taken off, registers cut from their data, a cell swapped
def instance_pattern(name):
    return re.compile(r"^(\s*)(\S+)(\s+)(\\?" + re.escape(name) + r")(\s)", re.M)


def netlist(args):
    text = Path(args.input).read_text()

    if args.remove_port:
        port = re.escape(args.remove_port)
        head, body = text.split(");", 1)
        head, found = re.subn(rf",\s*{port}\b|\b{port}\s*,", "", head, count=1)
        body, declared = re.subn(rf"\boutput(\s*\[[^]]*\])?\s+{port}\s*;", rf"wire\1 {args.remove_port};", body, count=1)
        if not (found and declared):
            fail(f"no output {args.remove_port} in {args.input}")
        text = head + ");" + body

    # A cut register keeps its output and takes a constant at D in both
    # netlists, so its next state is no longer compared and nothing else moves.
    for register in args.cut:
        pattern = re.compile(r"^(\s*\S+\s+\\?" + re.escape(register) + r"(?:\$_[A-Z0-9_]+_)?\s+\()(.*?)(\);)", re.M | re.S)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            fail(f"{len(matches)} registers named {register} in {args.input}")
        pins, found = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", matches[0].group(2))
        if found != 1:
            fail(f"register {register} has no single D pin in {args.input}")
        text = text[:matches[0].start(2)] + pins + text[matches[0].end(2):]

    for swap in args.swap:
        instance, cell = swap.split("=")
        pattern = instance_pattern(instance)
        if len(pattern.findall(text)) != 1:
            fail(f"no single instance {instance} in {args.input}")
        text = pattern.sub(lambda m: m.group(1) + cell + m.group(3) + m.group(4) + m.group(5), text)

    Path(args.output).write_text(text)


# Report
def read_report(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"no report to read: {error}")


# Points left open, and points of one design alone or skipped, count as undecided
def undecided(report):
    counts = [int(n) for reason in report.get("reasons", [])
              for n in re.findall(r"(\d+) compare points are not decided", reason.get("detail", ""))]
    counts.append(sum(points["open"] + points["broken"] + points["one_sided"] + sum(points["skipped"].values())
                      for points in (design["compare_points"] for design in report["designs"])))
    return max(counts)


def verdict(args):
    report = read_report(args.report)
    golden = report["designs"][0]["compare_points"]
    compared = report["comparison"]["compare_points_compared"]
    resources = report["resources"]
    open_points = undecided(report)
    passed = args.exit == 0 and report["verdict"] == "EQUIVALENT" and not open_points and compared == golden["collected"]
    print(f"{args.name}: {report['verdict']} (exit {args.exit}), "
          f"{compared if passed else 0} of {golden['collected']} compare points proved "
          f"({golden['top_outputs']} outputs, {golden['other']} block pins, {golden['sequential_inputs']} register inputs), "
          f"{open_points} undecided, {report['counted']['stores'][1]} registers in the netlist, "
          f"{resources['wall_s']:.1f} s, {resources['peak_rss_mb']} MB")
    if not passed:
        print(f"{args.name}: {report.get('why') or 'no pass'}")
        sys.exit(1)


# Points of a net-to-net sweep: registers go by name for their next state
def point_name(point):
    register = re.fullmatch(r"(.*?)(\$_[A-Z0-9_]+_)?:data", point)
    if register:
        return register.group(1)
    return re.sub(r"\$_[A-Z0-9_]+_:", ":", point)


def points(args):
    report = read_report(args.report)
    differing, open_points = set(), set()
    if args.exit == 2:
        reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
        if len(reasons) != 1:
            fail(f"{args.report} has no list of the points left: {report.get('why')}")
        objects = reasons[0]["objects"]
        if reasons[0]["objects_count"] != len(objects):
            fail(f"{args.report} lists {len(objects)} of {reasons[0]['objects_count']} points left")
        for entry in objects:
            kind, point = entry.split(" ", 1)
            if kind == "differs":
                differing.add(point_name(point))
            else:
                open_points.add(point_name(point))
    elif args.exit != 0 or report["verdict"] != "EQUIVALENT":
        fail(f"the sweep ended with exit {args.exit}: {report.get('why')}")
    if undecided(report):
        fail(f"{args.report}: {undecided(report)} compare points not decided or not compared")

    expected = set(args.expect)
    for point in sorted(differing):
        print(f"differs: {point}{'' if point in expected else '  (not expected)'}")
    for point in sorted(expected - differing):
        print(f"expected to differ, and does not: {point}")
    for point in sorted(open_points):
        print(f"not decided: {point}")
    print(f"{len(differing)} compare points differ, {len(expected)} expected, {len(open_points)} not decided")
    if differing != expected or open_points:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("sources")
    command.add_argument("list")
    command.add_argument("--root", default=".")
    command.set_defaults(run=sources)

    command = commands.add_parser("netlist")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--remove-port")
    command.add_argument("--cut", action="append", default=[])
    command.add_argument("--swap", action="append", default=[])
    command.set_defaults(run=netlist)

    command = commands.add_parser("verdict")
    command.add_argument("report")
    command.add_argument("--exit", type=int, required=True)
    command.add_argument("--name", required=True)
    command.set_defaults(run=verdict)

    command = commands.add_parser("points")
    command.add_argument("report")
    command.add_argument("--exit", type=int, required=True)
    command.add_argument("--expect", action="append", default=[])
    command.set_defaults(run=points)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
