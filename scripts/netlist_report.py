#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import scan_chains

BALANCE_LIMIT = 0.05
SLVT_LIMIT = 0.28

# Spare flops have their clocks tied low and stay off the chains.
SPARE_FLOP = re.compile(r"^\\?spare_c\d+_flop_\d+$")


def count_cells(design):
    counts = collections.Counter()
    for name, master in design.leaf_cells():
        match = scan_chains.KIT_CELL.search(master)
        if match is None:
            counts["macro"] += 1
        elif scan_chains.PHYSICAL.match(master):
            counts["physical"] += 1
        else:
            counts[match.group(1)] += 1
            if scan_chains.SCAN_FLOP.match(master) and SPARE_FLOP.match(name[-1].strip()):
                counts["spare flop"] += 1
            elif scan_chains.SCAN_FLOP.match(master):
                counts["scan flop"] += 1
            elif master.startswith("DFF"):
                counts["plain flop"] += 1
            elif scan_chains.LATCH.match(master):
                counts["latch"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("netlist", nargs="+")
    arguments = parser.parse_args()

    label = "NETLIST REPORT %%s %s" % arguments.top
    try:
        design = scan_chains.Design(arguments.netlist, arguments.top)
        module = design.modules[arguments.top]
        width = len(module.bits("scan_in")) if "scan_in" in module.ports else 0
        if width != arguments.chains:
            raise scan_chains.NetlistError("%d scan inputs for %d chains" % (width, arguments.chains))
        traced = [design.trace(chain) for chain in range(arguments.chains)]
    except (scan_chains.NetlistError, OSError) as error:
        print(label % "FAIL" + ": " + str(error))
        sys.exit(1)

    # CELLS
    counts = count_cells(design)
    standard = counts["R"] + counts["L"] + counts["SL"]
    slvt = counts["SL"] / standard if standard else 1.0

    # CHAINS
    lengths = [len(chain["flops"]) for chain in traced]
    shortest, longest, spread = scan_chains.balance(lengths)
    chained = sum(lengths)
    latches = sum(len(chain["latches"]) for chain in traced)
    unchained = counts["scan flop"] - chained

    lines = ["Netlist report of %s (%s)" % (arguments.top, " ".join(arguments.netlist)), ""]
    lines.append("cells")
    lines.append("  standard cells       %7d  (tap, filler and decap cells left out: %d)" %
                 (standard, counts["physical"]))
    lines.append("  RVT                  %7d  %5.1f%%" % (counts["R"], 100 * counts["R"] / max(standard, 1)))
    lines.append("  LVT                  %7d  %5.1f%%" % (counts["L"], 100 * counts["L"] / max(standard, 1)))
    lines.append("  SLVT                 %7d  %5.1f%%  limit %.0f%%" % (counts["SL"], 100 * slvt, 100 * SLVT_LIMIT))
    lines.append("  macros               %7d" % counts["macro"])
    lines.append("  scan flops           %7d  on chains %d, on none %d" % (counts["scan flop"], chained, unchained))
    lines.append("  spare flops          %7d  off the chains" % counts["spare flop"])
    lines.append("  flops without scan   %7d" % counts["plain flop"])
    lines.append("  latches              %7d  on chains %d" % (counts["latch"], latches))
    lines.append("")
    lines.append("chains (followed from scan_in through SI pins to scan_out)")
    lines.append("  chain  flops  latches  inversions  first flop")
    for chain in traced:
        lines.append("  %5d  %5d  %7d  %10d  %s" % (chain["chain"], len(chain["flops"]), len(chain["latches"]),
                                                   scan_chains.inversions(chain), chain["flops"][0][0]
                                                   if chain["flops"] else "-"))
    lines.append("  shortest %d, longest %d, balance %.2f%% (limit %.0f%%)" %
                 (shortest, longest, 100 * spread, 100 * BALANCE_LIMIT))

    misses = []
    if spread > BALANCE_LIMIT:
        misses.append("balance %.2f%%" % (100 * spread))
    if slvt > SLVT_LIMIT:
        misses.append("SLVT %.1f%%" % (100 * slvt))
    if unchained:
        misses.append("%d scan flops on no chain" % unchained)
    if standard == 0:
        misses.append("no standard cells")
    if misses:
        lines.append("")
        lines.append("misses: " + "; ".join(misses))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    result = "FAIL" if misses else "PASS"
    print((label % result) + ": %d chains of %d to %d flops, balance %.2f%%, SLVT %.1f%% of %d cells%s" %
          (arguments.chains, shortest, longest, 100 * spread, 100 * slvt, standard,
           "; misses: " + "; ".join(misses) if misses else ""))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
