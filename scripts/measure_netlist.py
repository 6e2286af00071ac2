#!/usr/bin/env python3
import re
import sys

# Copy of a netlist without fill, decap and tap instances, which carry no signal. The timer reads the rest
# in a fraction of the time.
PHYSICAL = re.compile(r"^\s*(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")

source, target = sys.argv[1], sys.argv[2]
kept = 0
dropped = 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if PHYSICAL.match(line):
            dropped += 1
            continue
        writer.write(line)
        kept += 1
if kept == 0:
    print("MEASURE FAIL netlist: %s is empty" % source)
    sys.exit(1)
print("%s: %d physical-only instances left out" % (source, dropped))
