#!/usr/bin/env python3
# Scan chain shift check

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "scan"
HARNESS = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
MACRO = ROOT / "model" / "fakeregfile_64x64.sv"
KIT_CELLS = ROOT / "build" / "kit" / "asap7" / "verilog" / "stdcell"
FLOW_CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
FLOW_RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "sra_stage" / "base"
FLOW_REPORTS = ROOT / "build" / "flow" / "reports" / "asap7" / "sra_stage" / "base"
STAGES = ("3_place", "4_cts", "5_1_grt", "5_route", "6_final")

CHAINS = 16
WALK = 64
MARGIN = 32
WINDOW = 48
SEED = 1601
CLOCK_TO_Q = 0.02
THREADS = 4
BUILD_TIMEOUT = 1200
RUN_TIMEOUT = 600

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(CK)?INV")


class Failure(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


# cell models

def cell_library(folder, name="cells.v", delay=CLOCK_TO_Q):
    """Write one simulation library of the kit's standard cells, usable by Icarus and Verilator."""
    paths = []
    for entry in (KIT_CELLS, FLOW_CELLS):
        paths = sorted(entry.glob("asap7sc7p5t_*.v")) + sorted(entry.glob("empty.v"))
        if paths:
            break
    if not paths:
        raise Failure(f"no standard-cell models in {KIT_CELLS} or {FLOW_CELLS}")
    text = "\n".join(path.read_text() for path in paths)

    # keep each primitive once
    primitives = {}
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    modules = re.findall(r"^module\s+\w+.*?^endmodule", text, re.M | re.S)

    # drop timing checks
    # Without the timing checks nothing drives the delayed_ copies of the inputs, so each
    # copy is assigned from its input. Renaming them instead clashes with the timing wires.
    library = []
    delayed = 0
    for module in modules:
        module = re.sub(r"^\s*specify.*?endspecify\s*$", "", module, flags=re.M | re.S)
        inputs = set(re.findall(r"\w+", " ".join(re.findall(r"^\s*input\b([^;]*);", module, re.M))))
        module = re.sub(r"^(\s*)wire\s+(delayed_[^;]*);", lambda match: copy_inputs(match, inputs), module, flags=re.M)

        # delay flop and latch outputs
        # The clock nets have no delay, so a flop behind a clock gate or a clock buffer would
        # otherwise take the new value of a flop on the plain clock in the same time step.
        if re.search(r"\baltos_(dff|latch)", module) and not module.startswith("module ICG"):
            module, count = re.subn(r"\bbuf\s*\((\w+),\s*(int_fwire_\w+)\)", rf"buf #{delay} (\1, \2)", module)
            delayed += count
        library.append(module)
    if delayed == 0:
        raise Failure("found no flop or latch output to delay in the cell models")

    # repeat the models for every threshold flavour
    flavours = []
    for flavour in ("R", "L", "SL"):
        flavours += [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module) for module in library]
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / name
    path.write_text("`timescale 1ns/10ps\n" + "\n".join(list(primitives.values()) + flavours) + "\n")
    say(f"wrote {len(flavours)} cell models ({delayed} delayed outputs a flavour) to {path.relative_to(ROOT)}")
    return path


def copy_inputs(match, inputs):
    names = [name.strip() for name in match.group(2).split(",")]
    assigns = "".join(f"\n{match.group(1)}assign {name} = {name[len('delayed_'):]};" for name in names
                      if name[len("delayed_"):] in inputs)
    return f"{match.group(1)}wire {', '.join(names)};{assigns}"


def cell_outputs(library):
    """Map each cell or macro to its output pins."""
    outputs = {}
    for source in (library, MACRO):
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", Path(source).read_text(), re.M | re.S):
            names = set()
            for declaration in re.findall(r"\boutput\b(.*?)(?=\binput\b|\boutput\b|;|\))", match.group(2), re.S):
                declaration = re.sub(r"\b(logic|reg|wire)\b|\[[^\]]*\]", " ", declaration)
                names.update(re.findall(r"\w+", declaration))
            outputs[match.group(1)] = names
    return outputs


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+(?:'[bdhBDH][0-9a-fA-FxXzZ_]+)?|//[^\n]*|/\*.*?\*/|\S", re.S)


class Instance:

    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}


class Netlist:
    """Flat gate-level netlist of sra_stage with the driver of every net."""

    def __init__(self, path, outputs):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.parse()
        self.connect(outputs)

    def parse(self):
        tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(self.text)
                  if not match.group(0).startswith(("//", "/*"))]
        position = 0
        while position < len(tokens) and tokens[position][0] != "module":
            position += 1
        if position == len(tokens):
            raise Failure(f"{self.path} holds no module")

        # skip the header
        while tokens[position][0] != ";":
            position += 1
        position += 1

        # read the statements
        while position < len(tokens) and tokens[position][0] != "endmodule":
            statement = []
            while tokens[position][0] != ";":
                statement.append(tokens[position])
                position += 1
            end = tokens[position][2]
            position += 1
            words = [word for word, _, _ in statement]
            if words[0] in ("input", "output"):
                self.declare(words)
            elif words[0] in ("wire", "assign", "supply0", "supply1"):
                if words[0] == "assign":
                    raise Failure(f"{self.path} has an assign statement, which this check does not follow")
            else:
                self.instance(words, statement[0][1], end)

    def declare(self, words):
        target = self.inputs if words[0] == "input" else self.outputs
        if words[1] == "[":
            high, low = int(words[2]), int(words[4])
            for name in words[6:]:
                if name != ",":
                    target.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            target.update(name for name in words[1:] if name != ",")

    def instance(self, words, start, end):
        cell, name = words[0], clean(words[1])
        entry = Instance(cell, name, start, end)
        position = 3
        while position < len(words) and words[position] == ".":
            pin = words[position + 1]
            position += 3
            nets = []
            while words[position] != ")":
                if words[position] not in ("{", "}", ","):
                    nets.append(words[position])
                position += 1
            entry.pins[pin] = nets
            position += 1
            if words[position] == ",":
                position += 1
        self.instances[name] = entry

    def connect(self, outputs):
        unknown = sorted({entry.cell for entry in self.instances.values() if entry.cell not in outputs})
        if unknown:
            raise Failure(f"no model for cells {', '.join(unknown[:8])}")
        for entry in self.instances.values():
            for pin, nets in entry.pins.items():
                if pin not in outputs[entry.cell]:
                    continue
                for net in nets:
                    if net in self.driver:
                        raise Failure(f"net {net} has two drivers")
                    self.driver[net] = entry

    def net(self, entry, pin):
        nets = entry.pins.get(pin, [])
        if len(nets) != 1:
            raise Failure(f"{entry.name} ({entry.cell}) pin {pin} is not connected to one net")
        return nets[0]

    def source(self, net, through_gates=False):
        """Follow a net back through buffers and inverters, and clock gates if asked."""
        inversions = 0
        gates = []
        for _ in range(256):
            if net in self.inputs:
                return net, inversions, gates, None
            if net not in self.driver:
                return None, inversions, gates, None
            entry = self.driver[net]
            cell = kind(entry)
            if BUFFER.match(cell):
                net = self.net(entry, "A")
            elif INVERTER.match(cell):
                inversions += 1
                net = self.net(entry, "A")
            elif through_gates and cell.startswith("ICG"):
                gates.append(entry)
                net = self.net(entry, "CLK")
            else:
                return None, inversions, gates, entry
        raise Failure(f"net {net} loops through buffers")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def render(net):
    return net + " " if net.startswith("\\") else net


def kind(entry):
    return entry.cell.split("_ASAP7")[0]


# chain structure

class Chain:

    def __init__(self, number):
        self.number = number
        self.start = None
        self.elements = []
        self.inversions = 0
        self.broken = None
        self.config = 0

    @property
    def flops(self):
        return [entry for entry in self.elements if kind(entry).startswith("SDF")]

    @property
    def length(self):
        return len(self.flops)

    @property
    def parity(self):
        return self.inversions % 2


def trace_chain(netlist, number):
    """Walk one chain back from its scan_out bit to the scan_in bit it starts from."""
    chain = Chain(number)
    net = f"scan_out[{number}]"
    seen = set()
    while True:
        port, inversions, _, entry = netlist.source(net)
        chain.inversions += inversions
        if port is not None:
            if not re.fullmatch(r"scan_in\[\d+\]", port):
                chain.broken = f"reaches input port {port}"
            chain.start = port
            break
        if entry is None:
            chain.broken = f"net {net} has no driver"
            break
        if entry.name in seen:
            chain.broken = f"loops at {entry.name}"
            break
        seen.add(entry.name)
        cell = kind(entry)
        if cell.startswith("SDF"):
            chain.inversions += 1
            chain.elements.append(entry)
            net = netlist.net(entry, "SI")
        elif cell.startswith("DLL"):
            chain.elements.append(entry)
            net = netlist.net(entry, "D")
        else:
            chain.broken = f"net {net} is driven by {entry.name} ({entry.cell})"
            break
    chain.elements.reverse()
    return chain


def clock_of(netlist, entry):
    port, inversions, gates, stop = netlist.source(netlist.net(entry, "CLK"), through_gates=True)
    if port is None:
        return f"unknown ({stop.name if stop else 'undriven'})", inversions, gates
    return port, inversions, gates


def check_structure(netlist, chains):
    """Check membership, lengths, lockups and scan enables; return the problems found."""
    problems = []
    flops = [entry for entry in netlist.instances.values() if kind(entry).startswith("SDF")]
    other = sorted({entry.cell for entry in netlist.instances.values() if re.match(r"(DFF|DHL|SDFL)", kind(entry))})
    if other:
        problems.append(f"non-scan or falling-edge flops in the netlist: {', '.join(other)}")

    # check each chain's start and clocking
    members = Counter()
    clocks = {}
    for entry in flops:
        port, inversions, gates = clock_of(netlist, entry)
        clocks[entry.name] = port
        if port not in ("clk_core", "clk_cfg") or inversions % 2:
            problems.append(f"{entry.name} is clocked from {port} with {inversions} inversions")
    for chain in chains:
        if chain.broken:
            problems.append(f"chain {chain.number}: {chain.broken}")
        elif chain.start != f"scan_in[{chain.number}]":
            problems.append(f"chain {chain.number}: scan_out[{chain.number}] comes from {chain.start}")
        members.update(entry.name for entry in chain.flops)
        previous = None
        for entry in chain.elements:
            if kind(entry).startswith("DLL"):
                port, inversions, _ = clock_of(netlist, entry)
                if port != "clk_cfg" or inversions % 2:
                    problems.append(f"chain {chain.number}: lockup {entry.name} is clocked from {port} with {inversions} inversions")
                previous = "lockup"
                continue
            clock = clocks[entry.name]
            if previous == "clk_cfg" and clock == "clk_core":
                problems.append(f"chain {chain.number}: {entry.name} follows a clk_cfg flop without a lockup latch")
            if previous == "clk_core" and clock == "clk_cfg":
                problems.append(f"chain {chain.number}: {entry.name} (clk_cfg) follows a clk_core flop")
            if previous == "lockup" and clock != "clk_core":
                problems.append(f"chain {chain.number}: lockup latch ahead of {entry.name} ({clock})")
            previous = clock

    # check every flop is on exactly one chain and every latch is a lockup
    latches = {entry.name for entry in netlist.instances.values() if kind(entry).startswith("DLL")}
    lockups = {entry.name for chain in chains for entry in chain.elements if kind(entry).startswith("DLL")}
    if latches - lockups:
        problems.append(f"latches on no chain: {', '.join(sorted(latches - lockups)[:4])}")
    missing = [entry.name for entry in flops if members[entry.name] == 0]
    doubled = [name for name, count in members.items() if count > 1]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if doubled:
        problems.append(f"{len(doubled)} scan flops on two chains, first {doubled[0]}")
    lengths = [chain.length for chain in chains if not chain.broken]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")

    # check scan enables
    gates = [entry for entry in netlist.instances.values() if kind(entry).startswith("ICG")]
    for entry in flops + gates:
        port, inversions, _, stop = netlist.source(netlist.net(entry, "SE"))
        if port != "scan_en" or inversions % 2:
            where = port or (f"{stop.name} ({stop.cell})" if stop else "no driver")
            problems.append(f"{entry.name} ({kind(entry)}) has SE from {where} with {inversions} inversions")
    for chain in chains:
        chain.config = sum(clocks[entry.name] == "clk_cfg" for entry in chain.flops)
    return problems, len(flops), len(gates)


def read_report(path):
    chains = {}
    current = None
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.fullmatch(r"chain (\d+) (\S+) (\S+) (\d+)", text)
        if match:
            current = int(match.group(1))
            chains[current] = {"length": int(match.group(4)), "elements": []}
        elif text.startswith("  ") and current is not None:
            chains[current]["elements"].append(re.sub(r"\\(.)", r"\1", text.strip()))
        elif text.strip():
            raise Failure(f"{path} line {number} unparsed: {text!r}")
    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def compare_report(chains, report):
    problems = []
    for chain in chains:
        listed = report[chain.number]
        names = [entry.name for entry in chain.elements]
        if listed["length"] != chain.length:
            problems.append(f"chain {chain.number}: report gives {listed['length']} flops, netlist has {chain.length}")
        if listed["elements"] != names:
            position = next((index for index, (a, b) in enumerate(zip(listed["elements"], names)) if a != b),
                            min(len(names), len(listed["elements"])))
            problems.append(f"chain {chain.number}: report and netlist differ from element {position}")
    return problems


# case edits

def apply_case(netlist, chains, case, folder):
    """Write a copy of the netlist with the pin edits of a negative case."""
    say(f"applying the edits of {case}")
    edits = {}

    def element(spec):
        match = re.fullmatch(r"(\d+):(\d+)", spec)
        if not match:
            raise Failure(f"case element {spec!r} is not CHAIN:POSITION")
        flops = chains[int(match.group(1))].flops
        if int(match.group(2)) >= len(flops):
            raise Failure(f"case element {spec} is past the chain's end")
        return flops[int(match.group(2))]

    for text in Path(case).read_text().splitlines():
        words = text.split("#")[0].split()
        if not words:
            continue
        if words[0] == "swap" and len(words) == 3:
            first, second = element(words[1]), element(words[2])
            edits[first.name] = (first, "SI", netlist.net(second, "SI"))
            edits[second.name] = (second, "SI", netlist.net(first, "SI"))
            say(f"  swap the SI nets of {first.name} and {second.name}")
        elif words[0] == "gate-low" and len(words) == 2:
            gate = netlist.instances.get(words[1])
            ties = [entry for entry in netlist.instances.values()
                    if kind(entry).startswith("TIELO") and netlist.net(entry, "L") not in netlist.outputs]
            if gate is None or not kind(gate).startswith("ICG") or not ties:
                raise Failure(f"case gate {words[1]} is no clock gate, or the netlist has no tie-low cell")
            edits[gate.name] = (gate, "SE", netlist.net(ties[0], "L"))
            say(f"  tie SE of {gate.name} low")
        elif words[0] == "break" and len(words) == 2:
            entry = element(words[1])
            edits[entry.name] = (entry, "SI", netlist.net(entry, "D"))
            say(f"  connect SI of {entry.name} to its own D net")
        else:
            raise Failure(f"case line {text!r} unknown")
    if not edits:
        raise Failure(f"case {case} holds no edit")

    # rewrite the edited statements
    text = netlist.text
    for entry, pin, net in sorted(edits.values(), key=lambda edit: -edit[0].start):
        statement = text[entry.start:entry.end]
        statement, count = re.subn(rf"\.{pin}\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)", f".{pin}({render(net)})", statement)
        if count != 1:
            raise Failure(f"can't edit pin {pin} of {entry.name}")
        text = text[:entry.start] + statement + text[entry.end:]
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / f"{Path(case).stem}.v"
    path.write_text(text)
    say(f"wrote {path.relative_to(ROOT)}")
    return path


# netlist source

def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(Path(path).stat().st_mtime))


def latest_database():
    found = [FLOW_RESULTS / f"{stage}.odb" for stage in STAGES if (FLOW_RESULTS / f"{stage}.odb").is_file()]
    if not found:
        raise Failure(f"no database of {', '.join(STAGES)} in {FLOW_RESULTS.relative_to(ROOT)}")
    return max(found, key=lambda path: path.stat().st_mtime)


def write_netlist(database, folder=BUILD):
    """Copy a flow database and write its Verilog netlist, both into an own build folder."""
    if shutil.which("openroad") is None:
        raise Failure("openroad not found on PATH")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / Path(database).name
    if Path(database).resolve() != copy.resolve():
        shutil.copy2(database, copy)
    netlist = copy.with_suffix(".v")
    script = folder / "write_netlist.tcl"
    log = folder / "write_netlist.log"
    script.write_text(f"read_db {copy}\nwrite_verilog {netlist}\n")
    say(f"writing {netlist.relative_to(ROOT)} from {database}")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(THREADS), str(script)],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0 or not netlist.is_file():
        raise Failure(f"openroad could not write the netlist, see {log.relative_to(ROOT)}")
    return netlist


# simulation

def patterns(length, cycles, seed):
    """Give each chain a walking one across scan_in, then its own random bits."""
    rng = random.Random(seed)
    bits = [[0] * cycles for _ in range(CHAINS)]
    for chain in range(CHAINS):
        for cycle in range(WALK):
            bits[chain][cycle] = int(cycle % CHAINS == chain)
        for cycle in range(WALK, length):
            bits[chain][cycle] = rng.getrandbits(1)
    return bits


def build(simulator, netlist, library, folder):
    folder.mkdir(parents=True, exist_ok=True)
    sources = [str(HARNESS), str(MACRO), str(netlist), str(library)]
    if simulator == "verilator":
        if shutil.which("verilator") is None:
            raise Failure("verilator not found on PATH")
        command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--top-module", "scan_shift_tb",
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
                   "-Mdir", str(folder), "-o", "scan_shift"] + sources
        binary = [str(folder / "scan_shift")]
    else:
        if shutil.which("iverilog") is None or shutil.which("vvp") is None:
            raise Failure("iverilog or vvp not found on PATH")
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(folder / "scan_shift.vvp")] + sources
        binary = ["vvp", "-n", str(folder / "scan_shift.vvp")]
    say(f"building the harness with {simulator} into {folder.relative_to(ROOT)}")
    started = time.time()
    with open(folder / "build.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise Failure(f"{simulator} build passed the {BUILD_TIMEOUT} s timeout")
    if result.returncode != 0:
        tail = (folder / "build.log").read_text().splitlines()[-12:]
        raise Failure(f"{simulator} build failed:\n  " + "\n  ".join(tail))
    say(f"built in {time.time() - started:.0f} s")
    return binary


def simulate(binary, bits, cycles, folder):
    pattern_file = folder / "patterns.hex"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            word = sum(bits[chain][cycle] << chain for chain in range(CHAINS))
            handle.write(f"{word:04x}\n")
    say(f"shifting {cycles} cycles")
    started = time.time()
    log = folder / "shift.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(binary + [f"+patterns={pattern_file}", f"+cycles={cycles}"], cwd=folder,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise Failure(f"simulation passed the {RUN_TIMEOUT} s timeout")
    if result.returncode != 0:
        raise Failure(f"simulation exited with {result.returncode}, see {log.relative_to(ROOT)}")

    # read scan_out per chain
    outputs = [[] for _ in range(CHAINS)]
    ended = False
    for text in log.read_text().splitlines():
        match = re.fullmatch(r"OUT (\d+) ([01xzXZ]{16})", text)
        if match:
            if int(match.group(1)) != len(outputs[0]):
                raise Failure(f"simulation printed cycle {match.group(1)} out of order")
            for chain in range(CHAINS):
                outputs[chain].append(match.group(2)[CHAINS - 1 - chain].lower())
        elif text == f"END {cycles}":
            ended = True
    if not ended or len(outputs[0]) != cycles:
        raise Failure(f"simulation printed {len(outputs[0])} of {cycles} cycles, see {log.relative_to(ROOT)}")
    say(f"shifted in {time.time() - started:.0f} s")
    return outputs


def measure(output, bits):
    """Find which scan_in bit, delay and inversion a scan_out bit carries."""
    text = "".join(output)
    sources = {}
    for chain in range(CHAINS):
        plain = "".join(map(str, bits[chain]))
        sources[(chain, 0)] = plain
        sources[(chain, 1)] = plain.translate(str.maketrans("01", "10"))
    votes = Counter()
    for start in range(WALK, len(text) - WINDOW, WINDOW // 2):
        window = text[start:start + WINDOW]
        if not re.fullmatch(r"[01]+", window) or len(set(window)) < 2:
            continue
        for key, source in sources.items():
            found = source.find(window)
            if found >= 0 and source.find(window, found + 1) < 0:
                votes[(key[0], start - found, key[1])] += 1
    return votes.most_common(1)[0][0] if votes else None


def judge(number, output, bits, length, parity, four_state):
    """Compare one scan_out bit with its scan_in bit delayed by the chain length."""
    errors = []
    expected = bits[number]
    wrong = [cycle for cycle in range(length, len(output)) if output[cycle] != str(expected[cycle - length] ^ parity)]
    if wrong:
        errors.append(f"{len(wrong)} cycles differ from scan_in[{number}] delayed by {length}, first cycle {wrong[0]} "
                      f"(seen {output[wrong[0]]}, expected {expected[wrong[0] - length] ^ parity})")
    if four_state and length > 0 and output[length - 1] != "x":
        errors.append(f"cycle {length - 1} is {output[length - 1]}, not yet flushed of the unknown start state")
    if len(set(output[length:])) < 2:
        errors.append("scan_out never toggles")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a sra_stage netlist.")
    parser.add_argument("--netlist", help="gate-level netlist; by default one written from the newest flow database")
    parser.add_argument("--database", help="flow database to write the netlist from")
    parser.add_argument("--chains", default=str(FLOW_REPORTS / "scan_chains.txt"), help="chain report of the flow")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--case", help="negative case: chain edits that must make the check fail")
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()
    started = time.time()
    failures = []

    try:
        # find the netlist
        if arguments.netlist:
            netlist_path = Path(arguments.netlist)
            if not netlist_path.is_file():
                raise Failure(f"missing netlist {netlist_path}")
        else:
            netlist_path = write_netlist(arguments.database or latest_database())
        library = cell_library(BUILD)
        outputs_of = cell_outputs(library)
        say(f"reading {netlist_path}")
        netlist = Netlist(netlist_path, outputs_of)
        say(f"{len(netlist.instances)} instances, {len(netlist.driver)} driven nets")

        # trace the chains
        chains = [trace_chain(netlist, number) for number in range(CHAINS)]
        report = read_report(arguments.chains)
        say(f"read the chain report {arguments.chains}, written {stamp(arguments.chains)}; netlist written {stamp(netlist_path)}")
        # apply a negative case to a clean netlist only
        # A netlist that already fails would let the case pass for the wrong reason.
        if arguments.case:
            before = check_structure(netlist, chains)[0] + compare_report(chains, report)
            if before:
                raise Failure(f"the netlist has {len(before)} problems ahead of the case edits, first: {before[0]}")
            netlist_path = apply_case(netlist, chains, arguments.case, BUILD / "case")
            netlist = Netlist(netlist_path, outputs_of)
            chains = [trace_chain(netlist, number) for number in range(CHAINS)]
        problems, flops, gates = check_structure(netlist, chains)
        problems += compare_report(chains, report)
        for chain in chains:
            lockups = [entry.name for entry in chain.elements if kind(entry).startswith("DLL")]
            last = chain.elements[-1].name if chain.elements else "none"
            say(f"chain {chain.number:2d}: {chain.length} flops ({chain.config} on clk_cfg) from {chain.start}, "
                f"{chain.inversions} inversions (parity {chain.parity}){', lockup ' + lockups[0] if lockups else ''}, "
                f"last {last}")
        say(f"structure: {flops} scan flops, {gates} clock gates, {len(problems)} problems")
        for text in problems[:30]:
            say(f"STRUCTURE {text}")
        failures += [f"structure: {text}" for text in problems]

        # expect the reported lengths and the traced parity
        expected = []
        for chain in chains:
            length = report[chain.number]["length"]
            parity = chain.parity if not chain.broken else length % 2
            expected.append((length, parity))
        longest = max(length for length, _ in expected)
        pattern_length = WALK + longest + MARGIN
        cycles = pattern_length + longest + MARGIN
        bits = patterns(pattern_length, cycles, arguments.seed)

        # build and shift
        folder = BUILD / arguments.simulator
        binary = build(arguments.simulator, netlist_path, library, folder)
        outputs = simulate(binary, bits, cycles, folder)

        # judge every scan_out bit
        for number in range(CHAINS):
            length, parity = expected[number]
            found = measure(outputs[number], bits)
            errors = judge(number, outputs[number], bits, length, parity, arguments.simulator == "icarus")
            if found is None:
                seen = "no pattern found"
            else:
                seen = f"scan_in[{found[0]}] after {found[1]} cycles, parity {found[2]}"
            verdict = "ok" if not errors else "FAIL"
            say(f"scan_out[{number:2d}]: expected scan_in[{number}] after {length} cycles, parity {parity}; seen {seen}: {verdict}")
            failures += [f"scan_out[{number}]: {text}" for text in errors]
    except (Failure, OSError, subprocess.SubprocessError) as error:
        say(f"FAIL: check could not run: {error}")
        return 2

    # report
    for text in failures[:40]:
        say(f"ERROR {text}")
    verdict = "PASS" if not failures else "FAIL"
    lengths = sorted({length for length, _ in expected})
    say(f"{verdict}: {CHAINS} chains of {' or '.join(map(str, lengths))} flops, {cycles} shift cycles, "
        f"{len(failures)} errors, {time.time() - started:.0f} s")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
