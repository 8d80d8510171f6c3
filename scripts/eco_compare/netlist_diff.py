#!/usr/bin/env python3
# ==========================================================================
# netlist_diff.py  Logic to copy from a patched netlist into a layout
# ==========================================================================

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"

    def evaluate(self, values, mask):
        return {pin: function(values, mask) for pin, function in self.outputs.items()}


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "-1", expression)
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name not in inputs:
            return None
    body = re.sub(r"([A-Za-z_]\w*)", r"values['\1']", expression)
    return eval(f"lambda values, mask: ({body}) & mask")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = re.compile(r"[{}]").search(text, index)
                depth += 1 if brace.group() == "{" else -1
                index = brace.end()
            cells[name] = parse_cell(name, text[start:index])
    return cells


def parse_cell(name, body):
    cell = Cell(name)
    if "clock_gating_integrated_cell" in body:
        cell.kind = "gate"
    elif re.search(r"\b(ff|latch|statetable)\s*\(", body):
        cell.kind = "register"
    pins = []
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        kind, pin = match.groups()
        tail = body[match.end():match.end() + 4000]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", tail.split("pin (")[0])
        pins.append((kind, pin, direction.group(1) if direction else "", function.group(1) if function else None))
    for kind, pin, direction, function in pins:
        if direction == "input":
            cell.inputs.append(pin)
    for kind, pin, direction, function in pins:
        if direction != "output":
            continue
        compiled = compile_function(function, cell.inputs) if function and cell.kind == "logic" else None
        if compiled is None and cell.kind == "logic":
            cell.kind = "source"
        cell.outputs[pin] = compiled
    return cell


# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------


class Netlist:
    """Flat netlist: instances with master and pin-to-net maps, ports."""

    def __init__(self):
        self.instances = {}
        self.masters = {}
        self.ports = {}
        self.parent = {}
        self.locations = {}
        self.units = 1000

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def resolve(self):
        for pins in self.instances.values():
            for pin, net in pins.items():
                pins[pin] = self.find(net)
        self.ports = {port: (direction, self.find(net)) for port, (direction, net) in self.ports.items()}


def read_layout_dump(path):
    """Connectivity dump written by the ECO script from the database."""
    netlist = Netlist()
    current = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[0] == "inst":
                current = fields[1]
                netlist.instances[current] = {}
                netlist.masters[current] = fields[2]
                netlist.locations[current] = (int(fields[3]), int(fields[4]))
            elif fields[0] == "units":
                netlist.units = int(fields[1])
            elif fields[0] == "pin":
                netlist.instances[current][fields[1]] = fields[2]
            elif fields[0] == "port":
                netlist.ports[fields[1]] = (fields[2], fields[3] if len(fields) > 3 else None)
    return netlist


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, based, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif based is not None:
            yield ("const", based)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("punct", other)


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else "0000" for digit in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        bits = digits.replace("x", "0").replace("z", "0")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.cells = []
        self.assigns = []


def read_verilog(path):
    with open(path) as file:
        tokens = list(tokenize(file.read()))
    modules = {}
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("eof", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect(value):
        token = take()
        if token[1] != value:
            raise SyntaxError(f"{path}: expected {value}, got {token}")

    def expression():
        token = take()
        if token == ("punct", "{"):
            parts = [expression()]
            while peek() == ("punct", ","):
                take()
                parts.append(expression())
            expect("}")
            return ("concat", parts)
        if token[0] == "const":
            return ("const", token[1])
        name = token[1]
        if peek() == ("punct", "["):
            take()
            high = take()[1]
            low = high
            if peek() == ("punct", ":"):
                take()
                low = take()[1]
            expect("]")
            return ("range", name, high, low)
        return ("net", name)

    while peek()[0] != "eof":
        token = take()
        if token != ("name", "module"):
            continue
        module = Module(take()[1])
        modules[module.name] = module
        expect("(")
        while peek() != ("punct", ")"):
            token = take()
            if token[0] == "name":
                module.ports.append(token[1])
        expect(")")
        expect(";")
        while True:
            token = take()
            keyword = token[1]
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                bounds = None
                if peek() == ("punct", "["):
                    take()
                    high = take()[1]
                    expect(":")
                    low = take()[1]
                    expect("]")
                    bounds = (high, low)
                while True:
                    name = take()[1]
                    if bounds:
                        module.ranges[name] = bounds
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if take() == ("punct", ";"):
                        break
            elif keyword == "assign":
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                module.assigns.append((left, right))
            elif token[0] == "name":
                instance = take()[1]
                expect("(")
                pins = {}
                while peek() != ("punct", ")"):
                    if peek() == ("punct", ","):
                        take()
                        continue
                    expect(".")
                    pin = take()[1]
                    expect("(")
                    pins[pin] = expression() if peek() != ("punct", ")") else None
                    expect(")")
                expect(")")
                expect(";")
                module.cells.append((keyword, instance, pins))
    return modules


def expression_bits(module, prefix, expression):
    """Bits of an expression, most significant first, as flat net names."""
    kind = expression[0]
    if kind == "const":
        return constant_bits(expression[1])
    if kind == "concat":
        return [bit for part in expression[1] for bit in expression_bits(module, prefix, part)]
    name = expression[1]
    if kind == "range":
        high, low = expression[2], expression[3]
        step = -1 if high >= low else 1
        return [f"{prefix}{name}[{index}]" for index in range(high, low + step, step)]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{prefix}{name}[{index}]" for index in range(high, low + step, step)]
    return [f"{prefix}{name}"]


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]
    return [port]


def flatten(modules, top, cells):
    """Flat netlist of a hierarchical synthesis result, named as the layout names it."""
    netlist = Netlist()

    def walk(module, prefix):
        for left, right in module.assigns:
            for first, second in zip(expression_bits(module, prefix, left), expression_bits(module, prefix, right)):
                netlist.join(first, second)
        for master, instance, pins in module.cells:
            if master in modules:
                child = modules[master]
                child_prefix = f"{prefix}{instance}/"
                for pin, expression in pins.items():
                    if expression is None:
                        continue
                    outer = expression_bits(module, prefix, expression)
                    inner = [child_prefix + bit for bit in port_bits(child, pin)]
                    for first, second in zip(reversed(inner), reversed(outer)):
                        netlist.join(first, second)
                walk(child, child_prefix)
                continue
            name = prefix + instance
            netlist.masters[name] = master
            connections = {}
            for pin, expression in pins.items():
                if expression is None:
                    continue
                bits = expression_bits(module, prefix, expression)
                if len(bits) == 1 and not (master in cells and pin not in cells[master].inputs
                                           and pin not in cells[master].outputs):
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
            netlist.instances[name] = connections

    top_module = modules[top]
    for port in top_module.ports:
        for bit in port_bits(top_module, port):
            netlist.ports[bit] = (top_module.directions[port], bit)
    walk(top_module, "")
    netlist.resolve()
    return netlist


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------


def register_key(name):
    """Name of the RTL register behind a flop, as both netlists give it."""
    return re.sub(r"\$.*$", "", name.replace("\\", ""))


def gate_key(name):
    return re.sub(r"_leaf\d+$", "", name.replace("\\", ""))


class Sources:
    """A random word and a support bit for each register, port and macro
    output, shared by both netlists."""

    def __init__(self, width):
        self.width = width
        self.random = random.Random(1)
        self.words = {}
        self.bits = {}

    def word(self, key):
        if key not in self.words:
            self.words[key] = self.random.getrandbits(self.width)
        return self.words[key]

    def bit(self, key):
        if key not in self.bits:
            self.bits[key] = 1 << len(self.bits)
        return self.bits[key]


class Simulation:
    """Random words on every register output, port and macro output, and
    the words that they give every net."""

    def __init__(self, netlist, cells, sources, held):
        self.netlist = netlist
        self.width = sources.width
        self.mask = (1 << self.width) - 1
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.support = defaultdict(int)

        def seed_values(key, net):
            self.support[net] = sources.bit(key)
            return sources.word(key)

        self.drivers = {}
        self.sinks = {}
        for port, (direction, net) in netlist.ports.items():
            if net is None:
                continue
            if direction == "input":
                self.values[net] = 0 if port in held else seed_values(("port", port), net)
            else:
                self.sinks[("port", port)] = (None, port, net)

        order = []
        for name, pins in netlist.instances.items():
            cell = cells.get(netlist.masters[name])
            kind = cell.kind if cell else "macro"
            outputs = list(cell.outputs) if cell else [pin for pin in pins if pin.startswith("rd_out")]
            for pin in outputs:
                if pin in pins:
                    self.drivers[pins[pin]] = (name, pin)
            if kind == "register":
                if "D" in pins:
                    self.sinks[("register", register_key(name))] = (name, "D", pins["D"])
                for pin in outputs:
                    if pin in pins:
                        word = seed_values(("register", register_key(name)), pins[pin])
                        self.values[pins[pin]] = word if pin.startswith("QN") else self.mask ^ word
            elif kind == "gate":
                if "ENA" in pins:
                    self.sinks[("gate", gate_key(name))] = (name, "ENA", pins["ENA"])
                for pin in outputs:
                    if pin in pins:
                        self.values[pins[pin]] = seed_values(("clock", name, pin), pins[pin])
            elif kind in ("macro", "source"):
                for pin, net in pins.items():
                    if pin in outputs:
                        self.values[net] = seed_values(("macro", name.replace("\\", ""), pin), net)
                    elif kind == "macro" and pin != "clk":
                        self.sinks[("macro", name.replace("\\", ""), pin)] = (name, pin, net)
            else:
                order.append((name, cell))
        self.evaluate(order)

        # An output port's load is the input of its output buffer chain
        for key, (name, pin, net) in list(self.sinks.items()):
            if key[0] != "port":
                continue
            while net in self.drivers and netlist.masters[self.drivers[net][0]].startswith("BUF"):
                name = self.drivers[net][0]
                pin, net = "A", netlist.instances[name]["A"]
            self.sinks[key] = (name, pin, net)

    def evaluate(self, order):
        netlist = self.netlist
        pending = {}
        waiting = defaultdict(list)
        ready = []
        for name, cell in order:
            pins = netlist.instances[name]
            missing = {pins[pin] for pin in cell.inputs if pin in pins and pins[pin] not in self.values}
            pending[name] = len(missing)
            for net in missing:
                waiting[net].append(name)
            if not missing:
                ready.append(name)
        cell_of = dict(order)
        while ready:
            name = ready.pop()
            cell = cell_of[name]
            pins = netlist.instances[name]
            inputs = {pin: self.values.get(pins.get(pin), 0) for pin in cell.inputs}
            support = 0
            for pin in cell.inputs:
                support |= self.support.get(pins.get(pin), 0)
            for pin, word in cell.evaluate(inputs, self.mask).items():
                net = pins.get(pin)
                if net is None or net in self.values:
                    continue
                self.values[net] = word
                self.support[net] = support
                for follower in waiting.pop(net, []):
                    pending[follower] -= 1
                    if pending[follower] == 0:
                        ready.append(follower)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            sys.exit(f"netlist_diff: {len(stuck)} cells in a loop or undriven, first {stuck[0]}")


# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------


# A word with fewer ones or zeros than this is not matched, and its cone is
# copied instead, because two such rare functions can agree on every
# pattern while they differ.
RARE = 64


def informative(word, width):
    ones = word.bit_count()
    return RARE <= ones <= width - RARE


def live_instances(netlist, simulation, cells):
    """Instances that reach an output port or a macro. Synthesis keeps dead
    registers (a FIFO slot that no lane reads), which the layout no longer has."""
    pending = [net for key, (name, pin, net) in simulation.sinks.items() if key[0] in ("port", "macro")]
    seen = set()
    live = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = simulation.drivers.get(net)
        if driver is None or driver[0] in live:
            continue
        name = driver[0]
        live.add(name)
        cell = cells.get(netlist.masters[name])
        if cell is None:
            continue
        pins = netlist.instances[name]
        inputs = {"register": ["D", "CLK"], "gate": ["ENA", "CLK"]}.get(cell.kind, cell.inputs)
        pending.extend(pins[pin] for pin in inputs if pin in pins)
    return live


def kind_of(netlist, cells, name):
    cell = cells.get(netlist.masters[name])
    return cell.kind if cell else "macro"


def layout_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def prefix_of(name):
    return name.rsplit("/", 1)[0] + "/" if "/" in name else ""


def truth_table(cell, pin, order):
    """Truth table of one output over the inputs in the given order."""
    size = 1 << len(order)
    mask = (1 << size) - 1
    values = {}
    for index, name in enumerate(order):
        word = 0
        for row in range(size):
            if row >> index & 1:
                word |= 1 << row
        values[name] = word
    return cell.outputs[pin](values, mask)


class Patch:
    """Builds the records that turn the layout's logic into the patched one."""

    def __init__(self, cells, layout, patched, before, after, width):
        self.cells = cells
        self.layout = layout
        self.patched = patched
        self.before = before
        self.after = after
        self.width = width
        self.records = []
        self.made = {}
        self.count = 0
        self.layout_registers = {register_key(name): name for name in layout.instances
                                 if kind_of(layout, cells, name) == "register"}
        self.port_of = {net: port for port, (direction, net) in patched.ports.items() if direction == "input"}
        self.layout_ports = {port: net for port, (direction, net) in layout.ports.items()}

        # Layout nets by word, for the nets that they can stand for
        self.by_word = defaultdict(list)
        for net, word in before.values.items():
            if net.startswith("1'b") or not informative(word, width) or net not in before.drivers:
                continue
            self.by_word[word].append(net)
        for net, (name, pin) in before.drivers.items():
            if layout.masters[name].startswith(("TIELO", "TIEHI")):
                self.by_word[before.values[net]].append(net)
        self.near = None
        self.new_loads = defaultdict(int)
        self.copies = {}
        self.inverted = {}
        self.layout_loads = defaultdict(list)
        for name, pins in layout.instances.items():
            cell = cells.get(layout.masters[name])
            for pin, net in pins.items():
                if cell is None or pin in cell.inputs:
                    self.layout_loads[net].append((name, pin))
        self.side_limit = 16

        # Where the other bits of each register lie
        self.stems = {}
        for key, name in self.layout_registers.items():
            self.stems.setdefault(re.sub(r"\[\d+\]$", "", key), layout.locations[name])

        # Layout cells by their input nets, for rare functions
        self.by_inputs = defaultdict(list)
        for name, pins in layout.instances.items():
            cell = cells.get(layout.masters[name])
            if cell is None or cell.kind != "logic" or len(cell.outputs) != 1:
                continue
            inputs = frozenset(pins.get(pin) for pin in cell.inputs)
            self.by_inputs[inputs].append(name)

    def pick(self, word, support):
        """Of the layout nets with a word and no source outside the given
        support, the one whose driver lies nearest the load in hand, in
        steps of 20 um, and then the one nearest the logic: a gate's own
        output ahead of the repair buffers behind it, and an input buffer's
        output ahead of the port and hold buffers. The support test keeps
        out nets that agree on every pattern only by chance, such as the
        reset's complement gated by a rare load enable."""
        def key(net):
            name = self.before.drivers[net][0]
            master = self.layout.masters[name]
            rank = 0 if not master.startswith("BUF") else (1 if re.match(r"input\d+$", name) else 2)
            return (0 if self.near is None else self.distance(net), rank, net)
        candidates = [net for net in self.by_word.get(word, []) if not self.before.support[net] & ~support]
        return min(candidates, key=key) if candidates else None

    def constant(self, net):
        """A patched net that is a constant: all zeros or all ones and no
        register, port or macro output behind it. A rare function, such as
        a load enable that decodes a register write, can read all zeros on
        every pattern, and a tie cell must not stand in for it."""
        return self.after.values[net] in (0, self.before.mask) and not self.after.support[net]

    def fresh(self, prefix, kind):
        self.count += 1
        return f"{prefix}eco_{kind}{self.count}"

    def realize(self, net):
        """A layout net that carries the patched net's function."""
        if net in self.made:
            return self.made[net]
        word = self.after.values[net]
        driver = self.after.drivers.get(net)
        key = register_key(driver[0]) if driver else None
        if driver and key in self.layout_registers and driver[1] == "QN":
            found = self.layout.instances[self.layout_registers[key]]["QN"]
        elif (informative(word, self.width) or self.constant(net)) \
                and self.pick(word, self.after.support[net]) is not None:
            found = self.pick(word, self.after.support[net])
        elif net in self.port_of:
            found = self.port_buffer(self.port_of[net])
        elif driver is None:
            sys.exit(f"netlist_diff: patched net {net} has no driver")
        elif kind_of(self.patched, self.cells, driver[0]) == "register":
            found = self.copy_register(driver[0], driver[1], net)
        else:
            found = self.copy_cell(driver[0], net)
        self.made[net] = found
        return found

    def port_buffer(self, port):
        """An input buffer on a port that the base leaves unread."""
        port_net = self.layout_ports.get(port)
        if port_net is None:
            port_net = layout_name(port)
            self.records.append(("port", layout_name(port), port_net))
        buffer = self.fresh("", "input")
        output = self.fresh("", "net")
        self.records.append(("net", output))
        self.records.append(("cell", buffer, "BUFx2_ASAP7_75t_R"))
        self.records.append(("connect", buffer, "A", port_net))
        self.records.append(("connect", buffer, "Y", output))
        return output

    def copy_register(self, name, pin, net):
        flop = layout_name(name)
        output = self.fresh(prefix_of(name), "net")
        self.made[net] = output
        self.records.append(("net", output))
        self.records.append(("flop", flop, self.patched.masters[name], self.clock_class(name)))
        self.records.append(("connect", flop, pin, output))
        near = self.near
        self.near = self.stems.get(re.sub(r"\[\d+\]$", "", register_key(name)), near)
        self.records.append(("connect", flop, "D", self.realize(self.patched.instances[name]["D"])))
        self.near = near
        return output

    def copy_cell(self, name, net):
        master = self.patched.masters[name]
        cell = self.cells[master]
        if cell.kind != "logic":
            sys.exit(f"netlist_diff: patched net {net} comes from {master}, which cannot be copied")
        pins = self.patched.instances[name]
        inputs = {pin: self.realize(pins[pin]) for pin in cell.inputs if pin in pins}
        output_pin = self.after.drivers[net][1]
        twin = self.structural_twin(cell, output_pin, inputs)
        if twin is not None:
            return twin
        instance = self.fresh(prefix_of(name), "cell")
        outputs = {}
        for pin in cell.outputs:
            if pins.get(pin) is not None:
                outputs[pin] = self.fresh(prefix_of(name), "net")
                self.made[pins[pin]] = outputs[pin]
                self.records.append(("net", outputs[pin]))
        self.records.append(("cell", instance, master))
        for pin, source in inputs.items():
            self.records.append(("connect", instance, pin, source))
        for pin, output in outputs.items():
            self.records.append(("connect", instance, pin, output))
        return outputs[output_pin]

    def structural_twin(self, cell, output_pin, inputs):
        """The output of a layout cell that computes the same function of the
        same nets. Rare functions (address decodes) are matched so."""
        if len(cell.outputs) != 1 or len(set(inputs.values())) != len(inputs):
            return None
        order = sorted(set(inputs.values()))
        wanted = truth_table(cell, output_pin, [pin for net in order for pin, source in inputs.items() if source == net])
        for name in self.by_inputs.get(frozenset(inputs.values()), []):
            other = self.cells[self.layout.masters[name]]
            pins = self.layout.instances[name]
            other_pin = next(iter(other.outputs))
            if pins.get(other_pin) is None:
                continue
            renamed = [pin for net in order for pin in other.inputs if pins.get(pin) == net]
            if truth_table(other, other_pin, renamed) == wanted:
                return pins[other_pin]
        return None

    def cost(self, net, memo=None):
        """Cells that realizing a patched net would add, roughly."""
        memo = {} if memo is None else memo
        if net in memo:
            return memo[net]
        memo[net] = 0
        word = self.after.values[net]
        driver = self.after.drivers.get(net)
        if net in self.made or (informative(word, self.width) and self.pick(word, self.after.support[net]) is not None):
            result = 0
        elif driver is None or kind_of(self.patched, self.cells, driver[0]) != "logic":
            result = 1
        else:
            pins = self.patched.instances[driver[0]]
            result = 1 + sum(self.cost(pins[pin], memo) for pin in self.cells[self.patched.masters[driver[0]]].inputs
                             if pin in pins)
        memo[net] = result
        return result

    def side_signals(self, sink_net):
        """Informative nets of the patched cone within a few levels, and the
        layout's complements of them, as {net: (cost, depth, kind, word)}.
        """
        pool = {}
        seen = {sink_net}
        frontier = [sink_net]
        for depth in range(6):
            following = []
            for net in frontier:
                driver = self.after.drivers.get(net)
                if driver is None or kind_of(self.patched, self.cells, driver[0]) != "logic":
                    continue
                pins = self.patched.instances[driver[0]]
                for pin in self.cells[self.patched.masters[driver[0]]].inputs:
                    side = pins.get(pin)
                    if side is None or side in seen or side.startswith("1'b"):
                        continue
                    seen.add(side)
                    following.append(side)
                    word = self.after.values[side]
                    if not informative(word, self.width):
                        continue
                    pool[side] = (self.cost(side) + self.remote(side, sink_net), depth, "patched", word)
                    complement = self.before.mask ^ word
                    other = self.pick(complement, self.after.support[sink_net])
                    if other is not None and other not in pool:
                        far = self.near is not None and self.distance(other) > 2
                        pool[other] = (2 * far, depth, "layout", complement)
            frontier = following
        return pool

    def distance(self, net):
        """Distance of a layout net's driver from the load in hand, in steps
        of 20 um."""
        x, y = self.layout.locations[self.before.drivers[net][0]]
        return (abs(x - self.near[0]) + abs(y - self.near[1])) // (20 * self.layout.units)

    def remote(self, net, sink_net):
        """Extra cost of a side signal straight from a register of another
        module, whose wire would cross the die."""
        driver = self.after.drivers.get(net)
        sink_driver = self.after.drivers.get(sink_net)
        if driver is None or sink_driver is None or kind_of(self.patched, self.cells, driver[0]) != "register":
            return 0
        return 2 if prefix_of(driver[0]) != prefix_of(sink_driver[0]) else 0

    def exclusive_cone(self, net, depth=4):
        """Layout gates behind a load's net whose outputs feed nothing else,
        each with the gate that it feeds: {gate: next gate or None}."""
        cone = {}
        frontier = [(net, None)]
        for level in range(depth):
            following = []
            for current, follower in frontier:
                driver = self.before.drivers.get(current)
                if driver is None or kind_of(self.layout, self.cells, driver[0]) != "logic":
                    continue
                if len(self.layout_loads.get(current, [])) != 1 or driver[0] in cone:
                    continue
                cone[driver[0]] = follower
                cell = self.cells[self.layout.masters[driver[0]]]
                for pin in cell.inputs:
                    following.append((self.layout.instances[driver[0]].get(pin), driver[0]))
            frontier = [entry for entry in following if entry[0] is not None]
        return cone

    def rewired_word(self, cone, gate, pin, word):
        """The load's word with one pin of a gate in its exclusive cone on
        another net."""
        overrides = {}
        current, changed_pin, changed_word = gate, pin, word
        while current is not None:
            cell = self.cells[self.layout.masters[current]]
            pins = self.layout.instances[current]
            inputs = {}
            for name in cell.inputs:
                net = pins.get(name)
                inputs[name] = overrides.get(net, self.before.values.get(net, 0))
            inputs[changed_pin] = changed_word
            output_pin = next(iter(cell.outputs))
            result = cell.outputs[output_pin](inputs, self.before.mask)
            overrides[pins[output_pin]] = result
            follower = cone[current]
            if follower is None:
                return result
            changed_pin = next(name for name in self.cells[self.layout.masters[follower]].inputs
                               if self.layout.instances[follower].get(name) == pins[output_pin])
            changed_word = result
            current = follower
        return None

    def rewire(self, sink_net, old_net):
        """One pin in the load's exclusive cone moved onto a side signal
        (or its inverse), where that gives the new function. A changed
        select of a wide register (a valid bit that a new flag now gates)
        then costs no gate per bit. Returns the records' count or 0."""
        wanted = self.after.values[sink_net]
        cone = self.exclusive_cone(old_net)
        if not cone:
            return 0
        pool = dict(self.side_signals(sink_net))
        words = {entry[3] for entry in pool.values()}
        for net, (cost, depth, kind, word) in list(pool.items()):
            complement = self.before.mask ^ word
            if kind == "patched" and complement not in words:
                pool[("inverse", net)] = (cost + 1, depth, "inverse", complement)
        best = None
        for gate in cone:
            cell = self.cells[self.layout.masters[gate]]
            if len(cell.outputs) != 1:
                continue
            for pin in cell.inputs:
                for side, (cost, depth, kind, word) in pool.items():
                    if best is not None and (cost, depth) >= best[0]:
                        continue
                    if self.rewired_word(cone, gate, pin, word) == wanted:
                        best = ((cost, depth), gate, pin, side, kind)
        if best is None:
            return 0
        key, gate, pin, side, kind = best
        if kind == "patched":
            net = self.realize(side)
        elif kind == "inverse":
            net = self.invert(side[1])
        else:
            net = side
        self.records.append(("reconnect", gate, pin, self.fanout(net)))
        return 1

    def fanout(self, net):
        """The net, or a buffered copy of it once it takes side_limit new
        loads, so that a side signal never drives a whole register."""
        copies = self.copies.setdefault(net, [net])
        if self.new_loads[copies[-1]] >= self.side_limit:
            prefix = prefix_of(net)
            self.new_loads[net] += 1
            copies.append(self.add_gate("BUFx4f_ASAP7_75t_R", prefix, {"A": net}))
        self.new_loads[copies[-1]] += 1
        return copies[-1]

    def invert(self, net):
        if net not in self.inverted:
            source = self.realize(net)
            driver = self.after.drivers.get(net)
            prefix = prefix_of(driver[0]) if driver else ""
            self.inverted[net] = self.add_gate("INVx1_ASAP7_75t_R", prefix, {"A": source})
        return self.inverted[net]

    def resubstitute(self, sink_net, old_net):
        """One gate on the load's old net and one or two side signals, where
        that gives the new function: the cheapest such gate, or None."""
        wanted = self.after.values[sink_net]
        old = self.before.values[old_net]
        driver = self.after.drivers.get(sink_net)
        vt = re.search(r"_ASAP7_75t_(\w+)$", self.patched.masters[driver[0]]).group(1) if driver else "R"
        pool = sorted(self.side_signals(sink_net).items(), key=lambda item: item[1])
        best = None
        for index, (first, (first_cost, first_depth, first_kind, first_word)) in enumerate(pool):
            if best is not None and (first_cost, first_depth) >= best[0]:
                break
            if old | first_word == wanted:
                best = ((first_cost, first_depth), "OR2x2", [(first, first_kind)])
            elif old & first_word == wanted:
                best = ((first_cost, first_depth), "AND2x2", [(first, first_kind)])
            for second, (second_cost, second_depth, second_kind, second_word) in pool[index + 1:]:
                total = (first_cost + second_cost, first_depth + second_depth)
                if best is not None and total >= best[0]:
                    continue
                if old | (first_word & second_word) == wanted:
                    best = (total, "AO21x1", [(first, first_kind), (second, second_kind)])
                elif old & (first_word | second_word) == wanted:
                    best = (total, "OA21x2", [(first, first_kind), (second, second_kind)])
        if best is None:
            return None
        total, family, sides = best
        nets = [self.fanout(self.realize(net) if kind == "patched" else net) for net, kind in sides]
        pins = {"A": old_net, "B": nets[0]} if len(nets) == 1 else {"A1": nets[0], "A2": nets[1], "B": old_net}
        return self.add_gate(f"{family}_ASAP7_75t_{vt}", prefix_of(driver[0]), pins)

    def add_gate(self, master, prefix, inputs):
        instance = self.fresh(prefix, "cell")
        output = self.fresh(prefix, "net")
        self.records.append(("net", output))
        self.records.append(("cell", instance, master))
        for pin, net in inputs.items():
            self.records.append(("connect", instance, pin, net))
        self.records.append(("connect", instance, "Y", output))
        return output

    def clock_class(self, name):
        """The clock gate or clock port that a patched register hangs on."""
        net = self.patched.instances[name].get("CLK")
        for _ in range(32):
            driver = self.after.drivers.get(net)
            if driver is None:
                return self.port_of.get(net, net)
            source = driver[0]
            cell = self.cells[self.patched.masters[source]]
            if cell.kind == "gate":
                return "gate:" + gate_key(source)
            net = self.patched.instances[source][cell.inputs[0]]
        sys.exit(f"netlist_diff: no clock source found for {name}")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Lists the logic that a patched netlist adds to a layout.")
    parser.add_argument("--layout", required=True, help="connectivity dump of the base database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", default="depth_completion")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--held", nargs="*", default=["scan_en", "test_mode"], help="input ports held at 0")
    parser.add_argument("--ignore", nargs="*", default=["scan_out*"], help="output ports not compared")
    parser.add_argument("--width", type=int, default=65536, help="random patterns")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    layout = read_layout_dump(arguments.layout)
    patched = flatten(read_verilog(arguments.patched), arguments.top, cells)

    sources = Sources(arguments.width)
    held = set(arguments.held)
    before = Simulation(layout, cells, sources, held)
    after = Simulation(patched, cells, sources, held)
    patch = Patch(cells, layout, patched, before, after, arguments.width)

    # Registers by name
    live = live_instances(patched, after, cells)
    patched_registers = {register_key(name): name for name in patched.instances
                         if name in live and kind_of(patched, cells, name) == "register"}
    new_registers = sorted(set(patched_registers) - set(patch.layout_registers))
    lost_registers = sorted(set(patch.layout_registers) - set(patched_registers))

    # Loads whose function changed
    changed = []
    for key, (name, pin, net) in sorted(after.sinks.items(), key=lambda item: str(item[0])):
        if key[0] in ("register", "gate") and name not in live:
            continue
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.ignore):
            continue
        if key[0] == "register" and key[1] in new_registers:
            continue
        if key not in before.sinks:
            sys.exit(f"netlist_diff: {' '.join(key)} has no counterpart in the layout")
        if before.values.get(before.sinks[key][2]) != after.values.get(net):
            changed.append(key)

    for key in new_registers:
        name = patched_registers[key]
        patch.near = None
        patch.realize(patched.instances[name]["QN"])

    resubstituted = 0
    rewired = 0
    for key in changed:
        sink_net = after.sinks[key][2]
        if key[0] == "gate":
            target = patch.realize(sink_net)
            for name in layout.instances:
                if layout.masters[name].startswith("ICG") and gate_key(name) == key[1]:
                    patch.records.append(("reconnect", name, "ENA", target))
            continue
        name, pin, old_net = before.sinks[key]
        patch.near = layout.locations.get(name)
        if patch.rewire(sink_net, old_net):
            rewired += 1
            continue
        target = patch.resubstitute(sink_net, old_net)
        if target is None:
            target = patch.realize(sink_net)
        else:
            resubstituted += 1
        if name is None:
            sys.exit(f"netlist_diff: output port {key[1]} has no buffer to reconnect")
        patch.records.append(("reconnect", name, pin, target))

    with open(arguments.output, "w") as file:
        for record in patch.records:
            file.write(" ".join(record) + "\n")

    added = sum(1 for record in patch.records if record[0] in ("cell", "flop"))
    print(f"netlist_diff: {len(patched_registers)} registers in the patched netlist, "
          f"{len(new_registers)} new, {len(lost_registers)} gone")
    print(f"netlist_diff: {len(changed)} loads changed, {rewired} of them by a moved pin in their cone, "
          f"{resubstituted} by one gate on the old net; {added} cells to add")
    for key in lost_registers:
        print(f"netlist_diff: register {key} is no longer in the patched netlist")
    for key in changed:
        print(f"netlist_diff: changed {' '.join(key[1:])}")


if __name__ == "__main__":
    main()
