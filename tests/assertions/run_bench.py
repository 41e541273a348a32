#!/usr/bin/env python3
"""Design bench with the assertion checkers bound into atic: build, then run every plusargs entry."""

import argparse
import glob
import json
import os
import re
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CHECKERS = ["atic_sequencer_checks.sv", "atic_hold_checks.sv"]
FIRED = re.compile(r"Assertion failed in (\S+?)\.(\w+)(?::|$)")
# Larger fast-path sources are the bench's own coroutine
BENCH_SOURCE_BYTES = 5_000_000


def fail(message):
    print(f"run_bench: {message}")
    sys.exit(1)


def load_design(path):
    design = json.load(open(path))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        fail(f"{path} has no single clk clock")
    if not design["bench"]["plusargs"]:
        fail(f"{path} lists no plusargs")
    return design, clocks[0]["period_ns"]


def run_logged(command, log_path, seconds):
    # A time-out stops the whole process group, since make leaves its compilers running otherwise
    with open(log_path, "a") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            return "missing tool"
        start = time.time()
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "time-out"
        log.write(f"exit {status} after {time.time() - start:.1f} s\n")
        return status


def build(args):
    design, _ = load_design(args.design)
    bench = design["bench"]

    def place(path):
        if args.sources:
            prefix = args.sources.rstrip("/") + "/"
            if path.startswith(prefix):
                return os.path.join(args.copy, path[len(prefix):])
        return path

    files = [place(path) for path in design["files"]]
    bench_files = [place(path) for path in bench["files"]]
    includes = [place(path) for path in bench["inc"]]
    models = []
    for folder in sorted({os.path.dirname(path) for path in bench_files}):
        models += sorted(glob.glob(os.path.join(folder, "models", "*.v")))
    if not models:
        fail("no SRAM models beside the bench")
    checkers = [os.path.join(HERE, name) for name in CHECKERS]
    for path in files + bench_files + includes + models + checkers + [args.bind] + args.cells:
        if not os.path.exists(path):
            fail(f"missing {path}")

    obj = os.path.join(args.out, "obj")
    subprocess.run(["rm", "-rf", obj])
    os.makedirs(obj)
    log_path = os.path.join(args.out, "build.log")
    open(log_path, "w").close()
    start = time.time()

    # Verilate
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--assert", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
               "--output-groups", "4", "--top-module", bench["top"], "--prefix", "Vbench", "--Mdir", obj,
               "-o", "bench"]
    command += [f"-I{path}" for path in includes]
    command += files + bench_files + models + checkers + [args.bind]
    for library in args.cells:
        command += ["-v", library]
    status = run_logged(command, log_path, args.seconds)
    if status != 0:
        subprocess.run(["tail", "-20", log_path])
        fail(f"verilating failed ({status}), see {log_path}")

    # Compile. The bench's main coroutine (about 400,000 lines) takes gcc more than half an
    # hour at -O1 and about 120 s at -O0, so it alone is compiled at -O0, and without
    # exception tables, which save another 25%. A precompiled header must match each file's
    # options, so none is used. Under make the compiles share its job slots.
    options = os.path.join(obj, "bench_options.mk")
    classes = open(os.path.join(obj, "Vbench_classes.mk")).read()
    fast = re.search(r"VM_CLASSES_FAST \+= \\\n((?:\s+\S+ \\\n)*)", classes)
    names = fast.group(1).replace("\\", " ").split() if fast else []
    with open(options, "w") as rules:
        for name in names:
            source = os.path.join(obj, name + ".cpp")
            if os.path.exists(source) and os.path.getsize(source) > BENCH_SOURCE_BYTES:
                rules.write(f"{name}.o: override OPT_FAST := -O0 -fno-exceptions\n")
    make = ["make", "-C", obj, "-f", "Vbench.mk", "-f", "bench_options.mk", "VK_PCH_I_FAST=", "VK_PCH_I_SLOW=",
            "OPT_FAST=-O1", "OPT_SLOW=-O1", "OPT_GLOBAL=-O1", "bench"]
    if args.jobs:
        make.insert(1, f"-j{args.jobs}")
    status = run_logged(make, log_path, args.seconds)
    # The main coroutine needs about 4.5 GB, so a busy machine can run out of memory; such a
    # compile is tried once more
    if status != 0 and "Killed signal terminated program" in open(log_path, errors="replace").read():
        print(f"{args.out}: the compiler was killed, most likely out of memory, so it runs once more")
        status = run_logged(make, log_path, args.seconds)
    if status != 0:
        subprocess.run(["tail", "-20", log_path])
        fail(f"compiling failed ({status}), see {log_path}")
    print(f"{args.out}: built in {time.time() - start:.0f} s")


def run(args):
    design, period = load_design(args.design)
    bench = design["bench"]
    binary = os.path.join(args.out, "obj", "bench")
    if not os.path.exists(binary):
        fail(f"missing {binary}")

    # From the project root, where the bench finds its cases
    results = []
    start = time.time()
    for entry in bench["plusargs"]:
        name = entry.lstrip("+").replace("+", "").replace("=", "_").replace(" ", "_")
        log_path = os.path.join(args.out, f"run_{name}.log")
        open(log_path, "w").close()
        command = [binary] + entry.split() + [f"+period_ns={period}"]
        run_start = time.time()
        status = run_logged(command, log_path, bench["seconds"])
        seconds = time.time() - run_start
        lines = open(log_path, errors="replace").read().splitlines()[1:-1]
        fired = []
        messages = []
        for line in lines:
            match = FIRED.search(line)
            if match:
                fired.append(match.group(2))
                messages.append(line.strip())
        # The simulator's own closing notices begin with "- "
        closing = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
        last = closing[-1] if closing else ""
        passed = status == 0 and last == "BENCH PASS" and not fired
        outcome = "pass" if passed else "FAIL"
        # A run that the bench's own checks fail on a fault that the design keeps (tb/pending)
        # still counts for the checkers: it passes here when none fired
        if entry in args.known_fail and not passed and not fired and last.startswith("BENCH FAIL"):
            passed = True
            outcome = "known bench failure"
        results.append((entry, passed, fired))
        print(f"  {entry:24} {outcome:4} {seconds:5.1f} s  exit {status}, last line '{last}'")
        for message in messages:
            print(f"      {message}")

    if args.expect:
        caught = [entry for entry, passed, fired in results if fired == [args.expect]]
        wrong = [entry for entry, passed, fired in results if not passed and fired != [args.expect]]
        if wrong:
            fail(f"{args.out}: {', '.join(wrong)} failed otherwise than by {args.expect}")
        if not caught:
            fail(f"{args.out}: {args.expect} fired in no run")
        print(f"{args.out}: {args.expect} fired in {len(caught)} of {len(results)} runs "
              f"({time.time() - start:.0f} s)")
    else:
        failed = [entry for entry, passed, fired in results if not passed]
        if failed:
            fail(f"{args.out}: {len(failed)} of {len(results)} runs failed: {', '.join(failed)}")
        print(f"{args.out}: {len(results)} runs passed ({time.time() - start:.0f} s)")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    build_step = steps.add_parser("build")
    build_step.add_argument("--design", required=True, help="design JSON")
    build_step.add_argument("--bind", required=True, help="bind file of the release group")
    build_step.add_argument("--out", required=True, help="build folder")
    build_step.add_argument("--cells", nargs="+", required=True, help="cell model libraries")
    build_step.add_argument("--sources", help="source folder named in the JSON, taken from --copy instead")
    build_step.add_argument("--copy", help="patched copy of --sources")
    build_step.add_argument("--jobs", type=int, help="compile jobs, else make's job slots or one")
    build_step.add_argument("--seconds", type=int, default=1200, help="limit of each build step")

    run_step = steps.add_parser("run")
    run_step.add_argument("--design", required=True, help="design JSON")
    run_step.add_argument("--out", required=True, help="build folder")
    run_step.add_argument("--expect", help="label that a planted fault must fire")
    run_step.add_argument("--known-fail", nargs="*", default=[],
                          help="runs whose bench checks fail on a fault that the design keeps")

    args = parser.parse_args()
    if args.step == "build":
        if bool(args.sources) != bool(args.copy):
            fail("--sources and --copy go together")
        build(args)
    else:
        run(args)


if __name__ == "__main__":
    main()
