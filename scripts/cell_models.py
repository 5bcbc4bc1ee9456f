#!/usr/bin/env python3
"""Write simulation models for every kit cell that the netlists instantiate.

The kit ships Verilog for its RVT cells only. The LVT and SLVT cells have the
same function, so each is written as a renamed copy of its RVT twin. The
kit's files are read in place and the models go to a file in the build
folder. A cell with no model is an error.
"""
import argparse
import glob
import os
import re
import sys

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", re.M)
BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+)\b.*?^\s*end\1\b", re.M | re.S)


def kit_blocks(model_dir):
    modules = {}
    primitives = {}
    paths = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v")))
    if not paths:
        raise SystemExit(f"no cell models in {model_dir}")
    for path in paths:
        for match in BLOCK.finditer(open(path).read()):
            kind, name = match.group(1), match.group(2)
            table = modules if kind == "module" else primitives
            table.setdefault(name, match.group(0))
    return modules, primitives


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, nargs="+", help="gate-level Verilog")
    parser.add_argument("--models", required=True, help="the kit's stdcell Verilog folder")
    parser.add_argument("-o", "--output", required=True, help="model file to write")
    args = parser.parse_args()

    modules, primitives = kit_blocks(args.models)
    cells = set()
    for netlist in args.netlist:
        found = set(INSTANCE.findall(open(netlist).read()))
        if not found:
            raise SystemExit(f"no kit cells in {netlist}")
        cells |= found
    cells = sorted(cells)

    missing = []
    text = ["`timescale 1ns/10ps", ""]
    text += [primitives[name] + "\n" for name in sorted(primitives)]
    for cell in cells:
        twin = CELL_SUFFIX.sub("_ASAP7_75t_R", cell)
        if twin not in modules:
            missing.append(cell)
            continue
        body = modules[twin]
        text.append(re.sub(r"\b%s\b" % re.escape(twin), cell, body, count=1) + "\n")
    if missing:
        print("no model for: " + " ".join(missing), file=sys.stderr)
        return 1

    with open(args.output, "w") as out:
        out.write("\n".join(text))
    print(f"{len(cells)} cells, {len(primitives)} primitives: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
