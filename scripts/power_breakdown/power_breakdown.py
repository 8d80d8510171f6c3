#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py  Sign-off power by group and by class
# ==========================================================================

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ["clock", "sequential", "combinational", "macro", "internal", "switching", "leakage"]

CAPTURE = re.compile(r"^u_lane\d/u_line_buffer/(even_state|odd_state|even_word|odd_word|guide_bank0|guide_bank1)")
REGISTERS = re.compile(r"^(SDF|DFF|ASYNC|DHL|DLL)")
DELAY = re.compile(r"^clkdelay_")
LEAF_BUFFER = re.compile(r"^clkleaf_buffer")
LEAF_GATE = re.compile(r"_leaf\d+$")
TAP = re.compile(r"^clktap_")
HOLD = re.compile(r"^hold\d+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
THRESHOLD_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_figures(report):
    data = json.loads(report.read_text())
    figures = data.get("figures")
    if not isinstance(figures, dict):
        fail(f"no figures in {report}")
    values = {}
    for group in ["power"] + GROUPS:
        key = "power_mw" if group == "power" else f"{group}_power_mw"
        if key not in figures:
            fail(f"{key} missing from {report}")
        values[group] = float(figures[key])
    return values


def pick(header, *patterns):
    for pattern in patterns:
        for index, name in enumerate(header):
            if re.search(pattern, name, re.I):
                return index
    fail(f"no column for {patterns[0]} in the instance table ({', '.join(header)})")


def read_instances(table):
    rows = []
    with open(table, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if not header:
            fail(f"{table} is empty")
        columns = {
            "instance": pick(header, r"^inst", r"name"),
            "master": pick(header, r"master", r"cell", r"lib"),
            "internal": pick(header, r"internal"),
            "switching": pick(header, r"switch"),
            "leakage": pick(header, r"leak"),
            "total": pick(header, r"total"),
        }
        for number, line in enumerate(reader, start=2):
            if not line or line[0].startswith("#"):
                continue
            try:
                row = {key: line[index] for key, index in columns.items()}
                for key in ("internal", "switching", "leakage", "total"):
                    row[key] = float(row[key])
            except (IndexError, ValueError):
                fail(f"{table} line {number} not read: {line}")
            rows.append(row)
    if not rows:
        fail(f"no instance in {table}")
    return header, rows


def read_clock_cells(table):
    cells = {}
    with open(table, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            cells[row["instance"]] = (row["clock"], int(row["level"]))
    if not cells:
        fail(f"no clock cell in {table}")
    return cells


# --------------------------------------------------------------------------
# Classes
# --------------------------------------------------------------------------

def clock_kind(name, master):
    if DELAY.search(name):
        return "delay buffer (closure)"
    if LEAF_BUFFER.search(name):
        return "leaf buffer"
    if LEAF_GATE.search(name) or master.startswith("ICG"):
        return "leaf clock gate"
    if TAP.search(name):
        return "macro tap"
    return "tree buffer"


def module_class(name):
    if CAPTURE.search(name):
        return "line-buffer read capture"
    if name.startswith("u_register_file/"):
        return "register file"
    if name.startswith("u_config_crossing/"):
        return "configuration crossing"
    if re.match(r"^u_(west|east)_fifo", name) or "/u_exchange" in name:
        return "exchange FIFOs"
    if re.match(r"^u_lane\d/u_line_buffer/", name):
        return "line buffer, other"
    if re.match(r"^u_lane\d/", name):
        return "lane stages"
    return "other"


def classify(row, clock_cells):
    name, master = row["instance"], row["master"]
    if master.startswith("fakeram"):
        return "SRAM macros"
    if name in clock_cells:
        clock, level = clock_cells[name]
        return f"clock {clock}: {clock_kind(name, master)}"
    if HOLD.search(name):
        return "hold buffers"
    if PHYSICAL.search(master):
        return "taps, fill and decap"
    kind = "registers" if REGISTERS.search(master) else "logic"
    return f"{kind}: {module_class(name)}"


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def table(title, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)))
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="sign-off power by group and by class")
    parser.add_argument("report", type=Path, help="report.json of a sign-off run with the power group")
    parser.add_argument("instances", type=Path, help="power/instances.tsv of that run")
    parser.add_argument("clock_cells", type=Path, help="clock cells of the same database (clock_cells.tcl)")
    parser.add_argument("--macro-mw", type=float, required=True,
                        help="power added to each SRAM by the sign-off configuration, which its instance table leaves out")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    for path in (options.report, options.instances, options.clock_cells):
        if not path.is_file():
            fail(f"{path} not found")
    figures = read_figures(options.report)
    header, rows = read_instances(options.instances)
    clock_cells = read_clock_cells(options.clock_cells)

    # The table is in W and leaves out the SRAM adders, so with them its
    # total must match the figure
    scale = 1e3
    macros = sum(1 for row in rows if row["master"].startswith("fakeram"))
    added = macros * options.macro_mw
    total = sum(row["total"] for row in rows)
    if abs(total * scale + added - figures["power"]) > 0.001 * figures["power"]:
        fail(f"instance total {total * scale:.3f} mW and {added:.1f} mW for {macros} SRAMs do not match power_mw {figures['power']:.3f}")

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        entry = sums[classify(row, clock_cells)]
        entry[0] += 1
        entry[1] += row["internal"] * scale
        entry[2] += row["switching"] * scale
        entry[3] += row["leakage"] * scale
        entry[4] += row["total"] * scale

    levels = defaultdict(lambda: [0, 0.0])
    for row in rows:
        if row["instance"] not in clock_cells:
            continue
        clock, level = clock_cells[row["instance"]]
        match = THRESHOLD.search(row["master"])
        vt = THRESHOLD_NAMES[match.group(1)] if match else "other"
        entry = levels[(clock, level, clock_kind(row["instance"], row["master"]), vt)]
        entry[0] += 1
        entry[1] += row["total"] * scale

    leakage = defaultdict(lambda: [0, 0.0])
    for row in rows:
        match = THRESHOLD.search(row["master"])
        vt = THRESHOLD_NAMES[match.group(1)] if match else ("SRAM" if row["master"].startswith("fakeram") else "other")
        leakage[vt][0] += 1
        leakage[vt][1] += row["leakage"] * scale

    text = [table("Power by group (sign-off figures, mW)", ["Group", "mW"],
                  [[group, f"{figures[group]:.2f}"] for group in ["power"] + GROUPS])]
    text.append(table("Power by class (instance table, mW)", ["Class", "Cells", "Internal", "Switching", "Leakage", "Total"],
                      [[name, count, f"{a:.3f}", f"{b:.3f}", f"{c:.4f}", f"{d:.3f}"]
                       for name, (count, a, b, c, d) in sorted(sums.items(), key=lambda item: -item[1][4])]
                      + [["SRAM adders", macros, "", "", "", f"{added:.3f}"],
                         ["all", len(rows), "", "", "", f"{total * scale + added:.3f}"]]))
    text.append(table("Clock cells by level and threshold (mW)", ["Clock", "Level", "Kind", "Vt", "Cells", "Total"],
                      [[clock, level, kind, vt, count, f"{power:.3f}"]
                       for (clock, level, kind, vt), (count, power) in sorted(levels.items())]))
    text.append(table("Leakage by threshold (mW)", ["Vt", "Cells", "Leakage"],
                      [[vt, count, f"{power:.4f}"] for vt, (count, power) in sorted(leakage.items())]))
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(text))
    print("\n".join(text))
    print(f"power_breakdown: {len(rows)} instances and the SRAM adders, {total * scale + added:.2f} mW against {figures['power']:.2f} mW")


if __name__ == "__main__":
    sys.exit(main())
