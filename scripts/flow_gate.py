#!/usr/bin/env python3
"""Fail the flow's last stage at each level on what sign-off would refuse.

Reads the flow's own summary reports: slack at the slow and fast corners,
router violations and the final checks, and with --recover those of the
power recovery stage too, and the spare cells of the placed and the final
layouts. Global-route overflow stops the tile's flow
itself. A miss that tb/pending lists under its key (flow-LEVEL-ITEM,
LEVEL_GRADE for a grade other than 1g05) is reported as pending.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (BASE_GRADE, Layout, Report, SparePlan, grade_level, kit_lef_cells,  # noqa: E402
                             pending_keys, plural, spare_loads)
from vt_share import CELL, NOT_COUNTED, def_masters  # noqa: E402

SLVT_LIMIT = 25.0
STAGES = {"4_place": "placed", "6_final": "routed"}


def slvt_share(path):
    masters = [master for master in def_masters(open(path).read())
               if CELL.search(master) and not master.startswith(NOT_COUNTED)]
    if not masters:
        raise ValueError(f"{path}: no kit cells")
    return 100.0 * sum(1 for master in masters if master.endswith("_SL")) / len(masters)


def check_slvt(report, key, path):
    """SLVT share of one stage's DEF, named by the stage that wrote it."""
    stage = STAGES[os.path.splitext(os.path.basename(path))[0]]
    share = slvt_share(path)
    report.check(key, share <= SLVT_LIMIT, f"SLVT {share:.2f}% of cells, {stage} (at most {SLVT_LIMIT:.0f}%)")


def key_values(path):
    values = {}
    for line in open(path):
        parts = line.split()
        if len(parts) == 2:
            try:
                values[parts[0]] = float(parts[1])
            except ValueError:
                pass
    return values


def slack_line(path, kind):
    text = open(path).read()
    match = re.search(rf"worst {kind} slack (-?[\d.]+) ps", text)
    if not match:
        raise ValueError(f"{path}: no worst {kind} slack")
    return float(match.group(1))


def router_violations(path):
    text = open(path).read()
    return len(re.findall(r"^\s*violation type", text, re.M | re.I))


def check_spares(report, key, flow, build, grade):
    """Every planned spare placed, none lost by the final stage, and none with a load."""
    plan = SparePlan(flow, grade)
    cells = kit_lef_cells()
    placed = Layout(os.path.join(build, "4_place.def")).spares()
    final = Layout(os.path.join(build, "6_final.def"))
    routed = final.spares()
    planned = len(plan.names())
    report.check(f"{key}-spares", len(placed) == planned and len(routed) >= len(placed),
                 f"{len(routed)} spares in the final layout, {len(placed)} placed, {planned} planned "
                 f"({plan.groups} groups of {len(plan.cells) + 1})")
    loads = spare_loads(final, cells)
    report.check(f"{key}-spare-loads", not loads,
                 f"{plural(len(loads), 'spare output')} with a load in the final layout"
                 + (": " + ", ".join(f"{pin} ({plural(count, 'other pin')})" for pin, count in loads[:4])
                    if loads else ""))


def check_tile(root, build_root, grade, report, recover=False):
    level = grade_level("acs_tile", grade)
    build = os.path.join(root, build_root, "acs_tile")
    reports = os.path.join(build, "reports")
    summary = key_values(os.path.join(reports, "final_summary.rpt"))
    for item in ("setup_wns_slow_ps", "setup_wns_fast_ps", "hold_wns_slow_ps", "hold_wns_fast_ps"):
        if item not in summary:
            raise ValueError(f"final_summary.rpt has no {item}")
        name = item.replace("_wns_", "-").replace("_ps", "")
        report.check(f"flow-{level}-{name}", summary[item] >= 0.0,
                     f"{item} {summary[item]:+.1f} ps on the routed tile")
    check_slvt(report, f"flow-{level}-slvt", os.path.join(build, "6_final.def"))
    violations = router_violations(os.path.join(reports, "route_drc.rpt"))
    report.check(f"flow-{level}-router-violations", violations == 0,
                 f"{violations} router violations after detailed routing")
    if recover:
        violations = router_violations(os.path.join(reports, "recover_route_drc.rpt"))
        report.check(f"flow-{level}-recover-router-violations", violations == 0,
                     f"{violations} router violations after the power recovery's detailed routing")
    check_spares(report, f"flow-{level}", os.path.join(root, "flow/acs_tile"), build, grade)


def check_top(root, build_root, grade, report, recover=False):
    level = grade_level("motueka_tsd", grade)
    build = os.path.join(root, build_root, "motueka_tsd")
    reports = os.path.join(build, "reports")
    placed = os.path.join(reports, "place_summary.rpt")
    setup = slack_line(placed, "setup")
    hold = slack_line(placed, "hold")
    report.check(f"flow-{level}-place-setup", setup >= 0.0, f"placed setup {setup:+.1f} ps")
    report.check(f"flow-{level}-place-hold", hold >= 0.0, f"placed hold {hold:+.1f} ps (ideal clocks)")
    check_slvt(report, f"flow-{level}-slvt", os.path.join(build, "4_place.def"))
    for stage in ("grt_repair", "route_grt", "eco_grt") + (("recover_grt",) if recover else ()):
        overflow = key_values(os.path.join(reports, f"{stage}_congestion_summary.rpt"))
        if "overfull_edges" not in overflow or "pin_access_edges" not in overflow:
            raise ValueError(f"{stage}_congestion_summary.rpt has no edge counts")
        report.check(f"flow-{level}-overflow-{stage.replace('_', '-')}", overflow["overfull_edges"] == 0,
                     f"{int(overflow['overfull_edges'])} overfull gcell edges, "
                     f"{int(overflow['pin_access_edges'])} of them at tile pins with no capacity ({stage})")
    for corner, name in (("ss", "slow"), ("ff", "fast")):
        summary = os.path.join(reports, f"final_{corner}_summary.rpt")
        for kind in ("setup", "hold"):
            slack = slack_line(summary, kind)
            report.check(f"flow-{level}-{kind}-{corner}", slack >= 0.0,
                         f"{kind} {slack:+.1f} ps at the {name} corner, extracted")
    check_slvt(report, f"flow-{level}-slvt-routed", os.path.join(build, "6_final.def"))
    routes = (("route", "router-violations"), ("eco_route", "eco-router-violations"))
    if recover:
        routes += (("recover_route", "recover-router-violations"),)
    for stage, name in routes:
        violations = router_violations(os.path.join(reports, f"{stage}_drc.rpt"))
        report.check(f"flow-{level}-{name}", violations == 0,
                     f"{violations} router violations after detailed routing ({stage})")
    checks = key_values(os.path.join(reports, "final_checks.rpt"))
    for item in ("routing_markers", "antenna_violations", "wiring_faults"):
        if item not in checks:
            raise ValueError(f"final_checks.rpt has no {item}")
        report.check(f"flow-{level}-{item.replace('_', '-')}", checks[item] == 0,
                     f"{int(checks[item])} {item.replace('_', ' ')} in the final checks")
    check_spares(report, f"flow-{level}", os.path.join(root, "flow/motueka_tsd"), build, grade)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".")
    parser.add_argument("--build", default="build", help="the grade's build folder, under the root")
    parser.add_argument("--grade", default=BASE_GRADE)
    parser.add_argument("--level", choices=["acs_tile", "motueka_tsd", "all"], default="all")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--recover", action="store_true",
                        help="the grade's layouts pass through the power recovery stage (6_recover)")
    args = parser.parse_args()

    report = Report(pending_keys(os.path.join(args.root, args.pending)))
    try:
        if args.level in ("acs_tile", "all"):
            check_tile(args.root, args.build, args.grade, report, args.recover)
        if args.level in ("motueka_tsd", "all"):
            check_top(args.root, args.build, args.grade, report, args.recover)
    except (OSError, ValueError) as error:
        print(f"FAIL    the flow reports could not be read: {error}")
        return 1
    print(f"{report.passed} passed, {report.failed} failed, {report.waiting} pending")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
