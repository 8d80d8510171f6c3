#!/usr/bin/env python3
# ==========================================================================
# check_period.py  core_clk period of the SDCs that the grade writes
# ==========================================================================

import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LIMITS = ROOT / "signoff/depth_completion_1ghz.limits.toml"
CLOCK = "core_clk"


def specified_ps(mode):
    with open(LIMITS, "rb") as handle:
        clocks = tomllib.load(handle)["timing"]["clock"]
    for clock in clocks:
        if clock["name"] == CLOCK and mode in clock.get("modes", [mode]):
            return 1000.0 * clock["period_ns"]
    sys.exit(f"FAIL  no {CLOCK} period for mode {mode} in {LIMITS.name}")


# OpenSTA breaks long commands with a backslash at the line end
def written_ps(path):
    commands = path.read_text().replace("\\\n", " ").splitlines()
    periods = []
    for command in commands:
        if not command.startswith("create_clock"):
            continue
        name = re.search(r"-name\s+\{?([^\s}]+)\}?", command)
        period = re.search(r"-period\s+(\S+)", command)
        if name and name.group(1) == CLOCK and period:
            periods.append(float(period.group(1)))
    return periods


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_period.py MODE SDC...")
    mode = sys.argv[1]
    expected = specified_ps(mode)
    failed = 0
    for name in sys.argv[2:]:
        path = Path(name)
        periods = written_ps(path) if path.is_file() else None
        if periods is None:
            text = "not found"
        elif len(periods) != 1:
            text = f"{len(periods)} clocks named {CLOCK}"
        elif abs(periods[0] - expected) > 0.001:
            text = f"{CLOCK} period {periods[0]:g} ps, not the {expected:g} ps of {mode} mode"
        else:
            print(f"PASS  {path}: {CLOCK} period {periods[0]:g} ps")
            continue
        print(f"FAIL  {path}: {text}")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
