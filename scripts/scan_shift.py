#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import chain_description
import scan_chains

BALANCE_LIMIT = 0.05
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def fail(message):
    print("SCAN SHIFT FAIL %s" % message)
    sys.exit(1)


def trace_all(netlists, top, chains):
    design = scan_chains.Design(netlists, top)
    module = design.modules[top]
    for port in ("scan_in", "scan_out"):
        width = len(module.bits(port)) if port in module.ports else 0
        if width != chains:
            raise scan_chains.NetlistError("%s has %d %s bits for %d chains" % (top, width, port, chains))
    return design, [design.trace(chain) for chain in range(chains)]


# PREPARE
def prepare(arguments):
    try:
        design, traced = trace_all(arguments.netlist, arguments.top, arguments.chains)
    except (scan_chains.NetlistError, OSError) as error:
        fail("%s: %s" % (arguments.top, error))
    os.makedirs(arguments.work, exist_ok=True)
    described = None
    if arguments.description:
        described = check_description(arguments)

    records = []
    for chain in traced:
        records.append({
            "chain": chain["chain"],
            "length": len(chain["flops"]),
            "inversions": scan_chains.inversions(chain),
            "inverters": chain["inverters"],
            "latches": chain["latches"],
            "first": chain["flops"][0][0] if chain["flops"] else None,
            "last": chain["flops"][-1][0] if chain["flops"] else None,
        })
        if not chain["flops"]:
            fail("%s: chain %d has no flops" % (arguments.top, chain["chain"]))
    with open(os.path.join(arguments.work, "chains.json"), "w") as handle:
        json.dump({"top": arguments.top, "netlists": arguments.netlist, "chains": records,
                   "description": arguments.description}, handle, indent=1)

    # With a description, the lengths and inversions that the bench expects are the description's own.
    if described:
        lengths = [chain["length"] for chain in described["chains"]]
        inverted = [chain["inversion"] for chain in described["chains"]]
    else:
        lengths = [record["length"] for record in records]
        inverted = [record["inversions"] % 2 for record in records]
    longest = max(lengths)
    with open(os.path.join(arguments.work, "scan_chains_pkg.sv"), "w") as handle:
        handle.write("package scan_chains_pkg;\n")
        handle.write("  localparam int CHAINS = %d;\n" % arguments.chains)
        handle.write("  localparam int MAX_LENGTH = %d;\n" % longest)
        handle.write("  localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        handle.write("  localparam bit INVERTED [CHAINS] = '{%s};\n" % ", ".join(map(str, inverted)))
        handle.write("  localparam bit DESCRIBED = 1'b%d;\n" % (1 if described else 0))
        handle.write("  localparam logic [MAX_LENGTH-1:0] PIN_FLIP [CHAINS] = '{\n%s\n  };\n" % ",\n".join(
            "    %d'h%x" % (longest, pin_flips(chain) if described else 0)
            for chain in (described["chains"] if described else records)))
        handle.write("endpackage\n")
    write_flop_access(arguments, described, longest)

    # The wrapper drives every clock port from the shift clock, the scan ports from the bench and every other
    # input low. A description's shift settings name the clocks instead and give the held ports their values.
    module = design.modules[arguments.top]
    clocks = arguments.clock
    held = {}
    if described:
        clocks, held = shift_ports(described)
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        if port in clocks:
            connections.append("    .%s(clk)" % port)
        elif port in ("scan_in", "scan_out", "scan_en", "test_mode"):
            connections.append("    .%s(%s)" % (port, port))
        elif port in held:
            connections.append("    .%s(1'b%s)" % (port, held[port]))
        elif direction == "input":
            connections.append("    .%s('0)" % port)
        else:
            connections.append("    .%s()" % port)
    missing = [port for port in list(clocks) + list(held) + ["scan_en", "test_mode"] if port not in module.ports]
    if missing:
        fail("%s has no port %s" % (arguments.top, ", ".join(missing)))
    with open(os.path.join(arguments.work, "scan_dut.sv"), "w") as handle:
        handle.write("module scan_dut (\n")
        handle.write("  input  wire clk,\n  input  wire scan_en,\n  input  wire test_mode,\n")
        handle.write("  input  wire [%d:0] scan_in,\n  output wire [%d:0] scan_out\n);\n" %
                     (arguments.chains - 1, arguments.chains - 1))
        handle.write("  %s dut (\n%s\n  );\nendmodule\n" % (arguments.top, ",\n".join(connections)))
    print("traced %d chains of %s, %d to %d flops" % (arguments.chains, arguments.top,
                                                     min(record["length"] for record in records),
                                                     max(record["length"] for record in records)))


# DESCRIPTION
# The description must come from exactly the netlists under simulation.
def check_description(arguments):
    try:
        described = chain_description.read(arguments.description)
    except (chain_description.DescriptionError, OSError) as error:
        fail("%s: %s" % (arguments.top, error))
    if described.get("design") != arguments.top or described["count"] != arguments.chains:
        fail("%s describes %s chains of %s, not %d of %s" % (arguments.description, described["count"],
                                                              described.get("design"), arguments.chains, arguments.top))
    simulated = [chain_description.digest(path) for path in arguments.netlist]
    recorded = [sha for _, sha in described["netlists"]]
    if simulated != recorded:
        fail("%s was written from %s, not from the netlists simulated (%s)" % (
            arguments.description, " ".join(path for path, _ in described["netlists"]), " ".join(arguments.netlist)))
    for chain in described["chains"]:
        for flop in chain["flops"]:
            if flop["load"] ^ flop["unload"] != chain["inversion"]:
                fail("%s chain %d position %d: load and unload polarities disagree with the chain's inversion"
                     % (arguments.description, chain["chain"], flop["position"]))
    return described


def shift_ports(described):
    clocks = []
    held = {}
    periods = set()
    for port, value in described["settings"]["shift"].items():
        if value.startswith("pulse "):
            clocks.append(port)
            periods.add(value)
        elif port in ("scan_en", "test_mode"):
            if value != "1":
                fail("the description shifts with %s at %s, the bench with 1" % (port, value))
        elif value in ("0", "1"):
            held[port] = value
        else:
            fail("shift setting of %s is '%s'" % (port, value))
    if len(periods) != 1:
        fail("the description's shift clocks have %d periods, the bench one" % len(periods))
    return clocks, held


# The bench compares each flop's output pin, so the flip is the flop's load polarity and one more for a
# QN pin, which shows the complement of the flop's value.
def pin_flips(chain):
    value = 0
    for flop in chain["flops"]:
        flip = flop["load"] ^ (1 if flop["pin"] == "QN" else 0)
        value |= flip << (flop["position"] - 1)
    return value


def hierarchical(name, pin):
    parts = ["scan_shift_tb", "dut", "dut"]
    for part in name.split("/"):
        parts.append(part if IDENTIFIER.match(part) else "\\%s " % part)
    return ".".join(parts + [pin])


def write_flop_access(arguments, described, longest):
    with open(os.path.join(arguments.work, "scan_flops.sv"), "w") as handle:
        handle.write("module scan_flops;\n")
        chains = described["chains"] if described else []
        for chain in chains:
            handle.write("\n  function automatic logic [%d:0] chain_%d();\n" % (longest - 1, chain["chain"]))
            handle.write("    logic [%d:0] state;\n    state = '0;\n" % (longest - 1))
            for flop in chain["flops"]:
                handle.write("    state[%d] = %s;\n" % (flop["position"] - 1, hierarchical(flop["name"], flop["pin"])))
            handle.write("    return state;\n  endfunction\n")
        handle.write("\n  function automatic logic [%d:0] sample(int chain);\n    case (chain)\n" % (longest - 1))
        for chain in chains:
            handle.write("      %d: return chain_%d();\n" % (chain["chain"], chain["chain"]))
        handle.write("      default: return 'x;\n    endcase\n  endfunction\n\nendmodule\n")


# VERDICT
def verdict(arguments):
    try:
        traced = json.load(open(os.path.join(arguments.work, "chains.json")))
        log = open(arguments.log).read()
    except (OSError, ValueError) as error:
        fail("%s: %s" % (arguments.label, error))

    chains = traced["chains"]
    results = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) first_out (-?\d+) compared (\d+) .* inverted (\d) "
                             r"expected_inverted (\d) (PASS|FAIL)$", log, re.MULTILINE):
        results[int(match.group(1))] = match
    lengths = [chain["length"] for chain in chains]
    shortest, longest, spread = scan_chains.balance(lengths)

    lines = ["Scan shift of %s (%s)" % (traced["top"], " ".join(traced["netlists"])), ""]
    lines.append("chain  flops  inversions  latches  first out  compared  inverted  result")
    misses = []
    for chain in chains:
        number = chain["chain"]
        match = results.get(number)
        if match is None:
            misses.append("chain %d has no result" % number)
            lines.append("%5d  %5d  %10d  %7d  %9s  %8s  %8s  %s" %
                         (number, chain["length"], chain["inversions"], len(chain["latches"]), "-", "-", "-", "none"))
            continue
        if match.group(7) != "PASS":
            misses.append("chain %d" % number)
        lines.append("%5d  %5d  %10d  %7d  %9s  %8s  %8s  %s" %
                     (number, chain["length"], chain["inversions"], len(chain["latches"]), match.group(3),
                      match.group(4), "yes" if match.group(5) == "1" else "no", match.group(7)))
    if spread > BALANCE_LIMIT:
        misses.append("balance %.2f%% over %.0f%%" % (100 * spread, 100 * BALANCE_LIMIT))
    if traced.get("description"):
        lines += [""] + flop_verdict(traced, log, misses)
    if arguments.status != 0:
        misses.append("simulation exit %d" % arguments.status)
    if not re.search(r"^SCAN SHIFT PASS chains %d$" % len(chains), log, re.MULTILINE):
        misses.append("no pass line from the bench")

    inversions = sorted(chain["inversions"] for chain in chains)
    inverters = sum(chain["inverters"] for chain in chains)
    summary = ("%d chains of %d to %d flops, balance %.2f%% (limit %.0f%%), %d to %d inversions a chain "
               "(%d from inverters, the rest from flops' QN)" %
               (len(chains), shortest, longest, 100 * spread, 100 * BALANCE_LIMIT, inversions[0], inversions[-1],
                inverters))
    lines += ["", summary]
    result = "PASS" if not misses else "FAIL"
    if misses:
        lines.append("misses: " + "; ".join(misses))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("SCAN SHIFT %s %s: %s%s" % (result, arguments.label, summary, "; misses: " + "; ".join(misses) if misses else ""))
    sys.exit(0 if not misses else 1)


# Every chain needs its line on flop state, and each flop that held another bit than described is named.
def flop_verdict(traced, log, misses):
    try:
        described = chain_description.read(traced["description"])
    except (chain_description.DescriptionError, OSError) as error:
        misses.append("description: %s" % error)
        return []
    names = {chain["chain"]: {flop["position"]: flop["name"] for flop in chain["flops"]}
             for chain in described["chains"]}
    results = {}
    for match in re.finditer(r"^FLOPS (\d+) length (\d+) snapshots (\d+) wrong (\d+) (PASS|FAIL)$", log, re.MULTILINE):
        results[int(match.group(1))] = match
    wrong = {}
    for match in re.finditer(r"^FLOP WRONG chain (\d+) position (\d+) ", log, re.MULTILINE):
        wrong.setdefault(int(match.group(1)), []).append(int(match.group(2)))

    lines = ["Flop state against %s" % traced["description"], "", "chain  described  snapshots  wrong  result"]
    for chain in sorted(names):
        match = results.get(chain)
        if match is None:
            misses.append("chain %d has no flop state result" % chain)
            lines.append("%5d  %9d  %9s  %5s  none" % (chain, len(names[chain]), "-", "-"))
            continue
        lines.append("%5d  %9d  %9s  %5s  %s" % (chain, len(names[chain]), match.group(3), match.group(4),
                                                 match.group(5)))
        if match.group(5) != "PASS":
            positions = wrong.get(chain, [])
            listed = ", ".join("%d (%s)" % (position, names[chain].get(position, "?")) for position in positions)
            misses.append("chain %d flops at positions %s hold other bits than described" % (chain, listed or "?"))
    return lines


# DAMAGE
# The scan enable damage keeps every connection that the tracer follows, but ties low the scan enable of the
# middle one of a chain's flops at this level, so only the simulation can see it. The short chain damage moves
# a chain's output to a flop at nine tenths of its length and ties the next flop's scan input low, which leaves
# the rest of the chain on no path to any output.
def damage(arguments):
    try:
        design, traced = trace_all(arguments.netlist, arguments.top, arguments.chains)
    except (scan_chains.NetlistError, OSError) as error:
        fail("%s: %s" % (arguments.top, error))
    flops = traced[arguments.chain]["flops"]
    text = open(arguments.netlist[0]).read()

    def tie_low(text, flop, pin):
        name, master, _ = flop
        if "/" in name:
            fail("damage works on a flop of the top module only, not %s" % name)
        instance = re.escape(name) if re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape("\\" + name) + r"\s"
        pattern = re.compile(r"(%s\s+%s\s*\((?:[^;])*?\.%s\()([^)]*)(\))" % (re.escape(master), instance, pin))
        text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
        if count != 1:
            fail("cannot find pin %s of %s" % (pin, name))
        return text

    if arguments.mode == "scan-enable":
        own = [index for index, flop in enumerate(flops) if "/" not in flop[0]]
        if not own:
            fail("chain %d has no flop in %s itself" % (arguments.chain, arguments.top))
        position = own[len(own) // 2]
        name = flops[position][0]
        text = tie_low(text, flops[position], "SE")
        change = "scan enable of %s tied low" % name
    else:
        position = len(flops) * 9 // 10
        name, master, output = flops[position]
        module = design.modules[arguments.top]
        net = module.instances[name][1][output][0]
        declared = net if not re.search(r"[^\w\[\]]", net) else "\\" + net + " "
        pattern = re.compile(r"(assign\s+scan_out\[%d\]\s*=\s*)([^;]+)(;)" % arguments.chain)
        text, count = pattern.subn(lambda match: match.group(1) + declared + match.group(3), text, count=1)
        if count != 1:
            fail("scan_out[%d] is not driven by an assign" % arguments.chain)
        text = tie_low(text, flops[position + 1], "SI")
        change = "scan_out[%d] moved to the output of %s" % (arguments.chain, name)

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("%s (chain %d, flop %d of %d)" % (change, arguments.chain, position + 1, len(flops)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--top", required=True)
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("--clock", action="append", default=[])
    command.add_argument("--work", required=True)
    command.add_argument("--description")
    command.add_argument("netlist", nargs="+")

    command = commands.add_parser("verdict")
    command.add_argument("--work", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--status", type=int, required=True)
    command.add_argument("--label", required=True)
    command.add_argument("--report", required=True)

    command = commands.add_parser("damage")
    command.add_argument("--top", required=True)
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--mode", choices=["scan-enable", "short-chain"], required=True)
    command.add_argument("--output", required=True)
    command.add_argument("netlist", nargs="+")

    arguments = parser.parse_args()
    {"prepare": prepare, "verdict": verdict, "damage": damage}[arguments.command](arguments)


if __name__ == "__main__":
    main()
