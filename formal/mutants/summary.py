#!/usr/bin/env python3
# ============================================================
# summary.py  Results table of the mutant proofs
# ============================================================

import json
import sys
from pathlib import Path

OUTCOMES = {"proved": "proved equal", "difference": "counterexample", "covered": "covered"}

# Runs that take the invariants of other runs as assumptions
ASSUMES = {
    "mutant99_tied": [f"mutant99_tied_lane{lane}" for lane in range(4)],
    "mutant29_tied": [f"mutant29_tied_lane{lane}" for lane in range(4)],
    "mutant97_tied_lemmas": ["mutant99_tied_lane2"],
}


def open_assumptions(results, r):
    """Runs whose invariants r assumes and which did not prove them on the same files."""
    missing = []
    for name in ASSUMES.get(r["run"], []):
        path = results / f"{name}.json"
        other = json.loads(path.read_text()) if path.exists() else {}
        same_files = (other.get("rtl_digest") is not None and other.get("rtl_digest") == r.get("rtl_digest") and
                      all(r.get("lemma_digests", {}).get(file) == value
                          for file, value in other.get("lemma_digests", {}).items()))
        if other.get("outcome") != "proved" or not same_files:
            missing.append(name)
    return missing


def main():
    results = Path(sys.argv[1])
    names = sys.argv[2:]
    concluded = True
    print(f"{'run':24s} {'mutant':>6s}  {'mode':5s} {'engine':13s} {'time-out':>8s}  {'outcome':15s} {'time':>6s}  detail")
    for name in names:
        path = results / f"{name}.json"
        if not path.exists():
            print(f"{name:24s} no result")
            concluded = False
            continue
        r = json.loads(path.read_text())
        outcome = OUTCOMES.get(r["outcome"], r["outcome"])
        detail = r["detail"]
        open_runs = open_assumptions(results, r) if r["outcome"] == "proved" else []
        if open_runs:
            outcome = "assumes open"
            detail = f"assumes what {', '.join(open_runs)} did not prove on the same RTL and lemmas, {detail}"
        concluded &= r["outcome"] in OUTCOMES and not open_runs
        print(f"{name:24s} {r['mutant']:6d}  {r['mode']:5s} {r['engine']:13s} {r['timeout_s']:7d}s  "
              f"{outcome:15s} {r['seconds']:5d}s  {detail}")
    sys.exit(0 if concluded else 1)


if __name__ == "__main__":
    main()
