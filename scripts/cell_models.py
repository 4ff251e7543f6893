#!/usr/bin/env python3
# Function-only cell models for netlist simulation

import argparse
import re
import sys
from pathlib import Path


def say(text):
    print(f"cell_models: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Copy the kit's cell models without their timing sections.")
    parser.add_argument("kit_models", help="the kit's verilog/stdcell folder")
    parser.add_argument("out", help="folder for the copies")
    arguments = parser.parse_args()

    sources = sorted(Path(arguments.kit_models).glob("asap7sc7p5t_*.v"))
    if not sources:
        say(f"FAIL: no asap7sc7p5t_*.v in {arguments.kit_models}")
        return 2
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Drop each module's timing section
    # The kit's sequential models drive the inverted inputs a second time there and declare
    # them after their first use, which Icarus Verilog refuses.
    modules = 0
    trimmed = 0
    for source in sources:
        text = source.read_text()
        found = re.findall(r"^module\s.*?^endmodule", text, flags=re.M | re.S)
        if not found:
            say(f"FAIL: no module in {source}")
            return 2
        modules += len(found)
        trimmed += len(re.findall(r"^\s*// Timing\b", text, flags=re.M))
        text = re.sub(r"^\s*// Timing\b.*?(?=^endmodule)", "", text, flags=re.M | re.S)
        (out / source.name).write_text(text)
    say(f"wrote {len(sources)} files, {modules} modules, {trimmed} timing sections dropped, to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
