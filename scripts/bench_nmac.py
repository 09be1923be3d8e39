#!/usr/bin/env python3
# =============================================================================
# bench_nmac.py : the partition's benches with bf_partition built at another
#                 N_MAC
# =============================================================================
"""Run every bench run of the partition's sign-off configuration with each
bf_partition instance elaborated at the given N_MAC.

The interface specification (section 11, Partition ports) gives
bf_partition one parameter, N_MAC (2 or 4), and says that it changes no
port behaviour. The block is built with 2, which is the only value that
the sign-off's bench, coverage and mutants elaborate, since a sign-off
bench may not override parameters. This script copies each bench's
sources that instantiate bf_partition (rtl/bf_top.sv for bf_top_tb,
tb/bf_partition_tb.sv for the partition's own bench) into the output
folder, sets N_MAC on every bf_partition instance of the copies, builds
each bench with Verilator and runs each of its plusargs entries, as the
sign-off does: +verilator+seed+1 first and +period_ns of the design's
first clock last.

A run passes when it exits with status 0 within the time-out, prints
BENCH PASS as its last line before Verilator's own report lines, and
prints no line that starts with ERROR, no BENCH FAIL, no %Error and no
failed assertion. The script exits 0 only when every run of every bench
passes; a build that fails, a source whose bf_partition instances can't
all be set, or a run that times out fails it.

With --mutate FILE LINE OLD NEW, the copy of FILE (a design or bench
source) has OLD replaced by NEW on line LINE, where OLD must occur once.
With --expect-fail the script exits 0 only when the benches build and at
least one run fails by the bench's own check (an ERROR line, BENCH FAIL
or a failed assertion); that is the fault case of the check.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
]

RUN_TIMEOUT_S = 120
BUILD_TIMEOUT_S = 1200

# An instantiation of bf_partition, with or without a parameter list
INSTANCE = re.compile(r"^(\s*)bf_partition(\s+)(#\s*\([^;]*?\)\s*)?(\w+)(\s*)\(", re.M)
ANY_USE = re.compile(r"\bbf_partition\b")
MODULE_HEADER = re.compile(r"^\s*module\s+bf_partition\b", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def fail(message):
    print(f"bench-nmac: {message}")
    sys.exit(1)


def set_parameter(text, n_mac, source):
    """Set N_MAC on every bf_partition instance of text."""
    count = 0

    def replace(match):
        nonlocal count
        if match.group(3):
            fail(f"{source}: bf_partition instance {match.group(4)} already has a parameter list")
        count += 1
        return f"{match.group(1)}bf_partition #(.N_MAC({n_mac})){match.group(2)}{match.group(4)}{match.group(5)}("

    result = INSTANCE.sub(replace, text)
    code = COMMENT.sub(" ", text)
    uses = len(ANY_USE.findall(code)) - len(MODULE_HEADER.findall(code))
    if count != uses:
        fail(f"{source}: {uses} uses of bf_partition, of which {count} could be read as instances")
    return result, count


def mutate(path, line_number, old, new):
    with open(path) as handle:
        lines = handle.readlines()
    if not 1 <= line_number <= len(lines):
        fail(f"{path}: no line {line_number}")
    line = lines[line_number - 1]
    if line.count(old) != 1:
        fail(f"{path}, line {line_number}: '{old}' occurs {line.count(old)} times in '{line.rstrip()}'")
    lines[line_number - 1] = line.replace(old, new)
    with open(path, "w") as handle:
        handle.writelines(lines)
    print(f"bench-nmac: mutated {path}, line {line_number}")
    print(f"  old: {line.strip()}")
    print(f"  new: {lines[line_number - 1].strip()}")


def judge(log_text, status):
    """Return (verdict, reason), verdict one of PASS, CAUGHT (failed by the
    bench's own check) or BROKEN (crash or no verdict)."""
    lines = log_text.splitlines()
    own = [l for l in lines if l.startswith("ERROR") or l.strip() == "BENCH FAIL"
           or "Assertion failed" in l or "%Error" in l]
    if own:
        return "CAUGHT", own[0].strip()[:160]
    if status != 0:
        return "BROKEN", f"exit status {status}"
    body = [l for l in lines if l.strip() and not l.startswith("- ")]
    if not body or body[-1].strip() != "BENCH PASS":
        return "BROKEN", "last line is not BENCH PASS"
    return "PASS", "BENCH PASS"


def run_one(binary, root, args, log_path):
    try:
        result = subprocess.run([binary] + args, cwd=root, capture_output=True, text=True,
                                timeout=RUN_TIMEOUT_S)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        with open(log_path, "w") as handle:
            handle.write(text)
        return "BROKEN", f"time-out after {RUN_TIMEOUT_S} s"
    with open(log_path, "w") as handle:
        handle.write(text)
    return judge(text, status)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--n-mac", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--mutate", nargs=4, metavar=("FILE", "LINE", "OLD", "NEW"))
    parser.add_argument("--expect-fail", action="store_true")
    options = parser.parse_args()

    root = os.getcwd()
    with open(options.design) as handle:
        design = json.load(handle)
    with open(options.config, "rb") as handle:
        config = tomllib.load(handle)
    if design["top"] != "bf_partition":
        fail(f"{options.design} is not the partition's design")

    period = design["clocks"][0]["period_ns"]
    models = list(config.get("sim", {}).get("models", []))
    for macro in config.get("macro", []):
        models += macro["model"]

    benches = [(design["bench"]["top"], design["bench"]["files"], design["bench"]["plusargs"])]
    for extra in config.get("extra_bench", []):
        benches.append((extra["top"], extra["files"], extra["plusargs"]))

    if os.path.isdir(options.out):
        shutil.rmtree(options.out)
    os.makedirs(options.out)
    sources_dir = os.path.join(options.out, "sources")
    os.makedirs(sources_dir)

    # Every source is copied, so that a mutation or a parameter touches only
    # the copies.
    copied = {}

    def copy_of(path):
        if path not in copied:
            target = os.path.join(sources_dir, path.replace("/", "__"))
            shutil.copyfile(path, target)
            copied[path] = target
        return copied[path]

    if options.mutate:
        file_name, line_number, old, new = options.mutate
        mutate(copy_of(file_name), int(line_number), old, new)

    builds = []
    for top, bench_files, plusargs in benches:
        files = [copy_of(f) for f in design["files"] + bench_files]
        instances = 0
        for original, path in zip(design["files"] + bench_files, files):
            if original in design["files"]:
                continue
            with open(path) as handle:
                text = handle.read()
            text, count = set_parameter(text, options.n_mac, original)
            if count:
                with open(path, "w") as handle:
                    handle.write(text)
                print(f"bench-nmac: {top}: N_MAC {options.n_mac} on {count} bf_partition "
                      f"instance{'s' if count > 1 else ''} of {original}")
            instances += count
        if instances == 0:
            fail(f"{top}: no bf_partition instance found in its bench sources")
        builds.append((top, files, plusargs))

    # Builds side by side, each with a share of the jobs
    def build(entry):
        top, files, _ = entry
        mdir = os.path.join(options.out, top)
        command = ["verilator"] + VERILATOR_FLAGS + [
            "-j", str(max(1, options.jobs // len(builds))), "--Mdir", mdir,
            "--top-module", top, "-o", "bench"] + [os.path.join(root, m) for m in models] + files
        with open(os.path.join(options.out, f"{top}.build.log"), "w") as log:
            log.write(" ".join(command) + "\n")
            log.flush()
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=BUILD_TIMEOUT_S)
            except subprocess.TimeoutExpired:
                return top, False
        return top, result.returncode == 0 and os.path.exists(os.path.join(mdir, "bench"))

    with concurrent.futures.ThreadPoolExecutor(len(builds)) as pool:
        for top, built in pool.map(build, builds):
            if not built:
                fail(f"{top}: the build failed; see {options.out}/{top}.build.log")

    runs = []
    for top, _, plusargs in builds:
        for entry in plusargs:
            args = ["+verilator+seed+1"] + entry.split() + [f"+period_ns={period}"]
            name = ",".join(arg.lstrip("+") for arg in entry.split())
            runs.append((top, name, args))

    def run(entry):
        top, name, args = entry
        log_path = os.path.join(options.out, f"{top}.{name}.log")
        binary = os.path.join(options.out, top, "bench")
        return top, name, run_one(os.path.abspath(binary), root, args, log_path)

    counts = {"PASS": 0, "CAUGHT": 0, "BROKEN": 0}
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        for top, name, (verdict, reason) in pool.map(run, runs):
            counts[verdict] += 1
            word = "PASS" if verdict == "PASS" else "FAIL"
            print(f"{word}  {top} {name}: {reason}")

    total = len(runs)
    summary = f"{counts['PASS']} of {total} runs passed at N_MAC {options.n_mac}"
    if options.expect_fail:
        if counts["BROKEN"] or counts["CAUGHT"] == 0:
            fail(f"{summary}; {counts['CAUGHT']} failed by the bench's checks and "
                 f"{counts['BROKEN']} crashed or gave no verdict, so the fault was not shown")
        print(f"bench-nmac: {summary}; {counts['CAUGHT']} failed by the bench's checks, as they must")
        return
    if counts["PASS"] != total:
        fail(summary)
    print(f"bench-nmac: {summary}")


if __name__ == "__main__":
    main()
