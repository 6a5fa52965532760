"""Prints a sign-off configuration with its includes read in, as one JSON document.

Run from the project's root. The included files are read first, in the
order listed, and the file's own keys last, which is the order in which the
sign-off command lists the entries of an array of tables. A key given in two
files is an error, as it is for the command, so the printout is the
configuration that a run of it sees.
"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


def substitute(value, variables):
    if isinstance(value, str):
        return re.sub(r"\$(\w+)", lambda m: variables.get(m.group(1), m.group(0)), value)
    if isinstance(value, list):
        return [substitute(item, variables) for item in value]
    if isinstance(value, dict):
        return {key: substitute(item, variables) for key, item in value.items()}
    return value


def merge(into, new, where):
    for key, value in new.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, f"{where}{key}.")
        elif (isinstance(into[key], list) and isinstance(value, list)
              and all(isinstance(item, dict) for item in into[key] + value)):
            into[key] = into[key] + value
        else:
            sys.exit(f"{where}{key} is given twice")


def read(path, variables, seen):
    if path in seen:
        sys.exit(f"{path} is included twice")
    seen.add(path)
    if not Path(path).is_file():
        sys.exit(f"no file {path}")
    data = substitute(tomllib.loads(Path(path).read_text()), variables)
    includes = data.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    config = {}
    for include in includes:
        merge(config, read(include, variables, seen), "")
    merge(config, data, "")
    return config


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", help="the configuration, relative to the project's root")
    parser.add_argument("-D", dest="defines", action="append", default=[], metavar="NAME=VALUE",
                        help="set an entry of [vars]")
    args = parser.parse_args()

    variables = tomllib.loads(Path(args.config).read_text()).get("vars", {})
    for define in args.defines:
        name, _, value = define.partition("=")
        if name not in variables:
            sys.exit(f"{args.config} has no entry {name} in [vars]")
        variables[name] = value
    config = read(args.config, {key: str(value) for key, value in variables.items()}, set())
    config["vars"] = variables
    print(json.dumps(config, indent=1, sort_keys=True))


if __name__ == "__main__":
    main()
