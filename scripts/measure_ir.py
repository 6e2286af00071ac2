#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import measure_common as common


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", default=[], help="NAME=report.json of its sign-off run")
    parser.add_argument("--shift", action="append", default=[], help="NAME=power.txt of its shift simulation")
    parser.add_argument("--limits")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def pairs(entries):
    return dict(entry.partition("=")[::2] for entry in entries)


# The workload that sign-off took the level's power from, as its activity run reports it.
def workload(report_path):
    log = os.path.join(os.path.dirname(report_path), "activity", "run.log")
    if not os.path.exists(log):
        return "workload not recorded"
    for line in open(log):
        if line.startswith("run "):
            return line.strip()
    return "workload not recorded"


def shift_power(report, shift_path, per_macro, rate, limits, signoff_macro_mw):
    shift = common.read_pairs(shift_path)
    cells = common.number(shift, "cells_mw", shift_path)
    macros_liberty = common.number(shift, "macros_liberty_mw", shift_path)
    macro_count = int(common.number(shift, "macros", shift_path))
    pins = common.number(shift, "pins", shift_path)
    missing = common.number(shift, "pins_without_activity", shift_path)
    # In shift the macros see the clock at the shift rate and no access, so the added figure is scaled
    # down from full rate by the clock ratio.
    added = macro_count * per_macro * rate
    shift_total = cells + macros_liberty + added
    report.add("  sign-off's macro figure: %d x %.2f mW added and %.3f mW from the Liberty tables" %
               (macro_count, per_macro, signoff_macro_mw - macro_count * per_macro))
    report.add("")
    report.add("scan shift at %.0f MHz (%s):" % (limits["shift_mhz"], shift.get("vcd")))
    report.add("  cells %.3f mW, macros by Liberty %.3f mW, macros added %d x %.2f mW x %.3f = %.3f mW" %
               (cells, macros_liberty, macro_count, per_macro, rate, added))
    report.add("  total %.3f mW (internal %s, switching %s, leakage %s mW), %d of %d pins without activity" %
               (shift_total, shift.get("internal_mw"), shift.get("switching_mw"), shift.get("leakage_mw"),
                missing, pins))
    if pins and missing / pins > 0.05:
        report.miss("%.0f of %.0f pins have no activity from the shift simulation" % (missing, pins))
    return shift_total


def measure(arguments):
    limits = common.load_limits(arguments.limits)["ir"]
    report = common.Report("ir", arguments.report, "Static IR drop at %.2f times the heavier load" %
                           limits["load_factor"])
    levels = pairs(arguments.level)
    shifts = pairs(arguments.shift)
    rate = limits["shift_mhz"] / limits["core_mhz"]
    scaled = {}
    ratios = {}
    figures = []

    for name, path in levels.items():
        level_limits = common.signoff_limits(name)
        share = float(limits.get("share_pct", {}).get(name, level_limits["limits"]["ir_drop_pct"]))
        macro_mw = level_limits.get("power", {}).get("macro_mw", {})
        per_macro = max(macro_mw.values()) if macro_mw else 0.0
        report.add("Level %s, limit %.2f%% at 1.0 times the heavier load" % (name, share))
        report.add("")
        if not os.path.exists(path):
            report.add("no sign-off report at %s" % path)
            report.add("")
            report.miss("%s: no sign-off report (%s), so no drop or workload power" % (name, path))
            continue
        signoff = json.load(open(path))["figures"]
        for key in ("ir_drop_pct", "power_mw", "macro_power_mw"):
            if key not in signoff:
                raise common.Failure("%s has no figure %s" % (path, key))
        drop = signoff["ir_drop_pct"]
        functional = signoff["power_mw"]
        report.add("sign-off drop %.3f%% (%.2f mV) at its workload power %.3f mW, of which macros %.3f mW" %
                   (drop, signoff.get("ir_drop_mv", 0.0), functional, signoff["macro_power_mw"]))
        report.add("sign-off workload: %s" % workload(path))
        if macro_mw:
            report.add("sign-off counts each macro by its Liberty tables at the workload's activity and adds %s mW "
                       "from [power] macro_mw" % "/".join("%g" % value for value in sorted(set(macro_mw.values()))))

        shift_path = shifts.get(name)
        if shift_path:
            if not os.path.exists(shift_path):
                report.add("no shift power for %s (%s)" % (name, shift_path))
                report.add("")
                report.miss("%s: scan shift power not measured, so the heavier load is unknown" % name)
                continue
            shift_total = shift_power(report, shift_path, per_macro, rate, limits, signoff["macro_power_mw"])
            ratios[name] = shift_total / functional
        elif ratios:
            # A level without a shift simulation of its own takes the measured level's ratio, since the
            # lanes carry most cells, every scan chain's larger part and all the macros.
            source = next(iter(ratios))
            shift_total = functional * ratios[source]
            report.add("")
            report.add("scan shift estimated from the ratio measured on %s: %.3f x %.3f mW = %.3f mW" %
                       (source, ratios[source], functional, shift_total))
        else:
            report.add("no shift power for %s" % name)
            report.add("")
            report.miss("%s: scan shift power not measured, so the heavier load is unknown" % name)
            continue
        heavier = max(functional, shift_total)
        which = "functional workload" if functional >= shift_total else "scan shift"
        ratio = heavier / functional
        at_one = drop * ratio
        at_factor = at_one * limits["load_factor"]
        scaled[name] = at_factor
        report.add("")
        report.add("heavier load: %s, %.3f mW (shift / workload = %.3f)" % (which, heavier, shift_total / functional))
        report.add("drop at 1.0 times the heavier load   %.3f%% (limit %.2f%%)" % (at_one, share))
        report.add("drop at %.2f times the heavier load  %.3f%%" % (limits["load_factor"], at_factor))
        report.add("")
        figures.append("%s %.3f%% at 1.0x (limit %.2f), %.3f%% at %.2fx, heavier %s" %
                       (name, at_one, share, at_factor, limits["load_factor"], which))
        if at_one > share:
            report.miss("%s drop %.3f%% over %.2f%%" % (name, at_one, share))

    if len(scaled) == len(levels) and levels:
        total = sum(scaled.values())
        report.add("levels together at %.2f times: %s = %.3f%% (limit %.1f%%)" %
                   (limits["load_factor"], " + ".join("%.3f" % value for value in scaled.values()), total,
                    limits["total_pct"]))
        figures.append("sum %.3f%% (limit %.1f%%)" % (total, limits["total_pct"]))
        if total > limits["total_pct"]:
            report.miss("drop of both levels %.3f%% over %.1f%%" % (total, limits["total_pct"]))
    else:
        report.add("levels together: not measured, %d of %d levels have a scaled drop" % (len(scaled), len(levels)))
        report.miss("sum of both levels' drops not measured")
    report.headline = "; ".join(figures) if figures else "no level measured"
    return report.finish()


if __name__ == "__main__":
    arguments = parse()
    sys.exit(common.run("ir", arguments.report, lambda: measure(arguments)))
