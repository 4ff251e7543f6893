#!/usr/bin/env python3
# Latency match against the reference model

import argparse
import random
from collections import Counter
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))

import sra_model as model  # noqa: E402

BUILD = ROOT / "build" / "latency"
HARNESS = ROOT / "tests" / "replay" / "sra_replay_tb.sv"
MACRO = ROOT / "model" / "fakeregfile_64x64.sv"
KIT_CELLS = ROOT / "build" / "kit" / "asap7" / "verilog" / "stdcell"
FLOW_CELLS = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")

SEED = 20260611
CYCLES = 9400
THREADS = 4
SIM_TIMEOUT = {"rtl": 600, "netlist": 5400}
BUILD_TIMEOUT = 1800

PIPE_BITS = 43
STROBE_LSB = 172
DATA_LSB = 176
ADDRESS_LSB = 208
WRITE_BIT = 216
READ_BIT = 217
READY_BIT = 218

WRAP_INDEX = 77
MAX_ONLY = range(100, 116)

# Register traffic of the workload: cycle, access, offset, data, strobe.
SCHEDULE = [
    (100, "R", model.SCAN_PROGRESS, 0, 0),
    (150, "W", model.OP_SELECT, 0x00934E1B, 0x7),
    (200, "R", model.CONFIG, 0, 0),
    (240, "R", model.OP_SELECT, 0, 0),
    (280, "R", model.EPOCH, 0, 0),
    (320, "W", model.CTRL, model.FLIP | model.SCAN, 0x1),
    (321, "W", model.CTRL, model.ABORT, 0x1),
    (340, "R", model.SCAN_PROGRESS, 0, 0),
    (380, "R", model.EPOCH, 0, 0),
    (400, "R", model.SCAN_PROGRESS, 0, 0),
    (420, "W", model.CTRL, model.SCAN, 0x1),
    (520, "R", model.SCAN_PROGRESS, 0, 0),
    (640, "R", model.SCAN_PROGRESS, 0, 0),
    (700, "W", model.CTRL, model.FLIP, 0x1),
    (760, "W", model.CTRL, model.SCAN, 0x1),
    (800, "R", model.SCAN_PROGRESS, 0, 0),
    (820, "W", model.CTRL, model.ABORT | model.FLIP, 0x1),
    (850, "R", model.SCAN_PROGRESS, 0, 0),
    (880, "R", model.STATUS, 0, 0),
    (910, "R", model.SCAN_PROGRESS, 0, 0),
    (940, "R", model.ERRORS, 0, 0),
    (1000, "W", model.ERRORS, 0x10, 0x1),
    (1040, "R", model.ERRORS, 0, 0),
    (1100, "W", model.OP_SELECT, 0x00550000, 0x5),
    (1160, "W", model.STATUS, 0x1, 0xF),
    (1200, "R", 0x40, 0, 0),
    (1240, "W", 0x80, 0x1, 0xF),
    (1280, "W", model.CTRL, 0x7, 0xE),
    (1320, "W", model.CTRL, 0xF0, 0x1),
    (1360, "R", 0x0E, 0, 0),
    (1400, "R", model.CTRL, 0, 0),
    (1440, "R", model.ERRORS, 0, 0),
    (1480, "W", model.ERRORS, 0x3F, 0xE),
    (1520, "R", model.ERRORS, 0, 0),
    (2600, "R", model.SCAN_PROGRESS, 0, 0),
    (2700, "W", model.CTRL, model.FLIP | model.SCAN, 0x1),
    (2760, "R", model.STATUS, 0, 0),
    (2900, "R", model.SCAN_PROGRESS, 0, 0),
    (3000, "W", model.CTRL, model.SCAN, 0x1),
    (3040, "R", model.SCAN_PROGRESS, 0, 0),
    (4000, "R", model.SCAN_PROGRESS, 0, 0),
    (5000, "R", model.STATUS, 0, 0),
    (5040, "R", model.ERRORS, 0, 0),
    (5080, "W", model.ERRORS, 0x3F, 0x1),
    (5120, "R", model.ERRORS, 0, 0),
    (5200, "W", model.OP_SELECT, 0xE4E4E4E4, 0xF),
    (5300, "W", model.CTRL, model.FLIP, 0x1),
    (5301, "W", model.CTRL, model.FLIP, 0x1),
    (5340, "R", model.SCAN_PROGRESS, 0, 0),
    (5360, "W", model.CTRL, model.SCAN, 0x1),
    (5600, "R", model.SCAN_PROGRESS, 0, 0),
    (6000, "R", model.SCAN_PROGRESS, 0, 0),
    (6300, "R", model.STATUS, 0, 0),
    (6400, "W", model.CTRL, model.ABORT, 0x1),
    (6420, "R", model.SCAN_PROGRESS, 0, 0),
    (6460, "R", model.STATUS, 0, 0),
    (6500, "R", model.SCAN_PROGRESS, 0, 0),
    (6520, "W", model.CTRL, model.FLIP, 0x1),
    (6560, "W", model.CTRL, model.SCAN, 0x1),
    (6620, "R", model.SCAN_PROGRESS, 0, 0),
    (6700, "R", model.ERRORS, 0, 0),
    (6740, "W", model.CTRL, model.FLIP, 0x1),
    (6741, "W", model.CTRL, model.SCAN, 0x1),
    (6800, "W", model.OP_SELECT, 0x0000FF00, 0x2),
    (7000, "R", model.SCAN_PROGRESS, 0, 0),
    (8000, "W", model.OP_SELECT, 0x0000AA00, 0x2),
    (8500, "R", model.SCAN_PROGRESS, 0, 0),
    (9000, "W", model.CTRL, model.ABORT, 0x1),
    (9060, "R", model.SCAN_PROGRESS, 0, 0),
    (9100, "R", model.ERRORS, 0, 0),
    (9120, "R", model.EPOCH, 0, 0),
    (9140, "R", model.STATUS, 0, 0),
    (9160, "R", model.OP_SELECT, 0, 0),
    (9180, "R", model.CONFIG, 0, 0),
    (9200, "W", model.SCAN_PROGRESS, 0x1, 0xF),
    (9240, "R", model.SCAN_PROGRESS, 0, 0),
]

# Stretches with backpressure or long idle runs: first cycle, end cycle.
READY_RANDOM = (2700, 5000)
READY_LOW = (5900, 6600)
IDLE_BURSTS = {2: [(1500, 1620), (1700, 1790)], 0: [(7300, 7400)]}
TRAFFIC_END = 9000


class Failure(Exception):
    pass


def say(text):
    print(f"latency_match: {text}", flush=True)


# workload

def generate(seed):
    rng = random.Random(seed)
    lines = [0] * CYCLES
    if len({cycle for cycle, *_ in SCHEDULE}) != len(SCHEDULE):
        raise Failure("two register accesses share one trace line")

    # keep range errors away from ERRORS accesses
    quiet = set()
    for cycle, access, offset, *_ in SCHEDULE:
        if offset & 0xFC == model.ERRORS or (access == "R" and cycle > TRAFFIC_END):
            quiet.update(range(cycle - 40, cycle + 80))

    # place register accesses
    for cycle, access, offset, data, strobe in SCHEDULE:
        bit = WRITE_BIT if access == "W" else READ_BIT
        lines[cycle] |= 1 << bit | offset << ADDRESS_LSB | data << DATA_LSB | strobe << STROBE_LSB

    # drive snap_tready
    for cycle in range(CYCLES):
        ready = True
        if READY_RANDOM[0] <= cycle < READY_RANDOM[1]:
            ready = rng.random() < 0.7
        if READY_LOW[0] <= cycle < READY_LOW[1]:
            ready = False
        lines[cycle] |= int(ready) << READY_BIT

    # fill the update ports
    next_idle = [3, 7, 11, 15]
    history = [[] for _ in range(model.PIPES)]
    for cycle in range(TRAFFIC_END):
        for pipe in range(model.PIPES):
            burst = any(start <= cycle < end for start, end in IDLE_BURSTS.get(pipe, []))
            if burst:
                next_idle[pipe] = cycle + 1
                continue
            if cycle == next_idle[pipe]:
                shift = rng.random() < 0.05
                next_idle[pipe] = cycle + (rng.randint(1, 15) if shift else 16)
                continue
            request = choose(rng, pipe, history[pipe], cycle in quiet)
            history[pipe] = (history[pipe] + [request[0]])[-8:]
            index, op, operand = request
            field = 1 << 42 | index << 34 | op << 32 | operand
            lines[cycle] |= field << (PIPE_BITS * pipe)

    # check one idle cycle in every 16 on every pipe
    for pipe in range(model.PIPES):
        busy = 0
        for cycle in range(TRAFFIC_END):
            busy = busy + 1 if lines[cycle] >> (PIPE_BITS * pipe + 42) & 1 else 0
            if busy > 15:
                raise Failure(f"workload has 16 busy cycles in a row on pipe {pipe} at cycle {cycle}")
    return lines


def choose(rng, pipe, history, quiet):
    pick = rng.random()
    if pick < 0.28 and history:
        index = history[-1]
    elif pick < 0.50 and len(history) >= 5:
        index = history[-rng.randint(2, 5)]
    elif pick < 0.65:
        index = WRAP_INDEX
    elif pick < 0.67 and not quiet:
        index = rng.randint(model.INDICES, 255)
    elif pick < 0.75 and pipe == 3:
        index = rng.choice(MAX_ONLY)
    else:
        index = rng.randint(0, model.INDICES - 1)
    if index >= model.INDICES and quiet:
        index = rng.randint(0, model.INDICES - 1)
    op = rng.randint(0, 3)
    if pipe == 3 and index in MAX_ONLY:
        op = rng.choice((model.MAX, model.READ))
    kind = rng.random()
    if index == WRAP_INDEX:
        operand = 0xFFFFFFFF - rng.randint(0, 255)
    elif kind < 0.3:
        operand = rng.randint(0, 255)
    elif kind < 0.4:
        operand = 0
    elif kind < 0.5:
        operand = 0xFFFFFFFF
    else:
        operand = rng.getrandbits(32)
    return index, op, operand


def write_trace(path, lines, seed):
    with open(path, "w") as trace:
        trace.write(f"// sra_stage sustained workload, seed {seed}\n")
        for line in lines:
            trace.write(f"{line:064x}\n")


def read_trace(path):
    cycles = []
    writes = []
    reads = []
    ready = []
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        text = text.split("//")[0].strip()
        if not text:
            continue
        if not re.fullmatch(r"[0-9a-fA-F]{64}", text):
            raise Failure(f"trace line {number} unparsed: {text!r}")
        line = int(text, 16)
        requests = []
        for pipe in range(model.PIPES):
            field = line >> (PIPE_BITS * pipe)
            requests.append(model.Request(bool(field >> 42 & 1), field >> 34 & 0xFF, field >> 32 & 3, field & 0xFFFFFFFF))
        cycle = len(cycles)
        address = line >> ADDRESS_LSB & 0xFF
        if line >> WRITE_BIT & 1:
            writes.append((cycle, address, line >> DATA_LSB & 0xFFFFFFFF, line >> STROBE_LSB & 0xF))
        if line >> READ_BIT & 1:
            reads.append((cycle, address))
        ready.append(bool(line >> READY_BIT & 1))
        cycles.append(requests)
    if not cycles:
        raise Failure(f"trace {path} is empty")
    return cycles, writes, reads, ready


# build and run

def build(sources, folder, extra):
    if shutil.which("verilator") is None:
        raise Failure("verilator not found on PATH")
    for source in sources:
        if not Path(source).is_file():
            raise Failure(f"missing source {source}")
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "sra_replay_tb",
               "-Mdir", str(folder), "-o", "sra_replay"] + extra + [str(source) for source in sources]
    say(f"building {len(sources)} files into {folder.relative_to(ROOT)}")
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
    if result.returncode != 0:
        tail = (folder / "build.log").read_text().splitlines()[-15:]
        raise Failure("verilator build failed:\n  " + "\n  ".join(tail))
    return [str(folder / "sra_replay")]


def run(simulator, trace, cycles, log_path, limit):
    say(f"replaying {cycles} cycles")
    command = simulator + [f"+trace={trace}", f"+cycles={cycles}"]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=BUILD, stdout=log, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise Failure(f"simulation passed the {limit} s timeout")
    if result.returncode != 0:
        raise Failure(f"simulation exited with {result.returncode}, see {log_path.relative_to(ROOT)}")


def rtl_sources():
    folder = ROOT / "rtl"
    files = sorted(folder.glob("*.sv")) + sorted(folder.glob("*.v"))
    if not files:
        raise Failure("no RTL in rtl/")

    # put packages ahead of the modules that import them
    packages = [path for path in files if re.search(r"^\s*package\b", path.read_text(), re.M)]
    return packages + [path for path in files if path not in packages]


def cell_library(cells, folder):
    """Write one simulation library of the standard cells for Icarus Verilog."""
    paths = []
    for entry in cells or [KIT_CELLS, FLOW_CELLS]:
        entry = Path(entry)
        if entry.is_dir():
            paths += sorted(entry.glob("asap7sc7p5t_*.v"))
        elif entry.is_file():
            paths.append(entry)
        if paths and not cells:
            break
    if not paths:
        raise Failure("no standard-cell models found; give --cells")
    text = "\n".join(path.read_text() for path in paths)

    # keep each primitive once, since every model file repeats them
    primitives = {}
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    modules = re.findall(r"^module\s+\w+.*?^endmodule", text, re.M | re.S)
    if not modules:
        raise Failure(f"no cell modules in {', '.join(map(str, paths))}")

    # drop timing checks and their delayed nets
    # Without the timing checks nothing drives the delayed_ copies of the
    # inputs, so the function is wired to the inputs themselves.
    library = []
    for module in modules:
        module = re.sub(r"^\s*specify.*?endspecify\s*$", "", module, flags=re.M | re.S)
        module = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", module, flags=re.M)
        module = re.sub(r"\bdelayed_(\w+)", r"\1", module)
        library.append(module)

    # repeat the models for every threshold flavour
    # The kit models only the regular flavour, and the others differ in timing alone.
    flavours = []
    for flavour in ("R", "L", "SL"):
        flavours += [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module) for module in library]
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "cells.v"
    path.write_text("`timescale 1ns/10ps\n" + "\n".join(list(primitives.values()) + flavours) + "\n")
    say(f"wrote {len(flavours)} cell models and {len(primitives)} primitives to {path.relative_to(ROOT)}")
    return path


def build_netlist(netlist, cells, folder):
    """Compile the harness on a gate-level netlist with Icarus Verilog, which runs the cells' UDP tables."""
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise Failure("iverilog or vvp not found on PATH")
    if not Path(netlist).is_file():
        raise Failure(f"missing netlist {netlist}")
    library = cell_library(cells, folder)
    binary = folder / "sra_replay.vvp"
    command = ["iverilog", "-g2012", "-s", "sra_replay_tb", "-o", str(binary), str(HARNESS), str(MACRO), str(netlist), str(library)]
    say(f"compiling {netlist} with Icarus Verilog")
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
    if result.returncode != 0:
        tail = (folder / "build.log").read_text().splitlines()[-15:]
        raise Failure("iverilog failed:\n  " + "\n  ".join(tail))
    return ["vvp", "-n", str(binary)]


# observed results

LOG_PATTERNS = {
    "RSP": re.compile(r"RSP (\d) (-?\d+) ([0-9a-f]{16})"),
    "RSPIDLE": re.compile(r"RSPIDLE (\d) (-?\d+) ([0-9a-f]{16})"),
    "SNAP": re.compile(r"SNAP (-?\d+) ([01]) ([01]) ([0-9a-f]{32})"),
    "SNAPIDLE": re.compile(r"SNAPIDLE (-?\d+) ([0-9a-f]{32})"),
    "WRITE": re.compile(r"WRITE (-?\d+) ([0-9a-f]{2}) ([0-9a-f]{8}) ([0-9a-f]) (\d)"),
    "READ": re.compile(r"READ (-?\d+) ([0-9a-f]{2}) ([0-9a-f]{8}) (\d)"),
    "LOAD": re.compile(r"LOAD (\d+) .*"),
    "END": re.compile(r"END (\d+)"),
    "PENDING": re.compile(r"PENDING .*"),
}

SIMULATOR_LINES = re.compile(r"- (S i m u l a t i o n|Verilator:|.*Verilog \$finish)|.*: \$finish called at \d+|^\s*$")


class Observed:

    def __init__(self):
        self.responses = []
        self.idle = []
        self.snap = []
        self.writes = []
        self.reads = []
        self.loaded = None
        self.ended = None
        self.pending = []


def parse_log(path):
    observed = Observed()
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        kind = text.split(" ", 1)[0]
        pattern = LOG_PATTERNS.get(kind)
        match = pattern.fullmatch(text) if pattern else None
        if match is None:
            if SIMULATOR_LINES.match(text):
                continue
            if pattern and re.search(r"[xXzZ]", text.split(" ", 1)[1]):
                raise Failure(f"log line {number} holds an unknown value: {text!r}")
            raise Failure(f"log line {number} unparsed: {text!r}")
        fields = match.groups()
        if kind == "RSP":
            observed.responses.append((int(fields[0]), int(fields[1]), int(fields[2], 16)))
        elif kind in ("RSPIDLE", "SNAPIDLE"):
            observed.idle.append(text)
        elif kind == "SNAP":
            observed.snap.append((int(fields[0]), fields[1] == "1", fields[2] == "1", int(fields[3], 16)))
        elif kind == "WRITE":
            observed.writes.append((int(fields[0]), int(fields[1], 16), int(fields[2], 16), int(fields[3], 16), int(fields[4])))
        elif kind == "READ":
            observed.reads.append((int(fields[0]), int(fields[1], 16), int(fields[2], 16), int(fields[3])))
        elif kind == "LOAD":
            observed.loaded = int(fields[0])
        elif kind == "END":
            observed.ended = int(fields[0])
        else:
            observed.pending.append(text)
    return observed


def stream_packets(snap, end, differences):
    """Split the presented cycles into beats and packets, checking the AXI4-Stream hold rule."""
    packets = [[]]
    held = None
    for cycle, ready, last, data in snap:
        if held is not None:
            if cycle != held.first + held.cycles or data != held.data or last != held.last:
                differences.append(f"stream: beat first presented in cycle {held.first} changed or dropped before acceptance (cycle {cycle})")
            beat = held
        else:
            beat = model.Beat(first=cycle, accepted=None, data=data, last=last)
            beat.cycles = 0
            packets[-1].append(beat)
        beat.cycles += 1
        held = beat
        if ready:
            beat.accepted = cycle
            held = None
            if last:
                packets.append([])
    if held is not None and held.first + held.cycles != end:
        differences.append(f"stream: beat first presented in cycle {held.first} dropped before acceptance")
    return [packet for packet in packets if packet]


def beat_entries(snap, packet, ordinal):
    """Return the log entries of one beat of one packet."""
    packet_number = 0
    beat_number = 0
    entries = []
    for position, (cycle, ready, last, data) in enumerate(snap):
        if packet_number == packet and beat_number == ordinal:
            entries.append(position)
        if ready:
            beat_number += 1
            if last:
                packet_number += 1
                beat_number = 0
    return entries


def apply_case(path, observed):
    """Apply the result edits of a negative case to the observed results."""
    say(f"applying the edits of {path}")
    edits = 0
    for text in Path(path).read_text().splitlines():
        text = text.split("#")[0].split()
        if not text:
            continue
        kind, target, ordinal, amount = text[0], int(text[1]), int(text[2]), int(text[3])
        if kind in ("delay", "value"):
            positions = [position for position, response in enumerate(observed.responses) if response[0] == target]
            if ordinal >= len(positions):
                raise Failure(f"case edit {' '.join(text)} names no response")
            position = positions[ordinal]
            pipe, cycle, result = observed.responses[position]
            if kind == "delay":
                observed.responses[position] = (pipe, cycle + amount, result)
            else:
                observed.responses[position] = (pipe, cycle, result ^ 1 << amount)
        elif kind == "beat":
            chosen = beat_entries(observed.snap, target, ordinal)
            if not chosen:
                raise Failure(f"case edit {' '.join(text)} names no beat")
            for position in chosen:
                cycle, ready, last, data = observed.snap[position]
                observed.snap[position] = (cycle, ready, last, data ^ 1 << amount)
        else:
            raise Failure(f"case edit kind {kind!r} unknown")
        edits += 1
    if edits == 0:
        raise Failure(f"case {path} holds no edit")


# comparison

def compare(trace_path, observed, ready):
    differences = []
    cycles, trace_writes, trace_reads, _ = read_trace(trace_path)

    # check the harness ran to the end
    if observed.loaded != len(cycles) or observed.ended != len(cycles):
        raise Failure(f"harness loaded {observed.loaded} and ended at {observed.ended}, trace has {len(cycles)} cycles")
    if observed.pending:
        raise Failure("register accesses left pending: " + "; ".join(observed.pending))
    if not observed.responses:
        raise Failure("harness printed no response")
    differences += [f"idle output not zero: {text}" for text in observed.idle]

    # pair register accesses with the trace
    if len(observed.writes) != len(trace_writes) or len(observed.reads) != len(trace_reads):
        raise Failure(f"{len(observed.writes)} writes and {len(observed.reads)} reads completed, trace has {len(trace_writes)} and {len(trace_reads)}")
    writes = []
    for (cycle, address, data, strobe), (edge, seen_address, seen_data, seen_strobe, response) in zip(trace_writes, observed.writes):
        if (address, data, strobe) != (seen_address, seen_data, seen_strobe) or edge <= cycle:
            raise Failure(f"write of trace cycle {cycle} completed out of order")
        writes.append(model.Write(address, data, strobe, edge, observed=response))
    reads = []
    for (cycle, address), (edge, seen_address, data, response) in zip(trace_reads, observed.reads):
        if address != seen_address or edge <= cycle:
            raise Failure(f"read of trace cycle {cycle} completed out of order")
        read = model.Read(address, edge)
        read.seen = (data, response)
        reads.append(read)

    # run the model
    packets = stream_packets(observed.snap, len(cycles), differences)
    prediction = model.replay(cycles, writes, reads, packets)

    # compare responses
    expected = {(pipe, cycle): result for pipe, cycle, result in prediction.responses}
    seen = {}
    for pipe, cycle, result in observed.responses:
        if (pipe, cycle) in seen:
            differences.append(f"response: pipe {pipe} cycle {cycle} seen twice")
        seen[(pipe, cycle)] = result
    for key in sorted(set(expected) | set(seen), key=lambda key: (key[1], key[0])):
        pipe, cycle = key
        if key not in seen:
            differences.append(f"response: pipe {pipe} cycle {cycle} expected {expected[key]:016x}, seen none")
        elif key not in expected:
            differences.append(f"response: pipe {pipe} cycle {cycle} expected none, seen {seen[key]:016x}")
        elif seen[key] != expected[key]:
            differences.append(f"response: pipe {pipe} cycle {cycle} expected {expected[key]:016x}, seen {seen[key]:016x}")

    # compare register accesses
    for write in writes:
        if write.expected is not None and write.expected != write.observed:
            differences.append(f"write: offset {write.address:#04x} data {write.data:#x} strobe {write.strobe:#x} at edge {write.response_edge} expected response {write.expected}, seen {write.observed}")
    partial = 0
    progress = Counter()
    for read in reads:
        data, response = read.seen
        if read.mask != model.MASK32:
            partial += 1
        outside = [f"byte {pipe} in {low} to {high}" for pipe, low, high in read.bounds if not low <= data >> 8 * pipe & 0xFF <= high]
        if response != read.response or (data ^ read.expected) & read.mask or outside:
            bounds = f", {', '.join(outside)}" if outside else ""
            differences.append(f"read: offset {read.address:#04x} accepted at edge {read.accept_edge} expected {read.expected:#010x} (mask {read.mask:#010x}{bounds}) response {read.response}, seen {data:#010x} response {response}")
        if read.address & 0xFC == model.SCAN_PROGRESS:
            progress["reads"] += 1
            progress["bounded"] += len(read.bounds)
            progress["exact"] += model.PIPES - len(read.bounds)

    # compare snapshot packets
    sent = [packet for packet in prediction.packets if packet.sent]
    if len(sent) != len(packets):
        differences.append(f"stream: expected {len(sent)} packets, seen {len(packets)}")
    beats = 0
    for number, (packet, beats_seen) in enumerate(zip(sent, packets)):
        if len(packet.beats) != len(beats_seen):
            differences.append(f"stream: packet {number} of scan at edge {packet.start} expected {len(packet.beats)} beats, seen {len(beats_seen)}")
        for position, ((data, last), beat) in enumerate(zip(packet.beats, beats_seen)):
            beats += 1
            if data != beat.data or last != beat.last:
                differences.append(f"stream: packet {number} beat {position} expected {data:032x} last {int(last)}, seen {beat.data:032x} last {int(beat.last)} (cycle {beat.first})")

    # check snapshot time with the stream never stalled
    snapshot_cycles = []
    final = 2 * model.INDICES - 1
    for packet, beats_seen in zip(sent, packets):
        if packet.abort_edge is not None or len(beats_seen) <= final or beats_seen[final].accepted is None:
            continue
        accepted = beats_seen[final].accepted
        if all(ready[cycle] for cycle in range(packet.start + 1, min(accepted + 1, len(ready)))):
            figure = accepted - packet.start
            snapshot_cycles.append(figure)
            if figure * 128 > 2100 * model.INDICES:
                differences.append(f"stream: scan at edge {packet.start + 1} took {figure} cycles, above 2,100 per 128 indices")

    return differences, prediction, dict(
        responses=len(observed.responses), writes=len(writes), reads=len(reads), partial=partial,
        packets=len(packets), beats=beats, snapshot=snapshot_cycles, progress=progress)


def coverage(cycles, prediction):
    """Count the workload's hazards and functions."""
    distances = [0] * 5
    out_of_range = 0
    requests = 0
    loads = []
    for pipe in range(model.PIPES):
        loads.append(sum(cycle[pipe].valid for cycle in cycles[:TRAFFIC_END]) / TRAFFIC_END)
        last_seen = {}
        for cycle, requests_of_cycle in enumerate(cycles):
            request = requests_of_cycle[pipe]
            if not request.valid:
                continue
            requests += 1
            if request.index >= model.INDICES:
                out_of_range += 1
                continue
            if request.index in last_seen:
                distances[min(cycle - last_seen[request.index], 5) - 1] += 1
            last_seen[request.index] = cycle
    stats = prediction.model.stats
    functions = " ".join(f"{name} {stats.get(code, 0)}" for code, name in enumerate(("COUNT", "ADD", "MAX", "READ")))
    say(f"workload: {requests} requests, {out_of_range} out of range, same index at distance 1..4: {distances[:4]}")
    say("workload: requests per cycle by pipe " + " ".join(f"{load:.3f}" for load in loads) + f" (15/16 is {15 / 16:.3f})")
    say(f"workload: {functions}, byte field wraps {stats.get('wrap', 0)}")
    aborts = " ".join(f"{name} {stats.get(name, 0)}" for name in ("full", "abort-before-beat", "abort-short", "abort-after-last", "abort-idle"))
    say(f"workload: scans {aborts}, flips {len(prediction.model.flip_edges)}, refused {stats.get('refused', 0)}")


def main():
    parser = argparse.ArgumentParser(description="Compare sra_stage response timing with the reference model.")
    parser.add_argument("--netlist", help="gate-level netlist of sra_stage to run instead of rtl/")
    parser.add_argument("--cells", nargs="*", help="standard-cell Verilog models for --netlist (files or folders), by default the kit's")
    parser.add_argument("--case", help="negative case: result edits that must make the comparison fail")
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()
    started = time.time()

    try:
        # generate the workload
        BUILD.mkdir(parents=True, exist_ok=True)
        trace = BUILD / "workload.hex"
        lines = generate(arguments.seed)
        write_trace(trace, lines, arguments.seed)
        say(f"wrote {len(lines)} cycles to {trace.relative_to(ROOT)} (seed {arguments.seed})")

        # build the harness
        if arguments.netlist:
            simulator = build_netlist(arguments.netlist, arguments.cells, BUILD / "netlist")
        else:
            simulator = build([HARNESS, MACRO] + rtl_sources(), BUILD / "rtl", [])

        # replay the trace
        view = "netlist" if arguments.netlist else "rtl"
        log = BUILD / f"{view}.log"
        run(simulator, trace, len(lines), log, SIM_TIMEOUT[view])
        observed = parse_log(log)
        say(f"parsed {len(observed.responses)} responses, {len(observed.snap)} stream cycles, {len(observed.writes)} writes, {len(observed.reads)} reads")
        if arguments.case:
            apply_case(arguments.case, observed)

        # compare with the model
        cycles, _, _, ready = read_trace(trace)
        differences, prediction, counts = compare(trace, observed, ready)
        coverage(cycles, prediction)
    except (Failure, subprocess.TimeoutExpired, OSError) as error:
        say(f"FAIL: {error}")
        return 1

    # report
    for text in differences[:40]:
        say(f"DIFF {text}")
    if len(differences) > 40:
        say(f"... {len(differences) - 40} more differences")
    for text in prediction.free_outcomes:
        say(f"free outcome: {text}")
    say(f"snapshot cycles with snap_tready high: {counts['snapshot'] or 'none measured'}")
    progress = counts["progress"]
    say(f"SCAN_PROGRESS: {progress['reads']} reads, {progress['exact']} bytes exact, {progress['bounded']} bytes within bounds")
    verdict = "PASS" if not differences else "FAIL"
    say(f"{verdict}: {counts['responses']} responses, {counts['writes']} writes, {counts['reads']} reads ({counts['partial']} partly judged), "
        f"{counts['packets']} packets, {counts['beats']} beats, {len(prediction.free_outcomes)} free outcomes, "
        f"{len(differences)} differences, {time.time() - started:.1f} s")
    return 0 if not differences else 1


if __name__ == "__main__":
    sys.exit(main())
