#!/usr/bin/env python3
"""Plans a functional ECO: the new netlist's logic cones of changed and new registers.

Reads the resynthesized netlist, the names of the registers whose next state changed (one per
line), the register names of the routed database and the cell library, and writes a Tcl file of
edits for flow/scripts/functional_eco.tcl and a JSON summary.
"""
import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_s?df|^sg13g2_dl[lh]")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")


def base_name(name):
    return name.replace("\\[", "[").replace("\\]", "]").split("$_", 1)[0]


# LIBERTY
def read_directions(paths):
    directions = {}
    for path in paths:
        text = open(path).read()
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for token in re.finditer(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{|\{|\}|direction\s*:\s*\"?(\w+)", text):
            whole = token.group(0)
            if token.group(1):
                depth += 1
                kind, name = token.group(1), token.group(2).strip()
                if kind == "cell":
                    cell, cell_depth = name, depth
                    directions[cell] = {}
                elif kind in ("pin", "bus") and cell:
                    pin, pin_depth = name, depth
            elif whole == "{":
                depth += 1
            elif whole == "}":
                if depth == pin_depth:
                    pin, pin_depth = None, -1
                if depth == cell_depth:
                    cell, cell_depth = None, -1
                depth -= 1
            elif token.group(3) and cell and pin:
                directions[cell][pin] = token.group(3)
    return directions


# NETLIST
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit("eco_plan: no module in " + path)
    body = module.group(3)
    ports = {}
    widths = {}
    cells = {}
    assigns = []
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            declaration = re.match(r"\w+\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            msb = lsb = None
            if declaration.group(1):
                msb, lsb = int(declaration.group(2)), int(declaration.group(3))
            for name in re.findall(r"\\\S+|[\w$.\[\]]+", declaration.group(4)):
                name = unescape(name)
                if msb is not None:
                    widths[name] = (msb, lsb)
                if keyword != "wire":
                    ports[name] = keyword
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((left.strip(), right.strip()))
        else:
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                sys.exit("eco_plan: unread statement: " + statement[:120])
            master, name, connections = instance.group(1), unescape(instance.group(2)), instance.group(3)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pins[pin] = expression.strip()
            cells[name] = {"master": master, "pins": pins}
    return ports, widths, cells, assigns


def split_statements(body):
    statement = []
    for character in body:
        if character == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(character)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# The database's name of a netlist instance: OpenROAD's Verilog reader keeps the brackets of an
# escaped identifier escaped, and a new register under any other spelling is a cell that sign-off's
# extraction names but its timing cannot find (runs/r1_1-eco-trials.rst, first timing round).
def database_name(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("[", "\\[").replace("]", "\\]")


def bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in split_concatenation(expression[1:-1]):
            result.extend(bits(part, widths))
        return result
    constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3)
        value = int(digits, 16 if constant.group(2) == "h" else 2)
        return ["const:%d" % ((value >> (width - 1 - i)) & 1) for i in range(width)]
    if expression.startswith("\\"):
        name = expression[1:].split()[0]
        rest = expression[1 + len(name):].strip()
        if rest:
            return [name + rest.replace(" ", "")]
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]
    select = re.match(r"([\w$.]+)\s*\[\s*(\d+)\s*(?::\s*(\d+))?\s*\]$", expression)
    if select:
        name, high = select.group(1), int(select.group(2))
        low = int(select.group(3)) if select.group(3) is not None else high
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
    if expression in widths:
        msb, lsb = widths[expression]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (expression, i) for i in range(msb, lsb + step, step)]
    return [expression]


def split_concatenation(text):
    parts, depth, current = [], 0, []
    for character in text:
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        depth += character == "{"
        depth -= character == "}"
        current.append(character)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


# GRAPH
class Netlist:
    def __init__(self, path, directions):
        ports, widths, cells, assigns = read_netlist(path)
        self.cells = cells
        self.ports = ports
        self.driver = {}
        self.alias = {}
        for left, right in assigns:
            for target, source in zip(bits(left, widths), bits(right, widths)):
                self.alias[target] = source
        self.pin_bits = {}
        for name, cell in cells.items():
            master = cell["master"]
            pin_directions = directions.get(master)
            if pin_directions is None:
                sys.exit("eco_plan: no library cell %s (instance %s)" % (master, name))
            connections = {}
            for pin, expression in cell["pins"].items():
                nets = bits(expression, widths)
                if len(nets) == 1:
                    connections[pin] = self.resolve(nets[0])
                else:
                    for index, net in enumerate(nets):
                        connections["%s[%d]" % (pin, len(nets) - 1 - index)] = self.resolve(net)
                direction = pin_directions.get(pin)
                if direction is None:
                    sys.exit("eco_plan: %s has no pin %s" % (master, pin))
                if direction == "output":
                    for bit_pin, net in connections.items():
                        if bit_pin == pin or bit_pin.startswith(pin + "["):
                            self.driver[net] = (name, bit_pin)
            self.pin_bits[name] = connections
        for name, direction in ports.items():
            for net in bits(name, widths):
                if direction == "input":
                    self.driver[self.resolve(net)] = ("port", net)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def is_register(master):
    return bool(SEQUENTIAL.match(master))


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changed", required=True, help="register names whose next state changed")
    parser.add_argument("--layout-registers", required=True, help="register and clock gate names of the database")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    netlist = Netlist(args.netlist, directions)
    layout = {}
    layout_by_output = {}
    layout_numbered = []
    for line in open(args.layout_registers):
        words = line.split()
        if words:
            layout[base_name(words[0])] = words[0]
            if not stable_name(words[0]) and is_register(words[1]):
                layout_numbered.append(words[0])
                if len(words) > 2:
                    layout_by_output[base_name(words[2])] = words[0]
    changed = set()
    for line in open(args.changed):
        if line.strip():
            changed.add(base_name(line.split()[0]))

    registers = {}
    unnamed = []
    for name, cell in netlist.cells.items():
        if is_register(cell["master"]):
            if stable_name(name):
                registers[base_name(name)] = name
            else:
                unnamed.append(name)

    # Registers that synthesis numbers (a recoded state machine) have other numbers in the
    # database: they are matched by the name of their output net, and a last one of each by
    # elimination.
    matched = set()
    left = []
    for name in unnamed:
        output = netlist.pin_bits[name].get("Q", "")
        if stable_name(output) and base_name(output) in layout_by_output:
            layout_name = layout_by_output[base_name(output)]
            registers[base_name(layout_name)] = name
            matched.add(layout_name)
        else:
            left.append(name)
    layout_left = [name for name in layout_numbered if name not in matched]
    if len(left) == 1 and len(layout_left) == 1:
        registers[base_name(layout_left[0])] = left[0]
    elif left:
        sys.exit("eco_plan: numbered registers without a partner: " + " ".join(left))
    key_of = {name: key for key, name in registers.items()}
    gates = {name for name, cell in netlist.cells.items() if CLOCK_GATE.match(cell["master"])}
    unknown = sorted(name for name in changed if name not in registers and name not in layout)
    if unknown:
        sys.exit("eco_plan: changed registers in neither netlist: " + " ".join(unknown[:20]))
    added = sorted(name for name in registers if name not in layout)
    removed = sorted(name for name in layout if name not in registers and not layout[name].startswith(args.prefix)
                     and is_register_name(layout[name]))
    rebuilt = sorted(name for name in changed if name in registers and name in layout)

    # CONES
    # Every cone is copied from the new netlist up to registers, ports and macro outputs, which are
    # taken from the database. Cones shared by several endpoints are copied once.
    new_cells = {}
    new_nets = {}
    new_gates = {}

    def net_reference(net):
        if net.startswith("const:"):
            return tie_reference(net[-1])
        driver = netlist.driver.get(net)
        if driver is None:
            sys.exit("eco_plan: net %s has no driver" % net)
        instance, pin = driver
        if instance == "port":
            return "port:" + pin
        master = netlist.cells[instance]["master"]
        if is_register(master):
            key = key_of[instance]
            if key in layout and key not in added:
                return "reg:%s:%s" % (layout[key], pin)
            return "reg:%s:%s" % (database_name(instance), pin)
        if CLOCK_GATE.match(master):
            return "gate:" + copy_gate(instance)
        if TIE.match(master):
            return tie_reference("1" if master.endswith("hi") else "0")
        if not master.startswith("sg13g2_"):
            return "macro:%s:%s" % (instance, pin)
        if master.startswith("sg13g2_buf_"):
            return net_reference(netlist.pin_bits[instance]["A"])
        copy_cell(instance)
        if net not in new_nets:
            new_nets[net] = "%sn%d" % (args.prefix, len(new_nets))
        return "new:" + new_nets[net]

    tie_cells = {}

    def tie_reference(value):
        name = "%stie_%s_%d" % (args.prefix, "hi" if value == "1" else "lo", len(tie_cells))
        master = "sg13g2_tiehi" if value == "1" else "sg13g2_tielo"
        pin = "L_HI" if value == "1" else "L_LO"
        tie_cells[name] = master
        new_nets[name] = name + "_net"
        new_cells[name] = {"name": name, "master": master, "pins": {pin: "new:" + new_nets[name]}}
        return "new:" + new_nets[name]

    def copy_cell(instance):
        if instance in new_cells:
            return
        cell = netlist.cells[instance]
        entry = {"name": "%sc%d" % (args.prefix, len(new_cells)), "master": cell["master"], "pins": {}}
        new_cells[instance] = entry
        for pin, net in netlist.pin_bits[instance].items():
            if directions[cell["master"]].get(pin) == "output":
                if net not in new_nets:
                    new_nets[net] = "%sn%d" % (args.prefix, len(new_nets))
                entry["pins"][pin] = "new:" + new_nets[net]
        for pin, net in netlist.pin_bits[instance].items():
            if directions[cell["master"]].get(pin) == "input":
                entry["pins"][pin] = net_reference(net)


    def copy_gate(instance):
        if instance in new_gates:
            return new_gates[instance]["name"]
        name = "%sgate%d" % (args.prefix, len(new_gates))
        entry = {"name": name, "master": netlist.cells[instance]["master"], "pins": {}}
        new_gates[instance] = entry
        for pin, net in netlist.pin_bits[instance].items():
            direction = directions[entry["master"]].get(pin)
            if direction == "input" and pin != "CLK":
                entry["pins"][pin] = net_reference(net)
        entry["pins"]["CLK"] = clock_reference(netlist.pin_bits[instance]["CLK"])
        return name

    # A clock from a gate that the database holds under the same name (an instantiated gate, not
    # one that synthesis inferred) stays on that gate, whose enable cone is copied again.
    old_gates = {}

    def clock_reference(net):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return "clock:root"
        instance = driver[0]
        master = netlist.cells[instance]["master"]
        if stable_name(instance) and base_name(instance) in layout:
            if CLOCK_GATE.match(master) and instance not in old_gates:
                old_gates[instance] = None
                old_gates[instance] = net_reference(netlist.pin_bits[instance]["GATE"])
            return "oldgate:" + layout[base_name(instance)]
        if CLOCK_GATE.match(master):
            return "gate:" + copy_gate(instance)
        if master.startswith("sg13g2_buf_"):
            return clock_reference(netlist.pin_bits[instance]["A"])
        sys.exit("eco_plan: clock net %s is driven by %s (%s)" % (net, instance, master))

    # A reset joins the reset net of an unchanged register on the same net of the new netlist,
    # since the reset of every unchanged register is proved equal.
    reset_pins = {}
    for name, cell in netlist.cells.items():
        if not is_register(cell["master"]):
            continue
        key = key_of[name]
        if key not in layout or key in changed:
            continue
        for pin in ("RESET_B", "SET_B"):
            net = netlist.pin_bits[name].get(pin)
            if net is not None and not net.startswith("const:"):
                reset_pins.setdefault(net, "regpin:%s:%s" % (layout[key], pin))

    def reset_reference(net):
        if net in reset_pins:
            return reset_pins[net]
        return net_reference(net)

    endpoints = []
    for key in rebuilt + added:
        instance = registers[key]
        cell = netlist.cells[instance]
        pins = {}
        for pin, net in netlist.pin_bits[instance].items():
            direction = directions[cell["master"]].get(pin)
            if direction != "input":
                continue
            if pin == "CLK":
                pins[pin] = clock_reference(net)
            elif pin in ("RESET_B", "SET_B"):
                pins[pin] = reset_reference(net)
            else:
                pins[pin] = net_reference(net)
        endpoints.append({"register": key, "instance": layout.get(key, database_name(instance)),
                          "master": cell["master"], "new": key in added, "pins": pins})

    for instance, reference in old_gates.items():
        endpoints.append({"register": instance, "instance": layout[base_name(instance)], "master": "",
                          "new": False, "pins": {"GATE": reference}})

    # TCL
    with open(args.tcl, "w") as handle:
        handle.write("# Written by scripts/eco_plan.py from %s\n" % args.netlist)
        for name in removed:
            handle.write("eco_remove_register {%s}\n" % layout[name])
        for entry in endpoints:
            if entry["new"]:
                handle.write("eco_add_register {%s} %s\n" % (entry["instance"], entry["master"]))
        for entry in list(new_gates.values()) + list(new_cells.values()):
            handle.write("eco_add_cell {%s} %s\n" % (entry["name"], entry["master"]))
        for entry in list(new_cells.values()) + list(new_gates.values()):
            for pin, reference in sorted(entry["pins"].items()):
                handle.write("eco_connect {%s} %s {%s}\n" % (entry["name"], pin, reference))
        for entry in endpoints:
            for pin, reference in sorted(entry["pins"].items()):
                handle.write("eco_connect {%s} %s {%s}\n" % (entry["instance"], pin, reference))

    summary = {
        "registers_changed": len(rebuilt),
        "registers_added": len(added),
        "registers_removed": len(removed),
        "cells_copied": len(new_cells),
        "clock_gates_added": len(new_gates),
        "clock_gates_rebuilt": sorted(layout[base_name(name)] for name in old_gates),
        "changed": rebuilt,
        "added": added,
        "removed": [layout[name] for name in removed],
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    print("eco_plan: %d registers rebuilt, %d added, %d removed; %d cells and %d clock gates copied"
          % (len(rebuilt), len(added), len(removed), len(new_cells), len(new_gates)))


def is_register_name(name):
    return "$_" in name


# Names that synthesis numbers afresh in every run cannot match between two netlists
def stable_name(name):
    return not re.match(r"^_\d+_$", name) and "$auto$" not in name and "$abc$" not in name


if __name__ == "__main__":
    main()
