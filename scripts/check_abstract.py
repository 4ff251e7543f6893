#!/usr/bin/env python3
# Abstract layer check

import argparse
import re
import sys
from pathlib import Path

SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
OBSTRUCTED = [f"M{number}" for number in range(1, 8)]
POWER_ONLY = {"M8", "M9", "V8"}
SUPPLY_LAYER = "M9"
SUPPLY_LAYERS = {"M8", "M9"}

# Statements that carry nothing this check needs
IGNORED = re.compile(r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|NAMESCASESENSITIVE|CLASS|FOREIGN|ORIGIN|SYMMETRY|SITE|"
                     r"SHAPE|ANTENNA\w*|MUSTJOIN|PROPERTY|DATABASE|TAPERRULE|DESIGNRULEWIDTH|SPACING|WIDTH)\b")


class Unreadable(Exception):
    pass


def say(text):
    print(f"check_abstract: {text}", flush=True)


def tokens(text):
    """List (line number, word) for the whole file, with comments removed and semicolons apart."""
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        found += [(number, word) for word in line.replace(";", " ; ").split()]
    return found


def read_lef(path):
    words = tokens(Path(path).read_text())
    macros = {}
    macro = pin = layer = None
    inside = []
    position = 0
    while position < len(words):
        number, keyword = words[position]
        context = inside[-1] if inside else None

        # Close a block: PORT and OBS end without a name
        if keyword == "END":
            if context in ("PORT", "OBS"):
                position += 1
            elif position + 1 < len(words):
                position += 2
            else:
                raise Unreadable(f"line {number}: END without a name")
            if not inside:
                if words[position - 1][1] == "LIBRARY":
                    continue
                raise Unreadable(f"line {number}: END outside any block")
            closed = inside.pop()
            if closed == "PIN":
                pin = None
            elif closed == "MACRO":
                macro = None
            layer = None
            continue

        # Open a block
        if keyword == "MACRO" and context is None:
            name = words[position + 1][1]
            macro = {"name": name, "size": None, "pins": {}, "obs": []}
            macros[name] = macro
            inside.append("MACRO")
            position += 2
            continue
        if keyword == "PIN" and context == "MACRO":
            name = words[position + 1][1]
            pin = {"name": name, "use": "SIGNAL", "shapes": []}
            macro["pins"][name] = pin
            inside.append("PIN")
            position += 2
            continue
        if (keyword == "PORT" and context == "PIN") or (keyword == "OBS" and context == "MACRO") \
                or (keyword in ("UNITS", "PROPERTYDEFINITIONS") and context is None):
            inside.append(keyword)
            position += 1
            continue

        # Read one statement up to its semicolon
        end = position
        while end < len(words) and words[end][1] != ";":
            end += 1
        if end == len(words):
            raise Unreadable(f"line {number}: statement {keyword} is not closed")
        statement = [word for _, word in words[position:end]]
        position = end + 1
        if context in ("UNITS", "PROPERTYDEFINITIONS"):
            continue
        if keyword == "SIZE" and context == "MACRO":
            if len(statement) != 4 or statement[2] != "BY":
                raise Unreadable(f"line {number}: SIZE unparsed")
            macro["size"] = (float(statement[1]), float(statement[3]))
        elif keyword == "USE" and context == "PIN":
            pin["use"] = statement[1]
        elif keyword == "LAYER" and context in ("PORT", "OBS"):
            layer = statement[1]
        elif keyword in ("RECT", "POLYGON") and context in ("PORT", "OBS"):
            if layer is None:
                raise Unreadable(f"line {number}: {keyword} before any LAYER")
            values = statement[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            try:
                points = [float(value) for value in values]
            except ValueError:
                raise Unreadable(f"line {number}: {keyword} unparsed")
            if len(points) < 4 or len(points) % 2:
                raise Unreadable(f"line {number}: {keyword} has {len(points)} numbers")
            xs, ys = points[0::2], points[1::2]
            box = (min(xs), min(ys), max(xs), max(ys))
            if context == "PORT":
                pin["shapes"].append((layer, box))
            else:
                macro["obs"].append((layer, box))
        elif keyword == "VIA" and context in ("PORT", "OBS"):
            raise Unreadable(f"line {number}: VIA in a {context}, which this check does not resolve")
        elif keyword == "DIRECTION" and context == "PIN":
            continue
        elif IGNORED.match(keyword):
            continue
        else:
            raise Unreadable(f"line {number}: unparsed statement {' '.join(statement)}")
    if inside:
        raise Unreadable(f"{inside[-1]} block not closed")
    return macros


def side_of(box, width, height, tolerance=1e-6):
    sides = []
    if abs(box[0]) <= tolerance:
        sides.append("west")
    if abs(box[2] - width) <= tolerance:
        sides.append("east")
    if abs(box[1]) <= tolerance:
        sides.append("south")
    if abs(box[3] - height) <= tolerance:
        sides.append("north")
    return sides


def check(macro):
    failures = []
    width, height = macro["size"]

    # Check the signal pins by side
    counts = {side: 0 for side in SIDE_LAYERS}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            failures.append(f"signal pin {name} has no shape")
            continue
        sides = set()
        for layer, box in pin["shapes"]:
            found = side_of(box, width, height)
            if len(found) != 1:
                failures.append(f"signal pin {name} on {layer} at {box} touches {len(found)} edges, not one")
                continue
            side = found[0]
            sides.add(side)
            if layer not in SIDE_LAYERS[side]:
                failures.append(f"signal pin {name} is on {layer} at the {side} edge, not on {' or '.join(sorted(SIDE_LAYERS[side]))}")
        if len(sides) > 1:
            failures.append(f"signal pin {name} has shapes on the {' and '.join(sorted(sides))} edges")
        for side in sides:
            counts[side] += 1

    # Check the supply pins
    supplies = {"POWER": [], "GROUND": []}
    for name, pin in macro["pins"].items():
        if pin["use"] not in supplies:
            continue
        supplies[pin["use"]].append(name)
        layers = {layer for layer, _ in pin["shapes"]}
        if SUPPLY_LAYER not in layers:
            failures.append(f"supply pin {name} has no shape on {SUPPLY_LAYER}")
        for layer in sorted(layers - SUPPLY_LAYERS):
            failures.append(f"supply pin {name} has shapes on {layer}")
    for use, names in supplies.items():
        if not names:
            failures.append(f"no {use.lower()} pin")

    # Check the obstructions
    obstructed = {layer for layer, _ in macro["obs"]}
    for layer in OBSTRUCTED:
        if layer not in obstructed:
            failures.append(f"no obstruction on {layer}")
    for layer in sorted(obstructed & POWER_ONLY):
        failures.append(f"obstruction on {layer}, which carries power only")
    for layer, box in macro["obs"]:
        if box[0] < -1e-6 or box[1] < -1e-6 or box[2] > width + 1e-6 or box[3] > height + 1e-6:
            failures.append(f"obstruction on {layer} at {box} lies outside the {width} by {height} um outline")
    return failures, counts, supplies, obstructed


def main():
    parser = argparse.ArgumentParser(description="Check the pin and obstruction layers of a block abstract.")
    parser.add_argument("lef")
    parser.add_argument("--macro", default="sra_stage")
    arguments = parser.parse_args()

    try:
        if not Path(arguments.lef).is_file():
            raise Unreadable(f"no file {arguments.lef}")
        macros = read_lef(arguments.lef)
        if arguments.macro not in macros:
            raise Unreadable(f"no MACRO {arguments.macro} in {arguments.lef}")
        macro = macros[arguments.macro]
        if macro["size"] is None:
            raise Unreadable(f"MACRO {arguments.macro} has no SIZE")
        failures, counts, supplies, obstructed = check(macro)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        say(f"FAIL: cannot check: {error}")
        return 2

    # Report
    width, height = macro["size"]
    say(f"{arguments.lef}: {arguments.macro} {width} by {height} um, {len(macro['pins'])} pins")
    say("signal pins by side: " + ", ".join(f"{count} {side}" for side, count in counts.items()))
    say(f"supply pins: {' '.join(supplies['POWER'] + supplies['GROUND'])}")
    say(f"obstructed layers: {' '.join(sorted(obstructed))}")
    for text in failures[:40]:
        say(f"FAIL: {text}")
    if len(failures) > 40:
        say(f"FAIL: ... {len(failures) - 40} more")
    if failures:
        say(f"FAIL: {len(failures)} problem{'' if len(failures) == 1 else 's'}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
