#!/usr/bin/env python3
"""Hold the placed tile and top to the floorplan and scan targets.

Reads the placed DEF of each level, the LEF views it needs for sizes and the
flow's own settings with the speed grade's, and prints one line per check.
The spare cells are checked in every stage DEF that the grade's flow writes,
from placement on, against the level's plan and the placed layout. A
failing check that tb/pending lists under its key (floorplan-LEVEL-CHECK,
LEVEL_GRADE for a grade other than 1g05) is reported as pending; any other
failure makes the exit status 1.
"""
import argparse
import glob
import os
import re
import subprocess
import sys

import numpy

KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
FLIPPED_X = {"FN", "S"}
BASE_GRADE = "1g05"
FILL_CELLS = ("FILLER", "DECAP")

# Spare cells: spare_NN_KIND for each kind of a level's spare_cells map in
# group NN, and the group's tie cell spare_NN_tie, whose net holds every
# input of the group
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_(\d{2})_(\w+)$")
SPARE_TIE = "tie"
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")


def grade_level(level, grade):
    """A level's name in item keys: the level itself in the base grade."""
    return level if grade == BASE_GRADE else f"{level}_{grade}"


class Def:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.blockages = 0
        self.parse(open(path).read())

    def parse(self, text):
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if units:
            self.units = float(units.group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not die:
            raise ValueError(f"{self.path}: no DIEAREA")
        self.die = [int(value) / self.units for value in die.groups()]

        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[name] = (master, status, int(x) / self.units, int(y) / self.units, orient)
            else:
                self.components[name] = (master, "UNPLACED", 0.0, 0.0, "N")

        section = self.section(text, "PINS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            if "+ SPECIAL" in rest or "+ USE POWER" in rest or "+ USE GROUND" in rest:
                continue
            layer = re.search(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            self.pins[name] = (
                layer.group(1) if layer else None,
                int(place.group(1)) / self.units if place else None,
                int(place.group(2)) / self.units if place else None,
            )

        section = self.section(text, "NETS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])

        section = self.section(text, "SPECIALNETS")
        self.special_layers = set(re.findall(r"\b(M\d)\b", section))
        self.blockages = len(re.findall(r"-\s+PLACEMENT", self.section(text, "BLOCKAGES")))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def tcl_settings(path):
    """Numeric settings of a flow file; an empty value, {}, reads as None."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set (\w+) ([-\d.]+|\{\})\s*$", line)
        if match:
            settings[match.group(1)] = None if match.group(2) == "{}" else float(match.group(2))
    return settings


def flow_settings(flow_dir, grade):
    """The level's settings, then its grade's, which win. A grade's {} unsets."""
    settings = tcl_settings(os.path.join(flow_dir, "settings.tcl"))
    settings.update(tcl_settings(os.path.join(flow_dir, f"grade_{grade}.tcl")))
    return {name: value for name, value in settings.items() if value is not None}


def routing_top_layer(flow_dir):
    tops = set()
    for path in glob.glob(os.path.join(flow_dir, "*.tcl")):
        for line in open(path):
            match = re.match(r"\s*set_routing_layers\s+-signal\s+M\d-(M\d)", line)
            if match:
                tops.add(match.group(1))
    return tops


def pending_keys(path):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.failed = 0
        self.passed = 0
        self.waiting = 0

    def check(self, key, ok, text):
        if ok:
            self.passed += 1
            print(f"PASS    {key:40s} {text}")
        elif key in self.pending:
            self.waiting += 1
            print(f"PENDING {key:40s} {text}")
        else:
            self.failed += 1
            print(f"FAIL    {key:40s} {text}")


def edge_of(x, y, die, tolerance=1.0):
    llx, lly, urx, ury = die
    if abs(x - llx) <= tolerance:
        return "W"
    if abs(x - urx) <= tolerance:
        return "E"
    if abs(y - lly) <= tolerance:
        return "S"
    if abs(y - ury) <= tolerance:
        return "N"
    return "inside"


def cell_area(design, sizes, skip=()):
    total = 0.0
    for master, status, _, _, _ in design.components.values():
        if master in sizes and not master.startswith(skip):
            width, height = sizes[master]
            total += width * height
    return total


SCAN_TILE = "acs_tile"
SYNC_FIRST_STAGE = re.compile(r"_sync\.stage_1\b")


def tap_masters(design):
    return {value[0] for value in design.components.values() if value[0].startswith("TAPCELL")}


def scan_loads(design, loads, index):
    """Scan output port, SI pins and tile scan inputs among a net's loads."""
    found = []
    for component, pin in loads:
        if component == "PIN" and pin == f"scan_out[{index}]":
            found.append((component, pin))
        elif pin == "SI":
            found.append((component, pin))
        elif pin.startswith("scan_in[") and design.components.get(component, ("",))[0] == SCAN_TILE:
            found.append((component, pin))
    return found


def through_buffers(design, net, index, loads_of, net_of_pin, depth=16):
    """The net behind buffers or inverter pairs that reaches the next scan element."""
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            for component, pin in loads_of.get(current, []):
                if pin != "A" or component == "PIN":
                    continue
                if not re.match(r"(BUF|HB|INV|CKINV)", design.components.get(component, ("",))[0]):
                    continue
                output = net_of_pin.get((component, "Y"))
                if output is None:
                    continue
                if scan_loads(design, loads_of.get(output, []), index):
                    return output
                following.append(output)
        frontier = following
    return None


def trace_chains(design, count, tile_lengths=None):
    """Follow scan_in[i] through SI and QN pins, and through a tile's scan_in[j]
    to its scan_out[j], to scan_out[i]. Returns each chain's length (None where
    it breaks) and its last element."""
    loads_of = {}
    net_of_pin = {}
    for net, pins in design.nets.items():
        for component, pin in pins:
            loads_of.setdefault(net, []).append((component, pin))
            net_of_pin[(component, pin)] = net

    chains = []
    for index in range(count):
        net = net_of_pin.get(("PIN", f"scan_in[{index}]"))
        length = 0
        last = None
        complete = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            loads = scan_loads(design, loads_of.get(net, []), index)
            if not loads:
                net = through_buffers(design, net, index, loads_of, net_of_pin)
                continue
            component, pin = loads[0]
            if component == "PIN":
                complete = True
                break
            if pin == "SI":
                length += 1
                last = component
                net = net_of_pin.get((component, "QN"))
                continue
            part = int(pin[len("scan_in["):-1])
            if tile_lengths is None or part not in tile_lengths:
                break
            length += tile_lengths[part]
            last = f"{component}/scan_out[{part}]"
            net = net_of_pin.get((component, f"scan_out[{part}]"))
        chains.append((length if complete else None, last))
    return chains


def tile_chain_lengths(path):
    """Lengths of the tile's chains from its stitching report."""
    lengths = {}
    for line in open(path):
        match = re.match(r"chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise ValueError(f"{path}: no chain lines")
    return lengths


def check_tile(root, build_root, grade, report):
    level = grade_level("acs_tile", grade)
    flow = os.path.join(root, "flow/acs_tile")
    settings = flow_settings(flow, grade)
    build = os.path.join(root, build_root, "acs_tile")
    sizes = lef_sizes(glob.glob(os.path.join(KIT_LEF_DIR, "asap7sc7p5t_28_*_1x_220121a.lef")))
    floorplan = Def(os.path.join(build, "2_floorplan.def"))
    placed = Def(os.path.join(build, "4_place.def"))

    llx, lly, urx, ury = placed.die
    height = ury - lly
    report.check(f"floorplan-{level}-height", abs(height - settings["tile_height"]) < 0.01,
                 f"tile height {height:.3f} um, decision memory rows {settings['tile_height']:.3f} um")
    if "tile_outline_width" in settings:
        width = urx - llx
        report.check(f"floorplan-{level}-width", abs(width - settings["tile_outline_width"]) < 0.01,
                     f"tile width {width:.3f} um, grade {grade} outline {settings['tile_outline_width']:.3f} um")

    # Cells and taps over the core, as the floorplan sized it; fill and
    # decaps exist only after routing and are left out there
    core = (urx - llx - 2 * settings["core_margin_x"]) * \
        (ury - lly - settings["core_margin_bottom"] - settings["core_margin_top"])
    used = cell_area(floorplan, sizes)
    utilization = 100.0 * used / core
    report.check(f"floorplan-{level}-utilization", 62.0 <= utilization <= 66.0,
                 f"floorplan utilization {utilization:.1f}% (target 64%, band 62 to 66)")
    placed_utilization = 100.0 * cell_area(placed, sizes, FILL_CELLS) / core
    print(f"        {'':40s} placed utilization {placed_utilization:.1f}% "
          "(4_place.def: after placement, before clock tree and hold buffers)")
    routed_path = os.path.join(build, "6_final.def")
    if os.path.exists(routed_path):
        routed_utilization = 100.0 * cell_area(Def(routed_path), sizes, FILL_CELLS) / core
        print(f"        {'':40s} routed utilization {routed_utilization:.1f}% "
              "(6_final.def: after clock tree, hold buffers and repair; without fill and decaps)")
    else:
        print(f"        {'':40s} routed utilization: no 6_final.def")

    bad_layer = [name for name, (layer, _, _) in placed.pins.items() if layer not in LAYERS[:5]]
    report.check(f"floorplan-{level}-pin-layers", not bad_layer,
                 f"{len(placed.pins)} pins on M1 to M5" + (f", not: {bad_layer[:4]}" if bad_layer else ""))

    band_pins = [name for name in placed.pins if name.startswith(("bm_in", "ctl_"))]
    off_band = [name for name in band_pins
                if edge_of(placed.pins[name][1], placed.pins[name][2], placed.die) != "S"]
    report.check(f"floorplan-{level}-band-edge", band_pins and not off_band,
                 f"{len(band_pins)} branch metric and step pins on the band edge (south in R0)"
                 + (f", off it: {off_band[:4]}" if off_band else ""))

    # Spare flops are in no chain
    flops = [name for name, value in placed.components.items()
             if value[0].startswith(("DFF", "SDF")) and not name.startswith(SPARE_PREFIX)]
    spare_flops = sum(1 for name, value in placed.components.items()
                      if value[0].startswith(("DFF", "SDF")) and name.startswith(SPARE_PREFIX))
    plain = [name for name in flops if not placed.components[name][0].startswith("SDF")]
    report.check(f"floorplan-{level}-scan-flops", flops and not plain,
                 f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops, "
                 f"{spare_flops} spare flops left out")
    chains = int(settings["scan_chains"])
    lengths = [length for length, _ in trace_chains(placed, chains)]
    complete = [length for length in lengths if length]
    balanced = complete and max(complete) - min(complete) <= 1
    report.check(f"floorplan-{level}-scan-chains",
                 len(complete) == chains and sum(complete) == len(flops) and balanced,
                 f"chains {lengths}, {sum(complete)} of {len(flops)} flops")

    tops = routing_top_layer(flow)
    report.check(f"floorplan-{level}-routing-layers", tops == {"M5"},
                 f"signal routing up to {sorted(tops)} (the tile owns M1 to M5)")


def check_top(root, build_root, grade, report):
    level = grade_level("motueka_tsd", grade)
    flow = os.path.join(root, "flow/motueka_tsd")
    settings = flow_settings(flow, grade)
    build = os.path.join(root, build_root, "motueka_tsd")
    tile_build = os.path.join(root, build_root, "acs_tile")
    tile_lef = os.path.join(tile_build, "views/acs_tile.lef")
    sizes = lef_sizes([tile_lef, os.path.join(KIT_LEF_DIR, "fakeram_256x128.lef"),
                       os.path.join(KIT_LEF_DIR, "fakeram7_256x32.lef")]
                      + glob.glob(os.path.join(KIT_LEF_DIR, "asap7sc7p5t_28_*_1x_220121a.lef")))
    placed = Def(os.path.join(build, "4_place.def"))

    llx, lly, urx, ury = placed.die
    width = urx - llx
    height = ury - lly
    aspect = max(width, height) / min(width, height)
    report.check(f"floorplan-{level}-aspect", aspect <= 1.25,
                 f"die {width:.1f} x {height:.1f} um, aspect {aspect:.3f} (at most 1.25)")

    sides = [("sym_", "W"), ("lab_", "E"), ("ahb_", "N"), ("fabric_", "N"),
             ("core_", "S"), ("scan_", "S")]
    wrong = []
    for name, (layer, x, y) in placed.pins.items():
        for prefix, side in sides:
            if name.startswith(prefix) and (x is None or edge_of(x, y, placed.die) != side):
                wrong.append(name)
    report.check(f"floorplan-{level}-pin-sides", not wrong,
                 f"{len(placed.pins)} ports on their sides" + (f", wrong: {wrong[:4]}" if wrong else ""))

    # The n-well check knows a tap by its master, taken from the top's own
    # database, so the tiles' taps count only if the top places the same one
    tile_taps = tap_masters(Def(os.path.join(tile_build, "4_place.def")))
    top_taps = tap_masters(placed)
    report.check(f"floorplan-{level}-tap-master", len(tile_taps) == 1 and top_taps == tile_taps,
                 f"top taps {sorted(top_taps)}, tile taps {sorted(tile_taps)} (one master for both)")

    macros = {name: value for name, value in placed.components.items()
              if value[0] in ("acs_tile", "fakeram_256x128", "fakeram7_256x32")}
    counts = {master: sum(1 for value in macros.values() if value[0] == master)
              for master in ("acs_tile", "fakeram_256x128", "fakeram7_256x32")}
    unfixed = [name for name, value in macros.items() if value[1] != "FIXED"]
    report.check(f"floorplan-{level}-macros",
                 counts == {"acs_tile": 16, "fakeram_256x128": 16, "fakeram7_256x32": 2} and not unfixed,
                 f"macros {counts}, all fixed" if not unfixed else f"not fixed: {unfixed[:4]}")

    boxes = {}
    for name, (master, _, x, y, orient) in macros.items():
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes[name] = (x, y, x + w, y + h, master, orient)

    bad_orient = [name for name, box in boxes.items() if box[5] not in ("N", "FN", "S", "FS")]
    report.check(f"floorplan-{level}-orientation", not bad_orient,
                 "tiles and memories unrotated, mirrored where placed so"
                 + (f", rotated: {bad_orient[:4]}" if bad_orient else ""))

    tiles = [box for box in boxes.values() if box[4] == "acs_tile"]
    columns = sorted({round(box[0], 2) for box in tiles})
    rows = sorted({round(box[1], 2) for box in tiles})
    gaps_x = []
    for row in rows:
        in_row = sorted((box for box in tiles if round(box[1], 2) == row), key=lambda box: box[0])
        for left, right in zip(in_row, in_row[1:]):
            gap = right[0] - left[2]
            spine = any(other[4] == "fakeram_256x128" and left[2] <= other[0] < right[0]
                        for other in boxes.values())
            if not spine:
                gaps_x.append(gap)
    gaps_y = []
    for lower, upper in zip(rows, rows[1:]):
        tile_height = max(box[3] - box[1] for box in tiles)
        gaps_y.append(upper - lower - tile_height)
    band = settings.get("band_height", 12.0)
    plain_ok = all(gap <= 10.0 + 1e-6 for gap in gaps_x) and len(gaps_y) == 3 \
        and gaps_y[1] <= 10.0 + 1e-6 and all(gap <= band + 0.5 for gap in (gaps_y[0], gaps_y[2]))
    report.check(f"floorplan-{level}-channels", plain_ok and len(columns) == 4 and len(rows) == 4,
                 "column channels " + ", ".join(f"{gap:.2f}" for gap in gaps_x)
                 + " um; row gaps " + ", ".join(f"{gap:.2f}" for gap in gaps_y)
                 + f" um (plain channels at most 10, bands about {band:.0f})")

    memories = [box for box in boxes.values() if box[4] == "fakeram_256x128"]
    facing_away = []
    for box in memories:
        pins_west = box[5] in ("N", "FS")
        edge = box[0] if pins_west else box[2]
        blocked = [other for other in memories if other is not box
                   and other[1] < box[3] and box[1] < other[3]
                   and ((pins_west and other[2] <= edge and edge - other[2] < 4.0)
                        or (not pins_west and other[0] >= edge and other[0] - edge < 4.0))]
        if blocked:
            facing_away.append(box)
    report.check(f"floorplan-{level}-memory-pins", len(memories) == 16 and not facing_away,
                 f"{len(memories) - len(facing_away)} of {len(memories)} decision memories face a logic channel")

    halo = settings.get("macro_halo", 0.5)
    overlaps = 0
    for name, (master, status, x, y, _) in placed.components.items():
        if master in sizes and master not in ("acs_tile", "fakeram_256x128", "fakeram7_256x32"):
            w, h = sizes[master]
            for box in boxes.values():
                if x < box[2] + halo and box[0] - halo < x + w and y < box[3] + halo and box[1] - halo < y + h:
                    overlaps += 1
                    break
    report.check(f"floorplan-{level}-keepouts", overlaps == 0,
                 f"{overlaps} standard cells inside a macro or its {halo} um halo")

    # Spare flops are in no chain
    flops = [name for name, value in placed.components.items()
             if value[0].startswith(("DFF", "SDF")) and not name.startswith(SPARE_PREFIX)]
    spare_flops = sum(1 for name, value in placed.components.items()
                      if value[0].startswith(("DFF", "SDF")) and name.startswith(SPARE_PREFIX))
    plain = [name for name in flops
             if not placed.components[name][0].startswith(("SDF", "DFFASRHQN"))]
    report.check(f"floorplan-{level}-scan-flops", flops and not plain,
                 f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops or reset synchronizers, "
                 f"{spare_flops} spare flops left out")
    tile_lengths = tile_chain_lengths(os.path.join(tile_build, "reports/scan_chains.rpt"))
    chains = trace_chains(placed, 17, tile_lengths)
    lengths = [length for length, _ in chains]
    complete = [length for length in lengths if length]
    scan_flops = len(flops) - len(plain) - sum(1 for name in flops
                                                 if placed.components[name][0].startswith("DFFASRHQN"))
    tile_count = sum(1 for value in placed.components.values() if value[0] == SCAN_TILE)
    expected = scan_flops + tile_count * sum(tile_lengths.values())
    core = [length for length in lengths[:16] if length]
    balanced = len(core) == 16 and max(core) - min(core) <= 1
    sync_ends = [last for _, last in chains if last and SYNC_FIRST_STAGE.search(last)]
    report.check(f"floorplan-{level}-scan-chains",
                 len(complete) == 17 and sum(complete) == expected and balanced and not sync_ends,
                 f"{len(complete)} of 17 chains traced from scan_in to scan_out, {sum(complete)} of {expected} "
                 + (f"flops, core chains {min(core)} to {max(core)}" if core else "flops, no core chain")
                 + (f", ending on a synchronizer: {sync_ends}" if sync_ends else ""))
    print(f"        {'':40s} chains {lengths}")

    tops = routing_top_layer(flow)
    report.check(f"floorplan-{level}-routing-layers", tops == {"M7"},
                 f"signal routing up to {sorted(tops)} (the top owns M1 to M7)")
    report.check(f"floorplan-{level}-power-layers", {"M8", "M9"} <= placed.special_layers,
                 f"supply straps on {sorted(placed.special_layers)}")
    clear = {}
    for line in open(os.path.join(build, "reports/pins_under_supply.rpt")):
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            clear[words[0]] = int(words[1])
    if "tile_grid_pins" not in clear or "pins_under_supply" not in clear:
        raise ValueError("pins_under_supply.rpt has no pin counts")
    report.check(f"floorplan-{level}-pins-clear",
                 clear["tile_grid_pins"] == 16 * 1664 and clear["pins_under_supply"] == 0,
                 f"{clear['pins_under_supply']} of {clear['tile_grid_pins']} tile grid pins under the top's "
                 "supply metal on M5 to M7")

    rtl = open(os.path.join(root, "rtl/motueka_tsd.v")).read()
    table = re.search(r"case \(tile\)(.*?)endcase", rtl, re.S).group(1)
    quadrant_of = {}
    for tiles_text, quadrant in re.findall(r"([\d, ]+):\s*tile_quadrant = (\d)", table):
        for tile in tiles_text.split(","):
            quadrant_of[int(tile)] = int(quadrant)
    for tile in range(16):
        quadrant_of.setdefault(tile, 3)
    middle_x = (llx + urx) / 2
    middle_y = (lly + ury) / 2
    misplaced = []
    for tile in range(16):
        box = boxes.get(f"u_tile_{tile}")
        if box is None:
            misplaced.append(tile)
            continue
        north = (box[1] + box[3]) / 2 > middle_y
        east = (box[0] + box[2]) / 2 > middle_x
        expected = (0 if north else 2) + (1 if east else 0)
        if quadrant_of[tile] != expected:
            misplaced.append(tile)
    report.check(f"floorplan-{level}-bmu-quadrants", not misplaced,
                 "every tile is fed by the BMU of its band and half"
                 + (f", not: {misplaced}" if misplaced else ""))


def tcl_words(paths, names):
    """Each named variable as a flat word list, after sourcing the flow's files in tclsh."""
    script = "".join(f"source {{{path}}}\n" for path in paths if os.path.exists(path))
    script += "foreach name {%s} {\n" % " ".join(names)
    script += '    if {[info exists $name]} {puts "$name [join [set $name] { }]"}\n}\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"tclsh could not read {', '.join(paths)}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, rest = line.partition(" ")
        values[name] = rest.split()
    return values


class SparePlan:
    def __init__(self, flow_dir, grade):
        paths = [os.path.join(flow_dir, "settings.tcl"), os.path.join(flow_dir, f"grade_{grade}.tcl")]
        values = tcl_words(paths, ["spare_cells", "spare_groups", "physical_only_cells"])
        for name in ("spare_cells", "spare_groups"):
            if not values.get(name):
                raise ValueError(f"{paths[0]} sets no {name}")
        words = values["spare_cells"]
        if len(words) % 2:
            raise ValueError(f"spare_cells is not a list of kinds and cells: {words}")
        self.cells = dict(zip(words[::2], words[1::2]))
        self.groups = int(values["spare_groups"][0])
        self.physical_only = set(values.get("physical_only_cells", []))

    def names(self):
        return {f"{SPARE_PREFIX}{group:02d}_{kind}"
                for group in range(1, self.groups + 1) for kind in list(self.cells) + [SPARE_TIE]}


def lef_cells(paths):
    """Class, size and signal pins (name to direction) of every macro in the LEF files."""
    cells = {}
    for path in paths:
        macro = pin = None
        use = direction = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                cells[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin, use, direction = words[1], "SIGNAL", None
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif pin is None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif pin is not None and words[0] == "DIRECTION":
                direction = words[1]
            elif pin is not None and words[0] == "USE":
                use = words[1]
            elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                if use not in ("POWER", "GROUND"):
                    macro["pins"][pin] = direction
                pin = None
            elif words[0] == "END" and pin is None and len(words) == 2 and words[1] in cells:
                macro = None
    return cells


def kit_lef_cells():
    paths = glob.glob(os.path.join(KIT_LEF_DIR, "asap7sc7p5t_28_*_1x_220121a.lef"))
    if not paths:
        raise ValueError(f"no cell LEF in {KIT_LEF_DIR}")
    return lef_cells(paths)


class Layout:
    """Every component of a DEF, and the connections of the nets that reach a spare.

    Read line by line, since the routed top is some 80 MB."""

    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.components = {}
        self.nets = {}
        self.net_of = {}
        section = None
        statement = ""
        with open(path) as stream:
            for line in stream:
                if section is None:
                    if line.startswith(("COMPONENTS ", "NETS ")):
                        section = line.split()[0]
                    elif line.startswith("UNITS DISTANCE MICRONS"):
                        self.units = float(line.split()[3])
                    continue
                if line.startswith("END "):
                    section = None
                    statement = ""
                elif section == "COMPONENTS":
                    statement += line
                    if ";" in line:
                        self.component(statement)
                        statement = ""
                elif line.lstrip().startswith("- ") or statement:
                    statement += line
                    if "+" in line or ";" in line:
                        self.net(statement)
                        statement = ""
        if not self.components:
            raise ValueError(f"{path}: no components")

    def component(self, statement):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            return
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            self.components[name] = (master, status, int(x) / self.units, int(y) / self.units, orient)
        else:
            self.components[name] = (master, "UNPLACED", 0.0, 0.0, "N")

    def net(self, statement):
        if SPARE_PREFIX not in statement:
            return
        head = re.split(r"[+;]", statement, maxsplit=1)[0]
        name = head.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        self.nets[name] = pins
        for pin in pins:
            self.net_of[pin] = name

    def spares(self):
        return {name: value for name, value in self.components.items() if name.startswith(SPARE_PREFIX)}


def spare_loads(layout, cells):
    """Output pins of spares whose net reaches another pin: (instance/pin, pins on the net)."""
    loaded = []
    for name, (master, *_) in sorted(layout.spares().items()):
        for pin, direction in cells.get(master, {"pins": {}})["pins"].items():
            net = layout.net_of.get((name, pin))
            if direction == "OUTPUT" and net is not None and len(layout.nets[net]) > 1 \
                    and not cells[master]["class"] in TIE_CLASSES:
                loaded.append((f"{name}/{pin}", len(layout.nets[net]) - 1))
    return loaded


def spare_inputs(layout, cells):
    """Input pins of spares, each with what is wrong with its tie, or None."""
    found = []
    for name, (master, *_) in sorted(layout.spares().items()):
        for pin, direction in cells.get(master, {"pins": {}})["pins"].items():
            if direction != "INPUT":
                continue
            net = layout.net_of.get((name, pin))
            if net is None:
                found.append((f"{name}/{pin}", "on no net"))
                continue
            drivers = [(component, driver) for component, driver in layout.nets[net]
                       if component == "PIN" or cells.get(layout.components.get(component, ("",))[0],
                                                          {"pins": {}})["pins"].get(driver) == "OUTPUT"]
            masters = [layout.components.get(component, ("port",))[0] for component, _ in drivers]
            if len(drivers) != 1:
                found.append((f"{name}/{pin}", f"on {net} with {len(drivers)} drivers"))
            elif cells.get(masters[0], {"class": ""})["class"] not in TIE_CLASSES:
                found.append((f"{name}/{pin}", f"on {net}, driven by {masters[0]}"))
            else:
                found.append((f"{name}/{pin}", None))
    return found


def tie_strays(layout, cells):
    """Pins other than spare inputs on the nets of the spare tie cells."""
    strays = []
    for name, (master, *_) in layout.spares().items():
        if cells.get(master, {"class": ""})["class"] not in TIE_CLASSES:
            continue
        for pin in cells[master]["pins"]:
            net = layout.net_of.get((name, pin))
            for component, other in layout.nets.get(net, []):
                if component != name and not component.startswith(SPARE_PREFIX):
                    strays.append(f"{component}/{other}")
    return strays


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def listed(items, limit=4):
    items = list(items)
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return ", ".join(items[:limit]) + more


def check_spare_stage(report, key, layout, plan, cells, placed=None):
    """Spares of one stage against the plan, their ties and outputs, and the placed spares."""
    spares = layout.spares()
    stage = os.path.splitext(os.path.basename(layout.path))[0]
    expected = plan.names()
    missing = sorted(expected - set(spares))
    extra = sorted(set(spares) - expected)
    wrong = []
    for name, (master, *_) in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        kind = match.group(2) if match else None
        if kind == SPARE_TIE:
            if cells.get(master, {"class": ""})["class"] not in TIE_CLASSES:
                wrong.append(f"{name} {master}")
        elif kind in plan.cells and master != plan.cells[kind]:
            wrong.append(f"{name} {master}")
    kinds = {}
    for name in spares:
        match = SPARE_NAME.match(name)
        if match:
            kinds[match.group(2)] = kinds.get(match.group(2), 0) + 1
    counts = ", ".join(f"{kind} {kinds.get(kind, 0)}" for kind in list(plan.cells) + [SPARE_TIE])
    text = f"{len(spares)} spares in {stage}, {plan.groups} groups planned ({counts})"
    if missing:
        text += f", missing: {listed(missing)}"
    if extra:
        text += f", not in the plan: {listed(extra)}"
    if wrong:
        text += f", not the planned cell: {listed(wrong)}"
    report.check(f"{key}-{stage}", not missing and not extra and not wrong, text)

    inputs = spare_inputs(layout, cells)
    untied = [f"{pin} {problem}" for pin, problem in inputs if problem]
    loads = spare_loads(layout, cells)
    strays = tie_strays(layout, cells)
    text = f"{len(inputs) - len(untied)} of {len(inputs)} spare inputs on a tie net"
    text += f", {plural(len(loads), 'spare output')} with a load" if loads else ", no spare output loaded"
    if untied:
        text += f", untied: {listed(untied, 3)}"
    if loads:
        text += ", loaded: " + listed(f"{pin} ({plural(count, 'other pin')})" for pin, count in loads)
    if strays:
        text += f", other pins on spare tie nets: {listed(strays)}"
    report.check(f"{key}-ties-{stage}", inputs and not untied and not loads and not strays, text)

    if placed is not None:
        lost = sorted(set(placed) - set(spares))
        changed = [f"{name} {placed[name][0]} to {spares[name][0]}" for name in sorted(placed)
                   if name in spares and spares[name][0] != placed[name][0]]
        moved = sum(1 for name in placed if name in spares and spares[name][2:4] != placed[name][2:4])
        text = f"{len(placed) - len(lost) - len(changed)} of {len(placed)} placed spares kept with their cells" \
            f" in {stage}, {moved} moved"
        if lost:
            text += f", removed: {listed(lost)}"
        if changed:
            text += f", changed: {listed(changed, 3)}"
        report.check(f"{key}-kept-{stage}", not lost and not changed, text)
    return spares


def spare_reach(layout, plan, cells):
    """Count and area of the spares, and for each kind the farthest standard cell from its
    nearest spare, Manhattan between cell centres, in um."""
    import numpy

    def centre(value):
        master, _, x, y, orient = value
        width, height = cells[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    spares = layout.spares()
    area = sum(cells[master]["size"][0] * cells[master]["size"][1]
               for master, *_ in spares.values() if master in cells)
    logic = [(name, centre(value)) for name, value in layout.components.items()
             if value[0] in cells and cells[value[0]]["class"].startswith("CORE")
             and value[0] not in plan.physical_only and value[1] != "UNPLACED"
             and not name.startswith(SPARE_PREFIX)]
    logic_area = sum(cells[layout.components[name][0]]["size"][0] * cells[layout.components[name][0]]["size"][1]
                     for name, _ in logic)
    points = numpy.array([point for _, point in logic])
    reach = {}
    for kind in plan.cells:
        targets = numpy.array([centre(value) for name, value in spares.items()
                               if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(2) == kind
                               and value[1] != "UNPLACED"])
        if not len(targets) or not len(points):
            reach[kind] = None
            continue
        nearest = numpy.full(len(points), numpy.inf)
        for target in targets:
            nearest = numpy.minimum(nearest, numpy.abs(points - target).sum(axis=1))
        farthest = int(numpy.argmax(nearest))
        reach[kind] = (float(nearest[farthest]), logic[farthest][0], len(targets))
    return len(spares), area, len(logic), logic_area, reach


def check_spares(root, build_root, grade, level, report):
    """Spares at every stage that the grade's flow makes, against the plan and the placement."""
    name = grade_level(level, grade)
    flow = os.path.join(root, "flow", level)
    build = os.path.join(root, build_root, level)
    key = f"floorplan-{name}-spares"
    try:
        plan = SparePlan(flow, grade)
        cells = kit_lef_cells()
        stages = spare_stages(flow, level, grade)
    except (OSError, ValueError) as error:
        report.check(key, False, f"the spare checks could not run: {error}")
        return

    placed = None
    for stage in stages:
        path = os.path.join(build, f"{stage}.def")
        if not os.path.exists(path):
            report.check(f"{key}-{stage}", False, f"no {stage}.def, which grade {grade}'s flow makes")
            continue
        layout = Layout(path)
        spares = check_spare_stage(report, key, layout, plan, cells, placed)
        if placed is None:
            placed = spares
            count, area, logic, logic_area, reach = spare_reach(layout, plan, cells)
            print(f"        {'':40s} {count} spares in {stage}, {area:.2f} um2 of cells "
                  f"({100.0 * area / logic_area:.2f}% of the {logic} other standard cells' {logic_area:.1f} um2)")
            for kind, cell in plan.cells.items():
                if reach[kind] is None:
                    print(f"        {'':40s} spare {kind} ({cell}): none placed")
                    continue
                distance, farthest, targets = reach[kind]
                print(f"        {'':40s} spare {kind} ({cell}, {targets} placed): every standard cell within "
                      f"{distance:.1f} um (Manhattan, centre to centre; farthest {farthest})")


def spare_stages(flow, level, grade):
    """The stage DEFs that the grade's flow writes at the level, placement first."""
    variable = "TILE_ROUTED" if level == "acs_tile" else "TOP_ROUTED"
    path = os.path.join(flow, f"grade_{grade}.mk")
    routed = None
    for line in open(path):
        match = re.match(rf"\s*{variable}\s*:?=\s*(\S+)", line)
        if match:
            routed = match.group(1)
    if routed is None:
        raise ValueError(f"{path} sets no {variable}")
    stages = ["4_place", "5_cts", "6_route"]
    if level == "motueka_tsd":
        stages.append("6_eco")
    if routed == "6_recover":
        stages.append("6_recover")
    elif routed not in stages:
        raise ValueError(f"{path}: unknown routed stage {routed}")
    return stages + ["6_final"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".")
    parser.add_argument("--build", default="build", help="the grade's build folder, under the root")
    parser.add_argument("--grade", default=BASE_GRADE)
    parser.add_argument("--level", choices=["acs_tile", "motueka_tsd", "all"], default="all")
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()

    report = Report(pending_keys(os.path.join(args.root, args.pending)))
    try:
        if args.level in ("acs_tile", "all"):
            check_tile(args.root, args.build, args.grade, report)
        if args.level in ("motueka_tsd", "all"):
            check_top(args.root, args.build, args.grade, report)
        for level in ("acs_tile", "motueka_tsd"):
            if args.level in (level, "all"):
                check_spares(args.root, args.build, args.grade, level, report)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL    the checks could not run: {error}")
        return 1
    print(f"{report.passed} passed, {report.failed} failed, {report.waiting} pending")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
