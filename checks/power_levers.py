"""Estimates what each power lever could save at each level and load.

It reads each run's sign-off folder (activity, instances, report) and its
breakdown folder (the timer's clock-pin pass), for revision A's runs of
make power-loads. Every figure is an estimate from the measured activity,
and none comes from a changed layout.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

LEVELS = ("rxl_sublink", "rxl_demux", "rxl_top")
LOADS = ("sustained", "light", "idle")
COPIES = {"rxl_sublink": 4, "rxl_demux": 1, "rxl_top": 1}
MINORITY = 0.25


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


def read_tsv(path, columns):
    text = need(path).read_text()
    if not text.endswith("\n"):
        raise Failure(f"{path} ends within a line, so it was cut short")
    lines = text[:-1].split("\n")
    header = lines[0].split("\t")
    if any(column not in header for column in columns):
        raise Failure(f"{path} lacks one of the columns {', '.join(columns)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        for column in columns:
            if column.endswith("_w"):
                try:
                    row[column] = float(row[column])
                except ValueError:
                    raise Failure(f"{path} line {number}: {column} is not a number") from None
        rows[row["instance"]] = row
    return rows


# Toggle rate (per second) and the share of time high of each pin
def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    for number, line in enumerate(need(path).read_text().splitlines(), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.fullmatch(line)
        if match is None:
            raise Failure(f"{path} line {number}: can't read '{line[:80]}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path} sets no activity")
    return activity


def pin_activity(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        raise Failure(f"no activity for {key}")
    return activity[key]


def estimate(signoff_run, breakdown_run):
    report = json.loads(need(signoff_run / "report.json").read_text())
    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        raise Failure(f"{signoff_run}: the power check did not pass")
    activity = read_activity(signoff_run / "activity" / "activity.tcl")
    clock_rate, _ = activity.get("core_clk", (0.0, 0.0))
    if clock_rate <= 0:
        raise Failure(f"{signoff_run}: core_clk has no activity")
    cycles_per_second = clock_rate / 2

    command = read_tsv(signoff_run / "power" / "instances.tsv", ("instance", "cell", "total_w"))
    full = read_tsv(breakdown_run / "flow" / "instances_full.tsv",
                    ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w", "flags"))
    clock_pass = read_tsv(breakdown_run / "flow" / "instances_clock.tsv", ("instance", "internal_w"))
    clock_cells = read_tsv(breakdown_run / "flow" / "clock_cells.tsv", ("instance",))

    # Register files: each clock pin idles when its enable is low
    files_saving = 0.0
    files_clock = 0.0
    files = [name for name, row in full.items() if row["cell"].startswith("fakeregfile_")]
    for name in files:
        pins = clock_pass[name]["internal_w"]
        files_clock += pins
        read_high = pin_activity(activity, name, "ren_in")[1]
        write_high = pin_activity(activity, name, "wen_in")[1]
        files_saving += pins / 2 * (1 - read_high) + pins / 2 * (1 - write_high)
    gates = [row for row in full.values() if "clock_gate" in row["flags"].split(",")]
    gate_power = sum(row["total_w"] for row in gates) / len(gates) if gates else 0.0
    files_cost = 2 * len(files) * gate_power

    # Registers clocked in every cycle whose output changes in under a quarter of them
    registers = [name for name, row in full.items()
                 if "sequential" in row["flags"].split(",") and "clock_gate" not in row["flags"].split(",")]
    full_rate = {}
    for name in registers:
        cell = full[name]["cell"]
        full_rate[cell] = max(full_rate.get(cell, 0.0), clock_pass[name]["internal_w"])
    quiet_count = 0
    quiet_clock = 0.0
    quiet_saving = 0.0
    for name in registers:
        pins = clock_pass[name]["internal_w"]
        if pins < 0.9 * full_rate[full[name]["cell"]]:
            continue
        output = "QN" if f"{name}.QN" in activity else "Q"
        changes = pin_activity(activity, name, output)[0] / cycles_per_second
        if changes < MINORITY:
            quiet_count += 1
            quiet_clock += pins
            quiet_saving += pins * (1 - changes)

    # Clock tree buffers, hold buffers and threshold voltage
    tree_internal = sum(full[name]["internal_w"] for name in clock_cells
                        if name in full and set(full[name]["flags"].split(",")) & {"buffer", "inverter"})
    hold = [name for name in command if name.startswith("hold")]
    hold_power = sum(command[name]["total_w"] for name in hold)
    fast_leakage = sum(row["leakage_w"] for row in full.values() if re.search(r"_(SL|L)$", row["cell"]))

    milli = 1e3
    return {
        "power_mw": report["figures"]["power_mw"],
        "files": len(files),
        "files_clock_mw": files_clock * milli,
        "files_saving_mw": files_saving * milli,
        "files_cost_mw": files_cost * milli,
        "quiet_registers": quiet_count,
        "registers": len(registers),
        "quiet_clock_mw": quiet_clock * milli,
        "quiet_saving_mw": quiet_saving * milli,
        "tree_internal_mw": tree_internal * milli,
        "hold_buffers": len(hold),
        "hold_mw": hold_power * milli,
        "fast_leakage_mw": fast_leakage * milli,
    }


# The block's power by part at one load: each level's breakdown, counted with
# its copies, the top's partition rows left out
def block_parts(power_dir, rev, load):
    parts = {}
    for level in LEVELS:
        path = need(power_dir / run_name(level, rev, load) / "breakdown.csv")
        with open(path, newline="") as file:
            rows = [row for row in csv.DictReader(file) if row.get("table") == "parts"]
        if not rows:
            raise Failure(f"{path} has no parts rows")
        for row in rows:
            if row["name"] in ("sum", "power_mw", "partitions"):
                continue
            try:
                values = [float(row[column] or 0.0) for column in ("internal_mw", "switching_mw", "leakage_mw", "total_mw")]
            except (KeyError, ValueError):
                raise Failure(f"{path}: can't read the row {row.get('detail')}") from None
            key = row["name"]
            if key == "register files":
                key = "register files' clock pins" if row["detail"].startswith("clock pins") else "register files, the rest"
            total = parts.setdefault(key, [0.0, 0.0, 0.0, 0.0])
            for index, value in enumerate(values):
                total[index] += COPIES[level] * value
    return parts


def run_name(level, rev, load):
    return f"rxl_sublink-{load}" if level == "rxl_sublink" else f"{level}-{rev}-{load}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff-dir", type=Path, default=Path("build/signoff"))
    parser.add_argument("--power-dir", type=Path, default=Path("build/power"))
    parser.add_argument("--rev", default="a")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rows = []
    try:
        for load in LOADS:
            for level in LEVELS:
                name = run_name(level, args.rev, load)
                figures = estimate(args.signoff_dir / name, args.power_dir / name)
                rows.append({"load": load, "level": level, "copies": COPIES[level], **figures})
    except Failure as failure:
        print(f"POWER LEVERS FAIL: {failure}")
        sys.exit(1)

    try:
        blocks = {load: block_parts(args.power_dir, args.rev, load) for load in LOADS}
    except Failure as failure:
        print(f"POWER LEVERS FAIL: {failure}")
        sys.exit(1)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    block_file = args.out.with_name("block_parts.csv")
    with open(block_file, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(("load", "part", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"))
        for load, parts in blocks.items():
            total = sum(values[3] for values in parts.values())
            top = next(row for row in rows if row["load"] == load and row["level"] == "rxl_top")
            if abs(total - top["power_mw"]) > 0.005 * top["power_mw"]:
                print(f"POWER LEVERS FAIL: the block's parts at the {load} load add up to {total:.3f} mW, "
                      f"the top's power_mw is {top['power_mw']:.3f} mW")
                sys.exit(1)
            print(f"block at the {load} load: {total:.2f} mW, the top's power_mw {top['power_mw']:.2f} mW")
            for part, values in parts.items():
                writer.writerow((load, part, *(f"{value:.3f}" for value in values), f"{100 * values[3] / total:.1f}"))
                print(f"  {part:28} {values[3]:8.3f} mW {100 * values[3] / total:5.1f} %")

    with open(args.out, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    print("load       level        power  files: clock saving cost   quiet regs: clock saving   tree   hold (n)         fast leak")
    for row in rows:
        print(f"{row['load']:10} {row['level']:12} {row['power_mw']:7.2f}  "
              f"{row['files_clock_mw']:7.2f} {row['files_saving_mw']:7.2f} {row['files_cost_mw']:5.2f}   "
              f"{row['quiet_registers']:5}/{row['registers']:<5} {row['quiet_clock_mw']:6.3f} {row['quiet_saving_mw']:6.3f}   "
              f"{row['tree_internal_mw']:6.3f} {row['hold_mw']:6.3f} ({row['hold_buffers']:4})   {row['fast_leakage_mw']:.4f}")
    print("block, every copy counted: load, register-file gates less their cost, quiet registers, tree buffers' "
          "internal power, hold buffers, LVT and SLVT leakage (mW)")
    for load in LOADS:
        level_rows = [row for row in rows if row["load"] == load]
        def block(key):
            return sum(row["copies"] * row[key] for row in level_rows)
        print(f"  {load:10} {block('files_saving_mw') - block('files_cost_mw'):8.2f} {block('quiet_saving_mw'):7.2f} "
              f"{block('tree_internal_mw'):6.2f} {block('hold_mw'):6.2f} ({sum(row['copies'] * row['hold_buffers'] for row in level_rows)}) "
              f"{block('fast_leakage_mw'):6.3f}")
    print(f"POWER LEVERS written to {args.out}")


if __name__ == "__main__":
    main()
