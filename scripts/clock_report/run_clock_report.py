#!/usr/bin/env python3
# ==========================================================================
# run_clock_report.py  Clock tree report over every corner and mode
# ==========================================================================

import argparse
import json
import math
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))

CORNERS = ("slow", "fast", "typical")
MODES = ("func", "shift")
CLOCKS = ("core_clk", "HCLK")
SDC_PREFIX = "constraints/depth_completion"
MACROS = 12

INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0

THREADS = 2
JOBS = 2


class Stop(Exception):
    pass


# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------

def run_session(options, corner, mode):
    folder = os.path.join(options.output, f"{corner}_{mode}")
    os.makedirs(folder, exist_ok=True)
    record = os.path.join(folder, "record.txt")
    log = os.path.join(folder, "openroad.log")
    if os.path.exists(record):
        os.remove(record)

    env = dict(os.environ, FLOW_HOME=options.flow_home, ODB_FILE=options.database, CORNER=corner, MODE=mode,
               WORK_FOLDER=folder, RECORD_FILE=record, EXTRA_SDC=options.extra_sdc or "",
               SDC_PREFIX=options.sdc_prefix)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
               os.path.join(HERE, "clock_report.tcl")]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPO, env=env,
                                    timeout=options.timeout)
    except subprocess.TimeoutExpired:
        return {"error": f"session timed out after {options.timeout} s, see {log}", "log": log}
    seconds = round(time.monotonic() - start)

    if result.returncode != 0:
        return {"error": f"openroad exited with {result.returncode}: {last_error(log)}, see {log}",
                "log": log, "seconds": seconds}
    try:
        session = parse_record(record, corner, mode)
    except Stop as problem:
        return {"error": f"{problem}, see {log}", "log": log, "seconds": seconds}
    session.update(log=log, seconds=seconds)
    return session


def last_error(log):
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    errors = [line for line in lines if line.startswith("Error") or "[ERROR" in line]
    return (errors or lines or ["empty log"])[-1]


# --------------------------------------------------------------------------
# Record parser
# --------------------------------------------------------------------------

def number(text, line):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Stop(f"record line '{line}': '{text}' is not a number")
    return value


def parse_record(path, corner, mode):
    if not os.path.exists(path):
        raise Stop("session wrote no record")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or lines[-1] != "end":
        raise Stop("record ends early")

    session = {"macros": {}, "clocks": {}, "nonnumeric": [], "unclocked": []}
    for line in lines[:-1]:
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind == "session" and len(fields) == 4:
            if fields[1:3] != [corner, mode]:
                raise Stop(f"record is for {fields[1]} {fields[2]}")
            session["parasitics"] = fields[3]
        elif kind == "macro" and len(fields) == 3:
            session["macros"][fields[1]] = fields[2]
        elif kind == "clock" and len(fields) == 6 and fields[1] in CLOCKS:
            session["clocks"][fields[1]] = {
                "registers": int(number(fields[2], line)),
                "macros": int(number(fields[3], line)),
                "clock_gates": int(number(fields[4], line)),
                "slew_limit_ps": None if fields[5] == "none" else number(fields[5], line),
            }
        elif kind == "insertion" and len(fields) == 7 and fields[1] in session["clocks"]:
            earliest, mean, latest = (number(text, line) for text in fields[2:5])
            session["clocks"][fields[1]].update(insertion_min_ps=earliest, insertion_mean_ps=mean,
                                                insertion_max_ps=latest, skew_ps=latest - earliest,
                                                earliest_pin=fields[5], latest_pin=fields[6])
        elif kind == "slew" and len(fields) == 4 and fields[1] in session["clocks"]:
            session["clocks"][fields[1]].update(slew_max_ps=number(fields[2], line), slew_pin=fields[3])
        elif kind == "nonnumeric" and len(fields) == 4:
            session["nonnumeric"].append(fields[1:])
        elif kind == "unclocked" and len(fields) == 2:
            session["unclocked"].append(fields[1])
        else:
            raise Stop(f"record line '{line}' cannot be parsed")

    if "parasitics" not in session:
        raise Stop("record has no session line")
    for clock in CLOCKS:
        if clock not in session["clocks"]:
            raise Stop(f"record has no figures for {clock}")
    return session


# --------------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------------

def judge(corner, mode, session):
    """PASS and FAIL lines for one session, as (passed, text) pairs."""
    where = f"{corner} {mode}"
    if "error" in session:
        return [(False, f"{where}: {session['error']}")]

    results = []
    macro_problems = []
    if len(session["macros"]) != MACROS:
        macro_problems.append(f"{len(session['macros'])} fakeram_256x128 macros found, {MACROS} expected")
    for name, reached in sorted(session["macros"].items()):
        if reached == "unconnected":
            macro_problems.append(f"macro clock pin unconnected: {name}/clk")
        elif reached == "none":
            macro_problems.append(f"macro clock pin reached by no clock: {name}/clk")
    results += [(False, f"{where}: {text}") for text in macro_problems]
    if not macro_problems:
        results.append((True, f"{where}: {MACROS} macro clock pins connected and clocked"))

    for clock in CLOCKS:
        pins = [entry for entry in session["nonnumeric"] if entry[0] == clock]
        if pins:
            _, pin, value = pins[0]
            results.append((False, f"{where} {clock}: arrival or slew is not a number at {len(pins)} "
                                   f"clock pins, the first {pin} ({value})"))
    if session["unclocked"]:
        shown = ", ".join(session["unclocked"][:5])
        results.append((False, f"{where}: {len(session['unclocked'])} register clock pins reached by "
                               f"neither clock ({shown})"))

    for clock in CLOCKS:
        figures = session["clocks"][clock]
        label = f"{where} {clock}"
        if figures["registers"] == 0:
            results.append((False, f"{label}: no register clock pins found"))
            continue
        if "insertion_max_ps" not in figures:
            results.append((False, f"{label}: no register clock pin has a numeric arrival"))
            continue

        latest = figures["insertion_max_ps"]
        results.append((latest <= INSERTION_LIMIT,
                        f"{label}: insertion delay {latest:.1f} ps at {figures['latest_pin']}, "
                        f"limit {INSERTION_LIMIT:.0f} ps"))
        skew = figures["skew_ps"]
        results.append((skew <= SKEW_LIMIT,
                        f"{label}: skew {skew:.1f} ps ({figures['insertion_min_ps']:.1f} ps at "
                        f"{figures['earliest_pin']}), limit {SKEW_LIMIT:.0f} ps"))
        limit = figures["slew_limit_ps"]
        if limit is not None:
            slew = figures["slew_max_ps"]
            results.append((slew <= limit, f"{label}: clock pin slew {slew:.1f} ps at {figures['slew_pin']}, "
                                           f"SDC limit {limit:.1f} ps"))
    return results


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def table(sessions):
    header = (f"{'corner':8} {'mode':6} {'clock':9} {'regs':>6} {'macros':>6} {'gates':>5} {'no arr':>6} "
              f"{'ins min':>8} {'mean':>7} {'max':>7} {'skew':>7} {'slew':>7}  slew limit")
    rows = [header, "-" * len(header)]
    for (corner, mode), session in sessions.items():
        if "error" in session:
            rows.append(f"{corner:8} {mode:6} session failed")
            continue
        for clock in CLOCKS:
            figures = session["clocks"][clock]
            unreached = sum(1 for entry in session["nonnumeric"] if entry[0] == clock)
            counts = (f"{corner:8} {mode:6} {clock:9} {figures['registers']:6} {figures['macros']:6} "
                      f"{figures['clock_gates']:5} {unreached:6}")
            if "insertion_max_ps" not in figures:
                rows.append(f"{counts}  no sinks")
                continue
            limit = figures["slew_limit_ps"]
            rows.append(f"{counts} {figures['insertion_min_ps']:8.1f} "
                        f"{figures['insertion_mean_ps']:7.1f} {figures['insertion_max_ps']:7.1f} "
                        f"{figures['skew_ps']:7.1f} {figures['slew_max_ps']:7.1f}  "
                        + ("no SDC limit" if limit is None else f"{limit:.1f}"))
    return rows


def summary_session(corner, mode, session):
    # Pin lists can run to thousands, so the summary keeps the first few and
    # the record file keeps them all.
    entry = dict(session, corner=corner, mode=mode)
    for key in ("nonnumeric", "unclocked"):
        if key in entry:
            entry[f"{key}_count"] = len(entry[key])
            entry[key] = entry[key][:20]
    return entry


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay, skew and clock pin slew of a database")
    parser.add_argument("database", help="clock-tree or routed OpenROAD database")
    parser.add_argument("output", help="folder for logs, tables and the JSON summary")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--extra-sdc", help="constraints read after the mode's own SDC")
    parser.add_argument("--sdc-prefix", default=SDC_PREFIX,
                        help=f"mode SDCs PREFIX.MODE.sdc, from the project's root (default {SDC_PREFIX})")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per openroad session")
    options = parser.parse_args()

    options.flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    options.database = os.path.abspath(options.database)
    options.output = os.path.abspath(options.output)
    if options.extra_sdc:
        options.extra_sdc = os.path.abspath(options.extra_sdc)
    os.makedirs(options.output, exist_ok=True)

    problems = []
    if not os.path.isfile(options.database):
        problems.append(f"database {options.database} not found")
    if options.extra_sdc and not os.path.isfile(options.extra_sdc):
        problems.append(f"constraints {options.extra_sdc} not found")
    for mode in options.modes:
        if not os.path.isfile(os.path.join(REPO, f"{options.sdc_prefix}.{mode}.sdc")):
            problems.append(f"constraints {options.sdc_prefix}.{mode}.sdc not found")
    if shutil.which("openroad") is None:
        problems.append("openroad not found on PATH")
    if problems:
        for text in problems:
            print(f"FAIL  {text}")
        print(f"0 passed, {len(problems)} failed")
        return 1

    # Two sessions of two threads each keep the run within four threads.
    start = time.monotonic()
    keys = [(corner, mode) for corner in options.corners for mode in options.modes]
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = {key: pool.submit(run_session, options, *key) for key in keys}
    sessions = {key: futures[key].result() for key in keys}
    seconds = round(time.monotonic() - start)

    rows = table(sessions)
    lines = [f"database {options.database}"]
    for (corner, mode), session in sessions.items():
        if "error" not in session:
            lines.append(f"{corner} {mode}: parasitics {session['parasitics']}, {session['seconds']} s")
    lines += [""] + rows + [""]

    results = []
    for (corner, mode), session in sessions.items():
        results += judge(corner, mode, session)
    passed = sum(1 for ok, _ in results if ok)
    failed = len(results) - passed
    lines += [f"{'PASS' if ok else 'FAIL'}  {text}" for ok, text in results]
    lines.append(f"run time {seconds} s")
    lines.append(f"{passed} passed, {failed} failed")

    with open(os.path.join(options.output, "clock_report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = {
        "database": options.database,
        "extra_sdc": options.extra_sdc,
        "sdc_prefix": options.sdc_prefix,
        "limits": {"insertion_ps": INSERTION_LIMIT, "skew_ps": SKEW_LIMIT},
        "sessions": [summary_session(corner, mode, session) for (corner, mode), session in sessions.items()],
        "results": [{"passed": ok, "text": text} for ok, text in results],
        "passed": passed,
        "failed": failed,
        "seconds": seconds,
    }
    with open(os.path.join(options.output, "clock_report.json"), "w") as handle:
        json.dump(summary, handle, indent=2)

    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
