#!/usr/bin/env python3
# Timing model with one arc scaled or removed

import argparse
import re
import sys
from pathlib import Path

KINDS = {"rising_edge": "clock-to-output", "combinational": "combinational"}


def say(text):
    print(f"model_arc_scaled: {text}", flush=True)


def block_end(text, start):
    """Return the offset just past the brace that closes the group opened at or after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("group not closed")


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty model with the delay of one output arc scaled.")
    parser.add_argument("model")
    parser.add_argument("copy")
    parser.add_argument("--pin", default="rsp0_result[0]")
    parser.add_argument("--scale", type=float, default=1.05)
    parser.add_argument("--kind", choices=sorted(KINDS), default="rising_edge", help="timing type of the arc")
    parser.add_argument("--early", action="store_true", help="take the early arc instead of the late one")
    parser.add_argument("--remove", action="store_true", help="remove the arc instead of scaling it")
    arguments = parser.parse_args()

    text = Path(arguments.model).read_text()

    # Find the pin and its arc
    match = re.search(r'pin\("' + re.escape(arguments.pin) + r'"\)\s*\{', text)
    if not match:
        say(f"FAIL: no pin {arguments.pin} in {arguments.model}")
        return 2
    pin_end = block_end(text, match.start())
    arc = None
    name = f'{"early" if arguments.early else "late"} {KINDS[arguments.kind]}'
    for timing in re.finditer(r"timing\(\)\s*\{", text[match.start():pin_end]):
        start = match.start() + timing.start()
        end = block_end(text, start)
        early = re.search(r'mode\(\s*"?arrival"?\s*,\s*"early"\s*\)', text[start:end]) is not None
        if re.search(r"timing_type\s*:\s*" + arguments.kind + r"\s*;", text[start:end]) and early == arguments.early:
            arc = (start, end)
            break
    if arc is None:
        say(f"FAIL: pin {arguments.pin} has no {name} arc")
        return 2

    # Remove the whole group with its line
    start, end = arc
    if arguments.remove:
        start = text.rindex("\n", 0, start) + 1
        end = end + 1 if text[end:end + 1] == "\n" else end
        Path(arguments.copy).write_text(text[:start] + text[end:])
        say(f"wrote {arguments.copy}: {name} arc of {arguments.pin} removed")
        return 0

    # Scale its delay tables, and leave its transitions alone
    def scale(table):
        values = [float(value) * arguments.scale for value in table.group(2).split(",")]
        return table.group(1) + ",".join(f"{value:.5f}" for value in values) + table.group(3)

    body, count = re.subn(r'((?:cell_rise|cell_fall)\([^)]*\)\s*\{[^}]*?values\(")([^"]*)("\))', scale, text[start:end])
    if count != 2:
        say(f"FAIL: found {count} delay tables in the arc, not 2")
        return 2
    Path(arguments.copy).write_text(text[:start] + body + text[end:])
    say(f"wrote {arguments.copy}: {name} arc of {arguments.pin} scaled by {arguments.scale}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
