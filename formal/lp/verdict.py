#!/usr/bin/env python3
# ============================================================
# verdict.py  Pass or fail of one low-power proof run
# ============================================================

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--expect", choices=["proved", "counterexample"], required=True)
    parser.add_argument("--failing", help="part of the name of a check that the counterexample must break")
    args = parser.parse_args()

    build = Path(args.build)
    result_file = build / "results" / f"{args.run}.json"
    report_file = build / "runs" / args.run / "miter_report.json"
    if not result_file.exists() or not report_file.exists():
        print(f"{args.run}: FAIL, no result, the run did not finish")
        sys.exit(1)
    result = json.loads(result_file.read_text())
    report = json.loads(report_file.read_text())
    outcome = result["outcome"]
    seconds = result["seconds"]
    left = len(result.get("checks_left", []))

    # Nothing may be kept apart, or the proof would not cover it
    problems = []
    if report["own_registers"] or report["own_rams"]:
        problems.append("state kept apart")
    if args.expect == "proved" and outcome != "proved":
        problems.append(f"{outcome}")
    if args.expect == "counterexample":
        if outcome not in ("difference", "not proved") or not result.get("trace"):
            problems.append(f"{outcome}, no counterexample")
        elif args.failing and not any(args.failing in check for check in result.get("failed", [])):
            problems.append(f"counterexample misses {args.failing}")

    shared = f"{report['shared_registers']} registers and {report['shared_rams']} SRAMs shared"
    verdict = "FAIL" if problems else "PASS"
    expected = {"proved": "proved equal", "counterexample": "counterexample"}[args.expect]
    detail = ", ".join(problems) if problems else f"{expected} as expected"
    print(f"{args.run}: {verdict}, {detail}, {shared}, {left} checks left after merging, {seconds} s, "
          f"{result['detail']}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
