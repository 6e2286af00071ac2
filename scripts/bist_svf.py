#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

LANES = 8
MACROS_PER_LANE = [
    ("index buffer", "u_index_buffer.u_sram.u_macro", "fakeregfile_64x64", 64, 64),
    ("queue low half", "u_queue.u_store_low.u_macro", "fakeregfile_128x64", 128, 64),
    ("queue high half", "u_queue.u_store_high.u_macro", "fakeregfile_128x64", 128, 64),
]

CLOCK_HZ = 1.1e9
TCK_HZ = 25e6
BIST_LIMIT_CYCLES = 50000
TRST_TCK = 5


def fail(message):
    print("BIST SVF FAIL %s" % message)
    sys.exit(1)


def macros():
    table = []
    for lane in range(LANES):
        for k, (role, path, cell, words, bits) in enumerate(MACROS_PER_LANE):
            table.append({"number": 3 * lane + k, "lane": lane, "k": k, "role": role,
                          "path": "u_lane%d/%s" % (lane, path), "cell": cell, "words": words, "bits": bits})
    return table


# DESIGN FACTS
# The TAP's codes and register lengths are read from the RTL, and the lines that define the status and
# diagnosis layouts and the macro numbering must read as the procedure below assumes.
def read(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    return open(path).read()


def verilog_number(text):
    match = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", text.strip())
    if not match:
        fail("cannot read the Verilog number %s" % text)
    return int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])


def design_facts(rtl):
    tap = read(os.path.join(rtl, "vagu_tap.v"))
    control = read(os.path.join(rtl, "vagu_mbist_ctrl.v"))
    engine = read(os.path.join(rtl, "vagu_lane_mbist.v"))
    top = read(os.path.join(rtl, "vagu.v"))
    facts = {"codes": {}, "lengths": {}}

    for name, value in re.findall(r"localparam\s+\[3:0\]\s+INSTRUCTION_(\w+)\s*=\s*([^;]+);", tap):
        facts["codes"][name] = verilog_number(value)
    for name in ("IDCODE", "MBIST_START", "MBIST_STATUS", "MBIST_DIAG"):
        if name not in facts["codes"]:
            fail("rtl/vagu_tap.v defines no INSTRUCTION_%s" % name)
    width = re.search(r"reg\s+\[(\d+):0\]\s+instruction;", tap)
    if not width:
        fail("rtl/vagu_tap.v declares no instruction register")
    facts["ir_length"] = int(width.group(1)) + 1
    idcode = re.search(r"localparam\s+\[31:0\]\s+IDCODE_VALUE\s*=\s*([^;]+);", tap)
    if not idcode:
        fail("rtl/vagu_tap.v defines no IDCODE_VALUE")
    facts["idcode"] = verilog_number(idcode.group(1))
    if not re.search(r"state == CAPTURE_IR\)\s*\n\s*instruction_shift <= INSTRUCTION_IDCODE;", tap):
        fail("rtl/vagu_tap.v no longer captures the IDCODE instruction in Capture-IR")
    facts["ir_capture"] = facts["codes"]["IDCODE"]
    if not re.search(r"state == TEST_LOGIC_RESET\)\s*\n\s*instruction <= INSTRUCTION_IDCODE;", tap):
        fail("rtl/vagu_tap.v no longer selects IDCODE in Test-Logic-Reset")

    for name, register in (("IDCODE", "idcode_shift"), ("MBIST_STATUS", "status_shift"),
                           ("MBIST_DIAG", "diag_shift"), ("MBIST_START", "start_shift"), ("BYPASS", "bypass_shift")):
        match = re.search(r"reg\s+(?:\[(\d+):0\]\s+)?%s;" % register, tap)
        if not match:
            fail("rtl/vagu_tap.v declares no %s" % register)
        facts["lengths"][name] = int(match.group(1)) + 1 if match.group(1) else 1

    expected_lines = [
        (control, r"status <= \{bist_own, refused, lane_fail, lane_done\};", "the status layout"),
        (tap, r"diag_shift <= \{mbist_diag_addr, mbist_diag_select\};", "the diagnosis layout"),
        (tap, r"status_shift <= \{1'b1, 49'd0\};", "the status read while a run is active"),
        (engine, r"assign diag = \{first_fail_high, first_fail_low, first_fail_ib\};", "the lane's diagnosis order"),
    ]
    for text, pattern, what in expected_lines:
        if not re.search(pattern, text):
            fail("the RTL no longer has %s that the procedure assumes (%s)" % (what, pattern))
    for lane in range(LANES):
        pattern = r"vagu_lane u_lane%d \([^;]*?\.bist_done\s*\(lane_bist_done\[(\d+):(\d+)\]\)" % lane
        match = re.search(pattern, top, re.DOTALL)
        if not match or (int(match.group(1)), int(match.group(2))) != (3 * lane + 2, 3 * lane):
            fail("u_lane%d's done bits are not lane_bist_done[%d:%d] in rtl/vagu.v" % (lane, 3 * lane + 2, 3 * lane))
    if facts["lengths"]["MBIST_STATUS"] != 2 * 3 * LANES + 2:
        fail("MBIST_STATUS is %d bits, expected %d" % (facts["lengths"]["MBIST_STATUS"], 2 * 3 * LANES + 2))
    return facts


# EXPECTED VALUES
# A fault is a bit of one word held at 1 in one macro, as the register file models take it. March C- reads
# 0 from every word in its second element, ascending, so the first failing address is the faulty word.
def parse_fault(text):
    match = re.fullmatch(r"(?:\S*\.)?u_lane(\d)\.(\S+):(\d+)", text)
    if not match:
        fail("a fault is LANE_PATH:WORD, such as u_lane2.u_queue.u_store_high.u_macro:5, not %s" % text)
    lane, path, word = int(match.group(1)), match.group(2), int(match.group(3))
    for k, (_, macro_path, _, words, _) in enumerate(MACROS_PER_LANE):
        if macro_path == path and lane < LANES:
            return {"macro": 3 * lane + k, "address": word % words, "plusargs":
                    ["+stuck1=u_lane%d.%s" % (lane, path), "+stuck1_word=%d" % word]}
    fail("%s names no macro of a lane" % text)


def expected_status(faults):
    macro_count = 3 * LANES
    value = (1 << macro_count) - 1
    for fault in faults:
        value |= 1 << (macro_count + fault["macro"])
    return value


def expected_diag(macro, faults):
    address = 0
    for fault in faults:
        if fault["macro"] == macro:
            address = fault["address"]
    return (address << 5) | macro


# SVF WRITER
def hexa(value, length):
    return "%0*X" % ((length + 3) // 4, value)


def write_svf(facts, path):
    ir = facts["ir_length"]
    lengths = facts["lengths"]
    codes = facts["codes"]
    ir_mask = (1 << ir) - 1
    period_ns = 1e9 / CLOCK_HZ
    wait_seconds = BIST_LIMIT_CYCLES / CLOCK_HZ
    wait_tck = math.ceil(wait_seconds * TCK_HZ)
    table = macros()

    def instruction(name):
        return "SIR %d TDI (%s) TDO (%s) MASK (%s);" % (ir, hexa(codes[name], ir), hexa(facts["ir_capture"], ir),
                                                        hexa(ir_mask, ir))

    def data(name, tdi, tdo=None):
        length = lengths[name]
        line = "SDR %d TDI (%s)" % (length, hexa(tdi, length))
        if tdo is not None:
            line += " TDO (%s) MASK (%s)" % (hexa(tdo, length), hexa((1 << length) - 1, length))
        return line + ";"

    lines = [
        "! VAGU memory BIST, March C- on all 24 register-file macros through the TAP",
        "! Written by scripts/bist_svf.py from the RTL in rtl/. Do not edit.",
        "! clk must run at %.1f GHz (%.3f ns) from before TRST until the end, with rst_n high, test_mode and"
        % (CLOCK_HZ / 1e9, period_ns),
        "! scan_en low and the unit idle. aclk runs at half the clk rate in phase.",
        "",
        "FREQUENCY %.1E HZ;" % TCK_HZ,
        "HIR 0;",
        "TIR 0;",
        "HDR 0;",
        "TDR 0;",
        "ENDIR IDLE;",
        "ENDDR IDLE;",
        "",
        "! TAP RESET",
        "TRST ON;",
        "RUNTEST %d TCK;" % TRST_TCK,
        "TRST OFF;",
        "STATE RESET;",
        "STATE IDLE;",
        "",
        "! IDENTIFICATION",
        data("IDCODE", 0, facts["idcode"]),
        "",
        "! START",
        "! MBIST_START is a level, and only a change from 0 to 1 starts a run.",
        instruction("MBIST_START"),
        data("MBIST_START", 0, 0),
        data("MBIST_START", 1, 0),
        "",
        "! BIST RUN",
        "! The wait counts TCK at %.0f MHz and is at least %.2f us. That covers %d clk cycles at %.1f GHz,"
        % (TCK_HZ / 1e6, wait_seconds * 1e6, BIST_LIMIT_CYCLES, CLOCK_HZ / 1e9),
        "! the specification's limit for BIST over all 24 macros, so the status read below also shows that limit met.",
        "RUNTEST IDLE %d TCK %.4E SEC;" % (wait_tck, wait_seconds),
        "",
        "! RESULT",
        "! Bits 23 to 0 are done and 47 to 24 fail, for macro 3 * lane + k, then 48 refused and 49 active.",
        instruction("MBIST_STATUS"),
        data("MBIST_STATUS", 0, expected_status([])),
        "",
        "! DIAGNOSIS",
        "! Each scan shifts in the next macro's number and reads the one selected before it: bits 4 to 0 the",
        "! macro and 11 to 5 its first failing address, which is 0 for a passing macro.",
        instruction("MBIST_DIAG"),
        data("MBIST_DIAG", 0),
    ]
    for macro in table:
        following = (macro["number"] + 1) % len(table)
        lines.append("! macro %d, %s of lane %d, %s, %d x %d" % (macro["number"], macro["role"], macro["lane"],
                                                             macro["path"], macro["words"], macro["bits"]))
        lines.append(data("MBIST_DIAG", following, expected_diag(macro["number"], [])))
    lines += ["", "! END", "STATE RESET;", ""]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print("wrote %s: %d scans, BIST wait %d TCK (%d clk cycles)" %
          (path, sum(1 for line in lines if line.startswith(("SIR", "SDR"))), wait_tck, BIST_LIMIT_CYCLES))


def mismatch_lines(facts, faults):
    lines = []
    status_length = facts["lengths"]["MBIST_STATUS"]
    good = expected_status([])
    bad = expected_status(faults)
    for bit in range(status_length):
        if (good ^ bad) >> bit & 1:
            lines.append("MISMATCH MBIST_STATUS bit %d expected %d read %d" % (bit, good >> bit & 1, bad >> bit & 1))
    for macro in range(3 * LANES):
        good = expected_diag(macro, [])
        bad = expected_diag(macro, faults)
        for bit in range(facts["lengths"]["MBIST_DIAG"]):
            if (good ^ bad) >> bit & 1:
                lines.append("MISMATCH MBIST_DIAG macro %d bit %d expected %d read %d" %
                             (macro, bit, good >> bit & 1, bad >> bit & 1))
    return lines


# SVF READER
# A subset of SVF for one device on the chain: no header or trailer bits, no PIO, and TRST ON or OFF.
STABLE = ("RESET", "IDLE", "DRPAUSE", "IRPAUSE")
NEXT_STATE = {
    "RESET": ("IDLE", "RESET"), "IDLE": ("IDLE", "DRSELECT"),
    "DRSELECT": ("DRCAPTURE", "IRSELECT"), "DRCAPTURE": ("DRSHIFT", "DREXIT1"),
    "DRSHIFT": ("DRSHIFT", "DREXIT1"), "DREXIT1": ("DRPAUSE", "DRUPDATE"),
    "DRPAUSE": ("DRPAUSE", "DREXIT2"), "DREXIT2": ("DRSHIFT", "DRUPDATE"),
    "DRUPDATE": ("IDLE", "DRSELECT"), "IRSELECT": ("IRCAPTURE", "RESET"),
    "IRCAPTURE": ("IRSHIFT", "IREXIT1"), "IRSHIFT": ("IRSHIFT", "IREXIT1"),
    "IREXIT1": ("IRPAUSE", "IRUPDATE"), "IRPAUSE": ("IRPAUSE", "IREXIT2"),
    "IREXIT2": ("IRSHIFT", "IRUPDATE"), "IRUPDATE": ("IDLE", "DRSELECT"),
}


def tms_path(start, goal):
    if goal == "RESET" and start != "RESET":
        return [1] * 5
    if start == goal:
        return []
    paths = collections.deque([(start, [])])
    seen = {start}
    while paths:
        state, path = paths.popleft()
        for tms in (0, 1):
            following = NEXT_STATE[state][tms]
            if following == goal:
                return path + [tms]
            if following not in seen:
                seen.add(following)
                paths.append((following, path + [tms]))
    raise ValueError("no path from %s to %s" % (start, goal))


def statements(path):
    text = read(path)
    current, start_line = [], None
    for number, line in enumerate(text.split("\n"), 1):
        line = re.split(r"!|//", line, 1)[0]
        for piece in re.split(r"(;)", line):
            if piece == ";":
                if not current:
                    raise SvfError(number, "an empty statement")
                yield start_line, " ".join(current)
                current, start_line = [], None
            elif piece.strip():
                if start_line is None:
                    start_line = number
                current.append(piece.strip())
    if current:
        raise SvfError(start_line, "a statement without its closing semicolon")


class SvfError(Exception):
    def __init__(self, line, message):
        super().__init__("SVF line %s: %s" % (line, message))


def bits_of(text, length, line):
    digits = re.sub(r"\s", "", text)
    if not re.fullmatch(r"[0-9A-Fa-f]+", digits):
        raise SvfError(line, "%s is not a hexadecimal value" % text)
    value = int(digits, 16)
    if value >> length:
        raise SvfError(line, "value %s is wider than %d bits" % (digits, length))
    return value


class Player:
    def __init__(self):
        self.state = None
        self.end = {"SIR": "IDLE", "SDR": "IDLE"}
        self.last = {"SIR": {}, "SDR": {}}
        self.frequency = None
        self.trst = None
        self.steps = 0
        self.vectors = []
        self.scans = []
        self.instruction = None
        self.run_count = 0
        self.run_state = "IDLE"
        self.run_end = None

    def enter(self, state):
        self.state = state
        if state == "RESET":
            self.instruction = "RESET"

    def step(self, tms, tdi=0):
        self.vectors.append("S %d %d" % (tms, tdi))
        self.steps += 1
        self.enter(NEXT_STATE[self.state][tms])

    def move(self, goal, line):
        if self.state is None:
            if goal != "RESET":
                raise SvfError(line, "the TAP state is unknown until STATE RESET or TRST")
            self.enter("RESET")
            for _ in range(5):
                self.step(1)
            return
        for tms in tms_path(self.state, goal):
            self.step(tms)

    def scan(self, kind, words, line):
        if len(words) < 2 or not words[1].isdigit():
            raise SvfError(line, "%s needs a length" % kind)
        length = int(words[1])
        if length == 0 or length > 1024:
            raise SvfError(line, "%s length %d is out of range" % (kind, length))
        fields = {}
        rest = " ".join(words[2:])
        for name, value in re.findall(r"(TDI|TDO|MASK|SMASK)\s*\(([^)]*)\)", rest):
            fields[name] = bits_of(value, length, line)
        if re.sub(r"(TDI|TDO|MASK|SMASK)\s*\([^)]*\)", "", rest).strip():
            raise SvfError(line, "unread fields in %s" % rest)
        last = self.last[kind]
        same = last.get("length") == length
        if "TDI" not in fields:
            if not same:
                raise SvfError(line, "%s without TDI and no earlier one of the same length" % kind)
            fields["TDI"] = last["TDI"]
        if "MASK" not in fields:
            fields["MASK"] = last["MASK"] if same else (1 << length) - 1
        self.last[kind] = {"length": length, "TDI": fields["TDI"], "MASK": fields["MASK"]}
        compare = "TDO" in fields
        if self.state not in STABLE:
            raise SvfError(line, "a scan from the unstable state %s" % self.state)
        shift = "IRSHIFT" if kind == "SIR" else "DRSHIFT"
        self.move(shift, line)
        index = len(self.scans)
        self.vectors.append("B %d %d %d" % (index, line, length))
        for bit in range(length):
            tms = 1 if bit == length - 1 else 0
            expect = (fields["TDO"] >> bit & 1) if compare else 0
            mask = (fields["MASK"] >> bit & 1) if compare else 0
            self.vectors.append("D %d %d %d %d" % (tms, fields["TDI"] >> bit & 1, expect, mask))
            self.steps += 1
            self.enter(NEXT_STATE[self.state][tms])
        self.vectors.append("E")
        if kind == "SIR":
            self.instruction = fields["TDI"]
        self.scans.append({"index": index, "line": line, "kind": kind, "length": length, "tdi": fields["TDI"],
                           "tdo": fields.get("TDO"), "mask": fields["MASK"] if compare else 0,
                           "instruction": self.instruction if kind == "SDR" else None})
        self.move(self.end[kind], line)

    def runtest(self, words, line):
        text = " ".join(words[1:])
        match = re.fullmatch(r"(?:(RESET|IDLE|DRPAUSE|IRPAUSE)\s+)?(?:(\d+)\s+TCK\s*)?(?:([0-9.Ee+-]+)\s+SEC\s*)?"
                             r"(?:MAXIMUM\s+[0-9.Ee+-]+\s+SEC\s*)?(?:ENDSTATE\s+(RESET|IDLE|DRPAUSE|IRPAUSE))?", text)
        if not match or not (match.group(2) or match.group(3)):
            raise SvfError(line, "RUNTEST %s is not read (only TCK counts and SEC times)" % text)
        if match.group(1):
            self.run_state = match.group(1)
        if match.group(4):
            self.run_end = match.group(4)
        count = int(match.group(2)) if match.group(2) else 0
        if match.group(3):
            if not self.frequency:
                raise SvfError(line, "RUNTEST in seconds before any FREQUENCY")
            count = max(count, math.ceil(float(match.group(3)) * self.frequency - 1e-9))
        self.run_count = max(self.run_count, count)

        # TCK runs while trst_n holds the TAP in Test-Logic-Reset
        if self.trst == 0:
            self.vectors.append("W %d %d" % (count, line))
            return
        self.move(self.run_state, line)
        self.vectors.append("R %d %d %d" % (count, 1 if self.run_state == "RESET" else 0, line))
        self.steps += count
        self.move(self.run_end or self.run_state, line)

    def play(self, path):
        for line, statement in statements(path):
            words = statement.upper().split()
            command = words[0].upper()
            if command in ("SIR", "SDR"):
                self.scan(command, words, line)
            elif command in ("ENDIR", "ENDDR") and len(words) == 2 and words[1] in STABLE:
                self.end["S" + command[3:]] = words[1]
            elif command == "STATE" and len(words) >= 2 and words[-1] in STABLE:
                for state in words[1:-1]:
                    if self.state is None or state not in NEXT_STATE[self.state]:
                        raise SvfError(line, "STATE path %s is not one step at a time" % " ".join(words[1:]))
                    self.step(NEXT_STATE[self.state].index(state))
                self.move(words[-1], line)
            elif command in ("HIR", "TIR", "HDR", "TDR") and len(words) == 2 and words[1] == "0":
                pass
            elif command == "FREQUENCY" and len(words) == 3 and words[2] == "HZ":
                self.frequency = float(words[1])
                self.vectors.append("P %d" % round(1e12 / self.frequency))
            elif command == "TRST" and len(words) == 2 and words[1] in ("ON", "OFF"):
                self.trst = 0 if words[1] == "ON" else 1
                self.vectors.append("T %d" % self.trst)
                if self.trst == 0:
                    self.enter("RESET")
            elif command == "RUNTEST":
                self.runtest(words, line)
            else:
                raise SvfError(line, "statement %s is not read by this player" % statement[:60])
        if self.frequency is None:
            raise SvfError("end", "no FREQUENCY, so the TCK period is unknown")
        self.vectors.append("F")


# BENCH LOG
def read_log(path):
    if not os.path.isfile(path):
        fail("no bench log %s" % path)
    scans, mismatches, figures = {}, [], {}
    done = None
    for line in open(path, errors="replace"):
        match = re.match(r"^SCAN (\d+) line (\d+) length (\d+) tdo ([01]+)$", line)
        if match:
            scans[int(match.group(1))] = match.group(4)[::-1]
        match = re.match(r"^MISMATCH scan (\d+) line (\d+) bit (\d+) expected (\d) read (\S+)$", line)
        if match:
            mismatches.append((int(match.group(1)), int(match.group(3)), match.group(4), match.group(5)))
        match = re.match(r"^FIGURE (\w+) (\d+)$", line)
        if match:
            figures.setdefault(match.group(1), int(match.group(2)))
        match = re.match(r"^PLAYER DONE scans (\d+) steps (\d+) mismatches (\d+)$", line)
        if match:
            done = tuple(int(group) for group in match.groups())
    return scans, mismatches, figures, done


def report(arguments):
    facts = design_facts(arguments.rtl)
    player = Player()
    try:
        player.play(arguments.svf)
    except SvfError as error:
        fail(str(error))
    scans, bench_mismatches, figures, done = read_log(arguments.log)
    problems = []
    if done is None:
        problems.append("the bench did not reach the end of the vectors")
    elif done[0] != len(player.scans) or done[1] != player.steps:
        problems.append("the bench played %d scans in %d TCK, the SVF holds %d in %d" %
                        (done[0], done[1], len(player.scans), player.steps))
    if arguments.status != 0:
        problems.append("the bench exited with %d" % arguments.status)
    codes = facts["codes"]
    macro_count = 3 * LANES
    state = {m: {"status": None, "diag": None, "errors": []} for m in range(macro_count)}
    lines = []

    # recheck every compared bit against the captured bits
    mismatch_set = set()
    for scan in player.scans:
        captured = scans.get(scan["index"])
        if captured is None or len(captured) != scan["length"]:
            problems.append("no capture of scan %d (SVF line %d)" % (scan["index"], scan["line"]))
            continue
        for bit in range(scan["length"]):
            if scan["mask"] >> bit & 1 and captured[bit] != str(scan["tdo"] >> bit & 1):
                mismatch_set.add((scan["index"], bit))
    if mismatch_set != {(scan, bit) for scan, bit, _, _ in bench_mismatches}:
        problems.append("the bench's mismatches differ from those of its captured bits")

    for scan in player.scans:
        captured = scans.get(scan["index"])
        if captured is None or scan["tdo"] is None:
            continue
        value = int(captured[::-1].replace("x", "0").replace("z", "0"), 2) if re.fullmatch(r"[01]+", captured) else None
        name = {codes["MBIST_STATUS"]: "MBIST_STATUS", codes["MBIST_DIAG"]: "MBIST_DIAG", "RESET": "IDCODE",
                codes["IDCODE"]: "IDCODE", codes["MBIST_START"]: "MBIST_START"}.get(scan["instruction"], "DR")
        if scan["kind"] == "SIR":
            name = "IR"
        wrong = sorted(bit for bit in range(scan["length"]) if (scan["index"], bit) in mismatch_set)
        if name == "MBIST_STATUS" and scan["length"] == facts["lengths"]["MBIST_STATUS"]:
            for bit in wrong:
                lines.append("MISMATCH MBIST_STATUS bit %d expected %d read %s" %
                             (bit, scan["tdo"] >> bit & 1, captured[bit]))
            for macro in range(macro_count):
                if scan["mask"] >> macro & 1 and scan["mask"] >> (macro_count + macro) & 1:
                    state[macro]["status"] = (captured[macro], captured[macro_count + macro])
                    if macro in wrong or macro_count + macro in wrong:
                        state[macro]["errors"].append("status")
            for bit in wrong:
                if bit >= 2 * macro_count:
                    problems.append("MBIST_STATUS bit %d (%s) reads %s" %
                                    (bit, "refused" if bit == 2 * macro_count else "active", captured[bit]))
        elif name == "MBIST_DIAG" and scan["length"] == facts["lengths"]["MBIST_DIAG"] and scan["mask"] & 0x1F == 0x1F:
            macro = scan["tdo"] & 0x1F
            if macro >= macro_count:
                problems.append("a diagnosis read expects macro %d" % macro)
                continue
            for bit in wrong:
                lines.append("MISMATCH MBIST_DIAG macro %d bit %d expected %d read %s" %
                             (macro, bit, scan["tdo"] >> bit & 1, captured[bit]))
            state[macro]["diag"] = (value >> 5) if value is not None else captured[5:][::-1]
            if wrong:
                state[macro]["errors"].append("diagnosis")
        else:
            for bit in wrong:
                lines.append("MISMATCH %s bit %d expected %d read %s (SVF line %d)" %
                             (name, bit, scan["tdo"] >> bit & 1, captured[bit], scan["line"]))
                problems.append("%s scan at SVF line %d" % (name, scan["line"]))

    table = macros()
    passed = 0
    for macro in table:
        number = macro["number"]
        entry = state[number]
        if entry["status"] is None or entry["diag"] is None:
            verdict = "FAIL (not read: %s)" % ", ".join(name for name in ("status", "diag") if entry[name] is None)
        elif entry["errors"]:
            verdict = "FAIL (%s %s)" % (" and ".join(entry["errors"]), "differs" if len(entry["errors"]) == 1 else "differ")
        else:
            verdict = "PASS"
            passed += 1
        done_bit, fail_bit = entry["status"] or ("-", "-")
        print("MACRO %2d lane %d %-15s %-40s %3d x %d: %s, done %s fail %s first failing address %s" %
              (number, macro["lane"], macro["role"], macro["path"], macro["words"], macro["bits"], verdict,
               done_bit, fail_bit, entry["diag"] if entry["diag"] is not None else "-"))
    for line in lines:
        print(line)

    period_ps = round(1e12 / CLOCK_HZ)
    wait_ns = player.run_count * 1e9 / player.frequency if player.frequency else 0
    if "bist_cycles" in figures:
        print("FIGURE mbist_cycles %d (clk cycles from the falling TCK edge in Update-DR with MBIST_START 1 to "
              "op_ready high again)" %
              figures["bist_cycles"])
    if "ready_fall_cycles" in figures:
        print("FIGURE ready_fall_cycles %d (clk cycles from that edge to op_ready low)" % figures["ready_fall_cycles"])
    if "ready_low_cycles" in figures:
        print("FIGURE ready_low_cycles %d (op_ready low for BIST)" % figures["ready_low_cycles"])
    print("FIGURE wait_tck %d (%.0f ns, %d clk cycles at %.3f ns)" %
          (player.run_count, wait_ns, wait_ns * 1000 // period_ps, period_ps / 1000))
    if "bist_cycles" not in figures:
        problems.append("the bench measured no BIST run")

    for problem in problems:
        print("PROBLEM %s" % problem)
    if problems or lines or passed != len(table):
        print("BIST SVF REPLAY FAIL %d of %d macros pass, mismatches %d" % (passed, len(table), len(lines)))
        sys.exit(1)
    print("BIST SVF REPLAY PASS %d of %d macros" % (passed, len(table)))


# COMMANDS
def write(arguments):
    write_svf(design_facts(arguments.rtl), arguments.output)


# The replay of the SVF file on a design with these faults must show exactly these mismatch lines. The
# plusargs that put the faults into the register file models go beside them.
def expect(arguments):
    facts = design_facts(arguments.rtl)
    faults = [parse_fault(text) for text in arguments.fault]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(mismatch_lines(facts, faults)) + "\n")
    with open(arguments.plusargs, "w") as handle:
        handle.write(" ".join(argument for fault in faults for argument in fault["plusargs"]) + "\n")
    print("wrote %s and %s for %s" % (arguments.output, arguments.plusargs, ", ".join(arguments.fault)))


def vectors(arguments):
    player = Player()
    try:
        player.play(arguments.svf)
    except SvfError as error:
        fail(str(error))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(player.vectors) + "\n")
    print("%s: %d scans, %d TCK" % (arguments.output, len(player.scans), player.steps))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write")
    writing.add_argument("--output", required=True)
    writing.add_argument("--rtl", default="rtl")
    expecting = commands.add_parser("expect")
    expecting.add_argument("--fault", action="append", required=True)
    expecting.add_argument("--output", required=True)
    expecting.add_argument("--plusargs", required=True)
    expecting.add_argument("--rtl", default="rtl")
    converting = commands.add_parser("vectors")
    converting.add_argument("--svf", required=True)
    converting.add_argument("--output", required=True)
    reporting = commands.add_parser("report")
    reporting.add_argument("--svf", required=True)
    reporting.add_argument("--log", required=True)
    reporting.add_argument("--status", type=int, required=True)
    reporting.add_argument("--rtl", default="rtl")
    arguments = parser.parse_args()
    {"write": write, "expect": expect, "vectors": vectors, "report": report}[arguments.command](arguments)


if __name__ == "__main__":
    main()
