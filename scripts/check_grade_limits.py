#!/usr/bin/env python3
"""Hold each speed grade's limits to its level's limits, line by line.

A grade's file (NAME_GRADE.limits.toml) may differ from its level's file
(NAME.limits.toml) only in the core clock's functional period and
uncertainty, the longest max delay, the figure and value of the throughput
goal and the comment above that goal, and in goals of the grade's own
appended after the level's last line (GRADE_GOALS: a figure, a value and a
bound each, under comments). Any other changed, added or removed line fails.
"""
import argparse
import glob
import os
import re
import sys

TABLE = re.compile(r"^\s*\[\[?\s*([\w.]+)\s*\]\]?")
KEY = re.compile(r"^\s*([\w.]+)\s*=")
COMMENT = re.compile(r"^\s*(#.*)?$")

# Goals that a grade may add to its level's, with their keys and values: the
# power of a 130 GBd chip of seven copies against eight of grade 1g05 at TT
# on the workload (8 x 380.64 mW)
GRADE_GOALS = {"power_mw_seven_copies": {"figure": '"power_mw_seven_copies"', "value": '"power_mw * 7.0"',
                                         "max": "3045.0"}}


def blocks(lines):
    """Each line with the table header it stands under and the keys of that table."""
    tables = []
    current = {"name": "", "keys": {}}
    for line in lines:
        header = TABLE.match(line)
        if header:
            current = {"name": header.group(1), "keys": {}}
            tables.append(current)
        key = KEY.match(line)
        if key and not header:
            current["keys"][key.group(1)] = line.split("=", 1)[1].split("#", 1)[0].strip()
        yield current, line


def allowed(table, key):
    """Whether the grade may change this key of this table."""
    name = table["name"]
    keys = table["keys"]
    if name == "timing" and key == "max_delay_ns":
        return True
    if name == "timing.clock" and key in ("period_ns", "uncertainty_ns"):
        return "core_clk" in keys.get("name", "") and '"func"' in keys.get("modes", "")
    if name == "goal" and key in ("figure", "value"):
        return keys.get("figure", "").startswith('"throughput_gbaud_')
    return False


def goal_comment(lines, number):
    """Whether line number (from 1) is a comment in the run of comments
    directly above a throughput goal's table."""
    index = number - 1
    if not lines[index].lstrip().startswith("#"):
        return False
    while index < len(lines) and lines[index].lstrip().startswith("#"):
        index += 1
    if index >= len(lines) or not re.match(r"^\s*\[\[\s*goal\s*\]\]", lines[index]):
        return False
    for line in lines[index + 1:]:
        if TABLE.match(line):
            break
        key = KEY.match(line)
        if key and key.group(1) == "figure":
            return '"throughput_gbaud_' in line
    return False


def appended_goals(lines, first):
    """Faults of the lines after the level's last one: comments, blank lines
    and [[goal]] tables of GRADE_GOALS with exactly their keys."""
    faults = []
    goals = []
    for number, line in enumerate(lines, start=first):
        header = TABLE.match(line)
        if header:
            if header.group(1) != "goal" or not line.strip().startswith("[["):
                faults.append(f"line {number} adds table [{header.group(1)}]")
            goals.append({"line": number, "keys": {}})
            continue
        if COMMENT.match(line):
            continue
        key = KEY.match(line)
        if not key or not goals:
            faults.append(f"line {number} added outside a goal: {line.strip()!r}")
            continue
        goals[-1]["keys"][key.group(1)] = line.split("=", 1)[1].split("#", 1)[0].strip()
    for goal in goals:
        figure = goal["keys"].get("figure", "").strip('"')
        if figure not in GRADE_GOALS:
            faults.append(f"line {goal['line']} adds a goal that no grade may add: {figure or 'no figure'}")
        elif goal["keys"] != GRADE_GOALS[figure]:
            faults.append(f"line {goal['line']} goal {figure} reads {goal['keys']}, "
                          f"not {GRADE_GOALS[figure]}")
    return faults


def compare(level_path, grade_path):
    level = open(level_path).read().splitlines()
    grade = open(grade_path).read().splitlines()
    if len(grade) < len(level):
        return [f"{len(grade)} lines against the level's {len(level)}"]
    faults = appended_goals(grade[len(level):], len(level) + 1)
    grade = grade[:len(level)]
    # Table keys are read whole first, so that a key's context holds the
    # table's name and modes wherever they stand in it
    level_tables = [table for table, _ in blocks(level)]
    grade_tables = [table for table, _ in blocks(grade)]
    for number, (old, new) in enumerate(zip(level, grade), start=1):
        if old == new:
            continue
        if goal_comment(level, number) and goal_comment(grade, number):
            continue
        old_key = KEY.match(old)
        new_key = KEY.match(new)
        if not old_key or not new_key or old_key.group(1) != new_key.group(1):
            faults.append(f"line {number} changed: {new.strip()!r}")
            continue
        key = old_key.group(1)
        if not (allowed(level_tables[number - 1], key) and allowed(grade_tables[number - 1], key)):
            faults.append(f"line {number} changes {key} of [{level_tables[number - 1]['name']}]: {new.strip()!r}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder of the limits files")
    args = parser.parse_args()

    pairs = []
    for path in sorted(glob.glob(os.path.join(args.folder, "*.limits.toml"))):
        stem = os.path.basename(path)[: -len(".limits.toml")]
        if "_" not in stem:
            continue
        level, grade = stem.rsplit("_", 1)
        if not re.fullmatch(r"\d+g\d+", grade):
            continue
        level_path = os.path.join(args.folder, f"{level}.limits.toml")
        pairs.append((level, grade, level_path, path))
    if not pairs:
        print(f"FAIL    grade-limits: no grade limits file in {args.folder}")
        return 1

    failed = 0
    for level, grade, level_path, grade_path in pairs:
        key = f"grade-limits-{level}_{grade}"
        if not os.path.isfile(level_path):
            print(f"FAIL    {key:40s} no {os.path.basename(level_path)} to compare with")
            failed += 1
            continue
        faults = compare(level_path, grade_path)
        if faults:
            failed += 1
            print(f"FAIL    {key:40s} {len(faults)} line(s) beyond the grade's own")
            for fault in faults:
                print(f"        {fault}")
        else:
            print(f"PASS    {key:40s} differs from {os.path.basename(level_path)} only in the grade's lines")
    print(f"{len(pairs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
