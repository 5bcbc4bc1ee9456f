#!/usr/bin/env python3
"""Tile order, mirroring and PM pin map search for the motueka_tsd array.

Every candidate is scored by routing the 32 path-metric buses over a coarse grid
of the floorplan (tiles, channels, bands, spine rows and gaps) with pattern
routes, then reading the load of every cut line in the west half, over the spine
and in the east half against the tracks that the top owns there. The result is
written as flow/motueka_tsd/tile_order.tcl and a text report.
"""

import argparse
import itertools
import math
import multiprocessing
import os
import random
import re
import sys

import numpy

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SETTINGS = os.path.join(ROOT, "flow", "motueka_tsd", "settings.tcl")
OUTPUT = os.path.join(ROOT, "flow", "motueka_tsd", "tile_order.tcl")
REPORT = os.path.join(ROOT, "flow", "motueka_tsd", "tile_order.rpt")
DEFAULT_LEF = os.path.join(ROOT, "build", "acs_tile", "views", "acs_tile.lef")
TILE_PIN_PLAN = os.path.join(ROOT, "flow", "acs_tile", "pins.tcl")

TILES = 16
BUS_BITS = 416
PM_BUSES = ("pm_lo_out", "pm_hi_out", "pm_even_in", "pm_odd_in")
SRAM_WIDTH = 16.72
SRAM_HEIGHT = 84.0

# Track pitches (um) of the routing layers, by direction
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")

# Share of each layer that long top wires can take, by region kind. Cell areas
# keep most of M2 to M5 for their own wiring; the spine gaps hold no cells.
SHARE = {
    "tile": {"M6": 1.0, "M7": 1.0},
    "sram": {"M6": 1.0, "M5": 0.7, "M7": 1.0},
    "gap": {"M2": 0.8, "M4": 1.0, "M6": 1.0, "M3": 0.3, "M5": 0.7, "M7": 1.0},
    "logic": {"M2": 0.3, "M4": 0.6, "M6": 1.0, "M3": 0.3, "M5": 0.6, "M7": 1.0},
}

# The order of the architecture plan, north row first, west to east
PLAN_ORDER = [10, 5, 4, 2, 13, 11, 6, 9, 14, 7, 12, 3, 15, 0, 8, 1]

# Wire and repeater figures at the slow corner (M6, BUFx8 class driver)
WIRE_R = 0.01186      # kohm/um
WIRE_C = 0.176        # fF/um
DRIVER_R = 0.65       # kohm
DRIVER_DELAY = 26.0   # ps
PIN_C = 1.0           # fF
DERATE = 1.05


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(-?[\d.]+)\s*(;.*|#.*)?$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def bus_of(pin):
    name = pin.split("[")[0]
    if name in PM_BUSES:
        return name
    return None


# Pins further than this from every edge stand over the tile (edge "O")
OVER_TILE_DEPTH = 1.0


def read_lef(path, macro="acs_tile"):
    """Return (width, height, bm_edge, pin groups) from the tile's LEF.

    A group is (edge, position along the edge, pin count); for pins over the
    tile the position is their centroid (x, y) in the tile's frame.
    """
    text = open(path).read()
    start = text.find("MACRO %s" % macro)
    if start < 0:
        raise SystemExit("tile_order: no MACRO %s in %s" % (macro, path))
    body = text[start:text.find("END %s" % macro, start)]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    width, height = float(size.group(1)), float(size.group(2))
    groups = {}
    bm_sides = {}
    for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        pin, pin_body = match.group(1), match.group(2)
        if "USE POWER" in pin_body or "USE GROUND" in pin_body:
            continue
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
        if not rect:
            raise SystemExit("tile_order: pin %s has no shape" % pin)
        x0, y0, x1, y1 = (float(v) for v in rect.groups())
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        depth, edge = min((x, "W"), (width - x, "E"), (y, "S"), (height - y, "N"))
        if depth > OVER_TILE_DEPTH:
            edge = "O"
        if pin.startswith("bm_in"):
            bm_sides[edge] = bm_sides.get(edge, 0) + 1
        bus = bus_of(pin)
        if bus is None:
            continue
        group = groups.setdefault((bus, edge), [0, 0.0, 0.0])
        group[0] += 1
        group[1] += x
        group[2] += y
    pins = {}
    for (bus, edge), (count, total_x, total_y) in groups.items():
        x, y = total_x / count, total_y / count
        along = (x, y) if edge == "O" else (y if edge in "WE" else x)
        pins.setdefault(bus, []).append((edge, along, count))
    for bus in PM_BUSES:
        if bus not in pins:
            raise SystemExit("tile_order: bus %s missing from %s" % (bus, path))
    if not bm_sides:
        raise SystemExit("tile_order: bm_in missing from %s" % path)
    bm_edge = max(bm_sides, key=bm_sides.get)
    return width, height, bm_edge, pins


def read_pin_plan(path, width, height):
    """Edges of the PM buses and of bm_in from the tile's pin plan, before its LEF exists.

    Buses that share an edge are interleaved along all of it, so each is taken at
    the middle of its edge. Buses on the pin grid are spread over the whole tile,
    so each is taken at its centre.
    """
    edges = {"west": "W", "east": "E", "south": "S", "north": "N"}
    pins = {}
    bm_edge = None
    text = open(path).read()
    grid = re.search(r"set grid_rows \{(.*?)\n\}", text, re.S)
    if grid:
        for bus in PM_BUSES:
            if re.search(r"\b%s\b" % bus, grid.group(1)):
                pins[bus] = [("O", (width / 2, height / 2), BUS_BITS)]
    for line in text.splitlines():
        match = re.match(r"\s*\[list (west|east|south|north) M\d \d+ (.*)$", line)
        if not match:
            continue
        edge = edges[match.group(1)]
        along = height / 2 if edge in "WE" else width / 2
        for bus in PM_BUSES:
            if re.search(r"\b%s\b" % bus, match.group(2)):
                pins[bus] = [(edge, along, BUS_BITS)]
        if re.search(r"\bbm_in\b", match.group(2)):
            bm_edge = edge
    if len(pins) != len(PM_BUSES) or bm_edge is None:
        raise SystemExit("tile_order: %s does not place every PM bus and bm_in" % path)
    return bm_edge, pins


def slot_pins(width, height, pin_map):
    """Pins from the slot plan: two PM buses on each long edge, bm_in on the south edge."""
    span = BUS_BITS * 2 * 0.048
    upper = height - 2.0 - span / 2
    lower = 2.0 + 12.0 + span / 2
    slots = {"W_upper": ("W", upper), "W_lower": ("W", lower),
             "E_upper": ("E", upper), "E_lower": ("E", lower)}
    return {bus: [(slots[slot][0], slots[slot][1], BUS_BITS)] for bus, slot in pin_map.items()}


class Floorplan:
    """Grid of the die: columns west to east, rows north to south."""

    def __init__(self, settings, tile_width, tile_height):
        s = settings
        self.tile_width = tile_width
        self.tile_height = tile_height
        spine = 4 * SRAM_WIDTH + 2 * s["spine_channel"] + 2 * s["spine_clearance"]
        widths = [s["west_margin"], tile_width, s["column_channel"], tile_width, spine,
                  tile_width, s["column_channel"], tile_width, s["east_margin"]]
        heights = [s["north_margin"], tile_height, s["band_height"], tile_height,
                   s["middle_channel"], tile_height, s["band_height"], tile_height,
                   s["south_margin"]]
        self.column_kind = ["logic", "tile", "logic", "tile", "spine", "tile", "logic", "tile", "logic"]
        self.row_kind = ["logic", "tile", "band", "tile", "channel", "tile", "band", "tile", "logic"]
        self.x = [0.0]
        for w in widths:
            self.x.append(self.x[-1] + w)
        self.y_top = [0.0]
        for h in heights:
            self.y_top.append(self.y_top[-1] + h)
        self.die_width = self.x[-1]
        self.die_height = self.y_top[-1]
        self.widths = widths
        self.heights = heights
        self.tile_columns = [1, 3, 5, 7]
        self.tile_rows = [1, 3, 5, 7]
        self.spine_column = 4
        self.kinds = {}
        self.capacity = {}
        share = 1.0 - s["pdn_share"]
        for c in range(9):
            for r in range(9):
                kind = self.kind(c, r)
                self.kinds[(c, r)] = kind
                layers = SHARE[kind]
                cap_h = sum(layers.get(l, 0) * heights[r] / PITCH[l] for l in HORIZONTAL)
                cap_v = sum(layers.get(l, 0) * widths[c] / PITCH[l] for l in VERTICAL)
                self.capacity[(c, r, "H")] = cap_h * share
                self.capacity[(c, r, "V")] = cap_v * share
        self.key_index = {key: i for i, key in enumerate(self.capacity)}
        self.spare = len(self.key_index)
        self.capacity_array = numpy.array(list(self.capacity.values()) + [1.0])
        self.capacity_array[self.capacity_array <= 0] = 1e-6

    def column_name(self, c):
        return ["west margin", "column 0", "west channel", "column 1", "spine", "column 2",
                "east channel", "column 3", "east margin"][c]

    def row_name(self, r):
        return ["north margin", "row 0", "band A", "row 1", "middle channel", "row 2", "band B",
                "row 3", "south margin"][r]

    def kind(self, c, r):
        if self.column_kind[c] == "tile" and self.row_kind[r] == "tile":
            return "tile"
        if self.column_kind[c] == "spine":
            return "sram" if self.row_kind[r] == "tile" else "gap"
        return "logic"

    def position(self, index):
        """Grid cell of array position index (north row first, west to east)."""
        return self.tile_columns[index % 4], self.tile_rows[index // 4]

    def lower_left(self, index):
        c, r = self.position(index)
        return self.x[c], self.die_height - self.y_top[r + 1]

    def column_of(self, x):
        for c in range(9):
            if x < self.x[c + 1]:
                return c
        return 8

    def half(self, c):
        if c < self.spine_column:
            return "west"
        if c > self.spine_column:
            return "east"
        return "spine"


def place_pin(fp, index, orient, edge, along, tile_width, tile_height):
    """Die coordinates (x, y), outward edge and exit grid cell of a pin.

    Pins over the tile leave from the tile's own grid cell.
    """
    x0, y0 = fp.lower_left(index)
    if edge == "O":
        px, py = along
    elif edge in "WE":
        px = 0.0 if edge == "W" else tile_width
        py = along
    else:
        px = along
        py = 0.0 if edge == "S" else tile_height
    flip_x = orient in ("MY", "R180")
    flip_y = orient in ("MX", "R180")
    if flip_x:
        px = tile_width - px
        edge = {"W": "E", "E": "W"}.get(edge, edge)
    if flip_y:
        py = tile_height - py
        edge = {"N": "S", "S": "N"}.get(edge, edge)
    c, r = fp.position(index)
    exit_cell = {"W": (c - 1, r), "E": (c + 1, r), "N": (c, r - 1), "S": (c, r + 1), "O": (c, r)}[edge]
    return (x0 + px, y0 + py), edge, exit_cell


def orientation(row, flip, bm_edge):
    """Rows 0 and 2 face their band with the south edge, rows 1 and 3 with the north edge."""
    want = "S" if row in (0, 2) else "N"
    mirror_y = bm_edge != want
    if mirror_y:
        return "R180" if flip else "MX"
    return "MY" if flip else "R0"


def hop_delay(length):
    best = None
    for repeaters in range(0, 5):
        seg = length / (repeaters + 1)
        stage = DRIVER_R * (WIRE_C * seg + PIN_C) + WIRE_R * seg * (WIRE_C * seg / 2 + PIN_C)
        delay = repeaters * DRIVER_DELAY + (repeaters + 1) * stage
        best = delay if best is None else min(best, delay)
    return best * DERATE


def bus_list():
    """(source tile, source bus, sink tile, sink bus) for all 32 PM buses."""
    buses = []
    for k in range(TILES):
        sink_bus = "pm_even_in" if k % 2 == 0 else "pm_odd_in"
        buses.append((k, "pm_lo_out", k >> 1, sink_bus))
        buses.append((k, "pm_hi_out", (k >> 1) + 8, sink_bus))
    return buses


class Router:
    """Pattern router over the grid, with congestion-aware rip-up passes."""

    def __init__(self, fp, target):
        self.fp = fp
        self.target = target
        self.cache = {}

    def options(self, a, b, pa, pb, over):
        """Candidate routes, their lengths, grid cells and the share of the bits
        that each cell carries. A bus whose pins are spread over its tile leaves
        from all of it, so on average only half of it crosses the tile's own cell."""
        key = (a, b, pa, pb, over)
        if key not in self.cache:
            routes = self.candidates(a, b)
            lengths = numpy.array([self.length(route, pa, pb) for route in routes])
            width = max(len(route) for route in routes)
            index = numpy.full((len(routes), width), self.fp.spare, dtype=numpy.int64)
            share = numpy.zeros((len(routes), width))
            for i, route in enumerate(routes):
                index[i, :len(route)] = [self.fp.key_index[key] for key in route]
                share[i, :len(route)] = [0.5 if (over[0] and (c, r) == a) or (over[1] and (c, r) == b) else 1.0
                                         for c, r, d in route]
            self.cache[key] = (routes, lengths, index, share)
        return self.cache[key]

    def candidates(self, a, b):
        (ca, ra), (cb, rb) = a, b
        routes = []
        lo_c, hi_c = max(0, min(ca, cb) - 1), min(8, max(ca, cb) + 1)
        lo_r, hi_r = max(0, min(ra, rb) - 1), min(8, max(ra, rb) + 1)
        for c in range(lo_c, hi_c + 1):
            routes.append(self.path([(ca, ra), (c, ra), (c, rb), (cb, rb)]))
        for r in range(lo_r, hi_r + 1):
            routes.append(self.path([(ca, ra), (ca, r), (cb, r), (cb, rb)]))
        unique = {}
        for route in routes:
            unique.setdefault(tuple(route), route)
        return list(unique.values())

    @staticmethod
    def path(points):
        cells = []
        for (c0, r0), (c1, r1) in zip(points, points[1:]):
            if c0 != c1:
                step = 1 if c1 > c0 else -1
                for c in range(c0, c1 + step, step):
                    cells.append((c, r0, "H"))
            if r0 != r1:
                step = 1 if r1 > r0 else -1
                for r in range(r0, r1 + step, step):
                    cells.append((c0, r, "V"))
        if not cells:
            cells.append((points[0][0], points[0][1], "H"))
        return list(dict.fromkeys(cells))

    def length(self, route, pa, pb):
        """Pin to pin length: the Manhattan distance plus any detour outside the pins' box."""
        fp = self.fp
        extra = 0.0
        lo_x, hi_x = min(pa[0], pb[0]), max(pa[0], pb[0])
        for c in {c for c, r, d in route if d == "V"}:
            if fp.x[c + 1] < lo_x:
                extra += 2 * (lo_x - fp.x[c + 1])
            elif fp.x[c] > hi_x:
                extra += 2 * (fp.x[c] - hi_x)
        lo_y, hi_y = min(pa[1], pb[1]), max(pa[1], pb[1])
        for r in {r for c, r, d in route if d == "H"}:
            top = fp.die_height - fp.y_top[r]
            bottom = fp.die_height - fp.y_top[r + 1]
            if top < lo_y:
                extra += 2 * (lo_y - top)
            elif bottom > hi_y:
                extra += 2 * (bottom - hi_y)
        return abs(pa[0] - pb[0]) + abs(pa[1] - pb[1]) + extra

    def route_all(self, nets, background):
        """Route every net, longest first, then rip up and reroute each once more."""
        fp = self.fp
        demand = numpy.zeros(len(fp.capacity_array))
        for key, bits in background.items():
            demand[fp.key_index[key]] += bits
        capacity = fp.capacity_array
        chosen = [None] * len(nets)
        options = [self.options(a, b, pa, pb, over) for a, b, pa, pb, bits, over in nets]
        order = sorted(range(len(nets)), key=lambda i: -options[i][1].min())
        for sweep in range(2):
            for i in order:
                bits = nets[i][4]
                routes, lengths, index, share = options[i]
                if chosen[i] is not None:
                    numpy.subtract.at(demand, chosen[i][2], bits * chosen[i][3])
                use = (demand[index] + bits * share) / capacity[index]
                use[index == fp.spare] = 0.0
                cost = lengths * 0.02 + (bits / BUS_BITS) * (
                    (400.0 * numpy.maximum(use - self.target, 0.0) + 2.0 * use).sum(axis=1))
                best = int(cost.argmin())
                used = index[best] != fp.spare
                cells, cell_share = index[best][used], share[best][used]
                chosen[i] = (routes[best], lengths[best], cells, cell_share)
                numpy.add.at(demand, cells, bits * cell_share)
        keyed = {key: demand[i] for key, i in fp.key_index.items() if demand[i] > 0}
        return [(route, length) for route, length, cells, cell_share in chosen], keyed


class Evaluation:
    def __init__(self, fp, tile_pins, bm_edge, target, tile_width, tile_height):
        self.fp = fp
        self.tile_pins = tile_pins
        self.bm_edge = bm_edge
        self.router = Router(fp, target)
        self.target = target
        self.tile_width = tile_width
        self.tile_height = tile_height
        self.background = self.make_background()

    def make_background(self):
        """Other wires that share the cuts: decisions into the spine, symbol words, labels."""
        fp = self.fp
        demand = {}

        def add(route, bits):
            for key in route:
                demand[key] = demand.get(key, 0) + bits

        for index in range(TILES):
            c, r = fp.position(index)
            toward = fp.spine_column - 1 if c < fp.spine_column else fp.spine_column + 1
            add(Router.path([(c, r), (toward, r)]) if c != toward else [], 64)
        for band in (2, 6):
            add(Router.path([(0, band), (8, band)]), 8 * 16 + 2)
        add(Router.path([(fp.spine_column, 4), (8, 4)]), 2 * 16 + 2)
        return demand

    def nets(self, order, flips):
        fp = self.fp
        where = {tile: index for index, tile in enumerate(order)}
        nets = []
        ends = []
        for source, out_bus, sink, in_bus in bus_list():
            a_index, b_index = where[source], where[sink]
            a_orient = orientation(a_index // 4, flips[a_index], self.bm_edge)
            b_orient = orientation(b_index // 4, flips[b_index], self.bm_edge)
            a_groups = self.tile_pins[out_bus]
            b_groups = self.tile_pins[in_bus]
            for (ea, la, na), (eb, lb, nb) in itertools.product(a_groups, b_groups):
                bits = min(na, nb) if len(a_groups) * len(b_groups) > 1 else na
                pa, ea2, cell_a = place_pin(fp, a_index, a_orient, ea, la, self.tile_width, self.tile_height)
                pb, eb2, cell_b = place_pin(fp, b_index, b_orient, eb, lb, self.tile_width, self.tile_height)
                nets.append((cell_a, cell_b, pa, pb, bits, (ea == "O", eb == "O")))
                ends.append((source, out_bus, sink, in_bus, a_index, b_index, ea2, eb2))
        return nets, ends

    def cut_load(self, through, local, columns, rows, direction, supply, own):
        """(load, supply, utilization) of one cut segment, with the background wires."""
        run_on = sum(through.get((c, r, direction), 0) for c in columns for r in rows)
        ending = sum(local.get((c, r, direction), 0) + self.background.get((c, r, direction), 0)
                     for c in columns for r in rows)
        use = max(run_on / supply, (run_on + ending) / own)
        return run_on + ending, supply, use

    def score(self, order, flips):
        fp = self.fp
        nets, ends = self.nets(order, flips)
        chosen, demand = self.router.route_all(nets, self.background)
        result = {"routes": chosen, "nets": nets, "ends": ends, "demand": demand}

        # Cut loads. Wires that run on over the tiles beside a cut are held to the
        # tiles' own supply; wires that end at pins in the cut's channel are not.
        cuts = {}
        through = {}
        local = {}
        for (route, length), net in zip(chosen, nets):
            cells = set(route)
            for c, r, d in route:
                if d == "V":
                    run_on = (c, r - 1, "V") in cells and (c, r + 1, "V") in cells
                else:
                    run_on = (c - 1, r, "H") in cells and (c + 1, r, "H") in cells
                tally = through if run_on else local
                tally[(c, r, d)] = tally.get((c, r, d), 0) + net[4]
        for name, row in (("rows 0/1 (band A)", 2), ("rows 1/2 (middle)", 4), ("rows 2/3 (band B)", 6)):
            for part in ("west", "spine", "east"):
                columns = [c for c in range(9) if fp.half(c) == part]
                supply = sum(min(fp.capacity[(c, r, "V")] for r in (row - 1, row, row + 1)) for c in columns)
                own = sum(fp.capacity[(c, row, "V")] for c in columns)
                cuts[(name, part)] = self.cut_load(through, local, columns, [row], "V", supply, own)
        for name, column in (("west column channel", 2), ("spine", 4), ("east column channel", 6)):
            for r in range(9):
                supply = min(fp.capacity[(c, r, "H")] for c in (column - 1, column, column + 1))
                own = fp.capacity[(column, r, "H")]
                cuts[(name, fp.row_name(r))] = self.cut_load(through, local, [column], [r], "H", supply, own)
        result["cuts"] = cuts

        # Hops and facing
        lengths = []
        away = 0
        for (route, length), net, end in zip(chosen, nets, ends):
            lengths.append(length)
            cell_a, cell_b = fp.position(end[4]), fp.position(end[5])
            cells = {(c, r) for c, r, d in route}
            if cell_a in cells and end[6] != "O":
                away += 1
            if cell_b in cells and end[7] != "O":
                away += 1
        result["lengths"] = lengths
        result["away"] = away

        # Buses over tiles they do not serve, reported only: such a bus takes
        # the M6 or M7 tracks that the tile's own pins need. Orders without
        # three-row hops and with these loads in the cost routed worse than
        # the plan order (run record "Top tile order: orders without three-row hops").
        over_tile = {}
        three_row = 0
        for (route, length), net, end in zip(chosen, nets, ends):
            served = {fp.position(end[4]), fp.position(end[5])}
            for c, r, d in route:
                if fp.kinds[(c, r)] == "tile" and (c, r) not in served:
                    over_tile[(c, r, d)] = over_tile.get((c, r, d), 0) + net[4]
            if abs(end[4] // 4 - end[5] // 4) == 3:
                three_row += 1
        tile_load = {key: demand.get(key, 0) / fp.capacity[key] for key in over_tile}
        result["over_tile"] = over_tile
        result["tile_load"] = tile_load
        result["three_row"] = three_row
        result["longest"] = max(lengths)
        result["worst_delay"] = hop_delay(max(lengths))
        worst = max(use for load, supply, use in cuts.values())
        result["worst_region"] = max(load / fp.capacity[key] for key, load in demand.items())
        over = sum(max(0.0, use - self.target) for load, supply, use in cuts.values())
        result["worst_cut"] = worst
        total = sum(l * n[4] for l, n in zip(lengths, nets)) / BUS_BITS
        result["total_length"] = total
        late = max(0.0, result["worst_delay"] - 0.8 * SETTINGS_VALUES["hop_budget_ps"])
        crowded = sum(max(0.0, load / fp.capacity[key] - 1.0) for key, load in demand.items())
        result["over_supply"] = sum(1 for key, load in demand.items() if load > fp.capacity[key])
        # With the pins over the tiles the hops no longer detour round tile
        # edges, so the longest hop sets the shuffle's share of the loop; it is
        # priced at a unit a micron, as much as a grid cell 0.3% over its supply.
        # A grid cell over its supply is a hard limit: the global route of run
        # 03e overflowed the M7 over tile column 1 wherever the search had
        # priced such a cell at 108 to 144%, so each costs more than any hop.
        result["cost"] = (1000.0 * over + 10000.0 * crowded + 40.0 * worst + 3.0 * away + 0.01 * total
                          + 2.0 * late + 1.0 * result["longest"])
        return result


def anneal(evaluation, start_order, start_flips, iterations, seed, flips_only=False):
    """Search over the order and the mirroring of whole columns. A column's
    tiles share one x mirroring so that they share one shift onto the top's
    M5 tracks, and with it one left edge."""
    rng = random.Random(seed)
    order, flips = list(start_order), list(start_flips)
    current = evaluation.score(order, flips)
    best = (current["cost"], list(order), list(flips), current)
    temperature = 300.0
    cooling = (0.3 / temperature) ** (1.0 / max(iterations, 1))
    for step in range(iterations):
        new_order, new_flips = list(order), list(flips)
        if not flips_only and rng.random() < 0.7:
            i, j = rng.sample(range(TILES), 2)
            new_order[i], new_order[j] = new_order[j], new_order[i]
        else:
            column = rng.randrange(4)
            for row in range(4):
                new_flips[4 * row + column] ^= 1
        trial = evaluation.score(new_order, new_flips)
        delta = trial["cost"] - current["cost"]
        if delta < 0 or rng.random() < math.exp(-delta / max(temperature, 1e-3)):
            order, flips, current = new_order, new_flips, trial
            if current["cost"] < best[0]:
                best = (current["cost"], list(order), list(flips), current)
        temperature *= cooling
    return best


def has_three_row_hop(order):
    where = {tile: index // 4 for index, tile in enumerate(order)}
    return any(abs(where[source] - where[sink]) == 3 for source, bus, sink, in_bus in bus_list())


def row_order(start_order, rows, swaps):
    """The start order with its rows reordered and the two tiles of some half rows swapped."""
    order = [start_order[4 * rows[index // 4] + index % 4] for index in range(TILES)]
    for half_row in range(8):
        if swaps >> half_row & 1:
            first = 4 * (half_row // 2) + 2 * (half_row % 2)
            order[first], order[first + 1] = order[first + 1], order[first]
    return order


def score_rows(job):
    """Best whole-column mirroring for each order of one row order's half rows."""
    settings, width, height, bm_edge, pins, start_order, rows = job
    SETTINGS_VALUES.update(settings)
    fp = Floorplan(settings, width, height)
    evaluation = Evaluation(fp, pins, bm_edge, settings["route_target"], width, height)
    best = None
    for swaps in range(256):
        order = row_order(start_order, rows, swaps)
        for column_flips in itertools.product((0, 1), repeat=4):
            flips = list(column_flips) * 4
            result = evaluation.score(order, flips)
            if best is None or result["cost"] < best[0]:
                best = (result["cost"], order, flips, result)
    return best


def search_rows(pool, settings, width, height, bm_edge, pins, start_order):
    """Every order of the committed order's rows, and of the two tiles in each
    half row, less those with a three-row hop. A row's tiles stay together so
    that the hops across the spine stay level."""
    jobs = []
    for rows in itertools.permutations(range(4)):
        if not has_three_row_hop(row_order(start_order, rows, 0)):
            jobs.append((settings, width, height, bm_edge, pins, start_order, rows))
    print("row orders without a three-row hop: %d of 24" % len(jobs), file=sys.stderr)
    return min(pool.map(score_rows, jobs), key=lambda item: item[0])


def read_order(path, bm_edge):
    """Order and mirror bits from a tile order file written by this script."""
    order = [None] * TILES
    flips = [0] * TILES
    for match in re.finditer(r"set tile_place\(u_tile_(\d+)\) \{(\d+) (\d+) (\w+)\}", open(path).read()):
        tile, row, column, orient = int(match.group(1)), int(match.group(2)), int(match.group(3)), match.group(4)
        index = 4 * row + column
        order[index] = tile
        flips[index] = 0 if orientation(row, 0, bm_edge) == orient else 1
        if orientation(row, flips[index], bm_edge) != orient:
            raise SystemExit("tile_order: %s in row %d cannot face its band" % (orient, row))
    if None in order:
        raise SystemExit("tile_order: %s does not place all 16 tiles" % path)
    for column in range(4):
        if len({flips[4 * row + column] for row in range(4)}) > 1:
            raise SystemExit("tile_order: column %d of %s mixes mirrored and unmirrored tiles" % (column, path))
    return order, flips


def pin_maps():
    """Every assignment of the four PM buses to the four long-edge slots, up to an east-west mirror."""
    slots = ("W_upper", "W_lower", "E_upper", "E_lower")
    seen = set()
    for perm in itertools.permutations(slots):
        pin_map = dict(zip(PM_BUSES, perm))
        mirror = tuple(sorted((b, s.replace("W", "x").replace("E", "W").replace("x", "E")) for b, s in pin_map.items()))
        if mirror in seen:
            continue
        seen.add(tuple(sorted(pin_map.items())))
        yield pin_map


def write_outputs(fp, result, order, flips, bm_edge, source, pin_map, plan_result, args):
    lines = []
    lines.append("# Generated by scripts/tile_order.py from %s; do not edit, run make top-order." % source)
    lines.append("set tile_size_searched {%.3f %.3f}" % (fp.tile_width, fp.tile_height))
    lines.append("set tile_order {%s}" % " ".join(str(t) for t in order))
    for index, tile in enumerate(order):
        orient = orientation(index // 4, flips[index], bm_edge)
        lines.append("set tile_place(u_tile_%d) {%d %d %s}" % (tile, index // 4, index % 4, orient))
    for quadrant in range(4):
        rows = (0, 1) if quadrant < 2 else (2, 3)
        columns = (0, 1) if quadrant % 2 == 0 else (2, 3)
        members = [order[r * 4 + c] for r in rows for c in columns]
        lines.append("set bmu_tiles(u_bmu_%d) {%s}" % (quadrant, " ".join(str(t) for t in members)))
    if pin_map:
        lines.append("set tile_pin_slots {%s}" % " ".join("%s %s" % (b, pin_map[b]) for b in PM_BUSES))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    out = []
    out.append("Tile order search, generated by scripts/tile_order.py from %s" % source)
    out.append("")
    out.append("Die %.1f x %.1f um, tile %.2f x %.2f um, bm_in edge %s in the tile's own frame."
               % (fp.die_width, fp.die_height, fp.tile_width, fp.tile_height, bm_edge))
    if pin_map:
        out.append("PM pin slots: " + ", ".join("%s %s" % (b, pin_map[b]) for b in PM_BUSES))
    out.append("")
    out.append("Order, north row first (orientation per position):")
    for row in range(4):
        cells = []
        for col in range(4):
            index = row * 4 + col
            cells.append("%2d %-4s" % (order[index], orientation(row, flips[index], bm_edge)))
            if col == 1:
                cells.append("| spine |")
        out.append("  row %d: %s" % (row, " ".join(cells)))
    out.append("")
    for label, res in (("chosen order", result), ("plan order", plan_result)):
        if res is None:
            continue
        out.append("Cut loads, %s (wires / tracks usable by top routes, after %.0f%% for power):"
                   % (label, 100 * SETTINGS_VALUES["pdn_share"]))
        for (name, part), (load, supply, use) in res["cuts"].items():
            if load == 0:
                continue
            out.append("  %-22s %-12s %6d / %6d  %5.1f%%" % (name, part, load, supply, 100.0 * use))
        crowded = sorted(((load / fp.capacity[key], key, load) for key, load in res["demand"].items()), reverse=True)
        out.append("  busiest grid cells (column, row, direction: wires / supply):")
        for use, (c, r, d), load in crowded[:4]:
            out.append("    %s %s %s: %d / %d  %5.1f%%" % (fp.column_name(c), fp.row_name(r), d, load, fp.capacity[(c, r, d)], 100 * use))
        out.append("  worst cut %.1f%%, longest hop %.0f um (%.0f ps of %.0f), %d of 64 bus ends face away, total %.0f um a bus"
                   % (100 * res["worst_cut"], res["longest"], res["worst_delay"], SETTINGS_VALUES["hop_budget_ps"],
                      res["away"], res["total_length"]))
        passing = sorted(res["over_tile"].items(), key=lambda item: -res["tile_load"][item[0]])
        out.append("  %d three-row hops, %d wires over tiles that they do not serve%s"
                   % (res["three_row"], sum(res["over_tile"].values()),
                      "" if not passing else ", busiest %s %s %s at %.1f%% of its supply" % (
                          fp.column_name(passing[0][0][0]), fp.row_name(passing[0][0][1]), passing[0][0][2],
                          100 * res["tile_load"][passing[0][0]])))
        out.append("")
    out.append("Hops of the chosen order (source tile, bus, sink tile, length, estimated delay, ends facing away):")
    for (route, length), end in zip(result["routes"], result["ends"]):
        cells = {(c, r) for c, r, d in route}
        away = []
        if fp.position(end[4]) in cells and end[6] != "O":
            away.append("source")
        if fp.position(end[5]) in cells and end[7] != "O":
            away.append("sink")
        out.append("  %2d %-9s -> %2d %-10s %6.1f um %5.1f ps  %s"
                   % (end[0], end[1], end[2], end[3], length, hop_delay(length), " ".join(away) or "-"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out[:40]))


SETTINGS_VALUES = {}


def search(job):
    settings, width, height, bm_edge, pins, pin_map, map_index, seed, iterations = job
    SETTINGS_VALUES.update(settings)
    fp = Floorplan(settings, width, height)
    tile_pins = pins if pin_map is None else slot_pins(width, height, pin_map)
    evaluation = Evaluation(fp, tile_pins, bm_edge, settings["route_target"], width, height)
    cost, order, flips, result = anneal(evaluation, PLAN_ORDER, [0] * TILES, iterations, seed)
    print("pin map %d seed %d: cost %.1f, worst cut %.1f%%, longest hop %.0f um, %d ends away"
          % (map_index, seed, cost, 100 * result["worst_cut"], result["longest"], result["away"]),
          file=sys.stderr)
    return cost, order, flips, result, pin_map, map_index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default=DEFAULT_LEF)
    parser.add_argument("--plan", action="store_true", help="use the tile's pin plan even if its LEF exists")
    parser.add_argument("--slots", action="store_true", help="search every PM slot assignment as well")
    parser.add_argument("--iterations", type=int, default=8000)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--evaluate", action="store_true",
                        help="score the committed order against the current tile views, without a search")
    parser.add_argument("--rows", action="store_true",
                        help="try every order of the committed order's rows and half rows without a three-row hop")
    parser.add_argument("--unmirrored", action="store_true",
                        help="keep the committed order with no column mirrored in x, and score and write it")
    parser.add_argument("--output", default=OUTPUT)
    parser.add_argument("--report", default=REPORT)
    args = parser.parse_args()

    SETTINGS_VALUES.update(read_settings(SETTINGS))
    target = SETTINGS_VALUES["route_target"]

    if os.path.exists(args.lef) and not args.plan:
        width, height, bm_edge, pins = read_lef(args.lef)
        source = "the tile's LEF, %s" % os.path.relpath(args.lef, ROOT)
        maps = [None]
    elif os.path.exists(TILE_PIN_PLAN) and not args.slots:
        width, height = SETTINGS_VALUES["planned_tile_width"], SETTINGS_VALUES["planned_tile_height"]
        bm_edge, pins = read_pin_plan(TILE_PIN_PLAN, width, height)
        source = "the planned %.0f x %.0f um tile and its pin plan, %s" % (
            width, height, os.path.relpath(TILE_PIN_PLAN, ROOT))
        maps = [None]
    else:
        width, height = SETTINGS_VALUES["planned_tile_width"], SETTINGS_VALUES["planned_tile_height"]
        bm_edge = "S"
        source = "the planned %.0f x %.0f um tile and every PM slot assignment" % (width, height)
        pins = None
        maps = list(pin_maps())
    fp = Floorplan(SETTINGS_VALUES, width, height)

    if args.evaluate:
        order, flips = read_order(args.output, bm_edge)
        tile_pins = pins if maps[0] is None else slot_pins(width, height, maps[0])
        evaluation = Evaluation(fp, tile_pins, bm_edge, target, width, height)
        result = evaluation.score(order, flips)
        plan = anneal(evaluation, PLAN_ORDER, [0] * TILES, 1500, 0, flips_only=True)[3]
        args.output = os.devnull
        write_outputs(fp, result, order, flips, bm_edge, source, maps[0], plan, args)
        return

    if args.unmirrored:
        order, flips = read_order(args.output, bm_edge)
        flips = [0] * TILES
        tile_pins = pins if maps[0] is None else slot_pins(width, height, maps[0])
        evaluation = Evaluation(fp, tile_pins, bm_edge, target, width, height)
        result = evaluation.score(order, flips)
        plan = anneal(evaluation, PLAN_ORDER, [0] * TILES, 1500, 0, flips_only=True)[3]
        write_outputs(fp, result, order, flips, bm_edge, source, maps[0], plan, args)
        return

    def jobs(map_indices, seeds, iterations):
        return [(SETTINGS_VALUES, width, height, bm_edge, pins, maps[m], m, seed, iterations)
                for m in map_indices for seed in seeds]

    if args.rows:
        order, flips = read_order(args.output, bm_edge)
        tile_pins = pins if maps[0] is None else slot_pins(width, height, maps[0])
        with multiprocessing.Pool(args.threads) as pool:
            cost, order, flips, result = search_rows(pool, SETTINGS_VALUES, width, height, bm_edge,
                                                     tile_pins, order)
        evaluation = Evaluation(fp, tile_pins, bm_edge, target, width, height)
        plan = anneal(evaluation, PLAN_ORDER, [0] * TILES, 1500, 0, flips_only=True)[3]
        write_outputs(fp, result, order, flips, bm_edge, source, maps[0], plan, args)
        return

    with multiprocessing.Pool(args.threads) as pool:
        first = pool.map(search, jobs(range(len(maps)), [0], args.iterations // 4))
        ranked = sorted(first, key=lambda item: item[0])
        keep = []
        for item in ranked:
            if item[5] not in keep:
                keep.append(item[5])
        second = pool.map(search, jobs(keep[:3], range(1, args.seeds + 1), args.iterations))
    cost, order, flips, result, pin_map, map_index = min(first + second, key=lambda item: item[0])
    tile_pins = pins if pin_map is None else slot_pins(width, height, pin_map)
    evaluation = Evaluation(fp, tile_pins, bm_edge, target, width, height)
    plan = anneal(evaluation, PLAN_ORDER, [0] * TILES, 1500, 0, flips_only=True)[3]
    best = (cost, order, flips, result, pin_map, plan)
    cost, order, flips, result, pin_map, plan = best
    write_outputs(fp, result, order, flips, bm_edge, source, pin_map, plan, args)
    if result["worst_cut"] > 1.0:
        raise SystemExit("tile_order: a cut is over its supply (%.0f%%)" % (100 * result["worst_cut"]))


if __name__ == "__main__":
    main()
