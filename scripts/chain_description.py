#!/usr/bin/env python3
import argparse
import copy
import hashlib
import re
import sys

import scan_chains

FORMAT = "vagu-chains 1"
CLOCK_GATE = re.compile(r"^ICGx")
CASE_ANALYSIS = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]")
CLOCK = re.compile(r"^\s*create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)\s+\[get_ports\s+\{?(\w+)\}?\]")
GENERATED_CLOCK = re.compile(r"^\s*create_generated_clock\s+-name\s+(\w+)\s+-source\s+\[get_ports\s+\{?(\w+)\}?\]"
                             r"\s+-divide_by\s+(\d+)\s+\[get_ports\s+\{?(\w+)\}?\]")


class DescriptionError(Exception):
    pass


def fail(message):
    print("CHAIN DESCRIPTION FAIL %s" % message)
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# MODE SETTINGS
# Test mode, scan enable and the clocks come from the mode's constraints, the held ports from the command
# line, because the constraints leave the resets to the interface budgets.
def mode_settings(sdc_path, scan_clocks, held):
    cases = {}
    periods = {}
    sources = {}
    with open(sdc_path) as handle:
        for line in handle:
            match = CASE_ANALYSIS.match(line)
            if match:
                cases[match.group(2)] = match.group(1)
                continue
            match = CLOCK.match(line)
            if match:
                periods[match.group(3)] = float(match.group(2))
                continue
            match = GENERATED_CLOCK.match(line)
            if match:
                sources[match.group(4)] = (match.group(2), int(match.group(3)))
    settings = []
    for port in ("scan_en", "test_mode"):
        if port not in cases:
            raise DescriptionError("%s sets no case analysis on %s" % (sdc_path, port))
        settings.append((port, cases[port]))
    for port in scan_clocks:
        if port in periods:
            period = periods[port]
        elif port in sources and sources[port][0] in periods:
            period = periods[sources[port][0]] * sources[port][1]
        else:
            raise DescriptionError("%s defines no clock on port %s" % (sdc_path, port))
        settings.append((port, "pulse %g" % period))
    for entry in held:
        port, _, value = entry.partition("=")
        if value not in ("0", "1"):
            raise DescriptionError("held port %s needs 0 or 1, not '%s'" % (port, value))
        settings.append((port, value))
    return settings


# CLOCK SOURCES
# A flop's clock is followed back through buffers, inverters, clock gates and levels of hierarchy to a port
# of the top. Inverters turn the edge.
class ClockTracer:
    def __init__(self, design):
        self.design = design
        self.drivers = {}
        self.known = {}

    def driver(self, path, root):
        if path not in self.drivers:
            module = self.design.module_at(path)
            table = {}
            for name, (master, pins) in module.instances.items():
                for pin, bits in pins.items():
                    if master in self.design.modules:
                        if self.design.modules[master].ports.get(pin) != "output":
                            continue
                    elif pin not in scan_chains.OUTPUT_PINS:
                        continue
                    for index, bit in enumerate(bits):
                        if not bit.startswith("1'b"):
                            table[module.find(bit)] = (name, pin, index)
            self.drivers[path] = table
        return self.drivers[path].get(root)

    def source(self, path, bit):
        inversions = 0
        visited = []
        while True:
            module = self.design.module_at(path)
            root = module.find(bit)
            key = (path, root)
            if key in self.known:
                port, parity = self.known[key]
                result = (port, parity ^ inversions)
                break
            visited.append((key, inversions))
            inputs = [name for name, _ in module.port_bits.get(root, []) if module.ports[name] == "input"]
            if inputs:
                port_bit = [port_bit for name, port_bit in module.port_bits[root] if name == inputs[0]][0]
                if not path:
                    result = (port_bit, inversions)
                    break
                path, bit = self.design.parent_bit(path, port_bit)
                if bit is None or bit.startswith("1'b"):
                    raise DescriptionError("clock pin %s of %s is not connected" % (port_bit, "/".join(path)))
                continue
            found = self.driver(path, root)
            if found is None:
                raise DescriptionError("clock net %s in %s has no driver" % (bit, "/".join(path) or "the top"))
            instance, pin, _ = found
            master, pins = module.instances[instance]
            if scan_chains.BUFFER.match(master) and pin == "Y":
                bit = pins["A"][0]
            elif scan_chains.INVERTER.match(master) and pin == "Y":
                bit = pins["A"][0]
                inversions ^= 1
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                bit = pins["CLK"][0]
            else:
                raise DescriptionError("clock of %s passes %s (%s), which is no buffer, inverter or clock gate"
                                       % ("/".join(path), instance, master))
        for key, before in visited:
            self.known[key] = (result[0], result[1] ^ before)
        return result

    def clock_of(self, element):
        module = self.design.module_at(element[:-1])
        pins = module.instances[element[-1]][1]
        if "CLK" not in pins:
            raise DescriptionError("%s has no CLK pin" % "/".join(element))
        return self.source(element[:-1], pins["CLK"][0])


# CHAIN TRACE
# The same walk as the flush check's tracer, keeping every step's inverters and lockup latches so that each
# flop gets its own polarity.
def trace_elements(design, chain, scan_in="scan_in", scan_out="scan_out"):
    start = "%s[%d]" % (scan_in, chain)
    end = "%s[%d]" % (scan_out, chain)
    elements = []
    parity = 0
    path, bit = (), start
    visited = set()
    while True:
        endpoints = design.next_element(path, bit, end)
        if not endpoints:
            raise DescriptionError("chain %d stops at %s" % (chain, "/".join(path + (bit,))))
        if len(endpoints) > 1:
            raise DescriptionError("chain %d forks after %d elements" % (chain, len(elements)))
        kind, element, master, inversions, latches = endpoints[0]
        parity ^= inversions & 1
        for latch in latches:
            elements.append({"kind": "latch", "path": tuple(latch.split("/"))})
        if kind == "out":
            return elements, parity
        if element in visited:
            raise DescriptionError("chain %d loops at %s" % (chain, "/".join(element)))
        visited.add(element)
        pins = design.module_at(element[:-1]).instances[element[-1]][1]
        output = "QN" if "QN" in pins else "Q"
        elements.append({"kind": "flop", "path": element, "cell": master, "load": parity, "pin": output})
        parity ^= 1 if output == "QN" else 0
        path, bit = element[:-1], pins[output][0]


# PLACEMENT
def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(path, wanted):
    units = None
    die = None
    placed = {}
    scan_sections = 0
    section = None
    with open(path) as handle:
        for line in handle:
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    if name in wanted:
                        placed[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
                continue
            if line.startswith("COMPONENTS"):
                section = "COMPONENTS"
            elif line.startswith("SCANCHAINS"):
                scan_sections += 1
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
    if units is None or die is None:
        raise DescriptionError("%s has no units or die area" % path)
    return {"units": units, "die": die, "placed": placed, "scanchains": scan_sections}


def centre(sizes, master, x, y, orientation, units):
    if master not in sizes:
        raise DescriptionError("no LEF size for %s" % master)
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def transform(point, orientation, size):
    x, y = point
    width, height = size
    placed = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}
    if orientation not in placed:
        raise DescriptionError("partition placed in %s, which has no transform here" % orientation)
    return placed[orientation]


# DESCRIPTION
def describe(arguments):
    design = scan_chains.Design(arguments.netlist, arguments.top)
    module = design.modules[arguments.top]
    for port in ("scan_in", "scan_out"):
        if port not in module.ports or len(module.bits(port)) != arguments.chains:
            raise DescriptionError("%s has no %d-bit %s port" % (arguments.top, arguments.chains, port))

    # Each chain of a lane inside the top is traced on its own, so that the top chain's tail can be matched
    # to it and named.
    partition_chains = {}
    lane_names = [name for name, (master, _) in module.instances.items() if master == arguments.partition]
    if lane_names:
        partition = copy.copy(design)
        partition.top = arguments.partition
        count = len(design.modules[arguments.partition].bits("scan_in"))
        for index in range(count):
            elements, _ = trace_elements(partition, index)
            partition_chains[tuple(element["path"] for element in elements)] = index

    clocks = ClockTracer(design)
    chains = []
    for chain in range(arguments.chains):
        elements, total = trace_elements(design, chain)
        flops = [element for element in elements if element["kind"] == "flop"]
        if not flops:
            raise DescriptionError("chain %d has no flops" % chain)
        for position, element in enumerate(flops, 1):
            element["position"] = position
            element["unload"] = total ^ element["load"]
        for element in elements:
            port, parity = clocks.clock_of(element["path"])
            element["clock"] = port
            if element["kind"] == "flop":
                element["edge"] = "fall" if parity else "rise"
            else:
                element["edge"] = "high" if parity else "low"
                element["cell"] = design.module_at(element["path"][:-1]).instances[element["path"][-1]][0]

        # lane entry
        entry = None
        for index, element in enumerate(elements):
            if len(element["path"]) > 1:
                entry = index
                break
        tail = None
        if entry is not None:
            lane = elements[entry]["path"][0]
            if any(len(element["path"]) == 1 for element in elements[entry:]):
                raise DescriptionError("chain %d leaves %s before scan_out" % (chain, lane))
            inside = tuple(element["path"][1:] for element in elements[entry:])
            if inside not in partition_chains:
                raise DescriptionError("chain %d ends in no whole chain of %s" % (chain, lane))
            tail = (lane, partition_chains[inside])
            elements.insert(entry, {"kind": "entry", "path": (lane,), "cell": arguments.partition,
                                    "pin": "scan_in[%d]" % tail[1]})
        chains.append({"chain": chain, "elements": elements, "inversion": total, "tail": tail})
    return chains


def place(chains, arguments):
    sizes = read_sizes(arguments.lef)
    levels = {}
    for element in (element for chain in chains for element in chain["elements"]):
        if element["kind"] == "entry":
            continue
        level = element["path"][0] if len(element["path"]) > 1 else ""
        levels.setdefault(level, set()).add(element["path"][-1])
    top_def = read_def(arguments.def_file[0], set(name for name in levels if name) | levels.get("", set()))
    partition_def = None
    if any(levels):
        if len(arguments.def_file) < 2:
            raise DescriptionError("chains enter %s, whose DEF is not given" % arguments.partition)
        wanted = set().union(*(names for level, names in levels.items() if level))
        partition_def = read_def(arguments.def_file[1], wanted)
    scanchains = [top_def["scanchains"]] + ([partition_def["scanchains"]] if partition_def else [])

    for element in (element for chain in chains for element in chain["elements"]):
        if element["kind"] == "entry":
            element["xy"] = None
            continue
        name = element["path"][-1]
        if len(element["path"]) == 1:
            found = top_def["placed"].get(name)
            if found is None:
                raise DescriptionError("%s is not placed in %s" % (name, arguments.def_file[0]))
            element["xy"] = centre(sizes, found[0], found[1], found[2], found[3], top_def["units"])
            continue
        lane = element["path"][0]
        found = partition_def["placed"].get(name)
        origin = top_def["placed"].get(lane)
        if found is None or origin is None:
            raise DescriptionError("%s/%s is not placed" % (lane, name))
        units = partition_def["units"]
        inside = centre(sizes, found[0], found[1], found[2], found[3], units)
        size = (partition_def["die"][0] / units, partition_def["die"][1] / units)
        x, y = transform(inside, origin[3], size)
        element["xy"] = (origin[1] / top_def["units"] + x, origin[2] / top_def["units"] + y)
    return scanchains


def write(arguments):
    try:
        shift = mode_settings(arguments.shift_sdc, arguments.scan_clock, arguments.hold)
        capture = mode_settings(arguments.capture_sdc, arguments.scan_clock, arguments.hold)
        chains = describe(arguments)
        scanchains = place(chains, arguments) if arguments.def_file else None
    except (DescriptionError, scan_chains.NetlistError, OSError) as error:
        fail("%s: %s" % (arguments.top, error))

    lines = ["# Scan chains of %s, written by scripts/chain_description.py from the netlists and DEFs below."
             % arguments.top, "format %s" % FORMAT, "design %s" % arguments.top]
    for path in arguments.netlist:
        lines.append("netlist %s sha256 %s" % (path, digest(path)))
    for path in arguments.def_file or []:
        lines.append("def %s" % path)
    if scanchains is None:
        lines.append("def_scanchains unknown")
    else:
        lines.append("def_scanchains %s" % ("none" if not any(scanchains) else sum(scanchains)))
    lines.append("chains %d" % arguments.chains)
    for mode, settings in (("shift", shift), ("capture", capture)):
        for port, value in settings:
            lines.append("setting %s %s %s" % (mode, port, value))

    for chain in chains:
        elements = chain["elements"]
        flops = [element for element in elements if element["kind"] == "flop"]
        lines += ["", "chain %d" % chain["chain"], "scan_in scan_in[%d]" % chain["chain"],
                  "scan_out scan_out[%d]" % chain["chain"], "length %d" % len(flops),
                  "latches %d" % sum(1 for element in elements if element["kind"] == "latch"),
                  "inversion %d" % chain["inversion"]]

        # segments
        segment = None
        for element in flops:
            level = element["path"][0] if len(element["path"]) > 1 else arguments.top
            key = (element["clock"], element["edge"], level)
            if segment is None or segment[2:] != list(key):
                if segment is not None:
                    lines.append(segment_line(segment, chain))
                segment = [element["position"], element["position"]] + list(key)
            segment[1] = element["position"]
        lines.append(segment_line(segment, chain))

        for element in elements:
            name = "/".join(element["path"])
            xy = element.get("xy")
            where = "%.3f %.3f" % xy if xy else "- -"
            if element["kind"] == "flop":
                lines.append("flop %d %s %s %s %s %d %d %s %s" % (
                    element["position"], name, element["cell"], element["clock"], element["edge"],
                    element["load"], element["unload"], element["pin"], where))
            elif element["kind"] == "latch":
                lines.append("latch - %s %s %s %s - - Q %s" % (name, element["cell"], element["clock"],
                                                                element["edge"], where))
            else:
                lines.append("entry - %s %s - - - - %s - -" % (name, element["cell"], element["pin"]))
        lines.append("end")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    lengths = [sum(1 for element in chain["elements"] if element["kind"] == "flop") for chain in chains]
    latches = sum(1 for chain in chains for element in chain["elements"] if element["kind"] == "latch")
    print("%s: %d chains of %d to %d flops, %d lockup latches, DEF scan chains %s" % (
        arguments.output, len(chains), min(lengths), max(lengths), latches,
        "unknown" if scanchains is None else ("none" if not any(scanchains) else sum(scanchains))))


def segment_line(segment, chain):
    first, last, clock, edge, level = segment
    text = "segment %d %d %s %s %s" % (first, last, clock, edge, level)
    if chain["tail"] and level == chain["tail"][0]:
        text += " chain %d" % chain["tail"][1]
    return text


# READING
def read(path):
    description = {"netlists": [], "settings": {"shift": {}, "capture": {}}, "chains": []}
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                key = words[0]
                if chain is None:
                    if key == "format" and " ".join(words[1:]) != FORMAT:
                        raise DescriptionError("format %s, not %s" % (" ".join(words[1:]), FORMAT))
                    if key == "design":
                        description["design"] = words[1]
                    elif key == "netlist":
                        description["netlists"].append((words[1], words[3]))
                    elif key == "chains":
                        description["count"] = int(words[1])
                    elif key == "setting":
                        description["settings"][words[1]][words[2]] = " ".join(words[3:])
                    elif key == "chain":
                        chain = {"chain": int(words[1]), "flops": [], "latches": 0}
                    elif key not in ("format", "def", "def_scanchains"):
                        raise DescriptionError("unknown line")
                    continue
                if key in ("scan_in", "scan_out"):
                    chain[key] = words[1]
                elif key in ("length", "latches", "inversion"):
                    chain[key] = int(words[1])
                elif key == "segment":
                    chain.setdefault("segments", []).append(words[1:])
                elif key == "flop":
                    if len(words) != 11:
                        raise DescriptionError("flop line with %d fields" % len(words))
                    chain["flops"].append({"position": int(words[1]), "name": words[2], "cell": words[3],
                                           "load": int(words[6]), "unload": int(words[7]), "pin": words[8]})
                elif key in ("latch", "entry"):
                    pass
                elif key == "end":
                    description["chains"].append(chain)
                    chain = None
                else:
                    raise DescriptionError("unknown line")
            except (DescriptionError, IndexError, ValueError, KeyError) as error:
                raise DescriptionError("%s line %d: %s" % (path, number, error))
    if chain is not None:
        raise DescriptionError("%s ends inside chain %d" % (path, chain["chain"]))
    if description.get("count") != len(description["chains"]):
        raise DescriptionError("%s lists %d chains for %s" % (path, len(description["chains"]), description.get("count")))
    for chain in description["chains"]:
        positions = [flop["position"] for flop in chain["flops"]]
        if positions != list(range(1, len(positions) + 1)) or chain.get("length") != len(positions):
            raise DescriptionError("%s chain %d: positions or length out of order" % (path, chain["chain"]))
    return description


# SWAP CASE
def swap(arguments):
    chain = None
    positions = None
    with open(arguments.case) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "chain":
                chain = int(words[1])
            elif len(words) >= 3 and words[0] == "swap":
                positions = (int(words[1]), int(words[2]))
    if chain is None or positions is None:
        fail("%s names no chain and no pair of positions" % arguments.case)

    lines = open(arguments.description).read().split("\n")
    current = None
    found = {}
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["chain"]:
            current = int(words[1])
        elif current == chain and words[:1] == ["flop"] and int(words[1]) in positions:
            found[int(words[1])] = index
    if len(found) != 2:
        fail("chain %d has no flops at positions %d and %d" % (chain, *positions))
    # The instance moves with its cell, clock, pin and place, and the position keeps its polarities.
    first, second = (lines[found[position]].split() for position in positions)
    for field in (2, 3, 4, 5, 8, 9, 10):
        first[field], second[field] = second[field], first[field]
    lines[found[positions[0]]] = " ".join(first)
    lines[found[positions[1]]] = " ".join(second)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print("chain %d: %s and %s trade positions %d and %d" % (chain, second[2], first[2], *positions))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("write")
    command.add_argument("--top", required=True)
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("--partition", default="vagu_lane")
    command.add_argument("--shift-sdc", required=True)
    command.add_argument("--capture-sdc", required=True)
    command.add_argument("--scan-clock", action="append", required=True)
    command.add_argument("--hold", action="append", default=[])
    command.add_argument("--def", dest="def_file", action="append", default=[])
    command.add_argument("--lef", action="append", default=[])
    command.add_argument("--output", required=True)
    command.add_argument("netlist", nargs="+")

    command = commands.add_parser("swap")
    command.add_argument("--case", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("description")

    arguments = parser.parse_args()
    {"write": write, "swap": swap}[arguments.command](arguments)


if __name__ == "__main__":
    main()
