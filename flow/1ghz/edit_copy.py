#!/usr/bin/env python3
# ==========================================================================
# edit_copy.py  Run-time copy of a flow script with one line replaced
# ==========================================================================

import sys
from pathlib import Path

RELEASED_SDC = "constraints/depth_completion."


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: edit_copy.py SCRIPT COPY LINE NEW_LINE")
    script, copy, line, new_line = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], sys.argv[4]

    # The line is matched without its indent, which the copy keeps
    lines = script.read_text().splitlines(keepends=True)
    found = [index for index, text in enumerate(lines) if text.strip() == line]
    if len(found) != 1:
        sys.exit(f"FAIL  {script}: {len(found)} lines read '{line}', exactly one expected")
    index = found[0]
    indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + new_line + "\n"

    # A released constraints path left anywhere else would mix the base's
    # constraints into the grade's run.
    left = [number + 1 for number, text in enumerate(lines) if RELEASED_SDC in text]
    if left:
        sys.exit(f"FAIL  {script}: released constraints still read at line {', '.join(map(str, left))}")

    copy.parent.mkdir(parents=True, exist_ok=True)
    staged = copy.with_name(copy.name + ".new")
    staged.write_text("".join(lines))
    staged.replace(copy)
    print(f"{copy}: {script} with line {index + 1} replaced")


if __name__ == "__main__":
    sys.exit(main())
