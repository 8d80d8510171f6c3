#!/usr/bin/env python3
# ==========================================================================
# design_json.py  Design description of the 1.0 GHz grade
# ==========================================================================

import argparse
import json
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LIMITS = ROOT / "signoff/depth_completion_1ghz.limits.toml"
CLOCK = "core_clk"


def main():
    parser = argparse.ArgumentParser(description="design.json with the grade's core period and flow files")
    parser.add_argument("released", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--config", required=True, help="ORFS design settings of the grade")
    parser.add_argument("--sdc", required=True, nargs="+", help="constraints of the grade's main mode")
    options = parser.parse_args()

    with open(LIMITS, "rb") as handle:
        clocks = tomllib.load(handle)["timing"]["clock"]
    periods = [clock["period_ns"] for clock in clocks
               if clock["name"] == CLOCK and "func" in clock.get("modes", ["func"])]
    if len(periods) != 1:
        sys.exit(f"FAIL  {len(periods)} func periods of {CLOCK} in {LIMITS.name}")

    design = json.loads(options.released.read_text())
    entries = [clock for clock in design["clocks"] if clock["port"] == CLOCK]
    if len(entries) != 1:
        sys.exit(f"FAIL  {len(entries)} clocks on port {CLOCK} in {options.released}")
    entries[0]["period_ns"] = periods[0]
    entries[0]["target_ns"] = periods[0]
    for name in [options.config] + options.sdc:
        if not (ROOT / name).is_file():
            sys.exit(f"FAIL  {name} not found")
    design["flow"] = dict(design["flow"], config=options.config, sdc=options.sdc)

    options.output.parent.mkdir(parents=True, exist_ok=True)
    staged = options.output.with_name(options.output.name + ".new")
    staged.write_text(json.dumps(design, indent=2) + "\n")
    staged.replace(options.output)


if __name__ == "__main__":
    sys.exit(main())
