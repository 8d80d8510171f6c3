#!/usr/bin/env python3
# ==========================================================================
# make_summary.py  One-page run summary of a revision
# ==========================================================================

import argparse
import json
import os
import re
import sys
import textwrap

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CLOCK_CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
CLOCKS = ("core_clk", "HCLK")
RAILS = ("VDD", "VSS")

# Item types that make up the sign-off command's setup and hold figures
SETUP_ITEMS = ("setup", "output_setup", "recovery")
HOLD_ITEMS = ("hold", "output_hold", "removal")

SLACK_TEXT = re.compile(r"^(\S+) ns \([^)]*\), (\S+) to (\S+)$")
DROP_TEXT = re.compile(r"^(\S+) % \(at most ([^)]*)\), (\S+) mV at (\S+) \(([^,]+), ([^)]+)\)$")
CONGESTION_ROW = re.compile(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
WIRELENGTH = re.compile(r"GRT-0018\] Total wirelength: (\d+) um")


class Stop(Exception):
    pass


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_text(path, what):
    if not os.path.isfile(path):
        raise Stop(f"no {what} at {path}")
    with open(path) as handle:
        return handle.read()


def read_json(path, what):
    text = read_text(path, what)
    try:
        return json.loads(text)
    except ValueError as problem:
        raise Stop(f"{what} {path} is not JSON: {problem}")


def figure(report, name):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        raise Stop(f"sign-off report has no figure {name}")


def check(report, name):
    try:
        return report["checks"][name]
    except (KeyError, TypeError):
        raise Stop(f"sign-off report has no check {name}")


# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

def worst_path(items, kinds, mode, corner, expected):
    paths = []
    for kind in kinds:
        name = f"{kind}/{mode}/{corner}"
        if name not in items:
            continue
        match = SLACK_TEXT.match(items[name])
        if not match:
            raise Stop(f"cannot read the slack item {name}: {items[name]!r}")
        paths.append((float(match.group(1)), kind, match.group(2), match.group(3)))
    if not paths:
        raise Stop(f"sign-off report has none of the items {', '.join(kinds)} for {mode} {corner}")

    slack, kind, start, end = min(paths)
    # Items round the slack to five digits, the figure does not.
    if abs(slack - expected) > max(5e-4, 1e-4 * abs(expected)):
        raise Stop(f"{kind}/{mode}/{corner} reads {slack} ns, the figure {expected} ns")
    return kind, start, end


def timing(report):
    items = {item["name"]: item["text"] for item in check(report, "slack").get("items", [])}
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for side, kinds in (("setup", SETUP_ITEMS), ("hold", HOLD_ITEMS)):
                slack = figure(report, f"{side}_slack_{mode}_{corner}_ns")
                kind, start, end = worst_path(items, kinds, mode, corner, slack)
                rows.append((mode, corner, kind.replace("_", " "), f"{slack * 1000:+.1f}",
                             literal(start), literal(end)))
    return rows


def verdict(report):
    if "verdict" not in report:
        raise Stop("sign-off report has no verdict")
    failed = [name for name, result in report.get("checks", {}).items() if result.get("status") == "fail"]
    return report["verdict"], failed


# --------------------------------------------------------------------------
# Congestion
# --------------------------------------------------------------------------

def congestion(text):
    blocks = text.split("Final congestion report:")
    if len(blocks) < 2:
        raise Stop("global-route log holds no final congestion report (GRT-0096)")
    # The last report belongs to the routing that was kept.
    block = blocks[-1]
    rows = []
    for line in block.splitlines()[1:]:
        match = CONGESTION_ROW.match(line.strip())
        if match:
            rows.append(match.groups())
            if match.group(1) == "Total":
                break
    if not rows or rows[-1][0] != "Total":
        raise Stop("cannot read the final congestion report of the global-route log")
    length = WIRELENGTH.search(block)
    if not length:
        raise Stop("global-route log gives no total wirelength after its congestion report (GRT-0018)")
    return [row for row in rows if int(row[1]) > 0], int(length.group(1))


# --------------------------------------------------------------------------
# IR drop
# --------------------------------------------------------------------------

def drops(report):
    items = {item["name"]: item for item in check(report, "ir").get("items", [])}
    rows = []
    for rail in RAILS:
        name = f"drop/{rail}"
        if name not in items:
            raise Stop(f"sign-off report has no item ir {name}")
        match = DROP_TEXT.match(items[name]["text"])
        if not match:
            raise Stop(f"cannot read the IR item {name}: {items[name]['text']!r}")
        percent, limit, millivolts, where, x, y = match.groups()
        rows.append((rail, f"{float(percent):.2f}", millivolts, limit, literal(where), f"{x}, {y}",
                     items[name]["status"]))
    return rows


# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

def clock_tree(record):
    sessions = {}
    for session in record.get("sessions", []):
        sessions[(session.get("corner"), session.get("mode"))] = session

    rows = []
    for corner, kit in CLOCK_CORNERS:
        for clock in CLOCKS:
            groups = {}
            for mode in MODES:
                session = sessions.get((corner, mode))
                if session is None or "error" in session:
                    raise Stop(f"clock report has no figures for {corner} {mode}")
                try:
                    figures = session["clocks"][clock]
                    key = tuple(f"{figures[name]:.1f}" for name in
                                ("insertion_min_ps", "insertion_mean_ps", "insertion_max_ps", "skew_ps"))
                except (KeyError, TypeError, ValueError):
                    raise Stop(f"clock report has no insertion and skew for {clock} at {corner} {mode}")
                groups.setdefault(key, []).append(mode)
            for key, modes in groups.items():
                rows.append((kit, clock, ", ".join(modes)) + key)

    if "passed" not in record or "failed" not in record:
        raise Stop("clock report has no result count")
    failures = [result["text"] for result in record.get("results", []) if not result.get("passed")]
    return rows, record["passed"], record["failed"], failures


# --------------------------------------------------------------------------
# Page
# --------------------------------------------------------------------------

def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def literal(name):
    return f"``{name}``"


def paragraph(text):
    return textwrap.fill(text, 76, break_long_words=False, break_on_hyphens=False)


def section(number, title):
    heading = f"{number} {title}"
    return f"{heading}\n{'=' * len(heading)}\n"


def source(run):
    return f"run {run[0]} (commit {run[1]})"


# The kit has a typical view of the SRAM macro only, and every corner reads
# it with a 10% derate, so a figure at SS or FF that rests on it is an
# estimate. The page says so under each table of timing, slew or power.
def estimate(corners):
    return paragraph("Every corner uses the typical view of the SRAM macro with a 10% derate, "
                     f"so the figures at {corners} are estimates.")


# What the page calls each build that it summarises
SUBJECTS = {"base": ("base revision summary", "the base revision"),
            "eco": ("eco revision summary", "the eco revision"),
            "1ghz": ("1.0 GHz grade summary", "the 1.0 GHz grade"),
            "lp": ("low-power derivative summary", "the low-power derivative")}


def page(options, signoff, route, clocks):
    name = os.path.basename(options.output)
    heading, subject = SUBJECTS[options.revision]
    title = f"Depth completion engine: {heading}"
    rule = ".. " + "=" * 74
    out = [rule, f".. {name}  Generated by scripts/summary/make_summary.py, do not edit", rule, "",
           "=" * len(title), title, "=" * len(title), ""]

    result, failed = verdict(signoff)
    text = (f"The sign-off command gave the verdict {result} on {subject} in "
            f"{source(options.signoff_run)}.")
    if failed:
        text += f" These checks failed: {', '.join(failed)}."
    out += [section(1, "Sign-off"), paragraph(text), ""]

    text = (f"The worst setup and hold paths of each mode and corner in {source(options.signoff_run)} "
            "are given below, with slack in ps. The setup side covers register, output and recovery "
            "paths, and the hold side register, output and removal paths.")
    out += [section(2, "Timing"), paragraph(text), "",
            table(("Mode", "Corner", "Check", "Slack", "Start", "End"), timing(signoff)), "",
            estimate("SS and FF"), ""]

    rows, length = congestion(route)
    text = (f"Global routing in {source(options.global_route_run)} ended with {rows[-1][6]} overflow "
            f"and {length / 1000:.1f} mm of wire ({os.path.basename(options.global_route)}). The use of "
            "each layer is given below.")
    rows = [(layer, resource, demand, usage, f"{h} / {v} / {total}")
            for layer, resource, demand, usage, h, v, total in rows]
    out += [section(3, "Global route"), paragraph(text), "",
            table(("Layer", "Resource", "Demand", "Usage (%)", "Overflow H / V / total"), rows), ""]

    text = (f"The static drop of each rail in {source(options.signoff_run)} is given below, with the "
            "instance that sees the worst drop and its location in um.")
    out += [section(4, "IR drop"), paragraph(text), "",
            table(("Rail", "Drop (%)", "Drop (mV)", "Limit (%)", "Worst at", "x, y", "Result"), drops(signoff)), ""]

    rows, passed, failed, failures = clock_tree(clocks)
    text = (f"The project's clock report on {source(options.clock_report_run)} gives the insertion delay "
            "and skew below, in ps, over the register and macro clock pins. The figures carry the late "
            "derate and the clock port driver of the SDC.")
    out += [section(5, "Clock tree"), paragraph(text), "",
            table(("Corner", "Clock", "Modes", "Min", "Mean", "Max", "Skew"), rows), "",
            estimate("SS and FF"), ""]
    text = f"The clock report ended with {passed} passed and {failed} failed."
    if failures:
        out += [paragraph(text + " The failures were:"), ""]
        out += [f"* {line}" for line in failures] + [""]
    else:
        out += [paragraph(text), ""]
    if options.revision == "lp":
        out += power(options, signoff)
    return "\n".join(out)


# The derivative's goal is its power, so its page gives the command's
# figures by group. The other pages stay as they were generated.
POWER_GROUPS = (("Total", "power_mw"), ("Clock network", "clock_power_mw"),
                ("Registers (sequential)", "sequential_power_mw"),
                ("Logic (combinational)", "combinational_power_mw"),
                ("SRAMs, with the added power of each", "macro_power_mw"),
                ("Internal", "internal_power_mw"), ("Switching", "switching_power_mw"),
                ("Leakage", "leakage_power_mw"))


def power(options, signoff):
    rows = [(name, f"{figure(signoff, key):.2f}") for name, key in POWER_GROUPS]
    outside = figure(signoff, "power_mw") - figure(signoff, "macro_power_mw")
    rows.insert(5, ("Outside the SRAMs", f"{outside:.2f}"))
    text = (f"The sign-off command's power at SS on the released workload in "
            f"{source(options.signoff_run)} is given below by group, in mW.")
    return [section(6, "Power"), paragraph(text), "", table(("Group", "mW"), rows), "",
            estimate("SS"), ""]


def main():
    parser = argparse.ArgumentParser(description="Write the one-page summary of a revision from its run's reports.")
    parser.add_argument("--revision", required=True, choices=tuple(SUBJECTS))
    parser.add_argument("--run", required=True, nargs=2, metavar=("NAME", "COMMIT"),
                        help="run and commit that every figure comes from, unless named below")
    parser.add_argument("--signoff", required=True, metavar="REPORT_JSON", help="sign-off command's report.json")
    parser.add_argument("--global-route", required=True, metavar="LOG", help="flow's global-route log")
    parser.add_argument("--clock-report", required=True, metavar="JSON", help="clock report's clock_report.json")
    parser.add_argument("--signoff-run", nargs=2, metavar=("NAME", "COMMIT"))
    parser.add_argument("--global-route-run", nargs=2, metavar=("NAME", "COMMIT"))
    parser.add_argument("--clock-report-run", nargs=2, metavar=("NAME", "COMMIT"))
    parser.add_argument("--output", required=True, metavar="RST")
    options = parser.parse_args()
    for name in ("signoff_run", "global_route_run", "clock_report_run"):
        if getattr(options, name) is None:
            setattr(options, name, options.run)

    try:
        signoff = read_json(options.signoff, "sign-off report")
        route = read_text(options.global_route, "global-route log")
        clocks = read_json(options.clock_report, "clock report")
        text = page(options, signoff, route, clocks)
    except Stop as problem:
        sys.exit(f"make_summary.py: {problem}; {options.output} not written")

    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"wrote {options.output}")


if __name__ == "__main__":
    main()
