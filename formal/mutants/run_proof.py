#!/usr/bin/env python3
# ============================================================
# run_proof.py  One mutant proof: build, run SBY, record result
# ============================================================

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

RTL_FILES = ["sync_cell", "reset_sync", "clock_gate", "sram_256x128", "stream_skid", "boundary_fifo",
             "line_buffer", "depth_lane", "pass_sequencer", "register_file", "config_crossing",
             "depth_completion"]

# Gate state that may part from the gold copy. A search keeps more apart
# and assumes the rest equal, which narrows it to traces that keep the rest
# equal, so every trace it finds is real.
SEARCHES = {
    29:  {"own_prefix": ["u_"], "ports": r"HRDATA|irq|s_axis\d_tready|m_axis\d_tvalid"},
    97:  {"own_prefix": ["u_lane2."], "ports": r"m_axis2_tdata"},
    99:  {"own_prefix": ["u_register_file.exchange_error"], "ports": r"HRDATA|irq"},
    104: {"own_prefix": ["u_lane0.", "u_west_fifo0.", "u_east_fifo1."],
          "ports": r"m_axis\d_tvalid|s_axis\d_tready"},
}

MUTANTS = {
    29:  {"own": ["u_config_crossing.exchange_ack_hclk", "u_config_crossing.u_sync_exchange_ack.first_stage",
                  "u_config_crossing.u_sync_exchange_ack.second_stage"], "own_ram": []},
    97:  {"own": [], "own_ram": ["u_lane2.u_line_buffer.u_state_even.u_macro"]},
    99:  {"own": ["u_register_file.exchange_error"], "own_ram": []},
    104: {"own": ["u_lane0.best_valid"], "own_ram": []},
}


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode


def flatten(source, out, log, memories=True):
    files = " ".join(str(source / f"{name}.sv") for name in RTL_FILES)
    flags = "" if memories else " --no-implicit-memories"
    script = "\n".join([
        f"read_verilog -sv -lib {HERE / 'models/boxes.v'}",
        f"read_slang --top depth_completion --ignore-timing --ignore-assertions{flags} {files}",
        "hierarchy -top depth_completion",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        f"write_json {out}",
    ])
    script_file = out.with_suffix(".ys")
    script_file.write_text(script + "\n")
    if run(["yosys", "-q", str(script_file)], log) != 0:
        sys.exit(f"yosys failed, see {log}")


def digest(paths):
    text = hashlib.sha256()
    for path in paths:
        text.update(path.read_bytes())
    return text.hexdigest()


def lemma_files(lemma):
    """The lemma file and the files that it includes, by name."""
    files = {lemma.name: lemma}
    for name in re.findall(r'^`include "([^"]+)"', lemma.read_text(), re.M):
        files[name] = lemma.parent / name
    return files


def rtl_copy(build, mutant):
    target = build / "rtl" / ("orig" if mutant is None else f"mutant{mutant}")
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", target / "rtl")
    if mutant is not None:
        patch = HERE / "patches" / f"mutant{mutant}.patch"
        if run(["patch", "-p1", "-i", str(patch)], target / "patch.log", cwd=target) != 0:
            sys.exit(f"patch failed, see {target / 'patch.log'}")
    return target / "rtl"


# Cells whose output bit i depends on bit i of these inputs alone, and on
# their other inputs whole
BITWISE = {kind: ("A", "B") for kind in ("$and", "$or", "$xor", "$xnor")}
BITWISE.update({"$not": ("A",), "$pos": ("A",), "$mux": ("A", "B")})
BITWISE.update({kind: ("D",) for kind in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe")})


def unneeded_assumptions(module, driver):
    """Shared-state assumptions outside the cone of the compared ports.

    A register outside that cone cannot reach a compared port, so whether
    its gate copy follows the gold copy does not matter to a trace.
    """
    cone = set()
    work = [cell["connections"]["A"][0] for cell in module["cells"].values()
            if cell["type"] == "$assert" and cell["attributes"].get("src", "").startswith("port:")]
    while work:
        bit = work.pop()
        if not isinstance(bit, int) or bit in cone:
            continue
        cone.add(bit)
        cell = driver.get(bit)
        if cell is None:
            continue
        c = cell["connections"]
        if cell["type"] in BITWISE:
            index = next(i for p in ("Y", "Q") if p in c for i, b in enumerate(c[p]) if b == bit)
            for port in BITWISE[cell["type"]]:
                if index < len(c[port]):
                    work.append(c[port][index])
            for port, direction in cell["port_directions"].items():
                if direction == "input" and port not in BITWISE[cell["type"]]:
                    work.extend(c[port])
            continue
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                work.extend(c[port])
    names = module["netnames"]
    unneeded = []
    for name, cell in module["cells"].items():
        if cell["type"] != "$assume":
            continue
        label = cell["attributes"].get("src", "")
        bits = names.get(f"watch.{label}", {}).get("bits", [])
        if bits and not any(b in cone for b in bits):
            unneeded.append(name)
    return unneeded


def join_assertions(design, dropped):
    data = json.load(open(design))
    module = data["modules"]["miter"]
    conditions = []
    for name in [n for n, c in module["cells"].items() if c["type"] == "$assert" and n not in dropped]:
        cell = module["cells"].pop(name)
        condition = cell["connections"]["A"]
        enable = cell["connections"]["EN"]
        if enable != ["1"]:
            bit = max(b for c in module["cells"].values() for p in c["connections"].values()
                      for b in p if isinstance(b, int)) + 1
            module["cells"][f"$join$or${name}"] = {
                "hide_name": 1, "type": "$logic_or", "attributes": {},
                "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": condition, "B": [bit + 1], "Y": [bit]}}
            module["cells"][f"$join$not${name}"] = {
                "hide_name": 1, "type": "$not", "attributes": {},
                "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                "port_directions": {"A": "input", "Y": "output"},
                "connections": {"A": enable, "Y": [bit + 1]}}
            condition = [bit]
        conditions += condition
    module["cells"]["$join$all"] = {
        "hide_name": 1, "type": "$reduce_and", "attributes": {},
        "parameters": {"A_SIGNED": 0, "A_WIDTH": len(conditions), "Y_WIDTH": 1},
        "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": conditions, "Y": ["x"]}}
    top = max(b for c in module["cells"].values() for p in c["connections"].values()
              for b in p if isinstance(b, int)) + 1
    module["cells"]["$join$all"]["connections"]["Y"] = [top]
    module["cells"]["joined"] = {
        "hide_name": 0, "type": "$assert", "attributes": {"src": "joined"}, "parameters": {},
        "port_directions": {"A": "input", "EN": "input"}, "connections": {"A": [top], "EN": ["1"]}}
    json.dump(data, open(design, "w"))


def trivial_asserts(design, search=False, only_lemmas=False):
    module = json.load(open(design))["modules"]["miter"]
    driver = {}
    for name, cell in module["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = cell
    trivial, kept = [], []
    for name, cell in module["cells"].items():
        if cell["type"] != "$assert":
            continue
        bit = cell["connections"]["A"][0]
        source = driver.get(bit)
        label = cell["attributes"].get("src", "")
        if only_lemmas and label.split(":")[0] in ("port", "state", "ram"):
            trivial.append(name)
        elif bit == "1" or (source and source["type"] == "$eq" and
                            source["connections"]["A"] == source["connections"]["B"]):
            trivial.append(name)
        else:
            kept.append(cell["attributes"].get("src", name))
    if search:
        trivial += unneeded_assumptions(module, driver)
    return trivial, kept


def progress(log_text):
    steps = [int(s) for s in re.findall(r"Checking assertions in step (\d+)", log_text)]
    induction = [int(s) for s in re.findall(r"Trying induction in step (\d+)", log_text)]
    frames = re.findall(r"engine_\d+: (\d+) : \d", log_text)
    parts = []
    if steps:
        parts.append(f"BMC checked to step {max(steps)}")
    if induction:
        parts.append(f"induction reached step {min(induction)}")
    if frames:
        parts.append(f"PDR frame {frames[-1]}")
    return ", ".join(parts) or "no step reported"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", type=int, choices=sorted(MUTANTS))
    parser.add_argument("--gate-rtl", help="RTL folder of the gate copy in place of a mutant, every register and SRAM shared")
    parser.add_argument("--no-implicit-memories", action="store_true",
                        help="read unpacked arrays as registers in both copies")
    parser.add_argument("--keep-apart", action="append", default=[],
                        help="gate register kept apart on top of those of the mutant")
    parser.add_argument("--abstract-rams", action="store_true",
                        help="SRAMs without contents, and the parted words of one kept apart shown to the lemmas")
    parser.add_argument("--mode", choices=["tied", "free"], required=True)
    parser.add_argument("--kind", choices=["prove", "search", "cover"], default="prove")
    parser.add_argument("--engine", default="smtbmc yices")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--timeout", type=int, required=True)
    parser.add_argument("--lemmas", help="lemma file under formal/mutants/lemmas")
    parser.add_argument("--define", action="append", default=[], help="define for the lemma file")
    parser.add_argument("--only-lemmas", action="store_true", help="check the lemmas alone, to find one that fails")
    parser.add_argument("--power-on", action="store_true", help="start with resets of the specified minimum length")
    parser.add_argument("--one-property", action="store_true",
                        help="join every assertion into one, so that PDR proves them together")
    parser.add_argument("--name", help="run name, by default from mutant, mode and kind")
    parser.add_argument("--build", default=str(ROOT / "build/mutant_proof"))
    args = parser.parse_args()
    if (args.mutant is None) == (args.gate_rtl is None):
        parser.error("give exactly one of --mutant and --gate-rtl")
    if args.gate_rtl and args.kind == "search":
        parser.error("a search needs a mutant")

    build = Path(args.build).absolute()
    name = args.name or f"{'gate' if args.gate_rtl else f'mutant{args.mutant}'}_{args.mode}_{args.kind}"
    work = build / "runs" / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    (build / "results").mkdir(parents=True, exist_ok=True)
    (build / "traces").mkdir(parents=True, exist_ok=True)
    started = time.time()

    result = {"run": name, "mutant": args.mutant, "gate_rtl": args.gate_rtl, "mode": args.mode, "kind": args.kind,
              "engine": args.engine, "depth": args.depth, "timeout_s": args.timeout,
              "lemmas": args.lemmas, "power_on": args.power_on}

    def finish(outcome, detail):
        result["outcome"] = outcome
        result["detail"] = detail
        result["seconds"] = round(time.time() - started)
        (build / "results" / f"{name}.json").write_text(json.dumps(result, indent=1) + "\n")
        print(f"{name:34s} {outcome:12s} {result['seconds']:6d} s  {detail}")
        sys.exit(0 if outcome in ("proved", "difference", "covered") else 1)

    # Flat netlists of both copies
    gold_rtl = rtl_copy(work, None)
    gate_rtl = Path(args.gate_rtl).absolute() if args.gate_rtl else rtl_copy(work, args.mutant)
    memories = not args.no_implicit_memories

    # A run that assumes the invariants of another holds only if both read
    # the same RTL and lemma files, which the summary checks
    result["rtl_digest"] = digest(gold_rtl / f"{module}.sv" for module in RTL_FILES)
    if args.lemmas:
        result["lemma_digests"] = {file: digest([path]) for file, path in
                                   lemma_files(HERE / "lemmas" / args.lemmas).items()}

    flatten(gold_rtl, work / "gold.json", work / "gold.log", memories)
    flatten(gate_rtl, work / "gate.json", work / "gate.log", memories)

    # Miter
    command = [sys.executable, str(HERE / "build_miter.py"), "--gold", str(work / "gold.json"),
               "--gate", str(work / "gate.json"), "--mode", args.mode,
               "--out", str(work / "miter.json"), "--report", str(work / "miter_report.json")]
    reads = [str(HERE / "models/fakeram_formal.v")]
    if args.power_on:
        command.append("--power-on")
    if args.kind == "search":
        search = SEARCHES[args.mutant]
        command += ["--assume-shared", "--ports", search["ports"]]
        for prefix in search["own_prefix"]:
            command += ["--own-prefix", prefix]
    elif args.mutant is not None:
        for register in MUTANTS[args.mutant]["own"]:
            command += ["--own", register]
        for ram in MUTANTS[args.mutant]["own_ram"]:
            command += ["--own-ram", ram]
    for register in args.keep_apart:
        command += ["--own", register]
    if args.abstract_rams:
        command += ["--free-rams", "--overlay-model", "fakeram_overlay_abstract"]
        reads.append(str(HERE / "models/fakeram_abstract.v"))
    defines = " ".join(f"-D{d}" for d in args.define)
    if args.lemmas:
        lemma = HERE / "lemmas" / args.lemmas
        if run(["yosys", "-q", "-p", f"read_verilog -formal -sv {defines} {lemma}; proc; write_json {work / 'lemmas.json'}"],
               work / "lemmas.log") != 0:
            finish("failed", f"lemma file did not read, see {work / 'lemmas.log'}")
        command += ["--lemmas", str(work / "lemmas.json")]
        reads.append(str(lemma))
    if run(command, work / "miter.log") != 0:
        finish("failed", f"miter build failed, see {work / 'miter.log'}")

    # Merge the shared logic, then drop the checks that merging settled
    first = work / "merge.ys"
    first.write_text("\n".join([
        f"read_json {work / 'miter.json'}",
        f"read_verilog -formal -sv {defines} {' '.join(reads)}",
        "hierarchy -top miter",
        "proc",
        "flatten",
        "chformal -lower",
        "opt -fast -keepdc",
        "opt -keepdc",
        f"write_json {work / 'merged.json'}",
    ]) + "\n")
    if run(["yosys", "-q", str(first)], work / "merge.log") != 0:
        finish("failed", f"merge failed, see {work / 'merge.log'}")
    trivial, kept = trivial_asserts(work / "merged.json", search=args.kind == "search", only_lemmas=args.only_lemmas)
    result["checks_settled_by_merge"] = len(trivial)
    result["checks_left"] = kept
    second = work / "reduce.ys"
    (work / "trivial.txt").write_text("\n".join(trivial) + "\n")
    second.write_text("\n".join([
        f"read_json {work / 'merged.json'}",
        "hierarchy -top miter",
        f"script {work / 'delete.ys'}",
        "opt_clean",
        "opt -fast -keepdc",
        "stat",
        f"write_rtlil {work / 'miter.il'}",
    ]) + "\n")
    (work / "delete.ys").write_text("\n".join(f"delete miter/{t}" for t in trivial) + "\n")
    if args.one_property:
        join_assertions(work / "merged.json", set(trivial))
    if run(["yosys", "-q", "-l", str(work / "reduce.log"), str(second)], work / "reduce.out") != 0:
        finish("failed", f"reduction failed, see {work / 'reduce.log'}")
    stat = (work / "reduce.log").read_text()
    cells = re.findall(r"^\s+(\d+)\s+(\$\w+)$", stat, re.M)
    result["cells"] = {kind: int(count) for count, kind in cells}
    if not kept:
        finish("failed", "no check left after merging")

    # SBY
    mode = {"prove": "prove", "search": "bmc", "cover": "cover"}[args.kind]
    sby = work / "proof.sby"
    sby.write_text("\n".join([
        "[options]",
        f"mode {mode}",
        f"depth {args.depth}",
        f"timeout {args.timeout}",
        "",
        "[engines]",
        args.engine,
        "",
        "[script]",
        "read_rtlil miter.il",
        "prep -top miter",
        "",
        "[files]",
        str(work / "miter.il"),
        "",
    ]))
    try:
        code = run(["sby", "-j", "1", "-f", str(sby)], work / "sby.log", cwd=work, timeout=args.timeout + 300)
    except subprocess.TimeoutExpired:
        finish("undecided", f"SBY did not stop within {args.timeout + 300} s, "
                            f"{progress((work / 'sby.log').read_text())}")
    text = (work / "sby.log").read_text()
    for log in sorted((work / "proof").glob("engine_*/logfile*.txt")):
        text += log.read_text()
    done = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
    status = done.group(1) if done else None
    failed = sorted(set(re.findall(r"failed assertion miter\.\S+ at (\S+)", text)))
    if status == "PASS" and mode == "cover":
        reached = sorted(set(re.findall(r"Reached cover statement in step (\d+) at miter: (\S+)", text)))
        result["covers"] = reached
        finish("covered", f"all {len(reached)} covers reached, the last in step "
                          f"{max((int(s) for s, _ in reached), default=0)}")
    if status == "FAIL" and mode == "cover":
        finish("not covered", f"a cover was not reached within depth {args.depth}")
    if status == "PASS":
        if mode == "prove":
            finish("proved", f"{args.engine}, {progress(text)}")
        finish("undecided", f"no difference up to BMC depth {args.depth}, which is no proof")
    if status == "FAIL":
        traces = sorted((work / "proof").glob("engine_*/trace*.vcd"))
        kept_trace = None
        if traces:
            kept_trace = build / "traces" / f"{name}.vcd"
            shutil.copy(traces[0], kept_trace)
        result["failed"] = failed
        result["trace"] = str(kept_trace) if kept_trace else None
        ports = [f for f in failed if f.startswith("port:")]
        if ports and "induction" not in str(traces[0] if traces else ""):
            finish("difference", f"{', '.join(ports)} differ, {progress(text)}, trace {kept_trace}")
        finish("not proved", f"failed {', '.join(failed) or 'unknown'}, {progress(text)}, trace {kept_trace}")
    if status == "UNKNOWN" and "returned FAIL for induction" in text:
        finish("undecided", f"induction failed at depth {args.depth} without a base-case failure, {progress(text)}")
    if status in ("TIMEOUT", "UNKNOWN"):
        finish("undecided", f"{status.lower()} after {args.timeout} s, {progress(text)}")
    finish("failed", f"no result parsed (rc={code}), see {work / 'sby.log'}")


if __name__ == "__main__":
    main()
