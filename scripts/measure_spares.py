#!/usr/bin/env python3
"""Spare cells of each level on its final DEF: count by kind and cluster, their ties, and the largest
distance from a row that holds logic to the nearest cluster, against the limits in measure_limits.toml.

A spare is an instance named spare_<cluster>_<kind>_<n>. A cluster's site is the mean of its cells'
centres. Rows that hold logic are the DEF's rows on which a function cell stands (fill, decap, taps,
macros and spares left out); each is sampled every 1 um along its middle, and its ends."""
import argparse
import math
import os
import re
import sys

import measure_common as common

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
CELL_LEFS = [os.path.join(KIT, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
MACRO_LEFS = [os.path.join(KIT, "fakeregfile_64x64.lef"), os.path.join(KIT, "fakeregfile_128x64.lef")]
LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
# Output pins of the recipe's cells, which stay open.
OUTPUTS = {"Y", "QN", "H", "L"}
STEP_UM = 1.0


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", default=[], help="NAME=DEF")
    parser.add_argument("--synth", action="append", default=[], help="NAME=vt_share.txt of its synthesis")
    parser.add_argument("--lane-lef")
    parser.add_argument("--limits")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def synthesized(path):
    pairs = common.read_pairs(common.require(path, "synthesis cell report"))
    if "all" not in pairs:
        raise common.Failure("%s has no 'all' line" % path)
    return int(pairs["all"].split()[0])


def read_rows_and_nets(path):
    rows = []
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = ROW.match(line)
                if match:
                    x, y, count, _, step, _ = (int(value) for value in match.groups())
                    rows.append((x, x + count * step, y))
                    continue
                if line.startswith("NETS "):
                    section = "NETS"
                continue
            if line.startswith("END NETS"):
                break
            statement += line
            if ";" not in line:
                continue
            fields = statement.split()
            statement = ""
            if not fields or fields[0] != "-":
                continue
            pins = [(inst.replace("\\", ""), pin) for inst, pin in NET_PIN.findall(" ".join(fields)) if inst != "PIN"]
            if any(inst.startswith("spare_") for inst, _ in pins):
                nets[fields[1].replace("\\", "")] = pins
    if not rows:
        raise common.Failure("%s has no rows" % path)
    if section is None:
        raise common.Failure("%s has no NETS section" % path)
    return rows, nets


def measure_level(report, name, path, synth_path, masters, limits):
    units, die, components = common.def_components(path)
    rows, nets = read_rows_and_nets(path)
    row_height = masters["TAPCELL_ASAP7_75t_R"]["height"] * units

    clusters = {}
    kinds = {}
    function_cells = []
    for component in components:
        master = masters.get(component["master"])
        if master is None:
            raise common.Failure("no LEF for %s" % component["master"])
        match = SPARE.match(component["name"])
        if match:
            if component["status"] not in ("PLACED", "FIXED"):
                report.miss("%s spare %s is not placed" % (name, component["name"]))
                continue
            cluster, kind, _ = match.groups()
            centre = (component["x"] / units + master["width"] / 2, component["y"] / units + master["height"] / 2)
            clusters.setdefault(cluster, []).append((component["name"], kind, component["master"], centre))
            kinds[kind] = kinds.get(kind, 0) + 1
            continue
        if master["class"].startswith("BLOCK") or LEFT_OUT.match(component["master"]):
            continue
        if component["status"] in ("PLACED", "FIXED"):
            function_cells.append(component)

    if not clusters:
        report.miss("%s has no spare cells" % name)
        report.add("%s: no spare cells in %s" % (name, path))
        return None

    # COUNTS
    ties = kinds.get("tiehi", 0) + kinds.get("tielo", 0)
    spares = sum(kinds.values()) - ties
    cells = synthesized(synth_path)
    least = math.ceil(limits["share"] * cells)
    report.add("%s (%s): %d clusters, %d spare cells and %d tie cells; least %d (%.0f%% of %d synthesized cells)" % (
        name, path, len(clusters), spares, ties, least, 100 * limits["share"], cells))
    report.add("  by kind: " + ", ".join("%s %d" % (kind, kinds[kind]) for kind in sorted(kinds)))
    if spares < least:
        report.miss("%s has %d spare cells, under %d" % (name, spares, least))

    # KINDS AND TIES OF EACH CLUSTER
    required = limits["kinds"]
    sites = {}
    for cluster, members in sorted(clusters.items()):
        counts = {}
        for _, kind, _, _ in members:
            counts[kind] = counts.get(kind, 0) + 1
        for kind, least_kind in required.items():
            if counts.get(kind, 0) < least_kind:
                report.miss("%s cluster %s has %d %s, under %d" % (name, cluster, counts.get(kind, 0), kind, least_kind))
        sites[cluster] = (sum(centre[0] for *_, centre in members) / len(members),
                          sum(centre[1] for *_, centre in members) / len(members))
        report.add("  %s at %7.2f %7.2f um: %s" % (cluster, sites[cluster][0], sites[cluster][1],
                                                 " ".join("%s %d" % (kind, counts[kind]) for kind in sorted(counts))))

    # Every input of a spare on a tie net of its own cluster, every output open.
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    loose = 0
    for cluster, members in clusters.items():
        own = {"spare_%s_hi" % cluster: "spare_%s_tiehi_0" % cluster, "spare_%s_lo" % cluster: "spare_%s_tielo_0" % cluster}
        for net, tie in own.items():
            if net not in nets or (tie, "H" if net.endswith("_hi") else "L") not in nets[net]:
                report.miss("%s net %s is not driven by %s" % (name, net, tie))
        for inst, kind, master, _ in members:
            if kind in ("tiehi", "tielo"):
                continue
            lef_pins = masters[master]["pins"]
            for pin, direction in lef_pins.items():
                net = pin_net.get((inst, pin))
                if direction == "INPUT" and net not in own:
                    loose += 1
                    report.miss("%s %s/%s is on %s, not a tie net of %s" % (name, inst, pin, net, cluster))
                elif direction == "OUTPUT" and net is not None:
                    loose += 1
                    report.miss("%s %s/%s drives %s" % (name, inst, pin, net))
    report.add("  inputs on their own cluster's ties and outputs open: %s" % ("yes" if not loose else "%d pins not" % loose))

    # DISTANCE
    by_row = {}
    for x0, x1, y in rows:
        by_row.setdefault(y, []).append([x0, x1, False])
    for component in function_cells:
        segments = by_row.get(component["y"])
        if segments is None:
            report.miss("%s %s stands on no row" % (name, component["name"]))
            continue
        for segment in segments:
            if segment[0] <= component["x"] < segment[1]:
                segment[2] = True
    centres = list(sites.values())
    worst = (0.0, None)
    logic_rows = 0
    for y, segments in by_row.items():
        for x0, x1, held in segments:
            if not held:
                continue
            logic_rows += 1
            middle = (y + row_height / 2) / units
            start, end = x0 / units, x1 / units
            count = int((end - start) / STEP_UM)
            for x in [start + i * STEP_UM for i in range(count + 1)] + [end]:
                nearest = min(math.hypot(x - cx, middle - cy) for cx, cy in centres)
                if nearest > worst[0]:
                    worst = (nearest, (x, middle))
    report.add("  largest distance from a row that holds logic to a cluster: %.2f um at %.2f %.2f (limit %.0f um; %d row segments)" % (
        worst[0], worst[1][0], worst[1][1], limits["distance_um"][name], logic_rows))
    if worst[0] > limits["distance_um"][name]:
        report.miss("%s row point %.2f %.2f lies %.2f um from the nearest cluster, over %.0f" % (
            name, worst[1][0], worst[1][1], worst[0], limits["distance_um"][name]))
    report.add("")
    return "%s %d spares in %d clusters, %.1f um" % (name, spares, len(clusters), worst[0])


def lef_pins(paths, masters):
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters.setdefault(name, {}).setdefault("pins", {})
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1].rstrip(";")
                elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    masters[name]["pins"].pop(pin, None)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None


def main():
    arguments = parse()
    report = common.Report("spares", arguments.report, "Spare cells by kind and cluster, their ties, and their distance from the logic")
    try:
        limits = common.load_limits(arguments.limits)["spares"]
        lefs = CELL_LEFS + MACRO_LEFS + ([arguments.lane_lef] if arguments.lane_lef else [])
        masters = common.lef_macros(lefs)
        lef_pins(CELL_LEFS, masters)
        synths = dict(item.split("=", 1) for item in arguments.synth)
        figures = []
        for item in arguments.level:
            name, path = item.split("=", 1)
            if not path or not os.path.exists(path):
                report.miss("%s not measured: no final DEF (%s)" % (name, path or "none found"))
                continue
            if name not in synths:
                report.miss("%s not measured: no synthesis report given" % name)
                continue
            figure = measure_level(report, name, path, synths[name], masters, limits)
            if figure:
                figures.append(figure)
        if len(arguments.level) < 2:
            report.miss("both levels are needed, %d given" % len(arguments.level))
        report.headline = "; ".join(figures)
    except (common.Failure, OSError, KeyError, ValueError) as error:
        report.miss("could not measure: %s" % error)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
