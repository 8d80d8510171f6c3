#!/usr/bin/env python3
# ============================================================
# show_trace.py  Table of chosen signals from a miter trace
# ============================================================

import re
import sys


def read_vcd(path):
    codes, values, times = {}, {}, []
    scope = []
    current = {}
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                if times:
                    values[times[-1]] = dict(current)
                times.append(int(words[0][1:]))
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    current[name] = words[0][0]
            elif words[0][0] == "b":
                for name in codes.get(words[1], []):
                    current[name] = words[0][1:]
    if times:
        values[times[-1]] = dict(current)
    return times, values


def main():
    arguments = sys.argv[1:]
    first, last = 0, None
    if arguments[0] == "--steps":
        first, last = (int(s) for s in arguments[1].split(":"))
        arguments = arguments[2:]
    times, values = read_vcd(arguments[0])

    # One column per step of the global clock, taken where it rises
    steps = [t for t in times if t % 10 == 0][first:None if last is None else last + 1]
    patterns = [re.compile(p) for p in arguments[1:]]
    names = sorted({n for t in times for n in values[t] if any(p.search(n) for p in patterns)})
    print(f"{'step':40s} " + " ".join(f"{first + i:>4d}" for i in range(len(steps))))
    for name in names:
        row = []
        for t in steps:
            value = values[t].get(name, "?")
            row.append(hex(int(value, 2))[2:] if set(value) <= {"0", "1"} and len(value) > 4 else value)
        print(f"{name[-40:]:40s} " + " ".join(f"{v[-4:]:>4s}" for v in row))


if __name__ == "__main__":
    main()
