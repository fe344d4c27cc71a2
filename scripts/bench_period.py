#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bench_period.py : every bench case at one core clock period
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

# The kit's SRAM models OR the written data into the old word, so the
# bench takes copies in the build folder that store the data as written
SRAM_WRITE_KIT   = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
SRAM_WRITE_PLAIN = "mem[addr_in] <= (wd_in);"

FIGURE_PATTERN = re.compile(r"^FIGURE (\w+) (\S+)", re.M)
RATE_PATTERN   = re.compile(r"^inside a long match: (\S+) bytes a cycle", re.M)


class BenchError(Exception):
    pass


def fill(command, values):
    words = []
    for word in shlex.split(command):
        if word in values and isinstance(values[word], list):
            words.extend(values[word])
            continue
        for key, value in values.items():
            if isinstance(value, str):
                word = word.replace(key, value)
        words.append(word)
    return words


def need_file(path):
    if not os.path.isfile(path):
        raise BenchError(f"missing file {path}")


# ======================================================================
# Build
# ======================================================================
def model_copies(models, folder):
    copies = []
    for path in models:
        need_file(path)
        with open(path) as handle:
            text = handle.read()
        if SRAM_WRITE_KIT in text:
            text = text.replace(SRAM_WRITE_KIT, SRAM_WRITE_PLAIN)
            path = os.path.join(folder, os.path.basename(path))
            with open(path, "w") as handle:
                handle.write(text)
        copies.append(os.path.abspath(path))
    return copies


def build(arguments, design, work):
    bench = design["bench"]
    sources = design["files"] + bench["files"]
    for path in sources:
        need_file(path)
    if not os.path.isdir(arguments.cases):
        raise BenchError(f"missing case folder {arguments.cases}")

    files = model_copies(arguments.models, work) + [os.path.abspath(path) for path in sources]
    files_path = os.path.join(work, "files.f")
    with open(files_path, "w") as handle:
        handle.write("\n".join(files) + "\n")

    words = fill(arguments.build_command, {
        "{files}":     files_path,
        "{top}":       bench["top"],
        "{timescale}": bench["timescale"],
        "{dir}":       os.path.join(work, "obj"),
        "{cases}":     arguments.cases,
    })
    log_path = os.path.join(work, "build.log")
    start = time.monotonic()
    with open(log_path, "w") as handle:
        handle.write(shlex.join(words) + "\n")
        handle.flush()
        try:
            code = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=arguments.build_timeout).returncode
        except subprocess.TimeoutExpired:
            raise BenchError(f"build timed out after {arguments.build_timeout} s, see {log_path}")
        except OSError as error:
            raise BenchError(f"build not run ({error})")
    if code != 0:
        raise BenchError(f"build ended with {code}, see {log_path}")
    return time.monotonic() - start


# ======================================================================
# Runs
# ======================================================================
def case_list(design, period_ns):
    cases = []
    for line in design["bench"]["plusargs"]:
        words = [word for word in line.split() if not word.startswith("+period_ns=")]
        words.append(f"+period_ns={period_ns}")
        test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), "workload")
        name = test
        if any(name == other for other, _ in cases):
            name = f"{test}_{len(cases) + 1}"
        cases.append((name, words))
    return cases


def run_case(arguments, work, name, plusargs):
    words = fill(arguments.run_command, {"{dir}": os.path.join(work, "obj"), "{plusargs}": plusargs})
    log_path = os.path.join(work, f"{name}.log")
    start = time.monotonic()
    try:
        process = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 timeout=arguments.timeout)
        text = process.stdout.decode(errors="replace")
        code = process.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace")
        code = None
    except OSError as error:
        text = ""
        code = f"not run ({error})"
    seconds = time.monotonic() - start
    with open(log_path, "w") as handle:
        handle.write(shlex.join(words) + "\n" + text)

    failures = [line.strip() for line in text.splitlines() if "BENCH FAIL" in line]
    if code is None:
        verdict = f"time-out after {arguments.timeout} s"
    elif code != 0:
        verdict = f"exit {code}"
    elif failures:
        verdict = failures[0]
    elif "BENCH PASS" not in text:
        verdict = "no BENCH PASS"
    else:
        verdict = ""

    figures = [f"{figure} {value}" for figure, value in FIGURE_PATTERN.findall(text)]
    figures += [f"{rate} bytes a cycle in a long match" for rate in RATE_PATTERN.findall(text)]
    return name, not verdict, verdict, figures, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period-ns", required=True, help="core clock period of every run")
    parser.add_argument("--work", required=True, help="build folder, emptied first")
    parser.add_argument("--cases", default="tests/cases", help="case folder that the bench is built to read")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros and cells")
    parser.add_argument("--build-command", required=True,
                        help="with {files}, {top}, {timescale}, {dir} and {cases}")
    parser.add_argument("--run-command", required=True, help="with {dir} and {plusargs}")
    parser.add_argument("--jobs", type=int, default=1, help="runs side by side")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("--build-timeout", type=int, default=900, help="seconds")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        need_file(arguments.design)
        with open(arguments.design) as handle:
            design = json.load(handle)
        cases = case_list(design, arguments.period_ns)
        if not cases:
            raise BenchError(f"no bench runs in {arguments.design}")
        if os.path.isdir(arguments.work):
            shutil.rmtree(arguments.work)
        os.makedirs(arguments.work)
        build_seconds = build(arguments, design, arguments.work)
    except (BenchError, KeyError, ValueError) as error:
        print(f"FAIL  bench at {arguments.period_ns} ns: {error}")
        sys.exit(1)
    print(f"built in {build_seconds:.1f} s, {len(cases)} runs at {arguments.period_ns} ns, "
          f"{arguments.jobs} at a time", flush=True)

    # Results print in the order of the design's list
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(run_case, arguments, arguments.work, name, plusargs) for name, plusargs in cases]
        results = []
        for future in futures:
            name, passed, verdict, figures, seconds = future.result()
            results.append(passed)
            text = ", ".join(figures) if passed else verdict
            print(f"{'PASS' if passed else 'FAIL'}  {name:<12} {seconds:6.1f} s  {text}".rstrip(), flush=True)

    passed = sum(results)
    seconds = time.monotonic() - start
    print(f"{passed} of {len(results)} runs passed at {arguments.period_ns} ns in {seconds:.1f} s, "
          f"logs in {arguments.work}")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
