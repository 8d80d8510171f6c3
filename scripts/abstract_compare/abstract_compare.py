#!/usr/bin/env python3
# ==========================================================================
# abstract_compare.py  Die outline and pin shapes of two layouts compared
# ==========================================================================

import argparse
import os
import shutil
import subprocess
import sys
import tempfile
from collections import Counter

HERE = os.path.dirname(os.path.abspath(__file__))
PREFIX = "abstract_compare:"
SHOWN = 20
UNPLACED = ("NONE", "UNPLACED")


class Stop(Exception):
    pass


class Layout:
    def __init__(self, label):
        self.label = label
        self.units = None
        self.die = None
        self.core = None
        self.ports = {}
        self.shapes = {}
        self.unplaced = set()

    def shape_count(self):
        return sum(len(shapes) for shapes in self.shapes.values())

    def size(self):
        return "die {:.3f} x {:.3f} um".format(
            (self.die[2] - self.die[0]) / self.units, (self.die[3] - self.die[1]) / self.units)


# --------------------------------------------------------------------------
# Session and dump
# --------------------------------------------------------------------------

def dump(label, database, work, timeout):
    record = os.path.join(work, f"{label}.txt")
    log = os.path.join(work, f"{label}.log")
    if os.path.exists(record):
        os.remove(record)
    environment = dict(os.environ, ABSTRACT_DB=os.path.abspath(database), ABSTRACT_DUMP=record)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               os.path.join(HERE, "abstract_dump.tcl")]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Stop(f"{label} session timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise Stop(f"{label} session exited with {result.returncode}, see {log}")
    if not os.path.isfile(record):
        raise Stop(f"{label} session wrote no dump, see {log}")
    return parse(label, record)


def numbers(fields, path, number):
    try:
        return tuple(int(field) for field in fields)
    except ValueError:
        raise Stop(f"{path} line {number}: '{' '.join(fields)}' holds a value that is not an integer")


def parse(label, path):
    layout = Layout(label)
    closed = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # A committed reference dump opens with comment lines
            if line.startswith("#"):
                continue
            fields = line.split()
            kind = fields[0] if fields else ""
            if closed is not None:
                raise Stop(f"{path} line {number}: text after the closing line")
            if kind == "units" and len(fields) == 2:
                layout.units = numbers(fields[1:], path, number)[0]
            elif kind in ("die", "core") and len(fields) == 5:
                setattr(layout, kind, numbers(fields[1:], path, number))
            elif kind == "port" and len(fields) == 4:
                if fields[1] in layout.ports:
                    raise Stop(f"{path} line {number}: port {fields[1]} listed twice")
                layout.ports[fields[1]] = (fields[2], fields[3])
                layout.shapes[fields[1]] = []
            elif kind == "shape" and len(fields) == 8:
                if fields[1] not in layout.ports:
                    raise Stop(f"{path} line {number}: shape of port {fields[1]} before its port line")
                layout.shapes[fields[1]].append((fields[2],) + numbers(fields[3:7], path, number))
                if fields[7] in UNPLACED:
                    layout.unplaced.add(fields[1])
            elif kind == "end" and len(fields) == 3:
                closed = numbers(fields[1:], path, number)
            else:
                raise Stop(f"{path} line {number}: cannot parse '{line.strip()}'")
    if closed is None:
        raise Stop(f"{path} ends before its closing line")
    if closed != (len(layout.ports), layout.shape_count()):
        raise Stop(f"{path} holds {len(layout.ports)} ports and {layout.shape_count()} shapes, "
                   f"its closing line {closed[0]} and {closed[1]}")
    if layout.units is None or layout.die is None or layout.core is None:
        raise Stop(f"{path} lacks its units, die or core line")
    if layout.units <= 0 or layout.die[2] <= layout.die[0] or layout.die[3] <= layout.die[1]:
        raise Stop(f"{label} database has no die area")
    return layout


def usable(layout):
    bare = sorted(name for name, shapes in layout.shapes.items() if not shapes)
    for names, what in ((bare, "no pin shape"), (sorted(layout.unplaced), "an unplaced pin")):
        if names:
            listed = ", ".join(names[:5]) + (", ..." if len(names) > 5 else "")
            raise Stop(f"ports with {what} in the {layout.label}: {len(names)} of {len(layout.ports)} ({listed})")
    if not layout.ports:
        raise Stop(f"the {layout.label} has no ports")


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def box_text(box):
    return f"({box[0]} {box[1]} {box[2]} {box[3]})"


def shape_text(shapes):
    shown = [f"{shape[0]} {box_text(shape[1:])}" for shape in shapes[:2]]
    if len(shapes) > 2:
        shown.append(f"{len(shapes) - 2} more")
    return ", ".join(shown)


def compare(base, grade):
    differences = []
    if base.units != grade.units:
        return [f"database units {base.units} per um in the base, {grade.units} in the grade"]
    for kind in ("die", "core"):
        if getattr(base, kind) != getattr(grade, kind):
            differences.append(f"{kind} {box_text(getattr(base, kind))} in the base, "
                               f"{box_text(getattr(grade, kind))} in the grade")

    for name in sorted(set(base.ports) | set(grade.ports)):
        if name not in grade.ports:
            differences.append(f"port {name} missing in the grade")
            continue
        if name not in base.ports:
            differences.append(f"port {name} not in the base")
            continue
        if base.ports[name] != grade.ports[name]:
            differences.append(f"port {name}: {' '.join(base.ports[name])} in the base, "
                               f"{' '.join(grade.ports[name])} in the grade")

        # Shapes are compared as a multiset, because their order follows the database
        base_shapes = Counter(base.shapes[name])
        grade_shapes = Counter(grade.shapes[name])
        if base_shapes != grade_shapes:
            lost = sorted((base_shapes - grade_shapes).elements())
            gained = sorted((grade_shapes - base_shapes).elements())
            if lost and gained:
                differences.append(f"pin {name}: {shape_text(lost)} in the base, {shape_text(gained)} in the grade")
            elif lost:
                differences.append(f"pin {name}: {shape_text(lost)} only in the base")
            else:
                differences.append(f"pin {name}: {shape_text(gained)} only in the grade")
    return differences


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="released base database, or its dump (.txt) written by abstract_dump.tcl")
    parser.add_argument("grade", help="speed grade's database")
    parser.add_argument("--work", help="folder for the dumps and session logs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per session")
    options = parser.parse_args()

    # Inputs
    if shutil.which("openroad") is None:
        raise Stop("openroad not found")
    for label, database in (("base", options.base), ("grade", options.grade)):
        if not os.path.isfile(database):
            raise Stop(f"{label} database {database} not found")
    if options.work:
        os.makedirs(options.work, exist_ok=True)
        work = options.work
    else:
        work = tempfile.mkdtemp(prefix="abstract_compare_")

    # Dumps. A base given as a .txt file is a dump already, read as it is.
    layouts = []
    for label, database in (("base", options.base), ("grade", options.grade)):
        if label == "base" and database.endswith(".txt"):
            layout = parse(label, database)
        else:
            layout = dump(label, database, work, options.timeout)
        print(f"{PREFIX} {label:<5}  {database}: {len(layout.ports)} ports, "
              f"{layout.shape_count()} pin shapes, {layout.size()}")
        layouts.append(layout)
    for layout in layouts:
        usable(layout)

    # Differences
    differences = compare(*layouts)
    for line in differences[:SHOWN]:
        print(f"{PREFIX}   {line}")
    if len(differences) > SHOWN:
        print(f"{PREFIX}   ... {len(differences) - SHOWN} more")
    base = layouts[0]
    if differences:
        counted = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"{PREFIX} FAIL  {counted} in {len(base.ports)} ports "
              f"and the outline, {base.size()}, dumps in {work}")
        return 1
    if not options.work:
        shutil.rmtree(work, ignore_errors=True)
    print(f"{PREFIX} PASS  {len(base.ports)} ports, {base.shape_count()} pin shapes equal, {base.size()}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Stop, OSError) as error:
        print(f"{PREFIX} FAIL  {error}")
        sys.exit(1)
