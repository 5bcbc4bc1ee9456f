#!/usr/bin/env python3
"""Hold the placed tile and top to the floorplan and scan targets.

Reads the placed DEF of each level, the LEF views it needs for sizes and the
flow's own settings with the speed grade's, and prints one line per check. A
failing check that signoff/pending lists under its key (floorplan-LEVEL-CHECK,
LEVEL_GRADE for a grade other than 1g05) is reported as pending; any other
failure makes the exit status 1.
"""
import argparse
import glob
import os
import re
import sys

KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
FLIPPED_X = {"FN", "S"}
BASE_GRADE = "1g05"
FILL_CELLS = ("FILLER", "DECAP")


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

    flops = [name for name, value in placed.components.items() if value[0].startswith(("DFF", "SDF"))]
    plain = [name for name in flops if not placed.components[name][0].startswith("SDF")]
    report.check(f"floorplan-{level}-scan-flops", flops and not plain,
                 f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops")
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

    flops = [name for name, value in placed.components.items() if value[0].startswith(("DFF", "SDF"))]
    plain = [name for name in flops
             if not placed.components[name][0].startswith(("SDF", "DFFASRHQN"))]
    report.check(f"floorplan-{level}-scan-flops", flops and not plain,
                 f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops or reset synchronizers")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".")
    parser.add_argument("--build", default="build", help="the grade's build folder, under the root")
    parser.add_argument("--grade", default=BASE_GRADE)
    parser.add_argument("--level", choices=["acs_tile", "motueka_tsd", "all"], default="all")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    report = Report(pending_keys(os.path.join(args.root, args.pending)))
    try:
        if args.level in ("acs_tile", "all"):
            check_tile(args.root, args.build, args.grade, report)
        if args.level in ("motueka_tsd", "all"):
            check_top(args.root, args.build, args.grade, report)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL    the checks could not run: {error}")
        return 1
    print(f"{report.passed} passed, {report.failed} failed, {report.waiting} pending")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
