#!/usr/bin/env python3
"""Fail flat timing or the clock report on what sign-off would refuse."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report, pending_keys  # noqa: E402

FLAT_SECTIONS = ["summary", "reference", "loop_setup", "loop_hold", "ports", "setup", "hold", "tiles", "endpoints", "end"]
PATH_SECTIONS = ["loop_setup", "loop_hold", "ports", "setup", "hold"]
NO_LOOP = "no loop path in this mode"
SLACKS = [
    ("loop-setup", "loop_setup_ps", "loop setup, tile to tile through pm_*"),
    ("loop-hold", "loop_hold_ps", "loop hold, tile to tile through pm_*"),
    ("tile-setup", "tile_end_setup_ps", "setup at tile endpoints, from anywhere"),
    ("tile-hold", "tile_end_hold_ps", "hold at tile endpoints, from anywhere"),
    ("output-setup", "output_setup_ps", "setup at output ports"),
    ("output-hold", "output_hold_ps", "hold at output ports"),
    ("input-setup", "input_setup_ps", "setup from input ports"),
    ("input-hold", "input_hold_ps", "hold from input ports"),
    ("setup", "setup_ps", "setup, every path"),
    ("hold", "hold_ps", "hold, every path"),
]
COUNTS = ["setup_violations", "hold_violations"]
CLOCKS = ["core_clk", "fabric_clk"]
CLOCK_FIGURES = ["min_ps", "max_ps", "mean_ps", "skew_ps", "early_ps", "late_ps"]


def key_value_lines(path):
    lines = []
    for line in open(path):
        if not line.strip():
            continue
        fields = {}
        for word in line.split():
            if "=" not in word:
                raise ValueError(f"{path}: '{word}' is no key=value")
            key, value = word.split("=", 1)
            fields[key] = value
        lines.append(fields)
    if not lines:
        raise ValueError(f"{path}: empty")
    return lines


def number(fields, key, path, allow_none=False):
    if key not in fields:
        raise ValueError(f"{path}: no {key}")
    if fields[key] == "none" and allow_none:
        return None
    try:
        return float(fields[key])
    except ValueError:
        raise ValueError(f"{path}: {key}={fields[key]} is no number") from None


def sections(path):
    text = open(path).read()
    parts = re.split(r"^### section (\S+)\s*$", text, flags=re.M)
    found = {}
    for name, body in zip(parts[1::2], parts[2::2]):
        found[name] = body
    return found


def check_flat_run(reports, mode, corner, level, report):
    tag = f"{mode}_{corner}"
    kv_path = os.path.join(reports, f"flat_{tag}.kv")
    rpt_path = os.path.join(reports, f"flat_{tag}.rpt")
    lines = key_value_lines(kv_path)
    if len(lines) != 1:
        raise ValueError(f"{kv_path}: {len(lines)} lines, not one")
    fields = lines[0]
    if fields.get("corner") != corner or fields.get("mode") != mode:
        raise ValueError(f"{kv_path}: names corner {fields.get('corner')} mode {fields.get('mode')}")

    found = sections(rpt_path)
    for name in FLAT_SECTIONS:
        if name not in found:
            raise ValueError(f"{rpt_path}: no section {name}")
    for name in PATH_SECTIONS:
        body = found[name]
        if NO_LOOP in body and name.startswith("loop"):
            continue
        slacks = re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", body, re.M)
        if not slacks:
            raise ValueError(f"{rpt_path}: section {name} has no path with a slack")

    # Port budgets count from a register of the top, as in the top's own
    # sign-off, and never from one inside a tile copy
    references = {}
    lines = [line for line in found["reference"].splitlines() if line.strip()]
    for line in lines[1:]:
        match = re.match(r"^(\S+)\s+(-?[\d.]+)\s+(\S+)$", line)
        if not match:
            raise ValueError(f"{rpt_path}: reference line '{line}' does not parse")
        references[match.group(1)] = (float(match.group(2)), match.group(3))
    for clock in CLOCKS:
        if clock not in references:
            raise ValueError(f"{rpt_path}: no port budget reference for {clock}")
        latency, pin = references[clock]
        report.check(f"flat-{level}-reference", not re.match(r"^u_tile_\d+/", pin),
                     f"{mode} {corner}: {clock} budgets from {pin}, {latency:.1f} ps")

    # Each slack in the key/value line must also be the summary's figure
    summary = {}
    for line in found["summary"].splitlines():
        match = re.match(r"^(\S.*?)\s{2,}(-?[\d.]+|none)\s*$", line)
        if match:
            summary[match.group(1)] = match.group(2)
    for key, item, label in SLACKS:
        allow_none = item.startswith("loop") and mode != "func"
        value = number(fields, item, kv_path, allow_none)
        if label not in summary:
            raise ValueError(f"{rpt_path}: summary has no '{label}'")
        if (value is None) != (summary[label] == "none") or (
                value is not None and abs(float(summary[label]) - value) > 0.05):
            raise ValueError(f"{rpt_path}: summary '{label}' {summary[label]} differs from {kv_path}")
        if value is None:
            section = "loop_" + item.split("_")[1]
            if NO_LOOP not in found[section]:
                raise ValueError(f"{rpt_path}: {item} is none but section {section} shows a path")
            print(f"NOTE    {f'flat-{level}-{key}':44s} {mode} {corner}: no loop path in this mode")
            continue
        report.check(f"flat-{level}-{key}", value >= 0.0, f"{mode} {corner}: {label} {value:+.1f} ps")
    for item in COUNTS:
        number(fields, item, kv_path)
    clocks = check_clock_files(reports, f"clock_flat_{tag}")
    print(f"INFO    {mode} {corner}: {int(float(fields['setup_violations']))} setup and "
          f"{int(float(fields['hold_violations']))} hold violating endpoints; "
          + "; ".join(f"{name} {fig['sinks']} sinks, skew {fig['skew_ps']:.1f} ps" for name, fig in clocks.items())
          + f"; {fields.get('seconds', '?')} s")


def check_clock_files(reports, base):
    kv_path = os.path.join(reports, base + ".kv")
    rpt_path = os.path.join(reports, base + ".rpt")
    text = open(rpt_path).read()
    if not re.search(r"^### end\s*$", text, re.M):
        raise ValueError(f"{rpt_path}: no end mark")
    clocks = {}
    for fields in key_value_lines(kv_path):
        name = fields.get("clock")
        if not name:
            raise ValueError(f"{kv_path}: a line without clock=")
        sinks = int(number(fields, "sinks", kv_path))
        if sinks == 0:
            raise ValueError(f"{kv_path}: clock {name} has no sinks")
        figures = {"sinks": sinks}
        for key in CLOCK_FIGURES:
            figures[key] = number(fields, key, kv_path)
        if not re.search(rf"^### clock {re.escape(name)} ", text, re.M):
            raise ValueError(f"{rpt_path}: no section for clock {name}")
        table = re.search(rf"^### clock {re.escape(name)} .*?^all\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)",
                          text, re.M | re.S)
        if not table or int(table.group(1)) != sinks or abs(float(table.group(5)) - figures["skew_ps"]) > 0.05:
            raise ValueError(f"{rpt_path}: the table of clock {name} does not parse or differs from {kv_path}")
        clocks[name] = figures
    if not clocks:
        raise ValueError(f"{kv_path}: no clock")
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", required=True)
    parser.add_argument("--corners", default="ss ff")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--clock-levels", default="",
                        help="check the clock report of these levels (tile, flat) in place of flat timing")
    parser.add_argument("--level", default="motueka_tsd",
                        help="level in the keys, flat-LEVEL-ITEM; LEVEL_GRADE for a grade other than 1g05")
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()

    report = Report(pending_keys(args.pending))
    unread = 0
    for corner in args.corners.split():
        for mode in args.modes.split():
            try:
                if args.clock_levels:
                    for level in args.clock_levels.split():
                        base = f"clock_{level}_{mode}_{corner}"
                        for name, fig in check_clock_files(args.reports, base).items():
                            report.check(f"{base}-{name}", True, f"{fig['sinks']} sinks, latency "
                                         f"{fig['min_ps']:.1f} to {fig['max_ps']:.1f} ps "
                                         f"(mean {fig['mean_ps']:.1f}), skew {fig['skew_ps']:.1f} ps")
                else:
                    check_flat_run(args.reports, mode, corner, args.level, report)
            except (OSError, ValueError) as error:
                unread += 1
                print(f"FAIL    {mode} {corner}: the report could not be read: {error}")
    print(f"{report.passed} passed, {report.failed} failed, {report.waiting} pending, {unread} unread")
    return 1 if report.failed or unread else 0


if __name__ == "__main__":
    sys.exit(main())
