import argparse
import collections
import re
import sys

from measure_common import Failure, Report, load_limits, require, run

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
HOLD_CELL = re.compile(r"^hold\d+$")
SCAN_FLOP = re.compile(r"^SDFH")
MODULE = re.compile(r"^\s*module\s+(\S+)", re.M)
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


# NETLIST
# Only the named module is read. Each net maps to the instance pins on it, and each hold cell to the net
# that its output drives.
def read_netlist(path, top):
    with open(require(path, "final netlist of %s" % top)) as handle:
        text = handle.read()
    starts = [(match.group(1), match.start()) for match in MODULE.finditer(text)]
    body = None
    for index, (name, start) in enumerate(starts):
        if name == top:
            end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
            body = text[start:end]
    if body is None:
        raise Failure("%s has no module %s" % (path, top))

    masters = {}
    sinks = collections.defaultdict(list)
    outputs = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), match.group(2).lstrip("\\").strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        masters[name] = master
        for pin, net in CONNECTION.findall(pins):
            net = net.strip().lstrip("\\")
            if not net:
                continue
            if HOLD_CELL.match(name) and pin == "Y":
                outputs[name] = net
            else:
                sinks[net].append((name, pin))
    holds = [name for name in masters if HOLD_CELL.match(name)]
    for name in holds:
        if name not in outputs:
            raise Failure("hold cell %s in %s has no output net" % (name, path))
    return masters, sinks, outputs, holds


# ENDPOINTS
# A hold cell is followed from its output through further hold cells to the first other cells. It counts
# as SI or D when every endpoint reached is that pin of a scan flop, and as other otherwise (lockup
# latches, chain inverters, logic, lane pins and ports).
def endpoints(name, masters, sinks, outputs):
    found = []
    stack = [name]
    seen = set()
    while stack:
        cell = stack.pop()
        if cell in seen:
            continue
        seen.add(cell)
        net = outputs[cell]
        loads = sinks.get(net, [])
        if not loads:
            found.append(("port", net))
        for load, pin in loads:
            if load in outputs:
                stack.append(load)
            else:
                found.append((load, pin))
    return found


def classify(found, masters):
    kinds = set()
    for load, pin in found:
        if SCAN_FLOP.match(masters.get(load, "")) and pin in ("SI", "D"):
            kinds.add(pin)
        else:
            kinds.add("other")
    return kinds.pop() if len(kinds) == 1 else "other"


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top level)"


# DEF of a stage: components and the pins of each net.
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    masters = {}
    sinks = collections.defaultdict(list)
    outputs = {}
    section = None
    statement = ""
    with open(require(path, "DEF")) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += line
            if ";" not in line:
                continue
            fields = statement.split()
            statement = ""
            if fields[0] != "-":
                continue
            if section == "COMPONENTS":
                masters[fields[1].replace("\\", "")] = fields[2]
                continue
            net = fields[1]
            for inst, pin in NET_PIN.findall(" ".join(fields)):
                if inst == "PIN":
                    continue
                inst = inst.replace("\\", "")
                if HOLD_CELL.match(inst) and pin == "Y":
                    outputs[inst] = net
                else:
                    sinks[net].append((inst, pin))
    holds = [name for name in masters if HOLD_CELL.match(name)]
    for name in holds:
        if name not in outputs:
            raise Failure("hold cell %s in %s has no output net" % (name, path))
    return masters, sinks, outputs, holds


def measure_level(level, path, report):
    if path.endswith(".def"):
        masters, sinks, outputs, holds = read_def(path)
    else:
        masters, sinks, outputs, holds = read_netlist(path, level)
    classes = collections.Counter()
    si_units = collections.Counter()
    d_units = collections.Counter()
    for name in holds:
        found = endpoints(name, masters, sinks, outputs)
        kind = classify(found, masters)
        classes[kind] += 1
        for load, pin in found:
            if kind == "SI":
                si_units[unit_of(load)] += 1
            elif kind == "D":
                d_units[unit_of(load)] += 1
    flops = sum(1 for master in masters.values() if SCAN_FLOP.match(master))
    report.add("%s (%s)" % (level, path))
    report.add("  %-8s %6d" % ("cells", sum(1 for master in masters.values() if not FILL.match(master))))
    report.add("  %-8s %6d" % ("flops", flops))
    report.add("  %-8s %6d" % ("hold", len(holds)))
    for kind in ("SI", "D", "other"):
        report.add("  %-8s %6d" % (kind, classes[kind]))
    for title, units in (("SI endpoints by unit", si_units), ("D endpoints by unit", d_units)):
        report.add("  %s:" % title)
        for unit, count in units.most_common():
            report.add("    %-24s %6d" % (unit, count))
    report.add()
    return len(holds), classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=NETLIST")
    parser.add_argument("--limits")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    def body():
        limits = load_limits(args.limits)["hold"]
        report = Report("hold", args.report, "Hold cells by endpoint")
        figures = []
        for entry in args.level:
            level, _, path = entry.partition("=")
            total, classes = measure_level(level, path, report)
            figures.append("%s %d (SI %d, D %d, other %d)" % (level, total, classes["SI"], classes["D"], classes["other"]))
            bounds = limits.get(level, {})
            if "cells" in bounds and total > bounds["cells"]:
                report.miss("%s hold cells %d over %d" % (level, total, bounds["cells"]))
            if "si_cells" in bounds and classes["SI"] > bounds["si_cells"]:
                report.miss("%s SI hold cells %d over %d" % (level, classes["SI"], bounds["si_cells"]))
        report.headline = "; ".join(figures)
        return report.finish()

    return run("hold", args.report, body)


if __name__ == "__main__":
    sys.exit(main())
