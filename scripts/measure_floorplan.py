#!/usr/bin/env python3
import argparse
import os
import re
import sys

import measure_common as common

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
CELL_LEFS = [os.path.join(KIT, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
MACRO_LEFS = [os.path.join(KIT, "fakeregfile_64x64.lef"), os.path.join(KIT, "fakeregfile_128x64.lef")]
LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def")
    parser.add_argument("--lane-synth")
    parser.add_argument("--lane-report")
    parser.add_argument("--top-def")
    parser.add_argument("--lane-lef")
    parser.add_argument("--limits")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


# Placed standard cells without fill, decap and taps, and the SLVT ones among them.
def threshold_share(components, masters):
    placed = 0
    slvt = 0
    for component in components:
        master = masters.get(component["master"])
        if master is None:
            raise common.Failure("no LEF for %s" % component["master"])
        if master["class"].startswith("BLOCK") or master["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        if LEFT_OUT.match(component["master"]):
            continue
        if component["status"] == "UNPLACED":
            raise common.Failure("%s is not placed" % component["name"])
        placed += 1
        if component["master"].endswith("_ASAP7_75t_SL"):
            slvt += 1
    if placed == 0:
        raise common.Failure("no placed standard cells")
    return placed, slvt


# Fill and decap cells, and tap cells.
def other_cells(components):
    fill = 0
    taps = 0
    for component in components:
        if component["master"].startswith("TAPCELL"):
            taps += 1
        elif LEFT_OUT.match(component["master"]):
            fill += 1
    return fill, taps


def box(component, masters, units):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / units
    y = component["y"] / units
    return x, y, x + width, y + height


def core_area(path):
    with open(path) as handle:
        text = handle.read(200000)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.MULTILINE)
    return rows


def measure(arguments):
    limits = common.load_limits(arguments.limits)["floorplan"]
    report = common.Report("floorplan", arguments.report, "Threshold share, lane utilization and top channels")
    masters = common.lef_macros(CELL_LEFS + MACRO_LEFS + [common.require(arguments.lane_lef, "lane LEF")])
    figures = []

    # SLVT SHARE
    counts = {}
    report.add("SLVT share of placed cells (fill, decap and taps left out), limit %.0f%%" % limits["slvt_pct"])
    report.add("")
    report.add("level      DEF                                          placed  SLVT   share")
    for level, path in (("vagu_lane", arguments.lane_def), ("vagu", arguments.top_def)):
        if not path or not os.path.exists(path):
            report.add("%-10s %-44s %s" % (level, path or "-", "missing"))
            report.miss("%s SLVT share not measured: no final DEF (%s)" % (level, path or "none found"))
            continue
        units, die, components = common.def_components(path)
        placed, slvt = threshold_share(components, masters)
        share = 100.0 * slvt / placed
        report.add("%-10s %-44s %6d  %5d  %5.1f%%" % (level, path, placed, slvt, share))
        figures.append("SLVT %s %.1f%%" % (level, share))
        if share > limits["slvt_pct"]:
            report.miss("%s SLVT %.1f%% over %.0f%%" % (level, share, limits["slvt_pct"]))
        if level == "vagu_lane":
            lane = (units, die, components)
        counts[level] = (placed,) + other_cells(components)
    report.add("")

    # PLACED COUNT
    # The requirement's size is the top with its eight lanes as placed, so each lane counts eight times.
    if len(counts) == 2:
        report.add("Placed cells, top and eight lanes (no limit)")
        report.add("")
        report.add("level         copies   cells  fill and decap   taps   (a copy; the last line counts every copy)")
        totals = [0, 0, 0]
        for level, copies in (("vagu", 1), ("vagu_lane", 8)):
            report.add("%-12s %6d  %6d  %14d  %5d" % ((level, copies) + counts[level]))
            totals = [total + copies * count for total, count in zip(totals, counts[level])]
        report.add("%-12s %6s  %6d  %14d  %5d" % (("together", "") + tuple(totals)))
        figures.append("placed %d cells" % totals[0])
        report.add("")

    # LANE UTILIZATION
    # The floorplan's figure counts the synthesized cells at their LEF area, and also with every flop at
    # the area of the scan twin that replaces it, as the floorplan sizes the core.
    target = limits["utilization_pct"]
    band = limits["utilization_band_pct"]
    report.add("Lane utilization, target %.0f%% within %.0f points" % (target, band))
    report.add("")
    signoff = None
    if arguments.lane_report and os.path.exists(arguments.lane_report):
        import json
        signoff = json.load(open(arguments.lane_report))["figures"]
    if not arguments.lane_def or not os.path.exists(arguments.lane_def):
        report.miss("lane utilization not measured: no final DEF")
    else:
        units, die, components = lane
        rows = core_area(arguments.lane_def)
        if not rows:
            raise common.Failure("%s has no ROW lines" % arguments.lane_def)
        xs = [int(row[0]) for row in rows]
        ys = [int(row[1]) for row in rows]
        x_end = [int(row[0]) + int(row[2]) * int(row[4]) for row in rows]
        site_height = masters.get("TAPCELL_ASAP7_75t_R", {"height": 0.27})["height"]
        core = ((max(x_end) - min(xs)) / units) * ((max(ys) - min(ys)) / units + site_height)
        placed_area = 0.0
        macro_area = 0.0
        for component in components:
            master = masters[component["master"]]
            if LEFT_OUT.match(component["master"]) and not component["master"].startswith("TAPCELL"):
                continue
            if master["class"] == "CORE SPACER":
                continue
            area = master["width"] * master["height"]
            if master["class"].startswith("BLOCK"):
                macro_area += area
            else:
                placed_area += area
        placed_pct = 100.0 * (placed_area + macro_area) / core
        synth = open(common.require(arguments.lane_synth, "lane synthesized netlist")).read()
        synth_area = 0.0
        twin_area = 0.0
        synth_cells = 0
        for master_name in re.findall(r"^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\(", synth, re.MULTILINE):
            master = masters.get(master_name)
            if master is None:
                raise common.Failure("no LEF for %s in the synthesized netlist" % master_name)
            area = master["width"] * master["height"]
            synth_area += area
            synth_cells += 1
            twin = re.match(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$", master_name)
            if twin:
                scan = masters["SDFHx%s_ASAP7_75t_%s" % twin.groups()]
                area = scan["width"] * scan["height"]
            twin_area += area
        synth_pct = 100.0 * (synth_area + macro_area) / core
        twin_pct = 100.0 * (twin_area + macro_area) / core
        report.add("figure                                                     area um2   core um2  utilization")
        report.add("placed cells, taps and macros (final DEF)                  %8.1f  %9.1f  %6.1f%%" %
                   (placed_area + macro_area, core, placed_pct))
        report.add("synthesized cells (%d) and macros                       %8.1f  %9.1f  %6.1f%%" %
                   (synth_cells, synth_area + macro_area, core, synth_pct))
        report.add("synthesized cells with scan twins and macros               %8.1f  %9.1f  %6.1f%%" %
                   (twin_area + macro_area, core, twin_pct))
        if signoff:
            report.add("sign-off figure utilisation_pct                                                 %6.1f%%" %
                       signoff["utilisation_pct"])
        report.add("")
        # The target binds the floorplan's figure, with the flops at their scan twins' area, because the
        # scan swap follows the floorplan before any placement.
        report.add("judged: the synthesized cells with scan twins and macros")
        report.add("")
        figures.append("lane utilization %.1f%% floorplan (%.1f%% before scan, %.1f%% placed)" %
                       (twin_pct, synth_pct, placed_pct))
        if abs(twin_pct - target) > band:
            report.miss("lane floorplan utilization %.1f%% outside %.0f%% +- %.0f" % (twin_pct, target, band))

    # TOP CHANNELS
    # Lanes in one row, side by side: the plain channel is the gap between neighbouring outlines.
    report.add("Top channels between lanes, limit %.1f um" % limits["channel_um"])
    report.add("")
    if not arguments.top_def or not os.path.exists(arguments.top_def):
        report.miss("top channels not measured: no top DEF (%s)" % (arguments.top_def or "none found"))
    else:
        units, die, components = common.def_components(arguments.top_def)
        lanes = [component for component in components if component["master"] == "vagu_lane"]
        if len(lanes) != 8:
            raise common.Failure("%s holds %d lanes, not 8" % (arguments.top_def, len(lanes)))
        boxes = sorted((box(lane, masters, units), lane["name"]) for lane in lanes)
        rows = {}
        for outline, name in boxes:
            rows.setdefault(round(outline[1], 3), []).append((outline, name))
        if len(rows) != 2:
            raise common.Failure("lanes stand in %d rows, not 2" % len(rows))
        report.add("lane      x0 um    y0 um    x1 um    y1 um")
        for outline, name in boxes:
            report.add("%-8s %7.3f  %7.3f  %7.3f  %7.3f" % ((name,) + outline))
        report.add("")
        report.add("channel            width um")
        widest = 0.0
        for y in sorted(rows, reverse=True):
            row = sorted(rows[y])
            for (left, left_name), (right, right_name) in zip(row, row[1:]):
                width = right[0] - left[2]
                widest = max(widest, width)
                report.add("%-8s %-8s  %8.3f" % (left_name, right_name, width))
                if width > limits["channel_um"] + 1e-9:
                    report.miss("channel %s-%s %.3f um over %.1f um" % (left_name, right_name, width,
                                                                      limits["channel_um"]))
        north, south = sorted(rows, reverse=True)
        spine = north - (south + rows[south][0][0][3] - rows[south][0][0][1])
        report.add("")
        report.add("spine between the rows %.3f um (not a plain channel)" % spine)
        figures.append("widest channel %.3f um (limit %.1f)" % (widest, limits["channel_um"]))

    report.headline = ", ".join(figures) + " (SLVT limit %.0f%%)" % limits["slvt_pct"]
    report.add("")
    report.add("inputs: lane DEF %s, lane synthesis %s, top DEF %s" %
               (arguments.lane_def, arguments.lane_synth, arguments.top_def))
    return report.finish()


if __name__ == "__main__":
    arguments = parse()
    sys.exit(common.run("floorplan", arguments.report, lambda: measure(arguments)))
