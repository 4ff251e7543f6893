#!/usr/bin/env python3
# Reset X check

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import scan_shift  # noqa: E402

ROOT = scan_shift.ROOT
BUILD = ROOT / "build" / "xcheck"
HARNESS = ROOT / "tests" / "xcheck" / "xcheck_tb.sv"
MACRO = scan_shift.MACRO

CYCLES = 1600
SEED = 7
BUILD_TIMEOUT = 600
RUN_TIMEOUT = {"rtl": 300, "netlist": 900}


class Failure(Exception):
    pass


def say(text):
    print(f"xcheck: {text}", flush=True)


def rtl_sources():
    files = sorted((ROOT / "rtl").glob("*.sv"))
    if not files:
        raise Failure("no RTL in rtl/")

    # put packages ahead of the modules that import them
    packages = [path for path in files if re.search(r"^\s*package\b", path.read_text(), re.M)]
    return packages + [path for path in files if path not in packages]


def compile_harness(sources, folder):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise Failure("iverilog or vvp not found on PATH")
    for source in sources:
        if not Path(source).is_file():
            raise Failure(f"missing source {source}")
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-s", "xcheck_tb", "-o", str(binary)] + [str(source) for source in sources]
    say(f"compiling {len(sources)} files into {binary.relative_to(ROOT)}")
    with open(folder / "build.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise Failure(f"iverilog passed the {BUILD_TIMEOUT} s timeout")
    if result.returncode != 0:
        tail = (folder / "build.log").read_text().splitlines()[-12:]
        raise Failure("iverilog failed:\n  " + "\n  ".join(tail))
    return binary


def run(binary, plusargs, log_path, limit):
    """Run the harness, echoing its progress lines."""
    say(f"simulating with {' '.join(plusargs)}")
    lines = []
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(binary)] + plusargs, cwd=log_path.parent,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for text in process.stdout:
                log.write(text)
                text = text.rstrip("\n")
                lines.append(text)
                if text.startswith("PROGRESS"):
                    say(f"  {text}")
                if time.time() - started > limit:
                    process.kill()
                    raise Failure(f"simulation passed the {limit} s timeout")
        finally:
            process.wait()
    if process.returncode != 0:
        raise Failure(f"simulation exited with {process.returncode}, see {log_path.relative_to(ROOT)}")
    say(f"simulated in {time.time() - started:.0f} s")
    return lines


def judge(lines, cycles):
    """Read the harness summary and list everything that makes the run fail."""
    errors = []
    summary = None
    accesses = []
    for text in lines:
        match = re.fullmatch(r"SUMMARY samples (\d+) failures (\d+) responses (\d+) beats (\d+) packets (\d+) "
                             r"writes (\d+) reads (\d+) accesses (\d+) of (\d+)", text)
        if match:
            summary = dict(zip(("samples", "failures", "responses", "beats", "packets", "writes", "reads",
                                "accesses", "script"), map(int, match.groups())))
        if text.startswith(("WRITE", "READ")):
            accesses.append(text)
        if text.startswith("XFAIL"):
            errors.append(text[len("XFAIL "):])
    if summary is None or f"END {cycles}" not in lines:
        raise Failure("harness did not reach its end")

    # check the traffic happened
    if summary["failures"] > len(errors):
        errors.append(f"... {summary['failures'] - len(errors)} more unknown samples")
    if summary["accesses"] != summary["script"]:
        errors.append(f"only {summary['accesses']} of {summary['script']} register accesses completed")
    if summary["responses"] == 0 or summary["beats"] == 0 or summary["packets"] == 0:
        errors.append(f"traffic too thin: {summary['responses']} responses, {summary['beats']} beats, "
                      f"{summary['packets']} packets with snap_tlast")
    return errors, summary, accesses


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of sra_stage is unknown after reset.")
    parser.add_argument("--netlist", nargs="?", const="", help="run on a gate-level netlist; without a path, "
                        "one written from the newest flow database")
    parser.add_argument("--database", help="flow database to write the netlist from")
    parser.add_argument("--skip-reset", choices=("core", "cfg"), help="negative case: never assert this reset")
    parser.add_argument("--known-idle", action="store_true", help="drive idle inputs low instead of unknown")
    parser.add_argument("--cycles", type=int, default=CYCLES)
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()
    started = time.time()

    try:
        # build the harness
        if arguments.netlist is None:
            view = "rtl"
            sources = [HARNESS, MACRO] + rtl_sources()
        else:
            view = "netlist"
            netlist = Path(arguments.netlist) if arguments.netlist else None
            if netlist is None:
                netlist = scan_shift.write_netlist(arguments.database or scan_shift.latest_database(), BUILD)
            if not netlist.is_file():
                raise Failure(f"missing netlist {netlist}")
            library = scan_shift.cell_library(BUILD)
            sources = [HARNESS, MACRO, netlist, library]
            say(f"netlist {netlist}")
        folder = BUILD / view
        binary = compile_harness(sources, folder)

        # simulate
        plusargs = [f"+cycles={arguments.cycles}", f"+seed={arguments.seed}"]
        if arguments.skip_reset:
            plusargs.append(f"+skip_{arguments.skip_reset}_reset")
        if arguments.known_idle:
            plusargs.append("+known_idle")
        log = folder / (f"xcheck_skip_{arguments.skip_reset}.log" if arguments.skip_reset else "xcheck.log")
        lines = run(binary, plusargs, log, RUN_TIMEOUT[view])
        errors, summary, accesses = judge(lines, arguments.cycles)
    except (Failure, scan_shift.Failure, OSError, subprocess.SubprocessError) as error:
        say(f"FAIL: check could not run: {error}")
        return 2

    # report
    for text in accesses:
        say(f"  {text}")
    for text in errors[:40]:
        say(f"ERROR {text}")
    verdict = "PASS" if not errors else "FAIL"
    say(f"{verdict} on the {view}: {arguments.cycles} cycles, {summary['samples']} samples, "
        f"{summary['failures']} unknown, {summary['responses']} responses, {summary['beats']} beats, "
        f"{summary['packets']} packets, {summary['writes']} writes, {summary['reads']} reads, "
        f"{time.time() - started:.0f} s")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())
