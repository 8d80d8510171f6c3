#!/usr/bin/env python3
# ============================================================
# run_reset_xsim.py  Build and judge the four-state reset runs
# ============================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "reset_xsim_tb.sv"
NETLIST = ROOT / "build/flow_u3/results/asap7/depth_completion/base/1_2_yosys.v"
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------

results = []


def record(passed, name, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}  {detail}".rstrip(), flush=True)


def finish():
    passed = results.count(True)
    failed = results.count(False)
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and passed > 0 else 1)


# ------------------------------------------------------------
# Kit models
# ------------------------------------------------------------

# The kit SRAM model has an edge-sensitive specify path that Icarus cannot
# parse. Its specify block is stripped on the way in through a pipe, so no
# copy of the file is written anywhere.
def strip_specify(text):
    return re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)


# The kit ships RVT models only. LVT cells of the netlist get the RVT
# function under the LVT name, again through a pipe. The UDPs are already
# defined by the RVT files and are dropped from the copy.
def rename_threshold(text, flavour):
    text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
    return text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")


# Older Icarus releases leave the delayed nets of the kit timing checks
# undriven, which turns every kit flop and clock gate into X. A short probe
# decides whether the kit models can be trusted.
CELL_PROBE = """
`timescale 1ns/1ps
module reset_xsim_cell_probe;
  reg clk = 1'b0, enable = 1'b0, d = 1'b1;
  wire gated, qn;
  ICGx1_ASAP7_75t_R u_gate (.GCLK(gated), .ENA(enable), .SE(1'b0), .CLK(clk));
  DFFHQNx1_ASAP7_75t_R u_flop (.QN(qn), .D(d), .CLK(clk));
  integer faults = 0;
  always #1 clk = ~clk;
  initial begin
    #0.5 enable = 1'b1;
    @(posedge clk) #0.2 if (gated !== 1'b1 || qn !== 1'b0) faults = faults + 1;
    @(negedge clk) enable = 1'b0; d = 1'b0;
    @(posedge clk) #0.2 if (gated !== 1'b0 || qn !== 1'b1) faults = faults + 1;
    $display("CELL_PROBE %0s", faults == 0 ? "good" : "bad");
    $finish;
  end
endmodule
"""

# Stand-in for the kit clock gate, used only when the probe fails
ICG_MODEL = """
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def kit_cells_work(seq_model, out, timeout):
    probe = out / "cell_probe"
    probe.mkdir(parents=True, exist_ok=True)
    (probe / "cell_probe.v").write_text(CELL_PROBE)
    try:
        subprocess.run(["iverilog", "-g2012", "-o", str(probe / "probe.vvp"), str(probe / "cell_probe.v"),
                        "-l", str(seq_model)], capture_output=True, text=True, timeout=timeout, check=True)
        run = subprocess.run(["vvp", "-n", str(probe / "probe.vvp")], capture_output=True, text=True,
                             timeout=timeout)
    except (subprocess.SubprocessError, OSError):
        return False
    return "CELL_PROBE good" in run.stdout


class PipedSources:
    """Hand generated source text to iverilog as /dev/fd paths."""

    def __init__(self):
        self.descriptors = []

    def add(self, text):
        read_end, write_end = os.pipe()
        threading.Thread(target=self.feed, args=(write_end, text.encode()), daemon=True).start()
        self.descriptors.append(read_end)
        return f"/dev/fd/{read_end}"

    @staticmethod
    def feed(descriptor, data):
        with os.fdopen(descriptor, "wb") as stream:
            try:
                stream.write(data)
            except BrokenPipeError:
                pass

    def close(self):
        for descriptor in self.descriptors:
            os.close(descriptor)
        self.descriptors = []


# ------------------------------------------------------------
# Build and run
# ------------------------------------------------------------

def compile_build(name, sources, library, defines, parameters, out, timeout):
    build = out / name
    build.mkdir(parents=True, exist_ok=True)
    image = build / "sim.vvp"
    if image.exists():
        image.unlink()

    pipes = PipedSources()
    command = ["iverilog", "-g2012", "-s", "reset_xsim_tb", "-o", str(image)]
    command += [f"-D{define}" for define in defines]
    command += [f"-Preset_xsim_tb.{key}={value}" for key, value in parameters.items()]
    command += [str(BENCH)]
    for source in sources:
        command.append(pipes.add(source[1]) if isinstance(source, tuple) else str(source))
    for source in library:
        command += ["-l", pipes.add(source[1]) if isinstance(source, tuple) else str(source)]

    start = time.time()
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                             pass_fds=tuple(pipes.descriptors))
    except subprocess.TimeoutExpired:
        pipes.close()
        record(False, f"{name}  compile", f"time-out after {timeout} s")
        return None
    pipes.close()
    seconds = time.time() - start
    (build / "compile.log").write_text(" ".join(command) + "\n\n" + run.stdout + run.stderr)

    errors = [line for line in (run.stdout + run.stderr).splitlines()
              if re.search(r":\s*error:|syntax error|Unknown module type|I give up", line)]
    if run.returncode != 0 or errors or not image.exists():
        for line in errors[:10]:
            print(f"    {line}")
        record(False, f"{name}  compile", f"iverilog exit {run.returncode}, log {build / 'compile.log'}")
        return None
    record(True, f"{name}  compile", f"{seconds:.1f} s")
    return image


def run_image(name, image, plusargs, out, timeout):
    log = out / name / "sim.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        run = subprocess.run(["vvp", "-n", str(image)] + plusargs, cwd=ROOT, capture_output=True,
                             text=True, timeout=timeout)
        output = run.stdout + run.stderr
        timed_out = False
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        timed_out = True
        run = None
    seconds = time.time() - start
    log.write_text(output)
    return name, output, timed_out, run.returncode if run else None, seconds


def judge_run(name, output, timed_out, returncode, seconds, timeout):
    for line in output.splitlines():
        match = re.match(r"^(PASS|FAIL)\s+(\S+)\s+(\S+)\s*(.*)$", line)
        if match:
            record(match.group(1) == "PASS", f"{name}  {match.group(2)}  {match.group(3)}",
                   match.group(4))

    errors = [line for line in output.splitlines() if re.match(r"^\s*(ERROR|FATAL)", line)]
    record(not errors, f"{name}  simulator_errors",
           f"{len(errors)} lines, first: {errors[0]}" if errors else "")

    ended = any(line.startswith("END  reset_xsim") for line in output.splitlines())
    if timed_out:
        record(False, f"{name}  end_of_test", f"killed after {timeout} s")
    elif not ended:
        record(False, f"{name}  end_of_test", f"no END line, vvp exit {returncode}")
    else:
        record(returncode == 0, f"{name}  end_of_test", f"{seconds:.1f} s, vvp exit {returncode}")


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of depth_completion")
    parser.add_argument("--rtl-dir", type=Path, help="take the RTL files of design.json from here")
    parser.add_argument("--netlist", nargs="?", const=NETLIST, type=Path,
                        help="also run a gate-level netlist (default: the synthesis result)")
    parser.add_argument("--netlist-only", action="store_true", help="skip the RTL runs")
    parser.add_argument("--out", type=Path, default=ROOT / "build/reset_xsim")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per tool call")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--plusarg", action="append", default=[], help="extra vvp plusarg, repeatable")
    args = parser.parse_args()
    args.out = args.out.resolve()

    # Tools and sources
    missing_tools = [tool for tool in ("iverilog", "vvp") if shutil.which(tool) is None]
    record(not missing_tools, "setup  tools", f"missing: {' '.join(missing_tools)}" if missing_tools else "")

    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    kit = flow_home / "platforms/asap7/verilog"
    sram_model = kit / "fakeram_256x128.v"
    cell_models = {}
    for group in CELL_GROUPS + ("SEQ",):
        pattern = f"asap7sc7p5t_{group}_RVT_*.v"
        cell_models[group] = next(iter(sorted((kit / "stdcell").glob(pattern))), kit / "stdcell" / pattern)

    design = json.loads((ROOT / "design.json").read_text())
    if args.rtl_dir:
        rtl = [args.rtl_dir.resolve() / Path(file).name for file in design["files"]]
    else:
        rtl = [ROOT / file for file in design["files"]]

    needed = [BENCH, sram_model, cell_models["SEQ"]]
    if not args.netlist_only:
        needed += rtl
    if args.netlist:
        needed += [args.netlist] + [cell_models[group] for group in CELL_GROUPS]
    absent = [str(path) for path in needed if not Path(path).is_file()]
    record(not absent, "setup  sources", f"missing: {' '.join(absent)}" if absent else f"{len(needed)} files")
    if missing_tools or absent:
        finish()

    sram = ("fakeram_256x128", strip_specify(sram_model.read_text()))

    # Clock gate model
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[0]
    args.out.mkdir(parents=True, exist_ok=True)
    kit_good = kit_cells_work(cell_models["SEQ"], args.out, args.timeout)
    if kit_good:
        gate_model = cell_models["SEQ"]
        print(f"INFO  {version}, kit clock gate and flop models in use")
    else:
        gate_model = args.out / "icg_model.v"
        gate_model.write_text(ICG_MODEL)
        print(f"INFO  {version}, kit sequential models fail the probe, clock gate from {gate_model}")

    # Builds and runs
    builds = []
    if not args.netlist_only:
        builds.append(("rtl", rtl + [sram], [gate_model], [], {},
                       [("rtl", ["+hclk_phase=0.3"]), ("rtl_phase", ["+hclk_phase=0.95"])]))
        builds.append(("rtl_upper5", rtl + [sram], [gate_model], [], {"UPPER_CANDIDATES": 5},
                       [("rtl_upper5", ["+hclk_phase=0.6"])]))
    if args.netlist and not kit_good:
        record(False, "netlist  compile", "kit sequential models do not work in this Icarus")
    elif args.netlist:
        cells = [cell_models[group] for group in CELL_GROUPS + ("SEQ",)]
        cells += [(f"{group}_L", rename_threshold(cell_models[group].read_text(), "L"))
                  for group in CELL_GROUPS]
        builds.append(("netlist", [args.netlist, sram], cells, ["NETLIST"], {},
                       [("netlist", ["+hclk_phase=0.3"])]))

    runs = []
    for name, sources, library, defines, parameters, plan in builds:
        image = compile_build(name, sources, library, defines, parameters, args.out, args.timeout)
        if image:
            runs += [(run_name, image, plusargs + args.plusarg) for run_name, plusargs in plan]

    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        outcomes = list(pool.map(lambda run: run_image(run[0], run[1], run[2], args.out, args.timeout),
                                 runs))
    for name, output, timed_out, returncode, seconds in outcomes:
        judge_run(name, output, timed_out, returncode, seconds, args.timeout)

    finish()


if __name__ == "__main__":
    main()
