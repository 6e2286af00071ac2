#!/usr/bin/env python3
import argparse
import os
import re
import sys


# FILE LIST
def files(arguments):
    missing = [path for path in arguments.files if not os.path.isfile(path)]
    if missing:
        print("XCHECK FAIL %s: missing %s" % (arguments.label, " ".join(missing)))
        sys.exit(1)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(arguments.files) + "\n")


# CUT INPUT
# Every use of the input inside the module body moves to a new undriven wire, so the logic behind it sees Z.
def cut(arguments):
    text = open(arguments.source).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(arguments.module), text, re.MULTILINE)
    if start is None:
        sys.exit("XCHECK FAIL no module %s in %s" % (arguments.module, arguments.source))
    header_end = text.index(");", start.end()) + 2
    body_end = text.index("endmodule", header_end)

    replacement = arguments.port + "_cut"
    word = re.compile(r"(?<![\w\\$.])%s(?![\w$])" % re.escape(arguments.port))
    lines = []
    uses = 0
    for line in text[header_end:body_end].splitlines(keepends=True):
        if not re.match(r"\s*(input|output|inout)\b", line):
            line, count = word.subn(replacement, line)
            uses += count
        lines.append(line)
    if uses == 0:
        sys.exit("XCHECK FAIL %s is not used inside %s" % (arguments.port, arguments.module))

    body = "\n  wire %s;" % replacement + "".join(lines)
    with open(arguments.output, "w") as handle:
        handle.write(text[:header_end] + body + text[body_end:])
    print("%s.%s cut at %d uses in %s" % (arguments.module, arguments.port, uses, arguments.output))


# VERDICT
def verdict(arguments):
    try:
        log = open(arguments.log).read()
    except OSError as error:
        print("XCHECK FAIL %s: %s" % (arguments.label, error))
        sys.exit(1)
    found = re.findall(r"^XCHECK (PASS|FAIL) \S+ (.*)$", log, re.MULTILINE)
    unknown = re.findall(r"^UNKNOWN .*$", log, re.MULTILINE)
    if arguments.status == 124:
        reason = "timed out"
    elif not found:
        reason = "no verdict from the bench, exit %d" % arguments.status
    elif found[-1][0] != "PASS":
        reason = found[-1][1]
    elif arguments.status != 0:
        reason = "exit %d after %s" % (arguments.status, found[-1][1])
    else:
        print("XCHECK PASS %s: %s" % (arguments.label, found[-1][1]))
        return
    print("XCHECK FAIL %s: %s" % (arguments.label, reason))
    for line in unknown[:10]:
        print("  " + line)
    if not found:
        for line in log.splitlines()[-10:]:
            print("  " + line)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("files")
    command.add_argument("--label", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("files", nargs="+")

    command = commands.add_parser("cut")
    command.add_argument("source")
    command.add_argument("module")
    command.add_argument("port")
    command.add_argument("output")

    command = commands.add_parser("verdict")
    command.add_argument("--label", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--status", type=int, required=True)

    arguments = parser.parse_args()
    {"files": files, "cut": cut, "verdict": verdict}[arguments.command](arguments)


if __name__ == "__main__":
    main()
