#!/usr/bin/env python3
# ==========================================================================
# recursion_reserve.py  Setup reserve on the recursion paths at SS
# ==========================================================================

import argparse
import json
import math
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))

RESERVE_PS = 5.0
SDC_PREFIX = "constraints/depth_completion"

LANES = ("0", "1", "2", "3")
GROUPS = ("result_distance", "result_tag", "best_state", "best_edge", "write_data")
LABELS = {"result_distance": "result_distance", "result_tag": "result_tag", "best_state": "best_state",
          "best_edge": "best_edge", "write_data": "line-buffer write data"}
MACROS = 12
THREADS = 2


class Stop(Exception):
    pass


# --------------------------------------------------------------------------
# Session
# --------------------------------------------------------------------------

def run_session(options):
    record = os.path.join(options.output, "record.txt")
    log = os.path.join(options.output, "openroad.log")
    if os.path.exists(record):
        os.remove(record)

    env = dict(os.environ, FLOW_HOME=options.flow_home, ODB_FILE=options.database, SPEF_FILE=options.spef,
               RECORD_FILE=record, SDC_PREFIX=options.sdc_prefix)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
               os.path.join(HERE, "recursion_reserve.tcl")]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPO, env=env,
                                    timeout=options.timeout)
    except subprocess.TimeoutExpired:
        raise Stop(f"session timed out after {options.timeout} s, see {log}")
    seconds = round(time.monotonic() - start)
    if result.returncode != 0:
        raise Stop(f"openroad exited with {result.returncode}: {last_error(log)}, see {log}")
    session = parse_record(record)
    session["seconds"] = seconds
    return session


def last_error(log):
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    errors = [line for line in lines if line.startswith("Error") or "[ERROR" in line]
    return (errors or lines or ["empty log"])[-1]


def number(text, line):
    try:
        value = float(text)
    except ValueError:
        raise Stop(f"'{text}' is not a number in record line '{line}'")
    if not math.isfinite(value):
        raise Stop(f"'{text}' is not a finite number in record line '{line}'")
    return value


def parse_record(path):
    if not os.path.isfile(path):
        raise Stop("session wrote no record")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[-1] != "end":
        raise Stop("record ends early")

    session = {"endpoints": [], "unconstrained": [], "unannotated": [], "tied": []}
    for line in lines[:-1]:
        fields = line.split()
        kind = fields[0]
        if kind == "session" and fields[1:] == ["slow", "func"]:
            session["session"] = "slow func"
        elif kind == "unannotated" and len(fields) == 2:
            session["unannotated_drivers"] = int(number(fields[1], line))
        elif kind == "tied" and len(fields) == 3:
            session["tied"].append(fields[2])
        elif kind == "macros" and len(fields) == 2:
            session["macros"] = int(number(fields[1], line))
        elif kind == "endpoint" and len(fields) == 6 and fields[1] in GROUPS and fields[4] in ("yes", "no"):
            _, group, lane, slack, annotated, pin = fields
            if slack in ("INF", "-INF"):
                session["unconstrained"].append(pin)
                continue
            if annotated == "no":
                session["unannotated"].append(pin)
            session["endpoints"].append({"group": group, "lane": lane, "slack_ps": number(slack, line), "pin": pin})
        else:
            raise Stop(f"record line '{line}' cannot be parsed")

    for key in ("session", "unannotated_drivers", "macros"):
        if key not in session:
            raise Stop(f"record has no {key} line")
    return session


# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

def worst(endpoints):
    return min(endpoints, key=lambda entry: entry["slack_ps"]) if endpoints else None


def figures(session):
    by_lane = {}
    for lane in sorted({entry["lane"] for entry in session["endpoints"]} | set(LANES)):
        by_lane[lane] = {group: [entry for entry in session["endpoints"] if entry["lane"] == lane
                                 and entry["group"] == group] for group in GROUPS}
    by_group = {group: [entry for entry in session["endpoints"] if entry["group"] == group] for group in GROUPS}
    return by_lane, by_group


def cell(endpoints):
    found = worst(endpoints)
    return f"{found['slack_ps']:8.1f} ({len(endpoints):3})" if found else f"{'none':>8} (  0)"


def table(by_lane, by_group):
    header = f"{'lane':6}" + "".join(f"{LABELS[group]:>24}" for group in GROUPS) + f"{'lane worst':>12}"
    rows = ["Worst setup slack in ps (endpoints) per lane", header, "-" * len(header)]
    for lane, groups in by_lane.items():
        lane_worst = worst([entry for endpoints in groups.values() for entry in endpoints])
        rows.append(f"{lane:6}" + "".join(f"{cell(groups[group]):>24}" for group in GROUPS)
                    + (f"{lane_worst['slack_ps']:12.1f}" if lane_worst else f"{'none':>12}"))

    rows += ["", "Worst setup slack in ps per group"]
    header = f"{'group':24} {'endpoints':>9} {'worst':>8}  endpoint"
    rows += [header, "-" * len(header)]
    for group, endpoints in by_group.items():
        found = worst(endpoints)
        rows.append(f"{LABELS[group]:24} {len(endpoints):9} "
                    + (f"{found['slack_ps']:8.1f}  {found['pin']}" if found else f"{'none':>8}"))
    return rows


def judge(session, by_lane, reserve):
    problems = []
    if session["macros"] != MACROS:
        problems.append(f"{session['macros']} fakeram_256x128 macros found, {MACROS} expected")
    for lane in LANES:
        for group in GROUPS:
            if not by_lane[lane][group]:
                problems.append(f"lane {lane}: no {LABELS[group]} endpoint found")
    strays = sorted(set(by_lane) - set(LANES))
    if strays:
        problems.append(f"endpoints outside lanes 0 to 3: {', '.join(strays)}")
    if session["unconstrained"]:
        problems.append(f"{len(session['unconstrained'])} endpoints have no setup check, the first "
                        f"{session['unconstrained'][0]}")
    if session["unannotated"]:
        problems.append(f"{len(session['unannotated'])} endpoint nets have no parasitics in the SPEF, the first "
                        f"{session['unannotated'][0]}")

    results = [(False, text) for text in problems]
    found = worst(session["endpoints"])
    if found:
        results.append((found["slack_ps"] >= reserve,
                        f"recursion reserve: worst setup slack {found['slack_ps']:.1f} ps at {found['pin']}, "
                        f"reserve {reserve:.1f} ps"))
    return results


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Setup slack at SS on the recursion paths of every lane")
    parser.add_argument("database", help="routed OpenROAD database")
    parser.add_argument("output", help="folder for the log, record and summary")
    parser.add_argument("--spef", help="parasitics of the database (default: beside it, .spef)")
    parser.add_argument("--reserve", type=float, default=RESERVE_PS, help="least slack allowed, in ps")
    parser.add_argument("--sdc-prefix", default=SDC_PREFIX,
                        help=f"func constraints PREFIX.func.sdc, from the project's root (default {SDC_PREFIX})")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the openroad session")
    options = parser.parse_args()

    options.flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    options.database = os.path.abspath(options.database)
    options.spef = os.path.abspath(options.spef or os.path.splitext(options.database)[0] + ".spef")
    options.output = os.path.abspath(options.output)
    os.makedirs(options.output, exist_ok=True)

    lines = [f"database   {options.database}", f"parasitics {options.spef}"]
    problems = []
    constraints = os.path.join(REPO, f"{options.sdc_prefix}.func.sdc")
    for what, path in (("database", options.database), ("parasitics", options.spef), ("constraints", constraints)):
        if not os.path.isfile(path):
            problems.append(f"{what} {path} not found")
    if shutil.which("openroad") is None:
        problems.append("openroad not found on PATH")

    session = None
    if not problems:
        try:
            session = run_session(options)
        except Stop as problem:
            problems.append(str(problem))

    results = [(False, text) for text in problems]
    summary = {"database": options.database, "spef": options.spef, "sdc_prefix": options.sdc_prefix,
               "reserve_ps": options.reserve}
    if session:
        by_lane, by_group = figures(session)
        lines.append(f"corner SS, mode func, {session['seconds']} s, "
                     f"{session['unannotated_drivers']} drivers without parasitics in the design, "
                     f"{len(session['tied'])} write data pins tied off")
        lines += [""] + table(by_lane, by_group) + [""]
        results += judge(session, by_lane, options.reserve)
        summary["tied"] = session["tied"]
        summary["lanes"] = {lane: {group: worst(endpoints) for group, endpoints in groups.items()}
                            for lane, groups in by_lane.items()}
        summary["groups"] = {group: dict(worst(endpoints) or {}, endpoints=len(endpoints))
                             for group, endpoints in by_group.items()}
    else:
        lines.append("")

    passed = sum(1 for ok, _ in results if ok)
    failed = len(results) - passed
    lines += [f"{'PASS' if ok else 'FAIL'}  {text}" for ok, text in results]
    lines.append(f"{passed} passed, {failed} failed")
    summary.update(results=[{"passed": ok, "text": text} for ok, text in results], passed=passed, failed=failed)

    with open(os.path.join(options.output, "recursion_reserve.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(options.output, "recursion_reserve.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    print("\n".join(lines))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
