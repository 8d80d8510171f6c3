#!/usr/bin/env python3
# ============================================================
# summary.py  Results table of the mutant proofs
# ============================================================

import json
import sys
from pathlib import Path

OUTCOMES = {"proved": "proved equal", "difference": "counterexample", "covered": "covered"}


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
        concluded &= r["outcome"] in OUTCOMES
        print(f"{name:24s} {r['mutant']:6d}  {r['mode']:5s} {r['engine']:13s} {r['timeout_s']:7d}s  "
              f"{outcome:15s} {r['seconds']:5d}s  {r['detail']}")
    sys.exit(0 if concluded else 1)


if __name__ == "__main__":
    main()
