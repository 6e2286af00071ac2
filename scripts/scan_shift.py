#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import scan_chains

BALANCE_LIMIT = 0.05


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
        json.dump({"top": arguments.top, "netlists": arguments.netlist, "chains": records}, handle, indent=1)

    lengths = ", ".join(str(record["length"]) for record in records)
    inverted = ", ".join(str(record["inversions"] % 2) for record in records)
    with open(os.path.join(arguments.work, "scan_chains_pkg.sv"), "w") as handle:
        handle.write("package scan_chains_pkg;\n")
        handle.write("  localparam int CHAINS = %d;\n" % arguments.chains)
        handle.write("  localparam int MAX_LENGTH = %d;\n" % max(record["length"] for record in records))
        handle.write("  localparam int LENGTH [CHAINS] = '{%s};\n" % lengths)
        handle.write("  localparam bit INVERTED [CHAINS] = '{%s};\n" % inverted)
        handle.write("endpackage\n")

    # The wrapper drives every clock port from the shift clock, the scan ports from the bench and every other
    # input low.
    module = design.modules[arguments.top]
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        if port in arguments.clock:
            connections.append("    .%s(clk)" % port)
        elif port in ("scan_in", "scan_out", "scan_en", "test_mode"):
            connections.append("    .%s(%s)" % (port, port))
        elif direction == "input":
            connections.append("    .%s('0)" % port)
        else:
            connections.append("    .%s()" % port)
    missing = [port for port in arguments.clock + ["scan_en", "test_mode"] if port not in module.ports]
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
