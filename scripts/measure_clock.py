#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys

import measure_common as common


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--limits")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def arrivals(folder):
    path = common.require(os.path.join(folder, "arrivals.tsv"), "clock arrivals of the flat session")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["kind", "clock", "pin", "late_ps", "early_ps"]:
            raise common.Failure("%s has an unexpected header" % path)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise common.Failure("%s line %d cannot be read" % (path, number))
            try:
                rows.append((fields[0], fields[1], fields[2], float(fields[3]), float(fields[4])))
            except ValueError:
                raise common.Failure("%s line %d has no arrival (%s)" % (path, number, line.strip()))
    return rows


# Worst skew between launch and capture clock pins over the timed paths of clk, from the timer's report: the
# difference of the source and target latencies, less the common path's derate credit, without uncertainty.
def path_skew(path):
    text = open(common.require(path, "skew report of the flat session")).read()
    match = re.search(r"^Clock clk\s*\n(.*?)(?=^Clock |\Z)", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise common.Failure("%s has no section for clk" % path)
    body = match.group(1)
    source = re.search(r"^\s*(-?[\d.]+)\s+source latency\s+(\S+)", body, re.MULTILINE)
    target = re.search(r"^\s*(-?[\d.]+)\s+target latency\s+(\S+)", body, re.MULTILINE)
    crpr = re.search(r"^\s*(-?[\d.]+)\s+CRPR", body, re.MULTILINE)
    total = re.search(r"^\s*(-?[\d.]+)\s+(setup|hold) skew", body, re.MULTILINE)
    if not source or not target or not total:
        raise common.Failure("%s: no source latency, target latency or skew for clk" % path)
    launch = float(source.group(1))
    capture = abs(float(target.group(1)))
    credit = abs(float(crpr.group(1))) if crpr else 0.0
    skew = max(0.0, abs(launch - capture) - credit)
    return skew, "launch %s at %.1f ps, capture %s at %.1f ps, common path credit %.1f ps (timer's %s skew %s ps)" % (
        source.group(2), launch, target.group(2), capture, credit, total.group(2), total.group(1))


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def measure(arguments):
    limits = common.load_limits(arguments.limits)["clock"]
    report = common.Report("clock", arguments.report, "Clock insertion and skew over top and lane registers, flat")
    judged = limits["corner"]
    headline = ""
    for corner in ("slow", "fast"):
        folder = os.path.join(arguments.flat, "func_%s" % corner)
        session = common.read_pairs(common.require(os.path.join(folder, "slack.txt"), "flat session func %s" % corner))
        rows = arrivals(folder)
        mismatches = common.spef_mismatches(folder)
        if mismatches:
            report.miss("func %s: %d parasitics lines do not fit the netlist" % (corner, mismatches))
        report.add("Corner %s (mode func, late arrivals with the derates), %s" % (corner, session.get("top_netlist")))
        report.add("")
        report.add("group                           pins    min ps   mean ps    max ps  spread ps")
        groups = {}
        for kind, clock, pin, late, early in rows:
            groups.setdefault((kind, clock), []).append(late)
        registers = [late for kind, clock, pin, late, early in rows if kind in ("top", "lane") and clock == "clk"]
        if not registers or not groups.get(("lane", "clk")) or not groups.get(("top", "clk")):
            raise common.Failure("func %s: no clk arrivals at the top or lane registers" % corner)
        for key in (("top", "clk"), ("lane", "clk"), ("top", "aclk"), ("macro", "clk")):
            values = groups.get(key)
            if not values:
                continue
            low, mean, high = spread(values)
            label = {"top": "top flops", "lane": "lane flops", "macro": "macro clock pins (apart)"}[key[0]]
            report.add("%-30s %5d  %8.1f  %8.1f  %8.1f  %9.1f" % ("%s, %s" % (label, key[1]), len(values), low, mean,
                                                               high, high - low))
        low, mean, high = spread(registers)
        insertion = high
        skew = high - low
        report.add("%-30s %5d  %8.1f  %8.1f  %8.1f  %9.1f" % ("all clk flops, top and lanes", len(registers), low,
                                                           mean, high, skew))
        earliest = min((row for row in rows if row[0] != "macro" and row[1] == "clk"), key=lambda row: row[3])
        latest = max((row for row in rows if row[0] != "macro" and row[1] == "clk"), key=lambda row: row[3])
        report.add("")
        report.add("earliest %s %.1f ps, latest %s %.1f ps" % (earliest[2], earliest[3], latest[2], latest[3]))
        for label, file in (("setup", "skew_setup.txt"), ("hold", "skew_hold.txt")):
            value, pins = path_skew(os.path.join(folder, file))
            report.add("worst launch-capture skew on timed %s paths of clk: %.1f ps, %s" % (label, value, pins))
            if re.search(r"capture \S*icg/CLK ", pins):
                report.add("  (its capture pin is a clock gate, which stands ahead of its registers in the tree)")
            if corner == judged and label == "setup":
                path_value = value
        report.add("")
        if corner == judged:
            headline = ("insertion %.1f ps (limit %.0f), skew %.1f ps over all clk flops (limit %.0f), "
                        "worst path skew %.1f ps, at %s" % (insertion, limits["insertion_ps"], skew, limits["skew_ps"],
                                                            path_value, corner))
            if insertion > limits["insertion_ps"]:
                report.miss("insertion %.1f ps over %.0f ps" % (insertion, limits["insertion_ps"]))
            if skew > limits["skew_ps"]:
                report.miss("skew %.1f ps over %.0f ps" % (skew, limits["skew_ps"]))
    report.add("The target binds at the slow corner, on the global spread over every clk flop of both levels,")
    report.add("as the specification budgets it. The worst skew on timed paths is shown beside it.")
    report.headline = headline
    return report.finish()


if __name__ == "__main__":
    arguments = parse()
    sys.exit(common.run("clock", arguments.report, lambda: measure(arguments)))
