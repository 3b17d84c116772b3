#!/usr/bin/env python3
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

FAILURE = re.compile(r"^(ERROR|\S+ FAIL\b)|\$error")


def bench_runs(design, tests):
    """the bench's plusargs entries whose +test= is one of tests, with the first clock's period last"""
    with open(design) as stream:
        description = json.load(stream)
    period = description["clocks"][0]["period_ns"]
    runs = []
    for entry in description["bench"]["plusargs"]:
        words = entry.split()
        test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), None)
        if test in tests:
            runs.append(words + [f"+period_ns={period}"])
    found = {next(word for word in run if word.startswith("+test="))[6:] for run in runs}
    missing = [test for test in tests if test not in found]
    if missing:
        raise ValueError(f"{design} has no bench run {', '.join(missing)}")
    return runs


def run_name(plusargs):
    words = [word.lstrip("+").replace("=", "_") for word in plusargs if not word.startswith("+period_ns=")]
    return re.sub(r"[^A-Za-z0-9_.-]", "", "-".join(words))[:80] or "run"


def judge(text, returncode, pass_line, expects):
    lines = text.splitlines()
    problems = []
    if returncode != 0:
        errors = [line.strip() for line in lines if "error" in line.lower()] or [line.strip() for line in lines[-1:]]
        problems.append(f"exit code {returncode}" + (f", {errors[0][:160]}" if errors else ""))
    passes = sum(1 for line in lines if line.strip() == pass_line)
    if passes != 1:
        problems.append(f"{passes} lines '{pass_line}'")
    failures = [line.strip() for line in lines if FAILURE.search(line)]
    if failures:
        problems.append(f"{len(failures)} failure lines, first: {failures[0][:160]}")
    for expect in expects:
        if not any(re.search(expect, line) for line in lines):
            problems.append(f"no line matches '{expect}'")
    return problems


def run(command, timeout):
    """output and exit code of a command, in a session of its own so that a time-out ends all it started"""
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", start_new_session=True)
    except OSError as error:
        return "", None, [f"cannot start the simulator: {error}"]
    try:
        text, _ = process.communicate(timeout=timeout)
        return text, process.returncode, []
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        text, _ = process.communicate()
        return text, None, [f"timed out after {timeout:.0f} s"]


def main():
    parser = argparse.ArgumentParser(description="run a simulation and judge its log")
    parser.add_argument("--name", required=True)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--pass-line", required=True, help="a line that must appear exactly once")
    parser.add_argument("--expect", action="append", default=[], help="a pattern that some line must match")
    parser.add_argument("--expect-for", nargs=2, action="append", default=[], metavar=("TEST", "PATTERN"),
                        help="a pattern for the runs of one bench test")
    parser.add_argument("--design", help="design description whose bench runs are repeated")
    parser.add_argument("--tests", nargs="+", default=[], help="bench tests to run from the description")
    parser.add_argument("--timeout", type=float, required=True, help="seconds a run")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the simulator's command")
    options = parser.parse_args()

    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    log_dir = Path(options.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    results = []
    try:
        if not command:
            raise ValueError("no simulator command")
        runs = bench_runs(options.design, options.tests) if options.design else [[]]
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL {options.name}: {type(error).__name__}: {error}")
        return 1

    total = time.monotonic()
    for plusargs in runs:
        name = run_name(plusargs)
        log = log_dir / f"{name}.log"
        start = time.monotonic()
        text, returncode, problems = run(command + plusargs, options.timeout)
        seconds = time.monotonic() - start
        log.write_text(f"# {' '.join(command + plusargs)}\n{text}")
        if returncode is not None:
            test = next((word[6:] for word in plusargs if word.startswith("+test=")), None)
            expects = options.expect + [pattern for target, pattern in options.expect_for if target == test]
            problems = judge(text, returncode, options.pass_line, expects)
        figures = [line.strip() for line in text.splitlines() if line.startswith("FIGURE ")]
        verdict = "FAIL" if problems else "pass"
        detail = "; ".join(problems + figures)
        print(f"{options.name} {name}: {verdict} in {seconds:.1f} s{': ' + detail if detail else ''} ({log})")
        results.append(not problems)

    passed = sum(results)
    summary = f"{options.name}: {passed} of {len(results)} runs passed, {time.monotonic() - total:.0f} s"
    if passed == len(results):
        print(f"PASS {summary}")
        return 0
    print(f"FAIL {summary}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
