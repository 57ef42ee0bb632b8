#!/usr/bin/env python3
"""Netlist change of a functional ECO, from the patched RTL's synthesized netlist.

Both netlists are simulated on the same random values at every register output, macro
output and input port, which keep their names between the two. A register, clock gate,
macro input or output port whose input net now computes another function is changed;
so is every new one. Each changed input is rebuilt from the new netlist's gates, back to
the first net that the routed layout already computes (equal on every pattern, from no
more registers or ports than the new net reads). What the layout then no longer reads is
swept. The edits go to a JSON file that the layout stage applies.
"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

from pysat.solvers import Solver

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1

# Cells whose outputs are sources of the simulation rather than functions of their inputs
STATE_CELL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
SCAN_PORT = re.compile(r"^scan_(in|out)\[")
# Cells with no logic view, such as taps
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    """Verilog tokens. Escaped names lose their backslash and closing blank, and keep their
    brackets escaped as the layout database names them."""
    pattern = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
    for match in pattern.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped.replace("[", "\\[").replace("]", "\\]"))
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    """A flat gate-level module: instances with pin-to-net maps, ports and assigns."""

    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        self.parse(strip_comments(open(path).read()))

    def parse(self, text):
        stream = list(tokens(text))
        self.widths = {}
        position = 0

        def bits(index):
            """One connection expression to its bits, most significant first."""
            kind, value = stream[index]
            if (kind, value) == ("symbol", "{"):
                result = []
                index += 1
                while stream[index] != ("symbol", "}"):
                    if stream[index] == ("symbol", ","):
                        index += 1
                        continue
                    part, index = bits(index)
                    result.extend(part)
                return result, index + 1
            if kind == "const":
                width, digits = value.split("'")
                digits = bin(int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()]))[2:]
                digits = digits.zfill(int(width))
                return ["1'b" + digit for digit in digits], index + 1
            name = value
            if index + 1 < len(stream) and stream[index + 1] == ("symbol", "["):
                msb = int(stream[index + 2][1])
                if stream[index + 3] == ("symbol", ":"):
                    lsb = int(stream[index + 4][1])
                    return self.expand(name, (msb, lsb)), index + 6
                return [f"{name}[{msb}]"], index + 4
            if name in self.widths:
                return self.expand(name, self.widths[name]), index + 1
            return [name], index + 1

        while position < len(stream):
            kind, value = stream[position]
            if kind == "name" and value in ("module", "endmodule"):
                if value == "module":
                    while stream[position] != ("symbol", ";"):
                        position += 1
                position += 1
                continue
            if kind == "name" and value in ("input", "output", "wire"):
                direction = value
                position += 1
                width = None
                if stream[position] == ("symbol", "["):
                    msb = int(stream[position + 1][1])
                    lsb = int(stream[position + 3][1])
                    width = (msb, lsb)
                    position += 5
                names = []
                while stream[position] != ("symbol", ";"):
                    if stream[position][0] == "name":
                        names.append(stream[position][1])
                    position += 1
                position += 1
                for name in names:
                    if width:
                        self.widths[name] = width
                    if direction == "wire":
                        continue
                    expanded = self.expand(name, width) if width else [name]
                    (self.inputs if direction == "input" else self.outputs).extend(reversed(expanded))
                continue
            if kind == "name" and value == "assign":
                left, position = bits(position + 1)
                position += 1
                right, position = bits(position)
                self.assigns.extend(zip(left, right))
                position += 1
                continue
            if kind == "name":
                master = value
                name = stream[position + 1][1]
                position += 3
                pins = {}
                while stream[position] != ("symbol", ")"):
                    if stream[position] == ("symbol", "."):
                        pin = stream[position + 1][1]
                        position += 3
                        if stream[position] == ("symbol", ")"):
                            connected = []
                        else:
                            connected, position = bits(position)
                        if len(connected) == 1:
                            pins[pin] = connected[0]
                        else:
                            for offset, net in enumerate(reversed(connected)):
                                pins[f"{pin}[{offset}]"] = net
                        position += 1
                    else:
                        position += 1
                position += 2
                self.instances[name] = (master, pins)
                continue
            position += 1

    @staticmethod
    def expand(name, width):
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Library:
    """Pin directions and output functions of the cells the netlists use."""

    def __init__(self, paths, wanted):
        self.direction = {}
        self.buses = {}
        self.function = {}
        for path in paths:
            self.read(path, wanted)
        missing = sorted(cell for cell in wanted if cell not in self.direction and not PHYSICAL_CELL.match(cell))
        if missing:
            sys.exit(f"eco_derive: no Liberty cell for {', '.join(missing[:10])}")

    def read(self, path, wanted):
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if cell not in wanted or cell in self.direction:
                continue
            body = self.group(text, match.end() - 1)
            self.direction[cell] = {}
            for bus_match in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                bus_body = self.group(body, bus_match.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                self.buses.setdefault(cell, {})[bus_match.group(1)] = direction.group(1) if direction else "input"
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = self.group(body, pin_match.end() - 1)
                pin_body = re.sub(r"\b\w+\s*\([^)]*\)\s*\{", "{", pin_body, count=0)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                pin = pin_match.group(1)
                self.direction[cell][pin] = direction.group(1) if direction else "input"
                if function and not STATE_CELL.match(cell):
                    self.function[(cell, pin)] = compile_function(function.group(1))

    def pin_direction(self, cell, pin):
        if PHYSICAL_CELL.match(cell):
            return None
        if pin in self.direction[cell]:
            return self.direction[cell][pin]
        bus = pin.split("[")[0]
        return self.buses.get(cell, {}).get(bus)

    @staticmethod
    def group(text, open_brace):
        depth = 0
        for index in range(open_brace, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[open_brace + 1:index]
        raise ValueError("unbalanced Liberty group")


def compile_function(expression):
    """Liberty function text to a function of a pin-value dict on bit-parallel ints."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&|+^]", expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            operand = primary()
            node = lambda pins, operand=operand: operand(pins) ^ MASK
        elif item == "(":
            node = disjunction()
            take()
        elif item == "0":
            node = lambda pins: 0
        elif item == "1":
            node = lambda pins: MASK
        else:
            node = lambda pins, item=item: pins[item]
        while peek() == "'":
            take()
            node = lambda pins, inner=node: inner(pins) ^ MASK
        return node

    def conjunction():
        node = primary()
        while peek() is not None and peek() not in (")", "|", "+", "^"):
            if peek() in ("*", "&"):
                take()
            right = primary()
            node = lambda pins, left=node, right=right: left(pins) & right(pins)
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            right = conjunction()
            node = lambda pins, left=node, right=right: left(pins) ^ right(pins)
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            right = exclusive()
            node = lambda pins, left=node, right=right: left(pins) | right(pins)
        return node

    return disjunction()


class Model:
    """Nets of one netlist with their drivers, loads, values and supports."""

    def __init__(self, netlist, library, leaf_index):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_nets = set()
        self.source_key = {}
        self.leaf_index = leaf_index
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net is None or "'" in net:
                    continue
                if library.pin_direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in netlist.assigns:
            self.driver[left] = ("=", right)
            self.loads[right].append(("=", left))
        for port in netlist.inputs:
            self.port_nets.add(port)
            self.source_key[port] = "port:" + port
        for port in netlist.outputs:
            self.port_nets.add(port)
        self.values = {}
        self.supports = {}
        self.structures = {}

    def key_of(self, net):
        """The source's name shared by both netlists, or None for a function."""
        if net in self.source_key:
            return self.source_key[net]
        if net.startswith("1'b"):
            return "tie:" + net[-1]
        driver = self.driver.get(net)
        if driver is None:
            return "undriven"
        name, pin = driver
        if name == "=":
            return None
        master = self.netlist.instances[name][0]
        if TIE_CELL.match(master):
            return "tie:" + ("1" if master.startswith("TIEHI") else "0")
        if (master, pin) in self.library.function:
            return None
        return f"source:{name}:{pin}"

    def inputs_of(self, net):
        """Input pins and nets of a function net's driver."""
        name, pin = self.driver[net]
        if name == "=":
            return [("A", pin)]
        master, pins = self.netlist.instances[name]
        return [(input_pin, pins[input_pin]) for input_pin, direction in self.library.direction[master].items()
                if direction == "input" and pins.get(input_pin) is not None]

    def structure(self, net):
        """A hash of the net's cone by cell kinds and source names; buffers are passed through."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.structures:
                stack.pop()
                continue
            key = self.key_of(current)
            if key is not None:
                self.structures[current] = key
                stack.pop()
                continue
            inputs = self.inputs_of(current)
            waiting = [input_net for _, input_net in inputs if input_net not in self.structures]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            name, pin = self.driver[current]
            kind = "=" if name == "=" else cell_kind(self.netlist.instances[name][0])
            if kind in ("=", "BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
                self.structures[current] = self.structures[inputs[0][1]]
                continue
            text = kind + ":" + pin + "|" + ",".join(f"{input_pin}={self.structures[input_net]}"
                                                     for input_pin, input_net in sorted(inputs))
            self.structures[current] = hashlib.sha1(text.encode()).hexdigest()
        return self.structures[net]

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.key_of(current)
            if key is not None:
                self.values[current], self.supports[current] = leaf_value(key, self.leaf_index)
                stack.pop()
                continue
            name, pin = self.driver[current]
            if name == "=":
                inputs = [pin]
            else:
                master, pins = self.netlist.instances[name]
                inputs = [pins[input_pin] for input_pin, direction in self.library.direction[master].items()
                          if direction == "input" and pins.get(input_pin) is not None]
            waiting = [input_net for input_net in inputs if input_net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            if name == "=":
                self.values[current] = self.values[pin]
                self.supports[current] = self.supports[pin]
                continue
            master, pins = self.netlist.instances[name]
            pin_values = {}
            support = 0
            for input_pin, direction in self.library.direction[master].items():
                if direction != "input":
                    continue
                input_net = pins.get(input_pin)
                if input_net is None:
                    pin_values[input_pin] = 0
                    continue
                pin_values[input_pin] = self.values[input_net]
                support |= self.supports[input_net]
            self.values[current] = self.library.function[(master, pin)](pin_values)
            self.supports[current] = support
        return self.values[net]


def cell_kind(master):
    """AND2x2_ASAP7_75t_R and AND2x4_ASAP7_75t_L are both AND2."""
    match = re.match(r"^([A-Z0-9]+?)(x[0-9a-z]+)?(f)?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


class Prover:
    """Equivalence of nets of the two netlists by SAT, on one shared set of sources."""

    def __init__(self, library):
        self.library = library
        self.solver = Solver(name="cadical153")
        self.next_var = 1
        self.source_vars = {}
        self.net_vars = {}
        self.tables = {}
        self.true = self.fresh()
        self.solver.add_clause([self.true])
        self.queries = 0

    def fresh(self):
        self.next_var += 1
        return self.next_var

    def table(self, master, pin):
        if (master, pin) not in self.tables:
            inputs = [name for name, direction in self.library.direction[master].items() if direction == "input"]
            rows = 1 << len(inputs)
            pins = {}
            for index, name in enumerate(inputs):
                pins[name] = sum(1 << row for row in range(rows) if row >> index & 1)
            value = self.library.function[(master, pin)](pins) & ((1 << rows) - 1)
            self.tables[(master, pin)] = (inputs, [value >> row & 1 for row in range(rows)])
        return self.tables[(master, pin)]

    def var(self, model, net):
        """The variable of a net, its cone encoded on first use."""
        stack = [net]
        while stack:
            current = stack[-1]
            if (id(model), current) in self.net_vars:
                stack.pop()
                continue
            key = model.key_of(current)
            if key is not None:
                stack.pop()
                if key in ("tie:0", "undriven"):
                    variable = -self.true
                elif key == "tie:1":
                    variable = self.true
                else:
                    if key not in self.source_vars:
                        self.source_vars[key] = self.fresh()
                    variable = self.source_vars[key]
                self.net_vars[(id(model), current)] = variable
                continue
            inputs = model.inputs_of(current)
            waiting = [input_net for _, input_net in inputs if (id(model), input_net) not in self.net_vars]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            name, pin = model.driver[current]
            if name == "=":
                self.net_vars[(id(model), current)] = self.net_vars[(id(model), pin)]
                continue
            master, pins = model.netlist.instances[name]
            names, outputs = self.table(master, pin)
            input_vars = [self.net_vars[(id(model), pins[input_pin])] if pins.get(input_pin) is not None
                          else -self.true for input_pin in names]
            output = self.fresh()
            for row, value in enumerate(outputs):
                clause = [-variable if row >> index & 1 else variable for index, variable in enumerate(input_vars)]
                clause.append(output if value else -output)
                self.solver.add_clause(clause)
            self.net_vars[(id(model), current)] = output
        return self.net_vars[(id(model), net)]

    def equal(self, model_a, net_a, model_b, net_b):
        a = self.var(model_a, net_a)
        b = self.var(model_b, net_b)
        if a == b:
            return True
        differ = self.fresh()
        self.solver.add_clause([-differ, a, b])
        self.solver.add_clause([-differ, -a, -b])
        self.queries += 1
        return not self.solver.solve(assumptions=[differ])


def leaf_value(key, leaf_index):
    if key == "tie:0" or key == "undriven":
        return 0, 0
    if key == "tie:1":
        return MASK, 0
    if key not in leaf_index:
        leaf_index[key] = len(leaf_index)
    return random.Random(key).getrandbits(PATTERNS), 1 << leaf_index[key]


def read_def_locations(path):
    """Component origins in microns from a DEF."""
    locations = {}
    units = 1000.0
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1)
                locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


def sinks(model):
    """Inputs whose function both netlists must agree on, by their shared names."""
    result = {}
    netlist = model.netlist
    for name, (master, pins) in netlist.instances.items():
        if master in model.library.function_cells or TIE_CELL.match(master) or PHYSICAL_CELL.match(master):
            continue
        for pin, net in pins.items():
            if model.library.pin_direction(master, pin) != "input" or pin in ("CLK", "SE", "SI"):
                continue
            if net is not None:
                result[f"{name}:{pin}"] = net
    for port in netlist.outputs:
        if not SCAN_PORT.match(port):
            result["port:" + port] = port
    return result


def braced(text):
    if re.search(r"[{}\s]", text) or text == "":
        raise ValueError(f"name unfit for a Tcl list: {text!r}")
    return "{" + text + "}"


def reference_words(reference):
    (kind, value), = reference.items()
    return f"{kind} {braced(value)}"


def write_tcl(result, path):
    """The edits as Tcl lists, names as the layout database spells them."""
    with open(path, "w") as out:
        out.write("# Generated by flow/eco_derive.py from the start layout's netlist and the two synthesized\n")
        out.write("# netlists; read by the ECO layout stage\n")
        out.write("set eco_cells {\n")
        for cell in result["cells"]:
            out.write(f"  {{{braced(cell['name'])} {cell['master']} {cell['x']} {cell['y']}}}\n")
        out.write("}\nset eco_connections {\n")
        for name, pin, reference in result["connections"]:
            out.write(f"  {{{braced(name)} {braced(pin)} {reference_words(reference)}}}\n")
        out.write("}\nset eco_rewired {\n")
        for name, pin, reference in result["rewired"]:
            out.write(f"  {{{braced(name)} {braced(pin)} {reference_words(reference)}}}\n")
        out.write("}\nset eco_removed {\n")
        for name in result["removed"]:
            out.write(f"  {braced(name)}\n")
        out.write("}\nset eco_clocks {\n")
        for name, clock in sorted(result["clocks"].items()):
            out.write(f"  {{{braced(name)} {braced(clock['clock'])}}}\n")
        out.write("}\n")
        for key in ("changed_inputs", "vanished_inputs", "removed_registers"):
            out.write(f"set eco_{key} {{\n")
            for item in result[key]:
                out.write(f"  {braced(item)}\n")
            out.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed netlist of the start layout")
    parser.add_argument("--start-def", required=True, help="its DEF, for locations")
    parser.add_argument("--frozen-synth", required=True, help="the frozen RTL's synthesized netlist")
    parser.add_argument("--synth", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = Netlist(args.start)
    patched = Netlist(args.synth)
    frozen = Netlist(args.frozen_synth)
    wanted = {master for netlist in (start, patched, frozen) for master, _ in netlist.instances.values()}
    library = Library(args.lib, wanted)
    library.function_cells = {cell for cell, _ in library.function}

    # Synthesis names a register by its RTL name and the kind of flop it inferred, and
    # the kind can change with logic elsewhere ($_DFF_P_ for $_SDFF_PP0_): such a
    # register takes the layout's name
    def base_name(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

    start_by_base = {base_name(name): name for name, (master, _) in start.instances.items()
                     if master not in library.function_cells}
    for netlist in (patched, frozen):
        renamed = 0
        for name in list(netlist.instances):
            master = netlist.instances[name][0]
            layout_name = start_by_base.get(base_name(name))
            if master in library.function_cells or layout_name in (None, name) or layout_name in netlist.instances:
                continue
            netlist.instances[layout_name] = netlist.instances.pop(name)
            renamed += 1
        if renamed:
            print(f"eco_derive: {renamed} registers of {netlist.path} take their layout names")

    leaf_index = {}
    old = Model(start, library, leaf_index)
    new = Model(patched, library, leaf_index)

    # Registers keep their names from synthesis to layout; gate names do not
    def state_cells(netlist):
        return {name for name, (master, _) in netlist.instances.items()
                if master not in library.function_cells and not TIE_CELL.match(master)
                and not PHYSICAL_CELL.match(master)}

    old_state = state_cells(start)
    new_state = state_cells(patched)
    frozen_state = state_cells(frozen)
    lost = sorted(frozen_state - old_state)
    if lost:
        sys.exit(f"eco_derive: registers of the frozen synthesis missing from the layout: {lost[:10]}")
    removed_state = sorted(old_state - new_state)

    # Every net of the start layout, by value
    for net in list(old.driver) + list(old.port_nets):
        old.evaluate(net)
    by_value = defaultdict(list)
    for net, value in old.values.items():
        if net in old.port_nets:
            continue
        key = old.key_of(net)
        constant = value in (0, MASK)
        if constant and not (key or "").startswith("tie:"):
            continue
        by_value[value].append(net)

    # An input is unchanged when its cone is the frozen synthesis's own, or proved equal
    frozen_model = Model(frozen, library, leaf_index)
    prover = Prover(library)
    old_sinks = sinks(old)
    new_sinks = sinks(new)
    frozen_sinks = sinks(frozen_model)
    changed = []
    proved = 0
    for key, net in sorted(new_sinks.items()):
        if key not in old_sinks or new.evaluate(net) != old.evaluate(old_sinks[key]):
            changed.append(key)
        elif key in frozen_sinks and new.structure(net) == frozen_model.structure(frozen_sinks[key]):
            continue
        elif prover.equal(new, net, old, old_sinks[key]):
            proved += 1
        else:
            changed.append(key)
    # Nets in the start cones of the changed inputs, nearest first, whatever their value:
    # random patterns seldom reach a refused or decoded read, so such nets often look
    # constant, and only a proof can pair them
    cone_nets = defaultdict(list)
    seen = set()
    frontier = [old_sinks[key] for key in changed if key in old_sinks]
    while frontier and len(seen) < 20000:
        following = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            cone_nets[old.evaluate(net)].append(net)
            if old.key_of(net) is None:
                following.extend(input_net for _, input_net in old.inputs_of(net))
        frontier = following
    twins = {}
    for net in frozen_model.driver:
        twins.setdefault(frozen_model.structure(net), net)
    vanished = sorted(key for key in old_sinks if key not in new_sinks and key.split(":")[0] not in removed_state)

    locations = read_def_locations(args.start_def)

    # Rebuild each changed input from the new netlist's gates, down to nets the layout has
    cells = {}
    new_nets = {}
    connections = []
    counter = [0]

    resolved = {}

    def resolve(net):
        """A reference to a net of the ECO layout that computes the patched net."""
        if net not in resolved:
            resolved[net] = find(net)
        return resolved[net]

    def find(net):
        value = new.evaluate(net)
        support = new.supports[net]
        key = new.key_of(net)
        if key and key.startswith("source:") and key.split(":")[1] not in old_state:
            return new_source(net)
        if key and key.startswith("port:"):
            return {"port": key[5:]}
        if key in ("tie:0", "tie:1"):
            return {"tie": key[4]}
        for port in start.inputs:
            if old.values.get(port) == value and prover.equal(new, net, old, port):
                return {"port": port}
        # the frozen synthesis's own net first, by its driver's name in the layout
        candidates = []
        twin = twins.get(new.structure(net))
        if twin is not None and frozen_model.driver[twin][0] in start.instances:
            name, pin = frozen_model.driver[twin]
            layout_net = start.instances[name][1].get(pin)
            if layout_net is not None and old.evaluate(layout_net) == value:
                candidates.append(layout_net)
        for candidate in cone_nets.get(value, [])[:24] + by_value.get(value, []):
            if candidate not in candidates and candidate not in old.port_nets:
                candidates.append(candidate)
        verified = []
        for candidate in candidates[:32]:
            if prover.equal(new, net, old, candidate):
                verified.append(candidate)
                if len(verified) == 4:
                    break
        if verified:
            return {"old": verified}
        return build(net)

    def new_source(net):
        name, pin = new.driver[net]
        if name not in cells:
            add_cell(name, patched.instances[name][0], name)
        return {"new": net_name(net)}

    def net_name(net):
        if net not in new_nets:
            counter[0] += 1
            new_nets[net] = f"{args.prefix}_net_{counter[0]}"
        return new_nets[net]

    def add_cell(synth_name, master, layout_name):
        # registers become scan flops of the same drive and threshold voltage, as in the scan swap
        scan = re.match(r"^DFFHQNx([123])_(ASAP7_75t_\w+)$", master)
        if scan:
            master = f"SDFHx{scan.group(1)}_{scan.group(2)}"
        cells[synth_name] = {"name": layout_name, "master": master}
        master_pins = patched.instances[synth_name][1]
        synth_master = patched.instances[synth_name][0]
        for pin, pin_net in master_pins.items():
            if pin_net is None:
                continue
            direction = library.direction[synth_master].get(pin)
            if direction == "output":
                connections.append([layout_name, pin, {"new": net_name(pin_net)}])

    def build(net):
        name, pin = new.driver[net]
        if name == "=":
            return resolve(pin)
        if name not in cells:
            master, pins = patched.instances[name]
            layout_name = f"{args.prefix}_{name.strip('_')}"
            add_cell(name, master, layout_name)
            for input_pin, direction in library.direction[master].items():
                if direction == "input" and pins.get(input_pin) is not None:
                    connections.append([layout_name, input_pin, resolve(pins[input_pin])])
        return {"new": net_name(net)}

    rewired = []
    for key in changed:
        target, _, pin = key.rpartition(":")
        net = new_sinks[key]
        if target == "port":
            sys.exit(f"eco_derive: output port {pin} changes function; not supported")
        reference = resolve(net)
        if target in old_state:
            rewired.append([target, pin, reference])
        else:
            master = patched.instances[target][0]
            if target not in cells:
                add_cell(target, master, target)
            connections.append([target, pin, reference])

    # New state cells keep their clock and scan connections for the layout stage
    clocks = {}
    for name in sorted(new_state - old_state):
        master, pins = patched.instances[name]
        if name not in cells:
            add_cell(name, master, name)
        clock_net = pins.get("CLK")
        driver = new.driver.get(clock_net)
        clocks[name] = {"clock": "port" if clock_net in patched.inputs else driver[0]}

    # Target locations: each new cell at the mean of the layout cells it connects to,
    # refined over the new cells' own links
    neighbours = defaultdict(set)
    fixed = defaultdict(list)
    by_net = defaultdict(list)
    for name, pin, reference in connections:
        if "new" in reference:
            by_net[reference["new"]].append(name)
        elif "old" in reference:
            for candidate in reference["old"][:1]:
                driver = old.driver.get(candidate)
                if driver and driver[0] in locations:
                    fixed[name].append(locations[driver[0]])
    for target, pin, reference in rewired:
        if "new" in reference:
            by_net[reference["new"]].append(("fixed", target))
    for net, members in by_net.items():
        for member in members:
            for other in members:
                if member == other:
                    continue
                if isinstance(other, tuple):
                    if other[1] in locations and not isinstance(member, tuple):
                        fixed[member].append(locations[other[1]])
                elif not isinstance(member, tuple):
                    neighbours[member].add(other)
    placed = {}
    names = [cell["name"] for cell in cells.values()]
    centre = (0.0, 0.0)
    anchors = [point for points in fixed.values() for point in points]
    if anchors:
        centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
    for name in names:
        placed[name] = centre
    for _ in range(50):
        for name in names:
            points = list(fixed.get(name, [])) + [placed[other] for other in neighbours.get(name, ())]
            if points:
                placed[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def nearest(reference, point):
        if "old" not in reference:
            return reference
        best = min(reference["old"], key=lambda candidate: distance(candidate, point))
        return {"old": best}

    def distance(candidate, point):
        driver = old.driver.get(candidate)
        if not driver or driver[0] not in locations:
            return 1e9
        x, y = locations[driver[0]]
        return abs(x - point[0]) + abs(y - point[1])

    connections = [[name, pin, nearest(reference, placed[name])] for name, pin, reference in connections]
    rewired = [[target, pin, nearest(reference, locations.get(target, centre))] for target, pin, reference in rewired]

    # Start cells that nothing reads any more
    dead = set()
    loads = {net: list(items) for net, items in old.loads.items()}
    # the new cells read start nets too
    for name, pin, reference in connections + rewired:
        if "old" in reference:
            loads.setdefault(reference["old"], []).append((name, pin))
    for target, pin, _ in rewired:
        net = start.instances[target][1][pin]
        loads[net] = [item for item in loads[net] if item != (target, pin)]
    frontier = {start.instances[target][1][pin] for target, pin, _ in rewired}
    while frontier:
        net = frontier.pop()
        if loads.get(net) or net in old.port_nets:
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] == "=":
            continue
        name = driver[0]
        master, pins = start.instances[name]
        if master not in library.function_cells or name in dead:
            continue
        outputs = [pin_net for pin, pin_net in pins.items() if library.direction[master].get(pin) == "output"]
        if any(loads.get(output) for output in outputs):
            continue
        dead.add(name)
        for pin, pin_net in pins.items():
            if library.direction[master].get(pin) == "input" and pin_net is not None:
                loads[pin_net] = [item for item in loads.get(pin_net, []) if item != (name, pin)]
                frontier.add(pin_net)

    result = {
        "cells": [dict(cell, x=round(placed[cell["name"]][0], 3), y=round(placed[cell["name"]][1], 3))
                  for cell in cells.values()],
        "connections": connections,
        "rewired": rewired,
        "removed": sorted(dead),
        "clocks": clocks,
        "changed_inputs": changed,
        "vanished_inputs": vanished,
        "removed_registers": removed_state,
        "patterns": PATTERNS,
    }
    write_tcl(result, args.out)
    print(f"eco_derive: {proved} inputs proved unchanged by {prover.queries} SAT queries")
    print(f"eco_derive: {len(changed)} inputs change, {len(cells)} cells added "
          f"({len(clocks)} registers and clock gates), {len(rewired)} start inputs rewired, "
          f"{len(dead)} start cells no longer read")
    if vanished or removed_state:
        print(f"eco_derive: inputs gone {vanished[:10]}, registers gone {removed_state[:10]}")


if __name__ == "__main__":
    main()
