#!/usr/bin/env python3
# Timing model with one arc scaled

import argparse
import re
import sys
from pathlib import Path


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
    parser = argparse.ArgumentParser(description="Copy a Liberty model with the delay of one clock-to-output arc scaled.")
    parser.add_argument("model")
    parser.add_argument("copy")
    parser.add_argument("--pin", default="rsp0_result[0]")
    parser.add_argument("--scale", type=float, default=1.05)
    arguments = parser.parse_args()

    text = Path(arguments.model).read_text()

    # Find the pin and its clock-to-output arc
    match = re.search(r'pin\("' + re.escape(arguments.pin) + r'"\)\s*\{', text)
    if not match:
        say(f"FAIL: no pin {arguments.pin} in {arguments.model}")
        return 2
    pin_end = block_end(text, match.start())
    arc = None
    for timing in re.finditer(r"timing\(\)\s*\{", text[match.start():pin_end]):
        start = match.start() + timing.start()
        end = block_end(text, start)
        if re.search(r"timing_type\s*:\s*rising_edge\s*;", text[start:end]):
            arc = (start, end)
            break
    if arc is None:
        say(f"FAIL: pin {arguments.pin} has no clock-to-output arc")
        return 2

    # Scale its delay tables, and leave its transitions alone
    def scale(table):
        values = [float(value) * arguments.scale for value in table.group(2).split(",")]
        return table.group(1) + ",".join(f"{value:.5f}" for value in values) + table.group(3)

    start, end = arc
    body, count = re.subn(r'((?:cell_rise|cell_fall)\([^)]*\)\s*\{[^}]*?values\(")([^"]*)("\))', scale, text[start:end])
    if count != 2:
        say(f"FAIL: found {count} delay tables in the arc, not 2")
        return 2
    Path(arguments.copy).write_text(text[:start] + body + text[end:])
    say(f"wrote {arguments.copy}: clock-to-output of {arguments.pin} scaled by {arguments.scale}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
