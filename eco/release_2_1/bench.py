"""Sources and runs of the bench on a patched copy, from the copy's design.json"""

import argparse
import json
import re
import sys
from pathlib import Path


def read_design(path):
    if not path.is_file():
        sys.exit(f"no {path}: run make eco-copy first")
    return json.loads(path.read_text())


def listed(names):
    missing = [name for name in names if not Path(name).is_file()]
    if missing:
        sys.exit(f"missing files: {' '.join(missing)}")
    return names


# RTL from the copy (or from a file list of the project, such as release
# 2.0's rtl/top.f), then cell models, the bench's own files and further files
def sources(args):
    design = read_design(args.design)
    if args.rtl_list:
        lines = [line.strip() for line in args.rtl_list.read_text().splitlines()]
        rtl = [line for line in lines if line and not line.startswith(("//", "#"))]
    else:
        rtl = design["files"]
    bench = [] if args.no_bench else list(design["bench"]["files"])
    bench += [name for name in args.bench_file if name not in bench]
    print(" ".join(listed(rtl + args.cell + bench)))


# One line a run: the top, the run's name and its plusargs, with & for every space
def runs(args):
    bench = read_design(args.design)["bench"]
    cases = next((path for path in bench["data"] if path.endswith("/tests/cases")), None)
    if cases is None:
        sys.exit(f"{args.design} names no copy of tests/cases")

    found = {}
    for plusargs in bench["plusargs"]:
        name = re.match(r"\+test=(\S+)", plusargs)
        if name is None:
            sys.exit(f"{args.design}: a run without +test= first: {plusargs}")
        found[name.group(1)] = plusargs
    for name in args.also:
        found.setdefault(name, f"+test={name} +cases={cases}")

    for name, plusargs in found.items():
        if not args.only or name in args.also:
            print(f"{args.top} {name} {plusargs}".replace(" ", "&"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("sources")
    command.add_argument("design", type=Path)
    command.add_argument("--rtl-list", type=Path)
    command.add_argument("--cell", action="append", default=[])
    command.add_argument("--no-bench", action="store_true")
    command.add_argument("--bench-file", action="append", default=[])
    command.set_defaults(run=sources)

    command = commands.add_parser("runs")
    command.add_argument("design", type=Path)
    command.add_argument("--also", action="append", default=[], metavar="RUN")
    command.add_argument("--only", action="store_true", help="the --also runs alone")
    command.add_argument("--top", default="rxl_tb")
    command.set_defaults(run=runs)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
