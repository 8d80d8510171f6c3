#!/usr/bin/env python3
# ============================================================
# build_miter.py  Shared-state miter of two flat netlists
# ============================================================

import argparse
import json
import re
import sys


class Netlist:
    def __init__(self, first_free):
        self.cells = {}
        self.next_bit = first_free
        self.count = 0
        self.checks = 0

    def bits(self, width):
        start = self.next_bit
        self.next_bit += width
        return list(range(start, start + width))

    def add(self, kind, connections, directions, parameters=None, name=None, attributes=None):
        self.count += 1
        name = name or f"$miter${self.count}"
        self.cells[name] = {
            "hide_name": 1 if name.startswith("$") else 0,
            "type": kind,
            "parameters": parameters or {},
            "attributes": attributes or {},
            "port_directions": directions,
            "connections": connections,
        }
        return name

    def unary(self, kind, a, width=1):
        y = self.bits(width)
        self.add(kind, {"A": a, "Y": y}, {"A": "input", "Y": "output"},
                 {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": width})
        return y

    def binary(self, kind, a, b, width=1):
        y = self.bits(width)
        self.add(kind, {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"},
                 {"A_SIGNED": 0, "A_WIDTH": len(a), "B_SIGNED": 0, "B_WIDTH": len(b), "Y_WIDTH": width})
        return y

    def mux(self, select, low, high):
        y = self.bits(len(low))
        self.add("$mux", {"A": low, "B": high, "S": select, "Y": y},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"}, {"WIDTH": len(low)})
        return y

    def dff(self, clock, d, q, name=None):
        self.add("$dff", {"CLK": clock, "D": d, "Q": q}, {"CLK": "input", "D": "input", "Q": "output"},
                 {"CLK_POLARITY": 1, "WIDTH": len(d)}, name=name)

    def equal(self, a, b):
        return self.binary("$eq", a, b)

    def implies(self, a, b):
        return self.binary("$or", self.unary("$not", a), b)

    def check(self, kind, condition, label):
        self.checks += 1
        self.add(kind, {"A": condition, "EN": ["1"]}, {"A": "input", "EN": "input"},
                 name=f"check_{self.checks}", attributes={"src": label})


def canonical(name):
    name = name[len("$driver$"):] if name.startswith("$driver$") else name
    return re.sub(r"\$\d+$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--top", default="depth_completion")
    parser.add_argument("--own", action="append", default=[], help="gate register kept apart from the gold copy")
    parser.add_argument("--own-ram", action="append", default=[], help="gate RAM instance kept apart")
    parser.add_argument("--mode", choices=["tied", "free"], required=True)
    parser.add_argument("--full", action="store_true", help="keep every gate register and RAM apart, for a search")
    parser.add_argument("--own-prefix", action="append", default=[], help="keep apart every gate register under this path")
    parser.add_argument("--assume-shared", action="store_true",
                        help="assume the shared state equal instead of proving it, for a search")
    parser.add_argument("--power-on", action="store_true",
                        help="hold both resets for the minimum lengths of the specification at the start")
    parser.add_argument("--ports", help="regular expression of the output ports to compare, by default all")
    parser.add_argument("--lemmas", help="JSON of a lemma module whose ports name miter nets")
    parser.add_argument("--free-rams", action="store_true",
                        help="give the shared RAMs free read data, which only widens a proof")
    parser.add_argument("--overlay-model", default="fakeram_overlay",
                        help="model of a RAM kept apart; any other than the default shows its parted words")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    gold = json.load(open(args.gold))["modules"][args.top]
    ram_model = "fakeram_free" if args.free_rams else "fakeram_formal"
    gate = json.load(open(args.gate))["modules"][args.top]

    highest = 0
    for module in (gold, gate):
        for net in module["netnames"].values():
            highest = max([highest] + [b for b in net["bits"] if isinstance(b, int)])
    offset = highest + 16
    net = Netlist(2 * offset + 16)

    def shift(bits):
        return [b + offset if isinstance(b, int) else b for b in bits]

    # ------------------------------------------------------------
    # Ports, shared inputs
    # ------------------------------------------------------------

    ports = {}
    rename = {}
    for port, info in gold["ports"].items():
        if info["direction"] == "input":
            ports[port] = {"direction": "input", "bits": info["bits"]}
            for gold_bit, gate_bit in zip(info["bits"], shift(gate["ports"][port]["bits"])):
                rename[gate_bit] = gold_bit

    core_clock = gold["ports"]["core_clk"]["bits"][0]
    bus_clock = gold["ports"]["HCLK"]["bits"][0]
    del ports["core_clk"], ports["HCLK"]

    core_tick = net.bits(1)
    bus_tick = net.bits(1)
    global_clock = net.bits(1)
    ports["core_tick"] = {"direction": "input", "bits": core_tick}
    ports["hclk_tick"] = {"direction": "input", "bits": bus_tick}
    ports["gclk"] = {"direction": "input", "bits": global_clock}

    names = {}
    netnames = {}
    for label, module, move in (("gold", gold, lambda b: b), ("gate", gate, shift)):
        for name, info in module["netnames"].items():
            bits = move(info["bits"])
            names[f"{label}.{name}"] = bits
            if not info["hide_name"]:
                netnames[f"{label}.{name}"] = {"hide_name": 0, "bits": bits, "attributes": {}}

    # ------------------------------------------------------------
    # Copies with clocks turned into ticks of one global clock
    # ------------------------------------------------------------

    copies = {}
    for label, module, move in (("gold", gold, lambda b: b), ("gate", gate, shift)):
        cells = {}
        for name, cell in module["cells"].items():
            cell = json.loads(json.dumps(cell))
            cell["connections"] = {p: move(b) for p, b in cell["connections"].items()}
            cells[name] = cell
        gates = {c["connections"]["GCLK"][0]: c for c in cells.values() if c["type"] == "ICGx1_ASAP7_75t_R"}
        ticks = {}

        def tick_of(bit):
            bit = rename.get(bit, bit)
            if bit == core_clock:
                return core_tick
            if bit == bus_clock:
                return bus_tick
            if bit in ticks:
                return ticks[bit]
            icg = gates[bit]
            enable = net.binary("$or", icg["connections"]["ENA"], icg["connections"]["SE"])
            ticks[bit] = net.binary("$and", tick_of(icg["connections"]["CLK"][0]), enable)
            return ticks[bit]

        registers = {}
        rams = {}
        others = {}
        for name, cell in cells.items():
            kind = cell["type"]
            c = cell["connections"]
            if kind == "ICGx1_ASAP7_75t_R":
                continue
            if kind == "$dff":
                assert int(cell["parameters"]["CLK_POLARITY"], 2) == 1, name
                nxt = net.mux(tick_of(c["CLK"][0]), c["Q"], c["D"])
                registers[canonical(name)] = {"state": c["Q"], "next": nxt}
            elif kind == "$aldff":
                assert int(cell["parameters"]["CLK_POLARITY"], 2) == 1, name
                load = c["ALOAD"]
                if int(cell["parameters"]["ALOAD_POLARITY"], 2) == 0:
                    load = net.unary("$not", load)
                state = net.bits(len(c["Q"]))
                clocked = net.mux(tick_of(c["CLK"][0]), state, c["D"])
                nxt = net.mux(load, clocked, c["AD"])
                visible = net.mux(load, state, c["AD"])
                others[f"$miter$buf${name}"] = {
                    "hide_name": 1, "type": "$pos", "attributes": {},
                    "parameters": {"A_SIGNED": 0, "A_WIDTH": len(state), "Y_WIDTH": len(state)},
                    "port_directions": {"A": "input", "Y": "output"},
                    "connections": {"A": visible, "Y": c["Q"]}}
                registers[canonical(name)] = {"state": state, "next": nxt}
            elif kind == "fakeram_256x128":
                assert rename.get(c["clk"][0], c["clk"][0]) == core_clock, name
                rams[name] = c
            else:
                assert not kind.startswith("$") or "dff" not in kind and "latch" not in kind and "mem" not in kind, (name, kind)
                others[name] = cell
        copies[label] = {"registers": registers, "rams": rams, "others": others}

    gold_copy = copies["gold"]
    gate_copy = copies["gate"]

    # A search keeps both copies whole. Their RAMs start cleared, which
    # only narrows the start states, so any trace found is still real.
    for prefix in args.own_prefix:
        args.own += [name for name in gate_copy["registers"] if name.startswith(prefix) and name not in args.own]
        args.own_ram += [name for name in gate_copy["rams"] if name.startswith(prefix) and name not in args.own_ram]
    if args.full:
        args.own = sorted(gate_copy["registers"])
        args.own_ram = sorted(gate_copy["rams"])
        ram_model = "fakeram_formal_cleared"

    # ------------------------------------------------------------
    # Sharing of the gate state with the gold state
    # ------------------------------------------------------------

    report = {"shared_registers": 0, "shared_bits": 0, "own_registers": [], "shared_rams": 0, "own_rams": []}
    checks = []
    for name, register in sorted(gate_copy["registers"].items()):
        if name not in gold_copy["registers"]:
            sys.exit(f"gate register {name} has no gold twin")
        twin = gold_copy["registers"][name]
        assert len(twin["state"]) == len(register["state"]), name
        if name in args.own:
            report["own_registers"].append(name)
            continue
        for bit, gold_bit in zip(register["state"], twin["state"]):
            rename[bit] = gold_bit
        checks.append(("state", name, register["next"], twin["next"]))
        report["shared_registers"] += 1
        report["shared_bits"] += len(register["state"])
    for name in args.own:
        if name not in gate_copy["registers"]:
            sys.exit(f"own register {name} not found")

    garbage = {}
    for name in sorted(gold_copy["rams"]):
        garbage[name] = net.bits(128)
        ports["garbage_" + re.sub(r"[^A-Za-z0-9]", "_", name)] = {"direction": "input", "bits": garbage[name]}

    ram_checks = []
    for name, pins in sorted(gate_copy["rams"].items()):
        twin = gold_copy["rams"][name]
        if name in args.own_ram:
            report["own_rams"].append(name)
            continue
        for bit, gold_bit in zip(pins["rd_out"], twin["rd_out"]):
            rename[bit] = gold_bit
        ram_checks.append((name, pins, twin))
        report["shared_rams"] += 1

    def fix(bits):
        return [rename.get(b, b) if isinstance(b, int) else b for b in bits]

    # ------------------------------------------------------------
    # Assemble
    # ------------------------------------------------------------

    initial = net.bits(1)
    net.add("$initstate", {"Y": initial}, {"Y": "output"})

    for label, copy in copies.items():
        for name, cell in copy["others"].items():
            cell["connections"] = {p: fix(b) for p, b in cell["connections"].items()}
            net.cells[f"{label}.{name}"] = cell
        for name, register in copy["registers"].items():
            if label == "gate" and name not in args.own:
                continue
            net.dff(global_clock, fix(register["next"]), register["state"], name=f"{label}.reg.{name}")
        for name, pins in copy["rams"].items():
            if name in args.own_ram and not args.full:
                if label == "gate":
                    twin = gold_copy["rams"][name]
                    connections = {"gclk": global_clock, "tick": core_tick, "initial_step": initial,
                                   "garbage": garbage[name], "gold_rd": twin["rd_out"], "gate_rd": pins["rd_out"]}
                    directions = {p: "input" for p in connections}
                    directions.update({"gold_rd": "output", "gate_rd": "output"})
                    if args.overlay_model != "fakeram_overlay":
                        parted = net.bits(256)
                        connections["parted"] = parted
                        directions["parted"] = "output"
                        netnames["overlay_parted"] = {"hide_name": 0, "bits": parted, "attributes": {}}
                    for side, source in (("gold", twin), ("gate", pins)):
                        for pin, short in (("ce_in", "ce"), ("we_in", "we"), ("addr_in", "addr"), ("wd_in", "wd")):
                            connections[f"{side}_{short}"] = source[pin]
                            directions[f"{side}_{short}"] = "input"
                    net.add(args.overlay_model, connections, directions, name=f"overlay.{name}")
                continue
            if label == "gate" and name not in args.own_ram:
                continue
            connections = {p: fix(b) for p, b in pins.items() if p != "clk"}
            connections.update({"gclk": global_clock, "tick": core_tick, "garbage": garbage[name]})
            net.add(ram_model, connections,
                    {"gclk": "input", "tick": "input", "ce_in": "input", "we_in": "input", "addr_in": "input",
                     "wd_in": "input", "garbage": "input", "rd_out": "output"}, name=f"{label}.{name}")

    # Equal next state for every shared register
    for kind, name, gate_next, gold_next in checks:
        condition = net.equal(fix(gate_next), gold_next)
        net.check("$assume" if args.assume_shared else "$assert", condition, f"state:{name}")
        netnames[f"watch.state:{name}"] = {"hide_name": 0, "bits": gold_copy["registers"][name]["state"],
                                           "attributes": {}}

    # Equal pins for every shared RAM, wherever the RAM reads them
    for name, pins, twin in ram_checks:
        p = {k: fix(v) for k, v in pins.items()}
        q = twin
        write_same = net.implies(q["we_in"], net.equal(p["wd_in"], q["wd_in"]))
        access_same = net.binary("$and", net.equal(p["we_in"], q["we_in"]),
                                 net.binary("$and", net.equal(p["addr_in"], q["addr_in"]), write_same))
        pins_same = net.binary("$and", net.equal(p["ce_in"], q["ce_in"]), net.implies(q["ce_in"], access_same))
        net.check("$assume" if args.assume_shared else "$assert", net.implies(core_tick, pins_same), f"ram:{name}")
        netnames[f"watch.ram:{name}"] = {"hide_name": 0, "bits": q["rd_out"], "attributes": {}}

    # Equal outputs in every step
    for port, info in gold["ports"].items():
        if info["direction"] != "output":
            continue
        condition = net.equal(fix(shift(gate["ports"][port]["bits"])), info["bits"])
        if args.ports is None or re.fullmatch(args.ports, port):
            net.check("$assert", condition, f"port:{port}")
        netnames[f"gate_{port}"] = {"hide_name": 0, "bits": fix(shift(gate["ports"][port]["bits"])), "attributes": {}}
        netnames[f"gold_{port}"] = {"hide_name": 0, "bits": info["bits"], "attributes": {}}

    # Start: equal own state, both resets low until their clocks have ticked
    for name in args.own:
        register = gate_copy["registers"][name]
        twin = gold_copy["registers"][name]
        net.check("$assume", net.implies(initial, net.equal(register["state"], twin["state"])), f"start:{name}")
        netnames[f"watch.start:{name}"] = {"hide_name": 0, "bits": register["state"], "attributes": {}}

    # Tick counters from the start, saturating
    def counter(tick, target, label):
        width = max(1, target.bit_length())
        count = net.bits(width)
        constant = lambda value: [str((value >> i) & 1) for i in range(width)]
        now = net.mux(initial, count, constant(0))
        reached = net.binary("$ge", now, constant(target))
        increment = net.binary("$add", now, constant(1), width)
        step = net.mux(net.binary("$and", tick, net.unary("$not", reached)), now, increment)
        net.dff(global_clock, step, count, name=f"reset.{label}")
        netnames[f"reset_{label}"] = {"hide_name": 0, "bits": now, "attributes": {}}
        return reached

    core_seen = counter(core_tick, 1, "core_seen")
    bus_seen = counter(bus_tick, 1, "hclk_seen")
    if args.power_on:
        # Counted in turn, so that both resets overlap and each clock ticks
        # after the other domain has taken its reset: 36 core ticks once both
        # clocks have ticked, 16 HCLK ticks after the first of those, and two
        # core ticks after the fourth of these HCLK ticks
        both = net.binary("$and", core_seen, bus_seen)
        core_after = counter(net.binary("$and", both, core_tick), 36, "core_after")
        core_started = net.binary("$ne", netnames["reset_core_after"]["bits"], ["0"] * 6)
        bus_after = counter(net.binary("$and", core_started, bus_tick), 16, "hclk_after")
        bus_started = net.binary("$ge", netnames["reset_hclk_after"]["bits"], ["0", "0", "1", "0", "0"])
        core_final = counter(net.binary("$and", bus_started, core_tick), 2, "core_final")
        released = net.binary("$and", core_after, net.binary("$and", bus_after, core_final))
        holds = (("core_rst_n", released), ("HRESETn", released))
    else:
        released = net.binary("$and", core_seen, bus_seen)
        holds = (("core_rst_n", core_seen), ("HRESETn", bus_seen))
    netnames["reset_released"] = {"hide_name": 0, "bits": released, "attributes": {}}
    for pin, released in holds:
        pin_bit = gold["ports"][pin]["bits"]
        net.check("$assume", net.implies(net.unary("$not", released), net.unary("$not", pin_bit)), f"start:{pin}")

    if args.mode == "tied":
        for pin in ("scan_en", "test_mode"):
            net.check("$assume", net.unary("$not", gold["ports"][pin]["bits"]), f"mode:{pin}")

    # Lemmas, ports named gold__path__signal or gate__path__signal
    if args.lemmas:
        lemma_json = json.load(open(args.lemmas))
        for module_name, module in lemma_json["modules"].items():
            if not module_name.startswith("lemma_"):
                continue
            connections = {}
            directions = {}
            for port, info in module["ports"].items():
                directions[port] = info["direction"]
                if port in ("core_tick", "hclk_tick", "initial"):
                    bits = {"core_tick": core_tick, "hclk_tick": bus_tick, "initial": initial}[port]
                elif port.startswith("miter__"):
                    bits = netnames[port[len("miter__"):]]["bits"]
                else:
                    label, _, path = port.partition("__")
                    key = f"{label}.{path.replace('__', '.')}"
                    if key not in names:
                        sys.exit(f"lemma port {port}: no net {key}")
                    bits = names[key]
                    if label == "gate":
                        bits = fix(bits)
                if len(bits) != len(info["bits"]):
                    sys.exit(f"lemma port {port}: width {len(info['bits'])}, net {len(bits)}")
                connections[port] = bits
            net.add(module_name, connections, directions, name=f"lemma.{module_name}")

    for cell in net.cells.values():
        cell["connections"] = {p: fix(b) for p, b in cell["connections"].items()}
    for name, bits in list(netnames.items()):
        netnames[name]["bits"] = fix(bits["bits"])

    miter = {"attributes": {"top": 1}, "ports": ports, "cells": net.cells, "netnames": netnames}
    json.dump({"creator": "build_miter.py", "modules": {"miter": miter}}, open(args.out, "w"))
    report["checks"] = len(checks) + len(ram_checks)
    json.dump(report, open(args.report, "w"), indent=1)


if __name__ == "__main__":
    main()
