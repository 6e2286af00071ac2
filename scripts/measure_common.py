import os
import re
import sys
import tomllib

LIMITS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "measure_limits.toml")


class Failure(Exception):
    pass


def load_limits(case=None):
    with open(LIMITS, "rb") as handle:
        limits = tomllib.load(handle)
    if case:
        with open(case, "rb") as handle:
            tighter = tomllib.load(handle)
        for table, values in tighter.items():
            limits.setdefault(table, {}).update(values)
    return limits


def signoff_limits(level):
    path = "signoff/%s.limits.toml" % level
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def read_pairs(path):
    pairs = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) == 2:
                pairs[words[0]] = words[1].strip()
    return pairs


def number(pairs, key, path):
    if key not in pairs:
        raise Failure("%s has no %s line" % (path, key))
    try:
        return float(pairs[key])
    except ValueError:
        raise Failure("%s: %s is not a number (%s)" % (path, key, pairs[key]))


def require(path, what):
    if not path or not os.path.exists(path):
        raise Failure("%s is missing (%s)" % (what, path or "no file found"))
    return path


class Report:
    def __init__(self, name, path, title):
        self.name = name
        self.path = path
        self.lines = [title, ""]
        self.misses = []
        self.headline = ""

    def add(self, line=""):
        self.lines.append(line)

    def miss(self, text):
        self.misses.append(text)

    def finish(self):
        verdict = "FAIL" if self.misses else "PASS"
        text = "MEASURE %s %s: %s" % (verdict, self.name, self.headline)
        if self.misses:
            text += "; misses: " + "; ".join(self.misses)
        self.lines += ["", text]
        os.makedirs(os.path.dirname(self.path), exist_ok=True)
        with open(self.path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        print(text)
        return 0 if not self.misses else 1


def run(name, report_path, body):
    try:
        return body()
    except Failure as error:
        text = "MEASURE FAIL %s: cannot measure: %s" % (name, error)
    except Exception as error:
        text = "MEASURE FAIL %s: crashed: %s: %s" % (name, type(error).__name__, error)
    os.makedirs(os.path.dirname(report_path), exist_ok=True)
    with open(report_path, "w") as handle:
        handle.write(text + "\n")
    print(text)
    return 1


def lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "width": 0.0, "height": 0.0}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["width"] = float(words[1])
                    macros[name]["height"] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def def_components(path):
    units = None
    die = None
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = values
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if not match:
                continue
            text = match.group(3)
            while ";" not in text:
                text += next(handle)
            placement = PLACEMENT.search(text)
            components.append({
                "name": match.group(1),
                "master": match.group(2),
                "status": placement.group(1) if placement else "UNPLACED",
                "x": float(placement.group(2)) if placement else None,
                "y": float(placement.group(3)) if placement else None,
                "orient": placement.group(4) if placement else None,
            })
    if units is None or not components:
        raise Failure("%s has no units or no components" % path)
    return units, die, components


# Lines where the parasitics name a net, instance or pin that the netlist lacks.
def spef_mismatches(folder):
    log = require(os.path.join(folder, "session.log"), "log of the flat session")
    with open(log) as handle:
        return sum(1 for line in handle if re.search(r"\.spef line \d+", line))
