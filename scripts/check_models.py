#!/usr/bin/env python3
# Timing model check against flat timing

import argparse
import bisect
import fnmatch
import re
import sys
from pathlib import Path

# Port groups in the order of the report
GROUPS = [
    ("update inputs", ["upd*"]),
    ("response outputs", ["rsp*"]),
    ("pass-through in", ["dma_in*"]),
    ("pass-through out", ["dma_out*"]),
    ("stream", ["snap*"]),
    ("AXI4-Lite", ["cfg*"]),
    ("resets", ["rst_core_n", "rst_cfg_n"]),
    ("scan", ["scan_en", "scan_in*", "scan_out*"]),
]

# Ports that func mode holds, so that flat timing has no path from them
UNTIMED_IN_FUNC = ["scan_en"]

# Load of the output budgets, and the tolerance of an arc against flat timing
# Both sides come from the same timer on the same parasitics, so only the interpolation of
# the load tables and rounding set them apart, well under 1 ps. The faults looked for, such
# as a counted driver or load or a fast model with slow delays, move arcs by 20 ps or more.
LOAD_FF = 10.0
TOLERANCE_PS = 1.0
TOLERANCE_SHARE = 0.01

# Liberty arc kinds and the flat figures that they match
ARC_KINDS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "clock_to_output",
    "combinational": "combinational",
}

# Early copies of the output arcs, set apart by their mode, and the flat figures they match
EARLY_MODE = ["arrival", "early"]
EARLY_KINDS = {
    "rising_edge": "clock_to_output_min",
    "combinational": "combinational_min",
}
COMPARED_KINDS = set(ARC_KINDS.values()) | set(EARLY_KINDS.values())

# Names of the flat figures in the report, in its order
KIND_NAMES = {
    "setup": "setup",
    "hold": "hold",
    "clock_to_output": "late clock-to-output",
    "clock_to_output_min": "early clock-to-output",
    "combinational": "late combinational",
    "combinational_min": "early combinational",
}


class Unreadable(Exception):
    pass


def say(text):
    print(f"check_models: {text}", flush=True)


def group_of(port):
    base = port.split("[")[0]
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return None


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokenize(text):
    position = 0
    words = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"Liberty character {text[position]!r} at offset {position} unparsed")
        word = match.group(0)
        position = match.end()
        if word[0].isspace() or word.startswith(("/*", "//", "\\")):
            continue
        words.append(word[1:-1] if word.startswith('"') else word)
    return words


class Group:

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []


def parse_liberty(text):
    words = tokenize(text)
    position = 0

    def expect(word):
        nonlocal position
        if position >= len(words) or words[position] != word:
            found = words[position] if position < len(words) else "end of file"
            raise Unreadable(f"Liberty: expected {word!r}, found {found!r}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        found = []
        while words[position] != ")":
            if words[position] != ",":
                found.append(words[position])
            position += 1
        position += 1
        return found

    def body(group):
        nonlocal position
        while words[position] != "}":
            name = words[position]
            position += 1
            if words[position] == ":":
                position += 1
                group.attributes[name] = words[position]
                position += 1
                if position < len(words) and words[position] == ";":
                    position += 1
            elif words[position] == "(":
                values = arguments()
                if words[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    group.complex[name] = values
                    if words[position] == ";":
                        position += 1
            else:
                raise Unreadable(f"Liberty: statement {name!r} unparsed")

    try:
        name = words[position]
        position += 1
        root = Group(name, arguments())
        expect("{")
        body(root)
        expect("}")
    except IndexError:
        raise Unreadable("Liberty ends inside a group")
    if root.kind != "library":
        raise Unreadable(f"Liberty: top group is {root.kind}, not library")
    return root


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def table_value(table, templates):
    values = numbers(table.complex.get("values", []))
    if len(values) == 1:
        return values[0]
    index = table.complex.get("index_1") or templates.get(table.arguments[0] if table.arguments else "", [])
    index = numbers(index) if index else []
    if len(index) != len(values) or len(index) < 2:
        raise Unreadable(f"Liberty table {table.kind} has {len(values)} values and {len(index)} indices")

    # Interpolate at the load, or extrapolate from the nearest pair
    at = min(max(bisect.bisect_left(index, LOAD_FF), 1), len(index) - 1)
    x0, x1 = index[at - 1], index[at]
    y0, y1 = values[at - 1], values[at]
    return y0 + (y1 - y0) * (LOAD_FF - x0) / (x1 - x0)


def read_model(path, cell_name):
    root = parse_liberty(Path(path).read_text())
    if root.attributes.get("time_unit") != "1ps":
        raise Unreadable(f"{path}: time unit {root.attributes.get('time_unit')}, not 1ps")
    if root.attributes.get("capacitive_load_unit") is None and root.complex.get("capacitive_load_unit") != ["1", "fF"]:
        raise Unreadable(f"{path}: capacitance unit is not 1 fF")
    templates = {group.arguments[0]: group.complex.get("index_1", []) for group in root.groups if group.kind == "lu_table_template"}
    cells = [group for group in root.groups if group.kind == "cell" and group.arguments == [cell_name]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {cell_name}")

    # Collect the pins, bus members included
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += [member for member in group.groups if member.kind == "pin"]

    arcs = {}
    others = set()
    for pin in pins:
        name = pin.arguments[0]
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            mode = timing.complex.get("mode")
            early = mode == EARLY_MODE
            if mode is not None and not early:
                others.add(f"{kind} in mode {' '.join(mode)}")
                continue
            if kind not in (EARLY_KINDS if early else ARC_KINDS):
                others.add(f"early {kind}" if early else kind)
                continue
            related = timing.attributes.get("related_pin")
            tables = [group for group in timing.groups if group.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not tables or related is None:
                raise Unreadable(f"{path}: {kind} arc of {name} has no table or related pin")
            figure = EARLY_KINDS[kind] if early else ARC_KINDS[kind]
            key = (related, figure, name) if kind == "combinational" else (name, figure, related)

            # Take the earlier edge of an early arc, as a hold check does
            if early:
                value = min(table_value(table, templates) for table in tables)
                arcs[key] = min(value, arcs.get(key, value))
            else:
                value = max(table_value(table, templates) for table in tables)
                arcs[key] = max(value, arcs.get(key, value))
    return arcs, others


# Flat figures

def read_flat(path, corner):
    figures = {"signoff": {}, "nominal": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in figures:
            raise Unreadable(f"{path} line {number} unparsed: {line!r}")
        run, seen_corner, port, kind, related, value = fields
        if seen_corner != corner:
            raise Unreadable(f"{path} line {number} is for corner {seen_corner}, not {corner}")
        try:
            figures[run][(port, kind, related)] = float(value)
        except ValueError:
            raise Unreadable(f"{path} line {number}: figure {value!r} unparsed")
    for run, found in figures.items():
        if not found:
            raise Unreadable(f"{path} has no {run} figures")
    return figures


# Comparison

def compare(corner, arcs, figures):
    nominal = figures["nominal"]
    signoff = figures["signoff"]
    failures = []
    rows = {}
    kinds = {}
    untimed = set()

    def row(port):
        return rows.setdefault(group_of(port), {"arcs": 0, "worst": 0.0, "worst_arc": "", "gap": {}, "hold_low": None,
                                                "early": {"arcs": 0, "worst": 0.0, "worst_arc": ""}})

    for key in sorted(set(arcs) | {key for key in nominal if key[1] in COMPARED_KINDS}):
        port, kind, related = key
        if kind in ("combinational", "combinational_min"):
            label = f"{KIND_NAMES[kind]} from {port} to {related}"
        else:
            label = f"{KIND_NAMES[kind]} of {port} at {related}"
        if group_of(port) is None:
            failures.append(f"{corner} {label}: the port is in no group")
            continue
        if key not in nominal:
            if any(fnmatch.fnmatchcase(port.split("[")[0], pattern) for pattern in UNTIMED_IN_FUNC):
                untimed.add(port)
                continue
            failures.append(f"{corner} {label}: {arcs[key]:.1f} ps in the model, no flat path")
            continue
        if key not in arcs:
            failures.append(f"{corner} {label}: {nominal[key]:.1f} ps flat, no arc in the model")
            continue

        # Compare with the flat figure without derates, as the model is written
        model = arcs[key]
        difference = model - nominal[key]
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(nominal[key]))
        entry = row(port)
        early = kind in EARLY_KINDS.values()
        for summary in (entry["early"] if early else entry, kinds.setdefault(kind, {"arcs": 0, "worst": 0.0, "worst_arc": ""})):
            summary["arcs"] += 1
            if abs(difference) > abs(summary["worst"]) or not summary["worst_arc"]:
                summary["worst"] = difference
                summary["worst_arc"] = label
        if abs(difference) > allowed:
            failures.append(f"{corner} {label}: model {model:.1f} ps, flat {nominal[key]:.1f} ps, "
                            f"{difference:+.1f} ps apart (at most {allowed:.1f})")

        # Record how far the earliest output at sign-off falls below the early arc
        if early:
            if key in signoff:
                low = model - signoff[key]
                entry["hold_low"] = low if entry["hold_low"] is None else max(entry["hold_low"], low)
            continue

        # Record what the constraints' derates add at sign-off
        gap = signoff[key] - model
        low, high = entry["gap"].get(kind, (gap, gap))
        entry["gap"][kind] = (min(low, gap), max(high, gap))
    return failures, rows, kinds, untimed


def main():
    parser = argparse.ArgumentParser(description="Compare the block's Liberty models with its flat port timing.")
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "LIBERTY", "FLAT"), required=True,
                        help="corner name, its Liberty model and its flat figures from scripts/port_timing.tcl")
    parser.add_argument("--cell", default="sra_stage")
    arguments = parser.parse_args()

    failures = []
    for corner, liberty, flat in arguments.corner:
        try:
            for path in (liberty, flat):
                if not Path(path).is_file():
                    raise Unreadable(f"no file {path}")
            arcs, others = read_model(liberty, arguments.cell)
            figures = read_flat(flat, corner)
        except (Unreadable, OSError, UnicodeDecodeError, ValueError) as error:
            say(f"FAIL: cannot check {corner}: {error}")
            return 2
        say(f"{corner}: {len(arcs)} arcs in {liberty}, {len(figures['nominal'])} flat figures in {flat}")
        if others:
            failures.append(f"{corner}: arcs of kinds {', '.join(sorted(others))} are not compared")
        found, rows, kinds, untimed = compare(corner, arcs, figures)
        failures += found

        # Report each group
        for name, _ in GROUPS:
            entry = rows.get(name)
            if entry is None:
                say(f"{corner} {name}: no arc compared")
                continue
            gaps = ", ".join(f"{kind} {low:+.1f} to {high:+.1f}" for kind, (low, high) in sorted(entry["gap"].items()))
            say(f"{corner} {name}: {entry['arcs']} arcs, worst {entry['worst']:+.2f} ps ({entry['worst_arc']}); "
                f"sign-off less model: {gaps} ps")
            early = entry["early"]
            if early["arcs"]:
                say(f"{corner} {name}: {early['arcs']} early arcs, worst {early['worst']:+.2f} ps "
                    f"({early['worst_arc']})")
            if entry["hold_low"] is not None:
                say(f"{corner} {name}: earliest output at sign-off up to {entry['hold_low']:.1f} ps before the early arc, "
                    f"from the constraints' early derate")

        # Report each kind of arc
        for kind, title in KIND_NAMES.items():
            entry = kinds.get(kind)
            if entry is None:
                say(f"{corner} {title}: no arc compared")
                continue
            say(f"{corner} {title}: {entry['arcs']} arcs, worst {entry['worst']:+.2f} ps ({entry['worst_arc']})")
        if untimed:
            say(f"{corner}: not compared, since func mode times no path from them: {' '.join(sorted(untimed, key=str))}")

    for text in failures[:40]:
        say(f"FAIL: {text}")
    if len(failures) > 40:
        say(f"FAIL: ... {len(failures) - 40} more")
    if failures:
        say(f"FAIL: {len(failures)} problem{'' if len(failures) == 1 else 's'}")
        return 1
    say(f"PASS: every arc within {TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%} of the flat figure")
    return 0


if __name__ == "__main__":
    sys.exit(main())
