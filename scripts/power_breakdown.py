#!/usr/bin/env python3
"""Where the power goes: tables from the sign-off power reports of a tile and
its top, for one or more speed grades.

Each grade is given as LABEL=TILE_DIR,TOP_DIR, the sign-off output folders
(build/signoff/NAME). The script reads each folder's report.json (power
figures) and power/instances.tsv (each instance's internal, switching and
leakage power), and prints, for every grade side by side:

- the top's power by part: the 16 tiles at their own run's figure, the SRAMs
  by Liberty and by the specification's estimates (the configuration's
  power.macro_mw, passed with --sram-estimate), and the top's own cells;
- for each level, its cells by class (registers, clock tree, setup
  rebuffers, hold buffers, slew and length repair, planned shuffle repeaters,
  port buffers, synthesized logic and inverters, rebuilt logic) and by
  threshold voltage.

With --scale LABEL=FACTOR a grade's figures are also shown multiplied by
FACTOR (the ratio of clock frequencies), so that what grows beyond frequency
stands out; the SRAMs' estimates, set figures, are not scaled. Output is reStructuredText. The classes follow the instance names
that synthesis and the layout steps give.
"""

import argparse
import collections
import csv
import json
import os
import re
import sys


def cell_class(instance, cell):
    """Class of one instance, from its cell and its name."""
    leaf = instance.split('/')[-1]
    base = cell.split('_ASAP7')[0]
    if '_ASAP7' not in cell:
        return 'macro ' + cell
    if base.startswith(('FILLER', 'TAPCELL', 'DECAP')):
        return None
    if base.startswith('TIE'):
        return 'tie cells'
    if base.startswith(('DFF', 'SDF', 'DHL', 'DLL', 'ASYNC')):
        return 'registers'
    if base.startswith('ICG'):
        return 'clock gates'
    if any(key in leaf for key in ('clkbuf', 'clknet', 'clock_root', 'clkload', 'sram_trunk')):
        return 'clock tree buffers'
    if leaf.startswith('hold'):
        return 'hold buffers'
    if leaf.startswith('rebuffer'):
        return 'setup rebuffers'
    if leaf.startswith(('load_slew', 'max_length', 'max_cap', 'wire')):
        return 'slew, load and length repair'
    if leaf.startswith('shuffle_rep'):
        return 'planned shuffle repeaters'
    if leaf.startswith(('input', 'output')) or leaf.endswith('_buffer'):
        return 'port buffers'
    if leaf.startswith(('remap', 'split', 'clone')):
        return 'logic rebuilt by repair'
    if base.startswith(('INV', 'BUF')):
        return 'synthesized inverters and buffers'
    return 'synthesized logic'


def threshold(cell):
    match = re.search(r'_75t_(SL|L|R)$', cell)
    return {'SL': 'SLVT', 'L': 'LVT', 'R': 'RVT'}[match.group(1)] if match else None


def read_level(folder):
    """Power figures and per-class, per-Vt sums of one sign-off folder."""
    report_path = os.path.join(folder, 'report.json')
    table_path = os.path.join(folder, 'power', 'instances.tsv')
    for path in (report_path, table_path):
        if not os.path.isfile(path):
            sys.exit(f'power_breakdown: {path} is missing')
    with open(report_path) as handle:
        report = json.load(handle)
    figures = {name: value for name, value in report.get('figures', {}).items()}
    if 'power_mw' not in figures:
        sys.exit(f'power_breakdown: {report_path} has no power_mw figure')
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    vts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    macros = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    rows = 0
    with open(table_path) as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        expected = {'instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w'}
        if set(reader.fieldnames or []) != expected:
            sys.exit(f'power_breakdown: {table_path} has columns {reader.fieldnames}')
        for row in reader:
            rows += 1
            try:
                values = [float(row[key]) * 1e3 for key in ('internal_w', 'switching_w', 'total_w')]
            except (TypeError, ValueError):
                sys.exit(f'power_breakdown: unreadable line {rows + 1} of {table_path}')
            name = cell_class(row['instance'], row['cell'])
            if name is None:
                continue
            target = macros if name.startswith('macro ') else classes
            entry = target[name[6:] if name.startswith('macro ') else name]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
            vt = threshold(row['cell'])
            if vt:
                entry = vts[vt]
                entry[0] += 1
                for index, value in enumerate(values):
                    entry[index + 1] += value
    if rows == 0:
        sys.exit(f'power_breakdown: {table_path} has no instances')
    return {'figures': figures, 'classes': classes, 'vts': vts, 'macros': macros}


def rst_table(title, header, body):
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    lines = [title, '', rule, ' '.join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in body:
        lines.append(' '.join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines += [rule, '']
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('grades', nargs='+', help='LABEL=TILE_SIGNOFF_DIR,TOP_SIGNOFF_DIR')
    parser.add_argument('--tiles', type=int, default=16, help='tile copies at the top')
    parser.add_argument('--tile-macro', default='acs_tile', help="the tile's cell name at the top")
    parser.add_argument('--sram-estimate', action='append', default=[],
                        help='CELL=MW: the configuration power.macro_mw of an SRAM')
    parser.add_argument('--scale', action='append', default=[], help='LABEL=FACTOR')
    args = parser.parse_args()

    estimates = {}
    for item in args.sram_estimate:
        cell, _, value = item.partition('=')
        estimates[cell] = float(value)
    scales = {}
    for item in args.scale:
        label, _, value = item.partition('=')
        scales[label] = float(value)

    grades = []
    for item in args.grades:
        label, _, folders = item.partition('=')
        tile_dir, _, top_dir = folders.partition(',')
        if not tile_dir or not top_dir:
            sys.exit(f'power_breakdown: {item} is not LABEL=TILE_DIR,TOP_DIR')
        grades.append((label, read_level(tile_dir), read_level(top_dir)))

    columns = []
    for label, _, _ in grades:
        columns.append(label)
        if label in scales:
            columns.append(f'{label} x{scales[label]:.3f}')

    def values(getter, fixed=None):
        """A row's values; with scaling, the part given by fixed (the SRAMs'
        estimates, which are set figures) stays as it is."""
        out = []
        for label, tile, top in grades:
            value = getter(tile, top)
            out.append('-' if value is None else f'{value:.2f}')
            if label in scales:
                keep = fixed(tile, top) if fixed else 0.0
                out.append('-' if value is None else f'{(value - keep) * scales[label] + keep:.2f}')
        return out

    # The top by part
    def sram_liberty(tile, top):
        return sum(entry[3] for cell, entry in top['macros'].items() if cell != args.tile_macro)

    def sram_estimates(tile, top):
        total = 0.0
        for cell, entry in top['macros'].items():
            if cell != args.tile_macro:
                total += entry[0] * estimates.get(cell, 0.0)
        return total

    def own_cells(tile, top):
        return sum(entry[3] for entry in top['classes'].values())

    body = [
        ['tile (one copy, its own run)'] + values(lambda t, p: t['figures']['power_mw']),
        [f'{args.tiles} tiles'] + values(lambda t, p: args.tiles * t['figures']['power_mw']),
        ['SRAMs, Liberty'] + values(sram_liberty),
        ['SRAMs, estimates'] + values(sram_estimates, sram_estimates),
        ["top's own cells"] + values(own_cells),
        ['top power_mw (sign-off)'] + values(lambda t, p: p['figures']['power_mw'], sram_estimates),
        ['parts summed'] + values(lambda t, p: args.tiles * t['figures']['power_mw'] + sram_liberty(t, p)
                                  + sram_estimates(t, p) + own_cells(t, p), sram_estimates),
    ]
    print(rst_table('Top power by part, mW (TT, workload)', ['part'] + columns, body))

    for level, pick in (('tile', 1), ('top', 2)):
        names = sorted({name for grade in grades for name in grade[pick]['classes']},
                       key=lambda name: -max(grade[pick]['classes'][name][3] for grade in grades
                                              if name in grade[pick]['classes']))
        body = []
        for name in names:
            row = [name]
            for label, tile, top in grades:
                entry = (tile, top)[pick - 1]['classes'].get(name)
                row.append('-' if entry is None else f'{entry[0]} / {entry[3]:.3f}')
                if label in scales:
                    row.append('-' if entry is None else f'{entry[3] * scales[label]:.3f}')
            body.append(row)
        total = ['all cells']
        for label, tile, top in grades:
            entries = (tile, top)[pick - 1]['classes'].values()
            total.append(f'{sum(e[0] for e in entries)} / {sum(e[3] for e in entries):.3f}')
            if label in scales:
                total.append(f'{sum(e[3] for e in entries) * scales[label]:.3f}')
        body.append(total)
        print(rst_table(f"{level.capitalize()}'s standard cells by class, cells / mW", ['class'] + columns, body))

        body = []
        for vt in ('LVT', 'RVT', 'SLVT'):
            row = [vt]
            for label, tile, top in grades:
                entry = (tile, top)[pick - 1]['vts'].get(vt)
                cells = sum(e[0] for e in (tile, top)[pick - 1]['vts'].values())
                if entry is None:
                    row.append('-')
                else:
                    row.append(f'{entry[0]} ({100.0 * entry[0] / cells:.1f} %) / {entry[3]:.3f}')
                if label in scales:
                    row.append('-' if entry is None else f'{entry[3] * scales[label]:.3f}')
            body.append(row)
        print(rst_table(f"{level.capitalize()}'s standard cells by threshold voltage, cells (share) / mW",
                        ['Vt'] + columns, body))

        body = []
        for figure in ('clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw',
                       'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'power_mw'):
            body.append([figure] + values(lambda t, p, f=figure: (t, p)[pick - 1]['figures'].get(f)))
        print(rst_table(f"{level.capitalize()}'s sign-off figures, mW", ['figure'] + columns, body))


if __name__ == '__main__':
    main()
