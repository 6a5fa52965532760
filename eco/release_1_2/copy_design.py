"""Generates the design.json of a patched copy (build/eco/design.json) from the copy's own.

The copy is laid out like the project's root, and the sign-off command reads
design.json from the root, so every source, bench file, data folder and the
model get the copy's folder in front. The specification and the flow's files
are not copied and keep their paths. Each run of the bench gets +cases= with
the copy's vector files, which the bench would otherwise read from the root.
"""

import argparse
import json
import sys
from pathlib import Path


def moved(copy, path):
    target = copy / path
    if not target.exists():
        sys.exit(f"{path} is not in the copy {copy}")
    return target.as_posix()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("copy", type=Path, help="the copy's folder, relative to the project's root")
    args = parser.parse_args()
    copy = args.copy
    design_file = copy / "design.json"
    design = json.loads(design_file.read_text())
    if any(path.startswith(copy.as_posix() + "/") for path in design["files"]):
        sys.exit(f"{design_file} already points into {copy}")

    design["files"] = [moved(copy, path) for path in design["files"]]
    design["inc"] = [moved(copy, path) for path in design["inc"]]
    design["model"] = moved(copy, design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(copy, path) for path in bench[key]]

    cases = moved(copy, "tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

    design_file.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
