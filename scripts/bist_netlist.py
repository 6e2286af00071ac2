#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

TOP_NETLISTS = ["build/signoff/vagu/layout/final.v", "build/vagu/final/final.v"]
LANE_NETLISTS = ["build/signoff/vagu_lane/layout/final.v", "build/vagu_lane/final/final.v"]
MACROS = 24


def fail(message):
    print("BIST NETLIST FAIL %s" % message)
    sys.exit(1)


def first_present(paths, level):
    for path in paths:
        if os.path.isfile(path) and os.path.getsize(path) > 0:
            return path
    fail("no final netlist of %s (looked for %s)" % (level, ", ".join(paths)))


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def bench_runs():
    design = json.load(open("design.json"))
    runs = {}
    for entry in design["bench"]["plusargs"]:
        name = re.search(r"\+test=(\S+)", entry)
        if name:
            runs[name.group(1)] = entry.split()
    return design, runs


# CELL MODELS
# Functional models come from the kit's Liberty at the typical corner, so the bench runs without cell timing.
LIBERTY_FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIBERTY_FLAVOURS = ["RVT", "LVT", "SLVT"]
CELL_NAME = r"[A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL)"
PHYSICAL = re.compile(r"^\s*(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")

# The Liberty clock gates carry a state table that Yosys does not read, so they get this model.
CLOCK_GATE = """module %s (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;
  reg enable;
  always @*
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def liberty_files():
    home = os.environ.get("FLOW_HOME")
    if not home:
        fail("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    folder = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for family in LIBERTY_FAMILIES:
        for flavour in LIBERTY_FLAVOURS:
            found = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (family, flavour))))
            if len(found) != 1:
                fail("expected one %s %s typical Liberty file in %s, found %d" % (family, flavour, folder, len(found)))
            files.append(found[0])
    return files


def cell_types(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*(%s)\s+\\?\S+\s*\(" % CELL_NAME, handle.read(), re.MULTILINE))


# BUILD
# The final netlists are copied first, because a sign-off run empties its folder when it starts.
def build(arguments):
    top = first_present(arguments.top_netlist, "vagu")
    lane = first_present(arguments.lane_netlist, "vagu_lane")
    libraries = liberty_files()
    record_path = os.path.join(arguments.work, "sources.json")
    binary = os.path.join(arguments.work, "obj", "bench")
    record = {"top": top, "lane": lane, "top_sha256": digest(top), "lane_sha256": digest(lane),
              "cells": "functional from Liberty", "liberty": libraries}
    if os.path.isfile(record_path) and os.path.isfile(binary):
        old = json.load(open(record_path))
        if all(old.get(key) == value for key, value in record.items()):
            print("bench on %s and %s is up to date" % (top, lane))
            return
    netlists = os.path.join(arguments.work, "netlist")
    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(netlists)
    # Fill, decap and tap instances carry no signal, and the flow's netlists hold a million and a half.
    copies = []
    for source, name in ((top, "vagu.v"), (lane, "vagu_lane.v")):
        copy = os.path.join(netlists, name)
        dropped = 0
        with open(source) as reader, open(copy, "w") as writer:
            for line in reader:
                if PHYSICAL.match(line):
                    dropped += 1
                    continue
                writer.write(line)
        print("%s: %d physical-only instances left out" % (source, dropped))
        copies.append(copy)
    with open(copies[0]) as handle:
        text = handle.read()
    instances = re.findall(r"^\s*vagu_lane\s+\\?(\S+)\s*\(", text, re.MULTILINE)
    if len(instances) != 8:
        fail("%s holds %d lane instances, expected 8" % (top, len(instances)))
    if re.search(r"^\s*module\s+vagu_lane\b", text, re.MULTILINE):
        fail("%s defines vagu_lane itself, so the lane netlist would not be bound" % top)
    record["lane_instances"] = instances

    # clock gates
    used = cell_types(copies[0]) | cell_types(copies[1])
    gates = sorted(name for name in used if name.startswith("ICG"))
    gate_models = os.path.join(arguments.work, "clock_gates.v")
    with open(gate_models, "w") as handle:
        handle.write("".join(CLOCK_GATE % name for name in gates))

    # cell models
    # Each cell stays a small module that Verilator inlines, which builds faster than a netlist that
    # Yosys has flattened into single gates. The lane stays a module, so the bench's macro paths are unchanged.
    cells = os.path.join(arguments.work, "cells.v")
    script = ["read_liberty -ignore_miss_func %s" % path for path in libraries]
    script += ["read_verilog -overwrite %s" % gate_models,
               "opt_expr",
               "opt_merge",
               "opt_clean -purge",
               "write_verilog -noattr %s" % cells]
    with open(os.path.join(arguments.work, "cells.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    cells_log = os.path.join(arguments.work, "cells.log")
    with open(cells_log, "w") as log:
        status = subprocess.call(["yosys", "-q", "-l", cells_log, "-s", os.path.join(arguments.work, "cells.ys")],
                                 stdout=subprocess.DEVNULL, stderr=log)
    if status != 0 or not os.path.isfile(cells):
        fail("Yosys made no cell models (exit %d, %s)" % (status, cells_log))
    with open(cells) as handle:
        modelled = set(re.findall(r"^module\s+\\?(\S+?)\s*\(", handle.read(), re.MULTILINE))
    missing = sorted(used - modelled)
    if missing:
        fail("no functional model of cell %s" % ", ".join(missing))
    print("made functional models of the %d cell types in %s and %s" % (len(used), top, lane))

    # VERILATE
    design, _ = bench_runs()
    bench = [path for pattern in design["bench"]["files"] for path in sorted(glob.glob(pattern))]
    files = [cells] + copies + sorted(glob.glob("tb/models/*.v")) + bench
    with open(os.path.join(arguments.work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    with open(record_path + ".new", "w") as handle:
        json.dump(record, handle, indent=1)

    # Every register and memory word starts at a random value, since the bench judges outputs only after reset.
    # Sixteen compile units keep the four compile jobs evenly loaded, where one per job left a long tail.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.threads),
               "--output-split", "20000", "--output-split-cfuncs", "1000", "--output-groups", "16", "-CFLAGS", "-O1",
               "--Mdir", os.path.join(arguments.work, "obj"), "--top-module", design["bench"]["top"],
               "-o", "bench", "-f", os.path.join(arguments.work, "files.f")]
    start = time.time()
    with open(os.path.join(arguments.work, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    text = open(os.path.join(arguments.work, "build.log"), errors="replace").read()
    missing = sorted(set(re.findall(r"Cannot find file containing module: '(\S+)'", text)))
    if missing:
        fail("no model of module %s (%s)" % (", ".join(missing), os.path.join(arguments.work, "build.log")))
    if status != 0 or not os.path.isfile(binary):
        fail("the bench did not build on the netlists (exit %d, %s)" % (status, os.path.join(arguments.work, "build.log")))
    os.replace(record_path + ".new", record_path)
    print("built the bench on %s and %s (8 lanes) in %.0f s" % (top, lane, time.time() - start))


# RUN
def run(arguments):
    _, runs = bench_runs()
    if arguments.test not in runs:
        fail("design.json has no run +test=%s" % arguments.test)
    plusargs = runs[arguments.test] + arguments.plusarg
    binary = os.path.join(arguments.work, "obj", "bench")
    if not os.path.isfile(binary):
        fail("no bench built in %s" % arguments.work)
    command = [binary, "+verilator+rand+reset+2", "+verilator+seed+%d" % arguments.seed] + plusargs + \
        ["+period_ns=0.909"]
    start = time.time()
    with open(arguments.log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.seconds)
        except subprocess.TimeoutExpired:
            status = "timeout after %d s" % arguments.seconds
    seconds = time.time() - start
    text = open(arguments.log).read()
    passed = status == 0 and re.search(r"^BENCH PASS$", text, re.MULTILINE) is not None \
        and "BENCH FAIL" not in text and "BENCH ERROR" not in text
    figure = re.search(r"^FIGURE mbist_cycles (\d+)", text, re.MULTILINE)
    summary = re.search(r"^BIST with .*$", text, re.MULTILINE)
    errors = re.findall(r"^BENCH ERROR .*$", text, re.MULTILINE)
    result = {"test": arguments.test, "plusargs": plusargs, "status": status, "seconds": round(seconds, 1),
              "pass": bool(passed), "mbist_cycles": int(figure.group(1)) if figure else None,
              "errors": errors[:5]}
    with open(arguments.log + ".json", "w") as handle:
        json.dump(result, handle, indent=1)
    words = "+test=%s %s in %.0f s" % (arguments.test, "BENCH PASS" if passed else "failed (%s)" % status, seconds)
    if figure:
        words += ", FIGURE mbist_cycles %s" % figure.group(1)
    if summary:
        words += ", %s" % summary.group(0)
    if errors:
        words += ", first error: %s" % errors[0]
    print("BIST NETLIST %s %s" % ("PASS" if passed else "FAIL", words))
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    building = commands.add_parser("build")
    building.add_argument("--work", required=True)
    building.add_argument("--threads", type=int, default=4)
    building.add_argument("--top-netlist", action="append", default=None)
    building.add_argument("--lane-netlist", action="append", default=None)
    running = commands.add_parser("run")
    running.add_argument("--work", required=True)
    running.add_argument("--test", required=True)
    running.add_argument("--log", required=True)
    running.add_argument("--seed", type=int, default=1)
    running.add_argument("--seconds", type=int, default=1200)
    running.add_argument("--plusarg", action="append", default=[])
    arguments = parser.parse_args()
    if arguments.command == "build":
        arguments.top_netlist = arguments.top_netlist or TOP_NETLISTS
        arguments.lane_netlist = arguments.lane_netlist or LANE_NETLISTS
    {"build": build, "run": run}[arguments.command](arguments)


if __name__ == "__main__":
    main()
