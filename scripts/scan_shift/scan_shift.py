#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py  Scan chain trace and shift simulation
# ==========================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

CHAINS = 16
CORE_CHAINS = 15
DOMAIN = ["core_clk"] * CORE_CHAINS + ["HCLK"]
HELD_HIGH = ("scan_en", "test_mode", "core_rst_n", "HRESETn")

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Stop(Exception):
    pass


# --------------------------------------------------------------------------
# Netlist reader
# --------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.X | re.S)


def statements(text):
    statement, line, position = [], 1, 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Stop(f"netlist line {line}: cannot parse '{text[position:position + 40].splitlines()[0]}'")
        kind, value = match.lastgroup, match.group()
        if kind == "name" and value.startswith("\\"):
            value = value[1:]
        if kind not in ("space", "comment"):
            statement.append((kind, value, line))
            if value in (";", "endmodule"):
                yield statement
                statement = []
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    if statement:
        raise Stop(f"netlist line {statement[0][2]}: statement not closed")


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None, kind=None):
        if self.index >= len(self.tokens):
            raise Stop(f"netlist line {self.tokens[-1][2]}: statement ends early")
        token_kind, value, line = self.tokens[self.index]
        if (expected and value != expected) or (kind and token_kind != kind):
            raise Stop(f"netlist line {line}: unexpected '{value}'")
        self.index += 1
        return value

    def done(self):
        return self.index == len(self.tokens)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take(kind="number"))
        self.take(":")
        lsb = int(self.take(kind="number"))
        self.take("]")
        return msb, lsb

    def bits(self):
        """Bits of a connection, most significant first, None for a constant."""
        if self.peek() == "{":
            self.take("{")
            bits = self.bits()
            while self.peek() == ",":
                self.take(",")
                bits += self.bits()
            self.take("}")
            return bits
        if self.tokens[self.index][0] == "number":
            size = self.take().split("'")
            return [None] * (int(size[0]) if len(size) == 2 and size[0] else 1)
        name = self.take(kind="name")
        if self.peek() == "[":
            self.take("[")
            bit = self.take(kind="number")
            self.take("]")
            name = f"{name}[{bit}]"
        return [name]


class Netlist:
    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = []
        with open(path) as handle:
            text = handle.read()
        for tokens in statements(text):
            self.statement(Parser(tokens), tokens[0][2])
        if self.module is None:
            raise Stop(f"{path}: no module")

    def statement(self, parser, line):
        keyword = parser.peek()
        if keyword == "module":
            if self.module is not None:
                raise Stop(f"netlist line {line}: second module, a flat netlist is expected")
            parser.take()
            self.module = parser.take(kind="name")
            parser.take("(")
            while parser.peek() != ")":
                parser.take(kind="name")
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
        elif keyword == "endmodule":
            parser.take()
            return
        elif keyword in ("input", "output", "inout", "wire"):
            parser.take()
            span = parser.range()
            while True:
                name = parser.take(kind="name")
                if keyword != "wire" and span is None:
                    self.ports[name] = (keyword, [name])
                elif keyword != "wire":
                    step = 1 if span[1] >= span[0] else -1
                    bits = range(span[0], span[1] + step, step)
                    self.ports[name] = (keyword, [f"{name}[{bit}]" for bit in bits])
                if parser.peek() != ",":
                    break
                parser.take(",")
        elif keyword == "assign":
            parser.take()
            target = parser.bits()
            parser.take("=")
            source = parser.bits()
            if len(target) != len(source):
                raise Stop(f"netlist line {line}: assign of unequal widths")
            self.assigns += zip(source, target)
        else:
            cell = parser.take(kind="name")
            name = parser.take(kind="name")
            pins = {}
            parser.take("(")
            while parser.peek() == ".":
                parser.take(".")
                pin = parser.take(kind="name")
                parser.take("(")
                pins[pin] = [] if parser.peek() == ")" else parser.bits()
                parser.take(")")
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            self.instances[name] = (cell, pins)
        parser.take(";")
        if not parser.done():
            raise Stop(f"netlist line {line}: text after ';'")

    def net(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None


# --------------------------------------------------------------------------
# Chain trace
# --------------------------------------------------------------------------

class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            if SCAN_FLOP.match(cell):
                self.add_load(netlist.net(name, "SI"), ("flop", name, 0))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                link = ("link", netlist.net(name, "Y"), 1 if INVERTER.match(cell) else 0)
                self.add_load(netlist.net(name, "A"), link)
                self.drivers[netlist.net(name, "Y")] = netlist.net(name, "A")
            elif CLOCK_GATE.match(cell):
                self.drivers[netlist.net(name, "GCLK")] = netlist.net(name, "CLK")
        for source, target in netlist.assigns:
            self.add_load(source, ("link", target, 0))
            self.drivers[target] = source
        for bit in netlist.ports.get("scan_out", ("output", []))[1]:
            self.add_load(bit, ("port", bit, 0))

    def add_load(self, net, load):
        if net is not None:
            self.loads.setdefault(net, []).append(load)

    def reached(self, net):
        """Scan flops and output ports fed by a net through buffers and inverters."""
        found, stack, visited = [], [(net, 0)], set()
        while stack:
            net, inversions = stack.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for kind, target, inverting in self.loads.get(net, []):
                if kind == "link":
                    stack.append((target, inversions + inverting))
                else:
                    found.append((kind, target, inversions))
        return found

    def clock(self, flop):
        net = self.netlist.net(flop, "CLK")
        for _ in range(64):
            if net in self.netlist.ports:
                return net
            net = self.drivers.get(net)
        return None

    def chain(self, index):
        """Flops from scan_in to scan_out, and the inverters between them."""
        net, flops, inversions, seen = f"scan_in[{index}]", [], 0, set()
        while True:
            where = f"after {flops[-1]}" if flops else f"at scan_in[{index}]"
            found = self.reached(net)
            if not found:
                raise Stop(f"chain {index} ends {where} (net {net}) without reaching scan_out[{index}]")
            if len(found) > 1:
                raise Stop(f"chain {index} forks {where} (net {net}) into {len(found)} scan inputs")
            kind, target, link_inversions = found[0]
            inversions += link_inversions
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise Stop(f"chain {index} ends at {target} after {len(flops)} flops")
                return flops, inversions
            if target in seen:
                raise Stop(f"chain {index} loops back to {target}")
            seen.add(target)
            flops.append(target)
            net = self.netlist.net(target, "QN")


# --------------------------------------------------------------------------
# Simulation sources
# --------------------------------------------------------------------------

def write_netlist_copy(source, path):
    # Only RVT models are shipped, and the Vt flavours are logically equal.
    with open(source) as handle:
        text = handle.read()
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))


def write_macro_model(source, path):
    # Icarus rejects the edge path in the fakeram specify block, and the
    # block holds no delay, so the model is used without it.
    with open(source) as handle:
        text = handle.read()
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write(re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S))


def write_testbench(netlist, cycles, path):
    connections = []
    for name, (direction, bits) in sorted(netlist.ports.items()):
        if name in ("core_clk", "HCLK", "scan_in", "scan_out"):
            value = name
        elif name in HELD_HIGH:
            value = "1'b1"
        elif direction == "input":
            value = f"{len(bits)}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    ports = ",\n".join(connections)
    with open(path, "w") as out:
        out.write(f"""`timescale 1ns/10ps
module scan_shift_tb;
  reg core_clk = 1'b0;
  reg HCLK = 1'b0;
  reg  [{CHAINS - 1}:0] scan_in;
  wire [{CHAINS - 1}:0] scan_out;
  reg  [{CHAINS - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle, trace;

  {netlist.module} dut (
{ports}
  );

  always #5 core_clk = ~core_clk;
  always #5 HCLK = ~HCLK;

  initial begin
    $readmemb("stimulus.txt", stimulus);
    trace = $fopen("trace.txt", "w");
    scan_in = stimulus[0];
    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin
      @(negedge core_clk);
      $fdisplay(trace, "%b", scan_out);
      if (cycle < {cycles}) scan_in = stimulus[cycle];
    end
    $fclose(trace);
    $display("shift done after %0d cycles at %0d ns", {cycles}, $time);
    $finish;
  end
endmodule
""")


def pattern(length):
    """0011 0101 repeated, then a walking one between runs of zeros."""
    base = ("00110101" * (length // 8 + 1))[:length]
    return [int(bit) for bit in base + "0" * 16 + "1" + "0" * 16]


# --------------------------------------------------------------------------
# Steps
# --------------------------------------------------------------------------

def run(command, log, timeout, cwd=None, env=None):
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd, env=env)
    except subprocess.TimeoutExpired:
        raise Stop(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise Stop(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - started


def read_added(path):
    """New flops of an ECO, each with the flop that it follows in its chain."""
    added = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise Stop(f"{path} line {number}: 'FLOP PREDECESSOR' expected, got '{line.strip()}'")
            added[fields[0].replace("\\", "")] = fields[1].replace("\\", "")
    if not added:
        raise Stop(f"{path} lists no flop")
    return added


def trace_chains(netlist, added=None):
    added = added or {}
    tracer = Tracer(netlist)
    flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    domains = {}
    for flop in flops:
        domains.setdefault(tracer.clock(flop), []).append(flop)
    unknown = set(domains) - set(DOMAIN)
    if unknown:
        clock = sorted(unknown, key=str)[0]
        raise Stop(f"scan flop {domains[clock][0]} is clocked from '{clock}', not from a clock port")
    print(f"scan flops: {len(flops)} ({len(domains.get('core_clk', []))} core_clk, "
          f"{len(domains.get('HCLK', []))} HCLK)")

    # Expected lengths follow the stitcher, which cuts the core_clk flops
    # into 15 equal runs and puts every HCLK flop on chain 15. An ECO's new
    # flops (--added) are left out of the split, and each core_clk chain
    # then expects one more flop for each new flop that follows one of its
    # own flops.
    clock_of = {flop: clock for clock, members in domains.items() for flop in members}
    names = {flop.replace("\\", ""): flop for flop in flops}
    for flop, predecessor in added.items():
        for name in (flop, predecessor):
            if name not in names:
                raise Stop(f"added flop list names {name}, which is no scan flop of the netlist")
    core = len([flop for flop in domains.get("core_clk", []) if flop.replace("\\", "") not in added])
    expected = [(index + 1) * core // CORE_CHAINS - index * core // CORE_CHAINS
                for index in range(CORE_CHAINS)] + [len(domains.get("HCLK", []))]

    # A chain is shifted for its expected length, so that flops lost from
    # it show up as early bits. Every scan flop inverts.
    chains, problems = {}, {}
    traced = {}
    for index in range(CHAINS):
        try:
            traced[index] = tracer.chain(index)
        except Stop as error:
            problems[index] = [str(error)]
    chain_of = {member.replace("\\", ""): index for index, (members, _) in traced.items() for member in members}
    for flop, predecessor in sorted(added.items()):
        index = chain_of.get(predecessor)
        if index is None:
            problems.setdefault(CHAINS, []).append(f"new flop {flop} follows {predecessor}, which is on no chain")
            continue
        if index < CORE_CHAINS and clock_of[names[flop]] == "core_clk":
            expected[index] += 1
        # Two new flops behind one predecessor follow it in either order
        members = [member.replace("\\", "") for member in traced[index][0]]
        position = members.index(predecessor) + 1
        while position < len(members) and members[position] != flop and members[position] in added:
            position += 1
        if position >= len(members) or members[position] != flop:
            problems.setdefault(index, []).append(f"chain {index} has new flop {flop} elsewhere than after {predecessor}")
    for index, (members, inverters) in traced.items():
        if not members:
            problems[index] = [f"chain {index} holds no flop"]
            continue
        chains[index] = (members, expected[index], (expected[index] + inverters) % 2)
        strays = [flop for flop in members if clock_of[flop] != DOMAIN[index]]
        if strays:
            problems[index] = [f"chain {index} holds {len(strays)} flops off {DOMAIN[index]}, first {strays[0]}"]
        elif len(members) != expected[index]:
            problems.setdefault(index, []).append(f"chain {index} has {len(members)} flops from scan_in to scan_out, "
                                                  f"{expected[index]} expected")
    return chains, problems


def check_trace(lines, chains, stimulus, problems):
    for index, (_, length, parity) in chains.items():
        column = CHAINS - 1 - index
        for bit, value in enumerate(stimulus):
            line = bit + length - 1
            expected = str(value[index] ^ parity)
            seen = lines[line][column]
            if seen != expected:
                problems.setdefault(index, []).append(
                    f"chain {index} bit {bit} (cycle {line + 1}) is {seen}, {expected} expected")
                break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("work")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--added", help="an ECO's new flops, one 'FLOP PREDECESSOR' a line")
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    cells_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog")
    netlist_file = os.path.join(options.work, "netlist.v")

    # Tools and inputs
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Stop(f"{tool} not found")
    libraries = [os.path.join(cells_dir, "stdcell", name) for name in (
        "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
        "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
        "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")]
    macro_file = os.path.join(cells_dir, "fakeram_256x128.v")
    for path in [options.odb, macro_file] + libraries:
        if not os.path.isfile(path):
            raise Stop(f"{path} not found")

    # Netlist
    environment = dict(os.environ, ODB_FILE=options.odb, NETLIST_FILE=netlist_file)
    run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
         os.path.join(HERE, "write_netlist.tcl")],
        os.path.join(options.work, "write_netlist.log"), 600, env=environment)
    netlist = Netlist(netlist_file)
    for port in ("core_clk", "HCLK", "scan_in", "scan_out") + HELD_HIGH:
        if port not in netlist.ports:
            raise Stop(f"port {port} not in the netlist")

    # Chains
    chains, problems = trace_chains(netlist, read_added(options.added) if options.added else None)
    with open(os.path.join(options.work, "chains.txt"), "w") as out:
        for index, (members, _, _) in sorted(chains.items()):
            for position, flop in enumerate(members):
                out.write(f"{index} {position} {flop}\n")
    print(f"{'chain':>5}  {'clock':<8} {'flops':>5}  {'expected':>8}  output")
    for index, (members, length, parity) in sorted(chains.items()):
        print(f"{index:>5}  {DOMAIN[index]:<8} {len(members):>5}  {length:>8}  {'inverted' if parity else 'true'}")
    if not chains:
        raise Stop("no chain reaches its scan_out")

    # Simulation
    longest = max(length for _, length, _ in chains.values())
    bits = pattern(longest)
    stimulus = [[bits[(bit + index) % len(bits)] for index in range(CHAINS)] for bit in range(len(bits))]
    cycles = len(stimulus) + longest
    with open(os.path.join(options.work, "stimulus.txt"), "w") as out:
        for bit in range(cycles):
            value = stimulus[bit] if bit < len(stimulus) else [0] * CHAINS
            out.write("".join(str(value[index]) for index in reversed(range(CHAINS))) + "\n")
    write_netlist_copy(netlist_file, os.path.join(options.work, "sim_netlist.v"))
    write_macro_model(macro_file, os.path.join(options.work, "fakeram_256x128.v"))
    write_testbench(netlist, cycles, os.path.join(options.work, "scan_shift_tb.v"))

    trace_file = os.path.join(options.work, "trace.txt")
    if os.path.exists(trace_file):
        os.remove(trace_file)
    seconds = run(["iverilog", "-g2005", "-o", "scan_shift.vvp", "-s", "scan_shift_tb",
                   "scan_shift_tb.v", "sim_netlist.v", "fakeram_256x128.v"] + libraries,
                  os.path.join(options.work, "compile.log"), options.timeout, cwd=options.work)
    print(f"compile: {seconds:.0f} s")
    seconds = run(["vvp", "-n", "scan_shift.vvp"], os.path.join(options.work, "simulate.log"),
                  options.timeout, cwd=options.work)
    print(f"shift: {cycles} cycles, {seconds:.0f} s")
    if not os.path.exists(trace_file):
        raise Stop("simulation wrote no trace")
    with open(trace_file) as handle:
        lines = handle.read().split()
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        raise Stop(f"trace holds {len(lines)} lines, {cycles} expected")

    # Results
    check_trace(lines, chains, stimulus, problems)
    for index in range(CHAINS):
        for problem in problems.get(index, []):
            print(f"FAIL  {problem}")
        if index not in problems:
            print(f"PASS  chain {index}: {len(stimulus)} bits through {chains[index][1]} flops")
    for problem in problems.get(CHAINS, []):
        print(f"FAIL  {problem}")
    failed = len([index for index in problems if index < CHAINS]) + (CHAINS in problems)
    print(f"{CHAINS - len([index for index in problems if index < CHAINS])} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Stop, OSError) as error:
        print(f"FAIL  {error}")
        print(f"0 passed, {CHAINS} failed")
        sys.exit(1)
