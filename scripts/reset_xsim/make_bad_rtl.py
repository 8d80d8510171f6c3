#!/usr/bin/env python3
# ============================================================
# make_bad_rtl.py  RTL copy with one output reset removed
# ============================================================

import argparse
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def patch(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"{path.name}: patch anchor not found exactly once")
    path.write_text(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, default=ROOT / "rtl")
    parser.add_argument("--out", type=Path, default=ROOT / "build/reset_xsim/bad")
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for source in sorted(args.source.glob("*.sv")):
        shutil.copy(source, args.out / source.name)

    # Lane 0 is the only lane without a left neighbour, so HAS_LEFT selects
    # its output buffer alone. The register behind m_axis0_tvalid then keeps
    # whatever it powered up with, which the port shows once the reset ends.
    patch(args.out / "stream_skid.sv",
          "  parameter int WIDTH = 8\n",
          "  parameter int WIDTH = 8,\n  parameter bit VALID_RESET = 1'b1\n")
    patch(args.out / "stream_skid.sv",
          "      out_valid_reg <= 1'b0;\n",
          "      if (VALID_RESET)\n        out_valid_reg <= 1'b0;\n")
    patch(args.out / "depth_lane.sv",
          "  stream_skid #(\n    .WIDTH (44)\n  ) u_output_skid (",
          "  stream_skid #(\n    .WIDTH       (44),\n    .VALID_RESET (HAS_LEFT)\n  ) u_output_skid (")
    print(f"bad RTL written to {args.out}")


if __name__ == "__main__":
    main()
