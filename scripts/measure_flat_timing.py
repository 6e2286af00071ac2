#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import measure_common as common

SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--level", action="append", default=[], help="NAME=report.json of its sign-off run")
    parser.add_argument("--limits")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def level_figures(levels):
    found = {}
    for entry in levels:
        name, _, path = entry.partition("=")
        if os.path.exists(path):
            found[name] = json.load(open(path))["figures"]
        else:
            found[name] = None
    return found


# Start and end of the worst setup and hold paths among the full paths of the session's report.
def worst_paths(folder):
    path = os.path.join(folder, "paths.txt")
    if not os.path.exists(path):
        return []
    worst = {}
    for block in open(path).read().split("Startpoint: ")[1:]:
        end = re.search(r"^Endpoint: (.*)$", block, re.MULTILINE)
        kind = re.search(r"^Path Type: (max|min)", block, re.MULTILINE)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.MULTILINE)
        if not end or not kind or not slack:
            continue
        value = float(slack.group(1))
        if kind.group(1) not in worst or value < worst[kind.group(1)][0]:
            worst[kind.group(1)] = (value, block.splitlines()[0], end.group(1))
    return ["%s %.1f ps: %s to %s" % (check, *worst[kind]) for check, kind in (("setup", "max"), ("hold", "min"))
            if kind in worst]


# The phase error that each mode's constraints give the paths between clk and aclk.
def constrained_phase_error(mode):
    path = "constraints/vagu/%s.sdc" % mode
    found = re.search(r"^set pin_phase_error (\d+(?:\.\d+)?)\s*$", open(path).read(), re.MULTILINE)
    if not found:
        raise common.Failure("%s sets no pin_phase_error" % path)
    return float(found.group(1))


# aclk late at its pin takes from the setup of aclk to clk and the hold of clk to aclk, and aclk early from
# the other two. Each bound is the constrained phase error plus the worst of its two slacks.
def phase_error(arguments, limits, report):
    bounds = {"late": (("setup", "aclk", "clk"), ("hold", "clk", "aclk")),
              "early": (("hold", "aclk", "clk"), ("setup", "clk", "aclk"))}
    allowed = {}
    report.add("")
    report.add("Phase error allowed between the clk and aclk pins (constrained error plus the worst slack). Limit: %.0f ps." %
               limits["phase_error_ps"])
    report.add("")
    report.add("mode     corner  late ps  early ps")
    for mode in limits["modes"]:
        constrained = constrained_phase_error(mode)
        for corner in limits["corners"]:
            path = os.path.join(arguments.flat, "%s_%s" % (mode, corner), "slack.txt")
            if not os.path.exists(path):
                continue
            session = common.read_pairs(path)
            line = "%-8s %-6s" % (mode, corner)
            for side, checks in bounds.items():
                slacks = []
                for check, start, end in checks:
                    key = "crossing_%s_%s_%s_ps" % (check, start, end)
                    if session.get(key) == "none":
                        continue
                    slacks.append(common.number(session, key, path))
                if not slacks:
                    line += "  %7s" % "-"
                    continue
                bound = constrained + min(slacks)
                line += "  %7.1f" % bound
                if side not in allowed or bound < allowed[side][0]:
                    allowed[side] = (bound, mode, corner)
            report.add(line)
    for side in ("late", "early"):
        if side not in allowed:
            report.miss("no path between clk and aclk bounds aclk %s" % side)
        elif allowed[side][0] < limits["phase_error_ps"]:
            report.miss("aclk %s by %.1f ps at most (%s %s), under %.0f ps" % (side, *allowed[side], limits["phase_error_ps"]))
    report.add("")
    report.add("aclk may lag clk by %s and lead it by %s" % tuple(
        "%.1f ps (%s %s)" % allowed[side] if side in allowed else "-" for side in ("late", "early")))


def measure(arguments):
    limits = common.load_limits(arguments.limits)["flat_timing"]
    report = common.Report("flat-timing", arguments.report, "Flat timing of the top with its eight lanes")
    levels = level_figures(arguments.level)
    names = [entry.partition("=")[0] for entry in arguments.level]
    for name in names:
        if levels[name] is None:
            report.miss("%s has no sign-off report to compare with" % name)

    header = "mode     corner  check  flat ps" + "".join("  %11s" % ("%s ps" % name) for name in names) + \
             "".join("  %16s" % ("flat - %s" % name) for name in names)
    report.add("Worst slack, flat against each level's own sign-off figure (setup_slack_MODE_CORNER_ns and")
    report.add("hold_slack_MODE_CORNER_ns of its report). Limits: setup %.0f ps, hold %.0f ps." %
               (limits["setup_ps"], limits["hold_ps"]))
    report.add("")
    report.add(header)
    worst = {"setup": None, "hold": None}
    sources = set()
    for mode in limits["modes"]:
        for corner in limits["corners"]:
            path = os.path.join(arguments.flat, "%s_%s" % (mode, corner), "slack.txt")
            if not os.path.exists(path):
                report.add("%-8s %-6s  no flat session result" % (mode, corner))
                report.miss("%s %s not timed (%s missing, see its session.log)" % (mode, corner, path))
                continue
            session = common.read_pairs(path)
            mismatches = common.spef_mismatches(os.path.dirname(path))
            if mismatches:
                report.miss("%s %s: %d parasitics lines do not fit the netlist" % (mode, corner, mismatches))
            sources.add("top %s with %s, lanes %s with %s" % (session.get("top_netlist"), session.get("top_spef"),
                                                              session.get("lane_netlist"), session.get("lane_spef")))
            for check in ("setup", "hold"):
                flat = common.number(session, "%s_ps" % check, path)
                if abs(flat) > 1e6:
                    raise common.Failure("%s: %s slack %g: nothing was timed" % (path, check, flat))
                line = "%-8s %-6s  %-5s  %7.1f" % (mode, corner, check, flat)
                deltas = ""
                for name in names:
                    figures = levels[name]
                    key = "%s_slack_%s_%s_ns" % (check, mode, SIGNOFF_CORNER[corner])
                    if figures is None or key not in figures:
                        line += "  %11s" % "-"
                        deltas += "  %16s" % "-"
                        continue
                    own = 1000.0 * figures[key]
                    line += "  %11.1f" % own
                    deltas += "  %16.1f" % (flat - own)
                report.add(line + deltas)
                if worst[check] is None or flat < worst[check][0]:
                    worst[check] = (flat, mode, corner)
                if flat < limits["%s_ps" % check]:
                    report.miss("%s %s %s slack %.1f ps" % (mode, corner, check, flat))
    phase_error(arguments, limits, report)
    report.add("")
    report.add("Worst paths:")
    for mode in limits["modes"]:
        for corner in limits["corners"]:
            for line in worst_paths(os.path.join(arguments.flat, "%s_%s" % (mode, corner))):
                report.add("  %s %s %s" % (mode, corner, line))
    report.add("")
    for source in sorted(sources):
        report.add("inputs: " + source)
    parts = []
    for check in ("setup", "hold"):
        if worst[check]:
            parts.append("worst %s %.1f ps (%s %s)" % (check, worst[check][0], worst[check][1], worst[check][2]))
    report.headline = ", ".join(parts) + " against %.0f ps" % limits["setup_ps"] if parts else "no slack measured"
    return report.finish()


if __name__ == "__main__":
    arguments = parse()
    sys.exit(common.run("flat-timing", arguments.report, lambda: measure(arguments)))
