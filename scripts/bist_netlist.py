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

TOP_NETLIST = "build/vagu/final/final.v"
LANE_NETLIST = "build/vagu_lane/views/vagu_lane.v"
BENCH = "tests/bist/vagu_svf_player_tb.sv"
BENCH_TOP = "vagu_svf_player_tb"
MACRO_INSTANCES = [("fakeregfile_64x64", "u_index_buffer.u_sram.u_macro"),
                   ("fakeregfile_128x64", "u_queue.u_store_low.u_macro"),
                   ("fakeregfile_128x64", "u_queue.u_store_high.u_macro")]


def fail(message):
    print("BIST NETLIST FAIL %s" % message)
    sys.exit(1)


def present(path, level):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("no final netlist of %s at %s" % (level, path))
    return path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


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
# The SVF player bench is built on the RTL or on copies of the final netlists.
def build(arguments):
    record_path = os.path.join(arguments.work, "sources.json")
    binary = os.path.join(arguments.work, "obj", "bench")
    libraries = liberty_files()
    if arguments.rtl:
        design = json.load(open("design.json"))
        sources = [path for pattern in design["files"] for path in sorted(glob.glob(pattern))]
        record = {"rtl": {path: digest(path) for path in sources}}
    else:
        top = present(arguments.top_netlist, "vagu")
        lane = present(arguments.lane_netlist, "vagu_lane")
        record = {"top": top, "lane": lane, "top_sha256": digest(top), "lane_sha256": digest(lane)}
    record["cells"] = "functional from Liberty"
    record["liberty"] = libraries
    record["bench"] = {path: digest(path) for path in [BENCH] + sorted(glob.glob("tb/models/*.v"))}
    if os.path.isfile(record_path) and os.path.isfile(binary):
        old = json.load(open(record_path))
        if all(old.get(key) == value for key, value in record.items()):
            print("player bench in %s is up to date" % arguments.work)
            return
    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)
    if arguments.rtl:
        used = set()
        for path in sources:
            used |= cell_types(path)
        files = [cell_models(arguments.work, used, libraries)] + sources
        print("made functional models of the %d cell types in the RTL" % len(used))
    else:
        files = netlist_copies(arguments, top, lane, record)
        used = cell_types(files[0]) | cell_types(files[1])
        files = [cell_models(arguments.work, used, libraries)] + files
        print("made functional models of the %d cell types in %s and %s" % (len(used), top, lane))
    verilate(arguments, files + sorted(glob.glob("tb/models/*.v")) + [BENCH], record, record_path)


def netlist_copies(arguments, top, lane, record):
    netlists = os.path.join(arguments.work, "netlist")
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
    with open(copies[1]) as handle:
        text = handle.read()
    for cell, name in MACRO_INSTANCES:
        if not re.search(r"^\s*%s\s+\\%s\s" % (cell, re.escape(name)), text, re.MULTILINE):
            fail("%s holds no %s %s, so the macro numbering would not hold" % (lane, cell, name))
    return copies


# CELL MODEL FILE
def cell_models(work, used, libraries):
    gates = sorted(name for name in used if name.startswith("ICG"))
    gate_models = os.path.join(work, "clock_gates.v")
    with open(gate_models, "w") as handle:
        handle.write("".join(CLOCK_GATE % name for name in gates))

    # cell models
    # Each cell stays a small module that Verilator inlines, which builds faster than a netlist that
    # Yosys has flattened into single gates. The lane stays a module, so the bench's macro paths are unchanged.
    cells = os.path.join(work, "cells.v")
    script = ["read_liberty -ignore_miss_func %s" % path for path in libraries]
    script += ["read_verilog -overwrite %s" % gate_models,
               "opt_expr",
               "opt_merge",
               "opt_clean -purge",
               "write_verilog -noattr %s" % cells]
    with open(os.path.join(work, "cells.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    cells_log = os.path.join(work, "cells.log")
    with open(cells_log, "w") as log:
        status = subprocess.call(["yosys", "-q", "-l", cells_log, "-s", os.path.join(work, "cells.ys")],
                                 stdout=subprocess.DEVNULL, stderr=log)
    if status != 0 or not os.path.isfile(cells):
        fail("Yosys made no cell models (exit %d, %s)" % (status, cells_log))
    with open(cells) as handle:
        modelled = set(re.findall(r"^module\s+\\?(\S+?)\s*\(", handle.read(), re.MULTILINE))
    missing = sorted(used - modelled)
    if missing:
        fail("no functional model of cell %s" % ", ".join(missing))
    return cells


# VERILATE
def verilate(arguments, files, record, record_path):
    with open(os.path.join(arguments.work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    with open(record_path + ".new", "w") as handle:
        json.dump(record, handle, indent=1)

    # Every register and memory word starts at a random value, since the bench judges outputs only after reset.
    # Sixteen compile units keep the compile jobs evenly loaded, where one per job left a long tail.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.threads),
               "--output-split", "20000", "--output-split-cfuncs", "1000", "--output-groups", "16", "-CFLAGS", "-O1",
               "--Mdir", os.path.join(arguments.work, "obj"), "--top-module", BENCH_TOP,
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
    binary = os.path.join(arguments.work, "obj", "bench")
    if status != 0 or not os.path.isfile(binary):
        fail("the player bench did not build (exit %d, %s)" % (status, os.path.join(arguments.work, "build.log")))
    os.replace(record_path + ".new", record_path)
    print("built the player bench on %s in %.0f s" %
          ("the RTL" if arguments.rtl else "%s and %s (8 lanes)" % (record["top"], record["lane"]), time.time() - start))


# REPLAY
# The SVF becomes one line a TCK cycle for the bench, which drives the TAP with clk at speed and compares
# TDO under the masks. The report then rechecks the captured bits and reads them out per macro.
def replay(arguments):
    binary = os.path.join(arguments.work, "obj", "bench")
    if not os.path.isfile(binary):
        fail("no player bench built in %s" % arguments.work)
    if not os.path.isfile(arguments.svf):
        fail("no SVF file %s" % arguments.svf)
    vectors = arguments.log + ".vectors"
    status = subprocess.call([sys.executable, "scripts/bist_svf.py", "vectors", "--svf", arguments.svf,
                              "--output", vectors])
    if status != 0:
        fail("the SVF file %s was not read" % arguments.svf)
    plusargs = list(arguments.plusarg)
    if arguments.plusargs_file:
        plusargs += open(arguments.plusargs_file).read().split()
    command = [binary, "+verilator+rand+reset+2", "+verilator+seed+%d" % arguments.seed, "+vectors=%s" % vectors,
               "+period_ns=0.909"] + plusargs
    start = time.time()
    with open(arguments.log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.seconds)
        except subprocess.TimeoutExpired:
            status = 124
            log.write("PLAYER ERROR timed out after %d s\n" % arguments.seconds)
    print("replayed %s %sin %.0f s, bench exit %d, log %s" %
          (arguments.svf, "with %s " % " ".join(plusargs) if plusargs else "", time.time() - start, status,
           arguments.log))
    report = [sys.executable, "scripts/bist_svf.py", "report", "--svf", arguments.svf, "--log", arguments.log,
              "--status", str(status)]
    result = subprocess.run(report, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(arguments.log + ".report", "w") as handle:
        handle.write(result.stdout)
    sys.stdout.write(result.stdout)
    sys.exit(result.returncode)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    building = commands.add_parser("build")
    building.add_argument("--work", required=True)
    building.add_argument("--threads", type=int, default=4)
    building.add_argument("--rtl", action="store_true")
    building.add_argument("--top-netlist", default=TOP_NETLIST)
    building.add_argument("--lane-netlist", default=LANE_NETLIST)
    running = commands.add_parser("replay")
    running.add_argument("--work", required=True)
    running.add_argument("--svf", required=True)
    running.add_argument("--log", required=True)
    running.add_argument("--seed", type=int, default=1)
    running.add_argument("--seconds", type=int, default=1800)
    running.add_argument("--plusarg", action="append", default=[])
    running.add_argument("--plusargs-file")
    arguments = parser.parse_args()
    {"build": build, "replay": replay}[arguments.command](arguments)


if __name__ == "__main__":
    main()
