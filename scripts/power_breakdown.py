#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import gzip
import itertools
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMITS = ROOT / "signoff" / "sra_stage.limits.toml"

# Design names
REGISTER_FILE = "fakeregfile_64x64"
BANK = re.compile(r"pipes\[(\d+)\]\.banks\[(\d+)\]\.memory\.macro")
TAG = re.compile(r"pipes\[(\d+)\]\.update\.(live|current|valid_a|valid_b)\[(\d+)\]")
HOLD = re.compile(r"hold\d+")
UPDATE_VALID = "pipes[{pipe}].update.r1_valid$_SDFF_PN0_.QN"
FLIP_COUNT = "core_control.epoch_count[0]$_SDFFE_PN0P_.QN"
CORE_RESET = "rst_core_n"
INDICES = 192
TAGS_PER_INDEX = 4

# Estimate settings
# The activity holds no slews, so clock pins are taken at 20 ps. Their energy tables change by a
# few percent between 5 ps and 40 ps.
CLOCK_SLEW_PS = 20.0
GATE_CELL = "ICGx1_ASAP7_75t_L"

# Tolerances
# The table and the activity are printed to six or more digits, and the timer keeps floats.
RELATIVE = 1e-5
ABSOLUTE_W = 1e-12

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
BRACES = re.compile(r"[{}]")
TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+')
UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class Refused(Exception):
    pass


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def close(found, expected, relative=RELATIVE, absolute=ABSOLUTE_W):
    return abs(found - expected) <= max(absolute, relative * max(abs(found), abs(expected)))


def parse_number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Refused(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Refused(f"{where}: '{text}' is not finite")
    return value


def opened(path):
    if not path.is_file():
        raise Refused(f"missing file {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_groups(text, where):
    """Top-level groups of a Liberty fragment, with their attributes and subgroups."""
    # A simple attribute ends at its semicolon or, where the kit leaves that out, at the line's end.
    tokens = TOKENS.findall(text)
    root = Group("root", [])
    stack, position = [root], 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise Refused(f"{where}: unbalanced braces")
            position += 1
        elif token in (";", "\n"):
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == ":":
            values, position = [], position + 2
            while position < len(tokens) and tokens[position] not in (";", "}", "\n"):
                values.append(unquote(tokens[position]))
                position += 1
            stack[-1].attributes[token] = " ".join(values)
        elif position + 1 < len(tokens) and tokens[position + 1] == "(":
            args, position = [], position + 2
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] not in (",", "\n"):
                    args.append(unquote(tokens[position]))
                position += 1
            position += 1
            while position < len(tokens) - 1 and tokens[position] == "\n" and tokens[position + 1] == "{":
                position += 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(token, args)
                stack[-1].groups.append(child)
                stack.append(child)
                position += 1
            else:
                stack[-1].attributes[token] = args
        else:
            raise Refused(f"{where}: cannot parse Liberty near '{' '.join(tokens[position:position + 6])}'")
    return root


def floats(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates, time_scale, load_scale, energy_scale):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.index = []
        for key in ("index_1", "index_2"):
            values = group.attributes.get(key) or template.get(key)
            if values:
                self.index.append(floats(" ".join(values) if isinstance(values, list) else values))
        self.values = [floats(row) for row in group.attributes.get("values", ["0"])]
        self.scales = {"input_transition_time": time_scale, "total_output_net_capacitance": load_scale}
        self.energy_scale = energy_scale

    def at(self, slew_s, load_f):
        """Energy in J at a slew in s and a load in F, interpolated as the timer does."""
        point = [slew_s / self.scales["input_transition_time"] if variable == "input_transition_time"
                 else load_f / self.scales["total_output_net_capacitance"] for variable in self.variables]
        if not self.index:
            return self.values[0][0] * self.energy_scale
        if len(self.index) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.index[0], row, point[0]) * self.energy_scale
        rows = [interpolate(self.index[1], row, point[1]) for row in self.values]
        return interpolate(self.index[0], rows, point[0]) * self.energy_scale


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = next((index for index, value in enumerate(axis) if value >= x), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - low) / (high - low)


class Condition:
    """A Liberty 'when' as a truth table over its pins, for probabilities of independent pins."""

    def __init__(self, text):
        self.text = text or "1"
        self.names = sorted(set(re.findall(r"[A-Za-z_][\w\[\]]*", self.text)))
        tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&|+^()']", self.text)
        self.rows = []
        for values in itertools.product((0, 1), repeat=len(self.names)):
            self.tokens, self.position, self.values = tokens, 0, dict(zip(self.names, values))
            result = self.disjunction()
            if self.position != len(tokens):
                raise Refused(f"cannot read the condition '{text}'")
            self.rows.append(result)

    def disjunction(self):
        value = self.exclusive()
        while self.peek() in ("+", "|"):
            self.position += 1
            value = self.exclusive() | value
        return value

    def exclusive(self):
        value = self.conjunction()
        while self.peek() == "^":
            self.position += 1
            value ^= self.conjunction()
        return value

    def conjunction(self):
        value = self.factor()
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", "^", ")")):
            if self.peek() in ("*", "&"):
                self.position += 1
            value = self.factor() & value
        return value

    def factor(self):
        token = self.peek()
        self.position += 1
        if token == "!":
            value = 1 - self.factor()
        elif token == "(":
            value = self.disjunction()
            if self.peek() != ")":
                raise Refused(f"cannot read the condition '{self.text}'")
            self.position += 1
        elif token in ("0", "1"):
            value = int(token)
        elif token and token not in "*&+|^)'":
            value = self.values[token]
        else:
            raise Refused(f"cannot read the condition '{self.text}'")
        while self.peek() == "'":
            self.position += 1
            value = 1 - value
        return value

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def probability(self, duties):
        total = 0.0
        for values, row in zip(itertools.product((0, 1), repeat=len(self.names)), self.rows):
            if row:
                weight = 1.0
                for name, value in zip(self.names, values):
                    duty = duties.get(name, 0.5)
                    weight *= duty if value else 1.0 - duty
                total += weight
        return total


class Power:
    """One internal_power group: its condition, related pin and tables."""

    def __init__(self, group, library):
        self.related = group.attributes.get("related_pin")
        self.condition = Condition(group.attributes.get("when"))
        self.tables = [Table(table, library.templates, library.time, library.load, library.energy)
                       for kind in ("rise_power", "fall_power", "power") for table in group.all(kind)]
        self.edges = 2 if group.all("power") and not group.all("rise_power") else 1

    def energy(self, slew_s, load_f):
        """Energy of one rise and one fall, in J."""
        return sum(table.at(slew_s, load_f) for table in self.tables) * self.edges


class Cell:
    def __init__(self, group, library):
        self.name, self.library = group.args[0], library
        self.pins, self.powers = {}, defaultdict(list)
        self.sequential = bool(group.all("ff") or group.all("latch") or group.all("statetable"))
        self.gate = "clock_gating_integrated_cell" in group.attributes
        self.memory = bool(group.all("memory"))
        leakage = group.attributes.get("cell_leakage_power")
        if leakage is None:
            leakage = sum(float(power.attributes.get("value", 0.0)) for power in group.all("leakage_power")
                          if "when" not in power.attributes)
        self.leakage = float(leakage) * library.leakage
        for pin in group.all("pin"):
            self.add_pin(pin.args[0], pin)
        for bus in group.all("bus"):
            self.add_pin(bus.args[0], bus)
            for pin in bus.all("pin"):
                self.add_pin(pin.args[0], pin, bus)

    def add_pin(self, name, group, bus=None):
        attributes = dict(bus.attributes) if bus else {}
        attributes.update(group.attributes)
        self.pins[name] = attributes
        for power in group.all("internal_power"):
            self.powers[name].append(Power(power, self.library))

    def pin(self, name):
        return self.pins.get(name) or self.pins.get(re.sub(r"\[\d+\]$", "", name)) or {}

    def direction(self, name):
        return self.pin(name).get("direction")

    def is_clock(self, name):
        return self.pin(name).get("clock") == "true"

    def signal_pins(self):
        return [name for name, pin in self.pins.items() if pin.get("direction") in ("input", "output", "inout")]

    def is_buffer(self):
        inputs = [name for name, pin in self.pins.items() if pin.get("direction") == "input"]
        outputs = [pin for pin in self.pins.values() if pin.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or self.sequential:
            return False
        function = re.sub(r"[\s()]", "", outputs[0].get("function", ""))
        return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")

    def input_power(self, pin, density, duties, slew_s):
        """Internal power of an input pin, as the timer charges it: each edge at its energy, weighted by 'when'."""
        return sum(power.condition.probability(duties) * density * power.energy(slew_s, 0.0) / 2
                   for power in self.powers.get(pin, []) if not power.related)


class Library:
    def __init__(self, path, text):
        self.path = path
        first = re.search(r"(?m)^\s*cell\s*\(", text)
        head = text[:first.start()] if first else text
        self.time = self.unit(head, "time_unit", "s")
        self.leakage = self.unit(head, "leakage_power_unit", "W")
        volts = self.unit(head, "voltage_unit", "V")
        match = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", head)
        if not match:
            raise Refused(f"{path}: no capacitive_load_unit")
        self.load = float(match[1]) * UNITS[match[2].lower()[0]]
        self.energy = self.load * volts * volts
        self.templates = {}
        for match in re.finditer(r"(?:power_lut_template|lu_table_template)\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)\}", head):
            self.templates[match[1]] = parse_groups(match[2], path).attributes

    @staticmethod
    def unit(head, name, suffix):
        match = re.search(rf'{name}\s*:\s*"?\s*([\d.]+)\s*([fpnum]?){suffix}', head)
        if not match:
            raise Refused(f"no {name} in a Liberty header")
        return float(match[1]) * UNITS[match[2]]


def read_cells(paths, wanted):
    """The wanted cells of the Liberty files, parsed; the others are skipped by brace count."""
    cells = {}
    for path in paths:
        text = opened(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        library = Library(path, text)
        for match in re.finditer(r"(?m)^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text):
            if match[1] not in wanted or match[1] in cells:
                continue
            depth = 0
            for brace in BRACES.finditer(text, match.end() - 1):
                depth += 1 if brace[0] == "{" else -1
                if depth == 0:
                    end = brace.end()
                    break
            else:
                raise Refused(f"{path}: cell {match[1]} does not close")
            root = parse_groups(text[match.start():end], f"{path}, cell {match[1]}")
            cells[match[1]] = Cell(root.groups[0], library)
    return cells


# Sign-off outputs

def read_table(path):
    lines = opened(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Refused(f"{path}:1: header is not {' '.join(HEADER)}")
    rows = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            raise Refused(f"{where}: cannot parse a row of {len(fields)} fields, {len(HEADER)} expected")
        internal, switching, leakage, total = (parse_number(field, where) for field in fields[2:])
        if min(internal, switching, leakage) < 0:
            raise Refused(f"{where}: negative power")
        if not close(internal + switching + leakage, total):
            raise Refused(f"{where}: internal, switching and leakage add up to {internal + switching + leakage:.6g} W, "
                          f"not to the total {total:.6g} W")
        if fields[0] in rows:
            raise Refused(f"{where}: {fields[0]} is listed twice")
        rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                           "leakage": leakage, "total": total}
    if not rows:
        raise Refused(f"{path}: no instance")
    return rows


def read_activity(path):
    activity = {}
    for line_number, line in enumerate(opened(path).splitlines(), 1):
        if not line.startswith("set "):
            continue
        where = f"{path}:{line_number}"
        match = ACTIVITY.match(line)
        if not match:
            raise Refused(f"{where}: cannot parse '{line[:100]}'")
        density, duty = parse_number(match[2], where), parse_number(match[3], where)
        if density < 0 or not 0 <= duty <= 1:
            raise Refused(f"{where}: density {density} or duty {duty} out of range")
        activity[match[1].replace("\\", "")] = (density, duty)
    if not activity:
        raise Refused(f"{path}: no activity")
    return activity


def read_netlist(path):
    """Ports, and each instance's cell and pin-to-net map, of a flat structural netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", opened(path), flags=re.S)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise Refused(f"{path}: not one module; the netlist must be flat")
    inputs, instances = set(), {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        declared = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declared:
            for name in re.split(r"\s*,\s*", declared[4].strip()):
                name = name.lstrip("\\").strip()
                if declared[1] != "input":
                    continue
                if declared[2] is None:
                    inputs.add(name)
                else:
                    low, high = sorted((int(declared[2]), int(declared[3])))
                    inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            continue
        if statement.startswith("assign"):
            raise Refused(f"{path}: assign statements are not traced: '{statement[:80]}'")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise Refused(f"{path}: cannot parse '{statement[:100]}'")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance[3]):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
                pins.update((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
            else:
                pins[pin] = net.lstrip("\\").strip()
        name = instance[2].lstrip("\\")
        if name in instances:
            raise Refused(f"{path}: instance {name} twice")
        instances[name] = (instance[1], pins)
    if not instances:
        raise Refused(f"{path}: no instance")
    return inputs, instances


def liberty_paths(script):
    match = re.search(r"^set ::so::libs \[list (.*)\]$", opened(script), re.M)
    if not match:
        raise Refused(f"{script}: no Liberty list (set ::so::libs)")
    return [Path(path) for path in re.findall(r'"([^"]+)"', match[1])]


def clock_groups(path):
    text = opened(path)
    if "SCRIPT FINISHED" not in text:
        raise Refused(f"{path}: the clock query did not finish")
    return {name for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M) if group == "clock"}


def macro_adder(path):
    try:
        limits = tomllib.loads(opened(path))
    except tomllib.TOMLDecodeError as error:
        raise Refused(f"{path}: {error}") from None
    return limits.get("power", {}).get("macro_mw", {})


def hold_reports(folders):
    """The flow's own counts: each 'Inserted N hold buffers' line, and hold repairs that printed none."""
    found = []
    for folder in folders:
        if not folder.is_dir():
            raise Refused(f"missing folder {folder}")
        for log in sorted(folder.glob("*.log")):
            text = log.read_text(errors="replace")
            for match in re.finditer(r"^.*Inserted (\d+) hold buffers.*$", text, re.M):
                found.append((log.name, int(match[1]), match[0].strip()))
            for match in re.finditer(r"^.*Unable to repair all hold checks.*$", text, re.M):
                found.append((log.name, None, match[0].strip()))
    return found


# Clock tree

def trace_clocks(inputs, instances, cells):
    """Walk back from every clock pin through buffers, inverters and gates to the clock ports."""
    drivers, loads = {}, defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            direction = cells[cell].direction(pin)
            if direction == "output":
                if net in drivers:
                    raise Refused(f"net {net} has two drivers")
                drivers[net] = name
            elif direction == "input":
                loads[net].append((name, pin))
            else:
                raise Refused(f"pin {pin} of {cell} ({name}) has no direction in Liberty")
    pending = [net for name, (cell, pins) in instances.items()
               for pin, net in pins.items() if net and cells[cell].is_clock(pin)]
    tree, roots, seen = {}, set(), set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            roots.add(net)
            continue
        if net not in drivers:
            raise Refused(f"clock net {net} has no driver")
        driver = drivers[net]
        cell, pins = instances[driver]
        if cells[cell].gate:
            tree[driver] = "gate"
            pending += [pins[pin] for pin in pins if cells[cell].is_clock(pin) and pins[pin]]
        elif cells[cell].is_buffer():
            tree[driver] = "buffer"
            pending += [net for pin, net in pins.items() if net and cells[cell].direction(pin) == "input"]
        else:
            tree[driver] = "logic"

    # sort the other loads of clock nets
    others = set()
    for net in seen:
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if name in tree or cells[cell].is_clock(pin):
                continue
            outputs = [net for pin, net in pins.items() if cells[cell].direction(pin) == "output"]
            if not any(outputs):
                tree[name] = "load"
            else:
                others.add(name)
    return tree, roots, seen, others, drivers, loads


# Breakdown

def collect(rows, names):
    part = {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    for name in names:
        part["cells"] += 1
        for key in ("internal", "switching", "leakage", "total"):
            part[key] += rows[name][key]
    return part


def milliwatts(value):
    return f"{value * 1e3:9.3f}" if value is not None else " " * 9


def print_table(lines, block_w):
    print()
    print(f"{'Part':46s} {'Cells':>6s} {'Internal':>9s} {'Switching':>9s} {'Leakage':>9s} {'Total':>9s} {'Share':>6s}")
    print(f"{'':46s} {'':6s} {'mW':>9s} {'mW':>9s} {'mW':>9s} {'mW':>9s} {'%':>6s}")
    for label, cells, internal, switching, leakage, total in lines:
        share = f"{100 * total / block_w:6.1f}" if total is not None else ""
        count = f"{cells:6d}" if cells is not None else " " * 6
        print(f"{label:46s} {count} {milliwatts(internal)} {milliwatts(switching)} {milliwatts(leakage)} "
              f"{milliwatts(total)} {share}")
    print(flush=True)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run, by part of the design.")
    parser.add_argument("run", type=Path, help="sign-off output folder (with power/, activity/, layout/, report.json)")
    parser.add_argument("--instances", type=Path, help="power table instead of the run's power/instances.tsv")
    parser.add_argument("--netlist", type=Path, help="netlist instead of the run's layout/final.v")
    parser.add_argument("--limits", type=Path, default=LIMITS, help="limits file with power.macro_mw")
    parser.add_argument("--flow-logs", type=Path, nargs="*", default=[], help="flow log folders to count hold buffers in")
    arguments = parser.parse_args()

    try:
        run = arguments.run
        power_folder = run / "power"

        # read the power table
        table_path = arguments.instances or power_folder / "instances.tsv"
        say(f"reading {table_path}")
        rows = read_table(table_path)
        say(f"{len(rows)} instances, each row's parts add up to its total")

        # read the figures
        say(f"reading {run / 'report.json'}")
        try:
            figures = json.loads(opened(run / "report.json"))["figures"]
            reported = {key: float(figures[f"{key}_mw"]) / 1e3
                        for key in ("power", "internal_power", "switching_power", "leakage_power")}
        except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
            raise Refused(f"{run / 'report.json'}: no power figures ({error})") from None
        sums = {key: sum(row[key] for row in rows.values()) for key in ("internal", "switching", "leakage", "total")}
        for key in ("internal", "switching", "leakage"):
            if not close(sums[key], reported[f"{key}_power"], 1e-9, 1e-12):
                raise Refused(f"the table's {key} power adds up to {sums[key] * 1e3:.6f} mW, "
                              f"the figure {key}_power_mw is {reported[f'{key}_power'] * 1e3:.6f} mW")

        # read the netlist and the Liberty
        netlist_path = arguments.netlist or run / "layout" / "final.v"
        say(f"reading {netlist_path}")
        inputs, instances = read_netlist(netlist_path)
        libraries = liberty_paths(power_folder / "power.tcl")
        wanted = {row["cell"] for row in rows.values()} | {cell for cell, _ in instances.values()} | {GATE_CELL}
        say(f"reading {len(wanted)} cells from {len(libraries)} Liberty files")
        cells = read_cells(libraries, wanted)
        missing = sorted({cell for cell, _ in instances.values()} - cells.keys())
        if missing:
            raise Refused(f"no Liberty for {', '.join(missing[:5])}")
        if GATE_CELL not in cells:
            raise Refused(f"no Liberty for {GATE_CELL}")

        # match the table to the netlist
        for name, (cell, _) in instances.items():
            if name not in rows:
                raise Refused(f"{name} of the netlist is not in the power table")
            if rows[name]["cell"] != cell:
                raise Refused(f"{name} is {cell} in the netlist and {rows[name]['cell']} in the power table")
        physical = sorted(name for name in rows if name not in instances)
        for name in physical:
            cell = cells.get(rows[name]["cell"])
            if cell is not None and cell.signal_pins():
                raise Refused(f"{name} ({rows[name]['cell']}) is in the power table but not in the netlist")
        say(f"{len(instances)} netlist instances and {len(physical)} fill, tap and decap cells match the table")

        # read the activity
        activity_path = run / "activity" / "activity.tcl"
        say(f"reading {activity_path}")
        activity = read_activity(activity_path)
        say(f"{len(activity)} annotated pins and ports")

        def pin_activity(instance, pin):
            key = f"{instance}.{pin}"
            if key not in activity:
                raise Refused(f"no activity for {key}")
            return activity[key]

        # trace the clock tree
        say("tracing clock nets back from every clock pin")
        tree, roots, clock_nets, others, drivers, loads = trace_clocks(inputs, instances, cells)
        kinds = defaultdict(list)
        for name, kind in tree.items():
            kinds[kind].append(name)
        say(f"clock roots {', '.join(sorted(roots))}; {len(clock_nets)} clock nets; "
            f"{len(kinds['buffer'])} buffers and inverters, {len(kinds['gate'])} gates, "
            f"{len(kinds['load'])} dummy loads, {len(kinds['logic'])} other drivers")
        if others:
            say(f"note: {len(others)} instances read a clock net at a data pin, e.g. {sorted(others)[0]}")
        signoff_clock = clock_groups(power_folder / "clocks.log")
        say(f"sign-off's clock group (outputs that carry a clock) has {len(signoff_clock)} instances; "
            f"{len(signoff_clock & tree.keys())} of them are in the traced tree, {len(signoff_clock - tree.keys())} are not, "
            f"and {len(tree.keys() - signoff_clock)} traced cells are not in it")

        # classify every instance
        macros = sorted(name for name, (cell, _) in instances.items() if cells[cell].memory or cell == REGISTER_FILE)
        registers = [name for name, (cell, _) in instances.items()
                     if cells[cell].sequential and not cells[cell].gate and name not in macros and name not in tree]
        tags = sorted(name for name in registers if TAG.match(name))
        untagged = sorted(name for name in registers if not TAG.match(name))
        holds = sorted(name for name, (cell, _) in instances.items()
                       if HOLD.fullmatch(name) and name not in tree and cells[cell].is_buffer())
        odd_holds = sorted(name for name in instances if HOLD.fullmatch(name) and name not in holds)
        if odd_holds:
            say(f"note: {len(odd_holds)} hold* instances are not plain buffers off the clock, e.g. {odd_holds[0]}")
        ties = sorted(name for name, (cell, _) in instances.items() if cell.startswith("TIE"))
        placed = set(macros) | set(registers) | set(tree) | set(holds) | set(ties)
        logic = sorted(name for name in instances if name not in placed)
        groups = [macros, registers, list(tree), holds, ties, logic, physical]
        if sum(map(len, groups)) != len(rows) or set().union(*map(set, groups)) != rows.keys():
            raise Refused("the parts do not cover every instance exactly once")

        # split the register files
        if not macros:
            raise Refused(f"no {REGISTER_FILE} in the netlist")
        say(f"splitting {len(macros)} register files by pin from {cells[instances[macros[0]][0]].library.path.name}")
        clock_w = control_w = bus_w = leakage_w = 0.0
        rates = {}
        slew_s = CLOCK_SLEW_PS * 1e-12
        for name in macros:
            cell_name, pins = instances[name]
            cell = cells[cell_name]
            duties = {pin: pin_activity(name, pin)[1] for pin in pins if f"{name}.{pin}" in activity}
            clock = control = bus = 0.0
            for pin in pins:
                if cell.direction(pin) != "input" or not pins[pin]:
                    continue
                density = pin_activity(name, pin)[0]
                if pin in cell.powers:
                    part = cell.input_power(pin, density, duties, slew_s)
                    if cell.is_clock(pin):
                        clock += part
                    else:
                        control += part
                else:
                    bus += cell.input_power(re.sub(r"\[\d+\]$", "", pin), density, duties, slew_s)
            leakage = cell.leakage
            row = rows[name]
            if not close(clock + control, row["internal"]) or not close(leakage, row["leakage"]):
                raise Refused(f"{name}: clock pins {clock * 1e3:.6f} mW and control pins {control * 1e3:.6f} mW "
                              f"from Liberty do not add up to the table's internal {row['internal'] * 1e3:.6f} mW, "
                              f"or leakage {leakage * 1e3:.6f} mW is not {row['leakage'] * 1e3:.6f} mW")
            clock_w += clock
            control_w += control
            bus_w += bus
            leakage_w += leakage
            match = BANK.fullmatch(name)
            if not match:
                raise Refused(f"register file {name} is not pipes[p].banks[b].memory.macro")
            read, write = pin_activity(name, "ren_in"), pin_activity(name, "wen_in")
            clocks = {pin: pin_activity(name, pin)[0] for pin in ("rclk", "wclk")}
            energy = {pin: cell.input_power(pin, 1.0, duties, slew_s) for pin in ("rclk", "wclk")}
            rates[name] = {"pipe": int(match[1]), "bank": int(match[2]), "read": read, "write": write,
                           "clocks": clocks, "energy": energy}
        macro_part = collect(rows, macros)
        say(f"register files: Liberty clock pins, control pins and leakage add up to the table's "
            f"internal and leakage power of every one of the {len(macros)}")

        # find the specification's adder
        adders = macro_adder(arguments.limits)
        adder_w = sum(float(adders.get(instances[name][0], 0.0)) / 1e3 for name in macros)
        if not close(sums["total"] + adder_w, reported["power"], 1e-9, 1e-9):
            raise Refused(f"the table adds up to {sums['total'] * 1e3:.6f} mW and the specification adds "
                          f"{adder_w * 1e3:.3f} mW, which is not the figure power_mw {reported['power'] * 1e3:.6f} mW")
        say(f"power_mw {reported['power'] * 1e3:.4f} = table {sums['total'] * 1e3:.4f} + specification "
            f"{adder_w * 1e3:.3f} ({len(macros)} x {adder_w * 1e3 / max(len(macros), 1):.3f}); "
            f"the table rows of the register files hold only their Liberty power, so the adder is in the figure only")

        # split the registers at their clock pins
        say(f"splitting {len(registers)} registers at their clock pins, at a clock slew of {CLOCK_SLEW_PS:g} ps")

        def clock_share(names):
            total = 0.0
            for name in names:
                cell_name, pins = instances[name]
                cell = cells[cell_name]
                duties = {pin: pin_activity(name, pin)[1] for pin in pins if pins[pin] and f"{name}.{pin}" in activity}
                for pin in pins:
                    if cell.is_clock(pin) and pins[pin]:
                        total += cell.input_power(pin, pin_activity(name, pin)[0], duties, slew_s)
            return total

        tag_part, other_part = collect(rows, tags), collect(rows, untagged)
        tag_clock, other_clock = clock_share(tags), clock_share(untagged)

        # assemble the table
        clock_part = {kind: collect(rows, kinds[kind]) for kind in ("buffer", "gate", "load", "logic")}
        tree_part = collect(rows, tree)
        hold_part, tie_part, logic_part, physical_part = (collect(rows, names) for names in (holds, ties, logic, physical))
        block_w = reported["power"]
        lines = [
            ("Register files", len(macros), macro_part["internal"], macro_part["switching"],
             macro_part["leakage"], macro_part["total"] + adder_w),
            ("  clock pins (rclk, wclk)", None, clock_w, None, None, clock_w),
            ("  control pins (ren_in, wen_in)", None, control_w, None, None, control_w),
            ("  read data nets", None, None, macro_part["switching"], None, macro_part["switching"]),
            ("  leakage", None, None, None, leakage_w, leakage_w),
            ("  specification, added to the figure only", None, None, None, None, adder_w),
            ("Clock tree", len(tree), tree_part["internal"], tree_part["switching"], tree_part["leakage"], tree_part["total"]),
            ("  buffers and inverters", len(kinds["buffer"]), clock_part["buffer"]["internal"],
             clock_part["buffer"]["switching"], clock_part["buffer"]["leakage"], clock_part["buffer"]["total"]),
            ("  clock gates", len(kinds["gate"]), clock_part["gate"]["internal"], clock_part["gate"]["switching"],
             clock_part["gate"]["leakage"], clock_part["gate"]["total"]),
            ("  dummy loads", len(kinds["load"]), clock_part["load"]["internal"], clock_part["load"]["switching"],
             clock_part["load"]["leakage"], clock_part["load"]["total"]),
        ]
        if kinds["logic"]:
            lines.append(("  other clock drivers", len(kinds["logic"]), clock_part["logic"]["internal"],
                          clock_part["logic"]["switching"], clock_part["logic"]["leakage"], clock_part["logic"]["total"]))
        lines += [
            ("Registers", len(registers), tag_part["internal"] + other_part["internal"],
             tag_part["switching"] + other_part["switching"], tag_part["leakage"] + other_part["leakage"],
             tag_part["total"] + other_part["total"]),
            ("  tag registers", len(tags), tag_part["internal"], tag_part["switching"], tag_part["leakage"], tag_part["total"]),
            ("    clock pins", None, tag_clock, None, None, tag_clock),
            ("    data (inputs and output arcs)", None, tag_part["internal"] - tag_clock, None, None,
             tag_part["internal"] - tag_clock),
            ("  other flops and latches", len(untagged), other_part["internal"], other_part["switching"],
             other_part["leakage"], other_part["total"]),
            ("    clock pins", None, other_clock, None, None, other_clock),
            ("    data (inputs and output arcs)", None, other_part["internal"] - other_clock, None, None,
             other_part["internal"] - other_clock),
            ("Hold buffers", len(holds), hold_part["internal"], hold_part["switching"], hold_part["leakage"], hold_part["total"]),
            ("Other logic", len(logic), logic_part["internal"], logic_part["switching"], logic_part["leakage"], logic_part["total"]),
            ("Tie cells", len(ties), tie_part["internal"], tie_part["switching"], tie_part["leakage"], tie_part["total"]),
            ("Fill, tap and decap cells", len(physical), physical_part["internal"], physical_part["switching"],
             physical_part["leakage"], physical_part["total"]),
        ]
        top = [line for line in lines if not line[0].startswith(" ")]
        if not close(sum(line[5] for line in top), block_w, 1e-9, 1e-9):
            raise Refused(f"the parts add up to {sum(line[5] for line in top) * 1e3:.6f} mW, not to {block_w * 1e3:.6f} mW")
        lines.append(("Block (power_mw)", len(rows), sums["internal"], sums["switching"], sums["leakage"], block_w))
        print_table(lines, block_w)
        say(f"the register files' Liberty also gives internal power on the address, data and mask buses, "
            f"{bus_w * 1e3:.3f} mW at this activity, which the table does not hold")
        say("sign-off's own groups: " + ", ".join(f"{group} {float(figures[f'{group}_power_mw']):.3f} mW"
                                                   for group in ("clock", "sequential", "combinational", "macro")
                                                   if f"{group}_power_mw" in figures))
        if tree.keys() == signoff_clock:
            say(f"clock tree {tree_part['total'] * 1e3:.4f} mW, the same cells as sign-off's clock group "
                f"({float(figures.get('clock_power_mw', 0)):.4f} mW)")

        # count hold buffers in the flow's reports
        if arguments.flow_logs:
            reports = hold_reports(arguments.flow_logs)
            counted = sum(count for _, count, _ in reports if count is not None)
            for log, count, line in reports:
                say(f"{log}: {line}")
            verdict = "agree" if counted == len(holds) else "disagree"
            say(f"hold buffers: {len(holds)} in the netlist, {counted} by the flow's 'Inserted' lines; the counts {verdict}")

        # print the access rates
        period_s = None
        print()
        print(f"{'Pipe':>4s} {'Bank':>4s} {'Read':>7s} {'Write':>7s}   (fraction of clk_core cycles)")
        pipes = defaultdict(lambda: [0.0, 0.0, 0])
        for name in macros:
            rate = rates[name]
            print(f"{rate['pipe']:4d} {rate['bank']:4d} {rate['read'][1]:7.4f} {rate['write'][1]:7.4f}")
            pipe = pipes[rate["pipe"]]
            pipe[0] += rate["read"][1]
            pipe[1] += rate["write"][1]
            pipe[2] += 1
            period_s = 2.0 / rate["clocks"]["rclk"]
        for pipe_number, (read, write, count) in sorted(pipes.items()):
            print(f"{pipe_number:4d}  all {read:7.4f} {write:7.4f}   ({count} register files, reads and writes per cycle)")
            if read > 1 + 1e-3 or write > 1 + 1e-3:
                raise Refused(f"pipe {pipe_number} reads {read:.4f} or writes {write:.4f} register files per cycle, more than one")
        total_read = sum(pipe[0] for pipe in pipes.values())
        total_write = sum(pipe[1] for pipe in pipes.values())
        print(f"mean {len(macros):4d} {total_read / len(macros):7.4f} {total_write / len(macros):7.4f}   "
              f"(per register file; {total_read:.4f} reads and {total_write:.4f} writes per cycle in all)")
        print(flush=True)

        # tell gated register file clocks from free-running ones
        # A gated clock pin rises once for each edge at which its enable is high, and a free one
        # on every edge of clk_core. Anything else fails, since the gate then passes edges that
        # its enable does not ask for, or drops some.
        if "clk_core" not in activity:
            raise Refused("no activity for the port clk_core")
        edges_per_s = activity["clk_core"][0] / 2
        gated = free = 0
        for name in macros:
            rate = rates[name]
            for pin, enable in (("rclk", rate["read"]), ("wclk", rate["write"])):
                rises = rate["clocks"][pin] / 2 / edges_per_s
                if abs(rises - enable[1]) <= 2e-3:
                    gated += 1
                elif abs(rises - 1.0) <= 2e-3:
                    free += 1
                else:
                    raise Refused(f"{name}/{pin} rises at {rises:.4f} of the clk_core edges, "
                                  f"neither at its enable's {enable[1]:.4f} nor at every edge")
        if gated and free:
            raise Refused(f"{gated} register file clock pins are gated and {free} are not")
        if gated:
            say(f"PASS: every one of the {gated} register file clock pins rises exactly at the edges "
                f"at which its enable is high, so the clocks are gated and no estimate of gating follows")
            say("PASS: breakdown complete")
            return 0
        say(f"all {free} register file clock pins rise at every clk_core edge")

        # gate the register files' clocks
        gate = cells[GATE_CELL]

        def capacitance(cell, pin):
            return float(cell.pin(pin).get("capacitance", 0.0)) * cell.library.load

        def gate_w(rate, clock_density, enable_density, load_f):
            duties = {"CLK": 0.5, "ENA": rate, "SE": 0.0, "GCLK": rate / 2}
            densities = {"CLK": clock_density, "ENA": enable_density, "SE": 0.0}
            internal = sum(gate.input_power(pin, densities[pin], duties, slew_s) for pin in densities)
            for power in gate.powers.get("GCLK", []):
                internal += power.condition.probability(duties) * clock_density * rate * power.energy(slew_s, load_f) / 2
            return internal + gate.leakage

        gated_w = gates_w = 0.0
        macro_load_f = capacitance(cells[instances[macros[0]][0]], "rclk")
        for name in macros:
            rate = rates[name]
            for pin, enable in (("rclk", rate["read"]), ("wclk", rate["write"])):
                gated_w += rate["energy"][pin] * rate["clocks"][pin] * enable[1]
                gates_w += gate_w(enable[1], rate["clocks"][pin], enable[0], macro_load_f)
        gated_block_w = block_w - clock_w + gated_w + gates_w
        say(f"gating rclk and wclk of each register file with its own {GATE_CELL} on ren_in and wen_in:")
        say(f"  register file clock pins {clock_w * 1e3:.3f} mW -> {gated_w * 1e3:.3f} mW at the measured rates")
        say(f"  {2 * len(macros)} gates add {gates_w * 1e3:.3f} mW ({GATE_CELL} TT Liberty at "
            f"{1e-9 / period_s:.4f} GHz, {CLOCK_SLEW_PS:g} ps clock slew, {macro_load_f * 1e15:.0f} fF load)")
        say(f"  block {block_w * 1e3:.1f} mW -> {gated_block_w * 1e3:.1f} mW "
            f"({(block_w - gated_block_w) * 1e3:.1f} mW less, {100 * (block_w - gated_block_w) / block_w:.1f}%)")

        # find the leaf nets that feed only one kind of sink
        def leaves(wanted):
            nets = [net for net in clock_nets if net in drivers and loads[net]
                    and all(wanted(name) or tree.get(name) == "load" for name, _ in loads[net])
                    and any(wanted(name) for name, _ in loads[net])]
            return len(nets), sum(rows[drivers[net]]["total"] for net in nets)

        macro_set, tag_set = set(macros), set(tags)
        count, macro_leaves_w = leaves(lambda name: name in macro_set)
        say(f"  not counted: the {count} leaf nets that feed only register files, whose drivers take "
            f"{macro_leaves_w * 1e3:.3f} mW")

        # gate the tag registers by index
        updates = [pin_activity(*UPDATE_VALID.format(pipe=pipe).rsplit(".", 1)) for pipe in sorted(pipes)]
        flips = activity.get(FLIP_COUNT, (0.0, 0.0))[0] * period_s
        reset = 1.0 - activity.get(CORE_RESET, (0.0, 1.0))[1]
        index_rate = sum(1.0 - duty for _, duty in updates) / len(updates) / INDICES + flips + reset
        index_gates = len(tags) // TAGS_PER_INDEX
        tag_gated_w = tag_clock * index_rate
        tag_load_f = TAGS_PER_INDEX * capacitance(cells[instances[tags[0]][0]], "CLK")
        tag_gates_w = index_gates * gate_w(index_rate, 2.0 / period_s, 2.0 / period_s * index_rate, tag_load_f)
        say(f"gating the {len(tags)} tag registers with one gate per index ({index_gates} gates), "
            f"enabled by an update of that index, a flip or the core reset:")
        say(f"  enable rate {index_rate:.5f} per cycle ({flips:.5f} flips, {reset:.5f} reset)")
        say(f"  tag clock pins {tag_clock * 1e3:.3f} mW -> {tag_gated_w * 1e3:.3f} mW, gates add {tag_gates_w * 1e3:.3f} mW, "
            f"{(tag_clock - tag_gated_w - tag_gates_w) * 1e3:.3f} mW less")
        count, tag_leaves_w = leaves(lambda name: name in tag_set)
        say(f"  not counted: the {count} leaf nets that feed only tag registers (and dummy loads), whose drivers take "
            f"{tag_leaves_w * 1e3:.3f} mW, which gates above the leaf buffers would save as well")
        say(f"  block with both {(gated_block_w - tag_clock + tag_gated_w + tag_gates_w) * 1e3:.1f} mW")
        say("PASS: breakdown complete")
        return 0
    except Refused as error:
        say(f"REFUSED: {error}")
        return 1
    except OSError as error:
        say(f"REFUSED: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
