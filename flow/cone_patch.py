"""Functional patch of a placed netlist from a resynthesized one, by copying fan-in cones.

Both netlists are cut at registers, macros, ports and the named opaque cells. Every compare point
(register data pin, output port, macro input, clock gate enable) of the new netlist whose function
differs from the placed one is rebuilt: its cone is walked back from the new netlist, and each net on
the way is taken from the placed netlist where a net there is proved equal, else its gate is copied.
The result is a layout script that makes the new cells and nets, joins them, and removes the placed
cells that nothing reads any more.
"""

import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

VECTOR_BITS = 4096
EXHAUSTIVE_LIMIT = 16
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# LIBERTY
def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'&*+|^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            take()
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction():
        terms = [exclusive()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("&", "*"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    node = disjunction()
    if position != len(tokens):
        raise ValueError(f"function '{text}' not read to its end")
    return node


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.read(liberty_text(path))

    def read(self, text):
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
            if match and depth == 1:
                cell = {"inputs": [], "outputs": {}, "sequential": False}
                self.cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
                if match and depth == cell_depth + 1:
                    pin = {"name": match.group(1), "direction": None, "function": None}
                    pin_depth = depth
                elif re.match(r"(ff|latch|ff_bank|latch_bank|memory|statetable)\s*\(", stripped) \
                        and depth == cell_depth + 1:
                    cell["sequential"] = True
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                elif pin["direction"] == "output":
                    function = pin["function"]
                    cell["outputs"][pin["name"]] = parse_function(function) if function else None
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None

    def combinational(self, master):
        cell = self.cells.get(master)
        return cell is not None and not cell["sequential"] and cell["outputs"] \
            and all(function is not None for function in cell["outputs"].values())


# NETLIST
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
                   r"|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)", re.S)


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.drivers = {}
        self.loads = defaultdict(list)
        self.parse(Path(path).read_text())

    def parse(self, text):
        words = []
        for match in TOKEN.finditer(text):
            escaped, constant, name, number, other = match.groups()
            if escaped:
                words.append(escaped[1:])
            elif constant:
                words.append(constant)
            elif name:
                words.append(name)
            elif number:
                words.append(number)
            elif other:
                words.append(other)
        position = 0
        while words[position] != "module":
            position += 1
        while words[position] != ";":
            position += 1
        position += 1
        while words[position] != "endmodule":
            keyword = words[position]
            end = position
            while words[end] != ";":
                end += 1
            statement = words[position:end]
            position = end + 1
            if keyword in ("input", "output", "wire"):
                self.declare(statement)
            elif keyword == "assign":
                raise ValueError("assign statements are not handled")
            else:
                self.instance(statement)

    def declare(self, statement):
        kind = statement[0]
        rest = statement[1:]
        low = high = None
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            rest = rest[5:]
        names = [word for word in rest if word != ","]
        bits = []
        for name in names:
            if high is None:
                bits.append(name)
            else:
                step = 1 if high >= low else -1
                bits.extend(f"{name}[{index}]" for index in range(low, high + step, step))
        if kind == "input":
            self.inputs.extend(bits)
        elif kind == "output":
            self.outputs.extend(bits)

    @staticmethod
    def bit(words):
        return words[0] if len(words) == 1 else f"{words[0]}[{words[2]}]"

    def concatenation(self, words):
        bits = []
        item = []
        for word in words + [","]:
            if word == ",":
                bits.append(self.bit(item))
                item = []
            else:
                item.append(word)
        return bits

    def instance(self, statement):
        master, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                value = []
                index += 2
                while True:
                    word = statement[index]
                    if word == "(":
                        depth += 1
                        if depth > 1:
                            value.append(word)
                    elif word == ")":
                        depth -= 1
                        if depth == 0:
                            break
                        value.append(word)
                    else:
                        value.append(word)
                    index += 1
                if value and value[0] == "{":
                    bits = self.concatenation(value[1:-1])
                    for position, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{position}]"] = net
                elif value:
                    pins[pin] = self.bit(value)
            index += 1
        cell = self.library.cells.get(master)
        if cell is None and master.startswith(("DECAP", "FILLER", "TAPCELL")):
            return
        self.instances[name] = (master, pins)
        if cell is None:
            raise ValueError(f"cell {master} of {name} is not in the libraries")
        for pin, net in pins.items():
            if pin.split("[")[0] in cell["outputs"]:
                if net in self.drivers:
                    raise ValueError(f"net {net} has two drivers")
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


# SIMULATION
class Evaluator:
    """Values of every net for one assignment of the cut variables, as bit vectors."""

    def __init__(self, netlist, variable_of, value_of_variable, width):
        self.netlist = netlist
        self.variable_of = variable_of
        self.value_of_variable = value_of_variable
        self.mask = (1 << width) - 1
        self.values = {}

    def function(self, node, inputs):
        kind = node[0]
        if kind == "var":
            return inputs[node[1]]
        if kind == "const":
            return self.mask if node[1] else 0
        if kind == "not":
            return self.function(node[1], inputs) ^ self.mask
        values = [self.function(term, inputs) for term in node[1]]
        result = values[0]
        for value in values[1:]:
            if kind == "and":
                result &= value
            elif kind == "or":
                result |= value
            else:
                result ^= value
        return result

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            variable = self.variable_of(current)
            if variable is not None:
                self.values[current] = self.value_of_variable(variable)
                stack.pop()
                continue
            instance, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[instance]
            cell = self.netlist.library.cells[master]
            missing = [pins[input_pin] for input_pin in cell["inputs"]
                       if input_pin in pins and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: self.values[pins[input_pin]] if input_pin in pins else 0
                      for input_pin in cell["inputs"]}
            self.values[current] = self.function(cell["outputs"][pin], inputs)
            stack.pop()
        return self.values[net]


class Design:
    """A netlist with its cut variables: registers by name, macros and opaque cells by pin, ports."""

    def __init__(self, netlist, opaque):
        self.netlist = netlist
        self.opaque = opaque
        self.variables = {}
        for net in netlist.inputs:
            self.variables[net] = ("port", net)
        for net, (instance, pin) in netlist.drivers.items():
            master, _ = netlist.instances[instance]
            if master.startswith(("DFF", "SDF")):
                self.variables[net] = ("register", register_name(instance), pin)
            elif any(re.fullmatch(pattern, instance) for pattern in opaque):
                self.variables[net] = ("opaque", instance, pin)
            elif not netlist.library.combinational(master):
                self.variables[net] = ("cell", instance, pin)
        self.registers = {register_name(instance): instance for instance, (master, _) in netlist.instances.items()
                          if master.startswith(("DFF", "SDF"))}

    def variable_of(self, net):
        if net in self.variables:
            return self.variables[net]
        if net not in self.netlist.drivers:
            return ("undriven", net)
        return None

    def support(self, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            variable = self.variable_of(current)
            if variable is not None:
                memo[current] = frozenset([variable])
                stack.pop()
                continue
            instance, _ = self.netlist.drivers[current]
            _, pins = self.netlist.instances[instance]
            cell = self.netlist.library.cells[self.netlist.instances[instance][0]]
            inputs = [pins[pin] for pin in cell["inputs"] if pin in pins]
            missing = [input_net for input_net in inputs if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            result = frozenset()
            for input_net in inputs:
                result |= memo[input_net]
            memo[current] = result
            stack.pop()
        return memo[net]

    def cone(self, net):
        """Nets of the cone down to the cut variables, inputs first."""
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            if self.variable_of(current) is None:
                instance, _ = self.netlist.drivers[current]
                master, pins = self.netlist.instances[instance]
                for pin in self.netlist.library.cells[master]["inputs"]:
                    if pin in pins:
                        stack.append((pins[pin], False))
        return order


def smt_expression(node, inputs):
    kind = node[0]
    if kind == "var":
        return inputs[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt_expression(node[1], inputs)})"
    terms = " ".join(smt_expression(term, inputs) for term in node[1])
    return f"({ {'and': 'and', 'or': 'or', 'xor': 'xor'}[kind]} {terms})"


def smt_cone(design, net, prefix, variable_names, lines):
    names = {}
    for current in design.cone(net):
        variable = design.variable_of(current)
        if variable is not None:
            names[current] = variable_names.setdefault(variable, f"v{len(variable_names)}")
            continue
        instance, pin = design.netlist.drivers[current]
        master, pins = design.netlist.instances[instance]
        cell = design.netlist.library.cells[master]
        inputs = {input_pin: names[pins[input_pin]] if input_pin in pins else "false" for input_pin in cell["inputs"]}
        names[current] = f"{prefix}{len(names)}"
        lines.append(f"(define-fun {names[current]} () Bool {smt_expression(cell['outputs'][pin], inputs)})")
    return names[net]


# PATCH
class Patch:
    def __init__(self, old, new, prefix, log):
        self.old = old
        self.new = new
        self.prefix = prefix
        self.log = log
        self.variable_values = {}
        self.old_values = Evaluator(old.netlist, old.variable_of, self.random_value, VECTOR_BITS)
        self.new_values = Evaluator(new.netlist, new.variable_of, self.random_value, VECTOR_BITS)
        self.old_support = {}
        self.new_support = {}
        self.resolved = {}
        self.copied = {}
        self.cells = []        # (name, master, {pin: net})
        self.nets = []
        self.new_registers = []
        self.proofs = {"exhaustive": 0, "solver": 0, "refused": 0}
        self.signature_index = None
        self.new_dependence = {}
        self.old_outputs = set(old.netlist.outputs)
        self.old_inputs = set(old.netlist.inputs)
        self.port_buffers = {}

    def random_value(self, variable):
        # Each variable's vector follows from its name alone, so the patch is the same on every run.
        if variable not in self.variable_values:
            seed = int.from_bytes(hashlib.sha256(repr(variable).encode()).digest()[:8], "little")
            self.variable_values[variable] = random.Random(seed).getrandbits(VECTOR_BITS)
        return self.variable_values[variable]

    def index_old_nets(self):
        self.signature_index = defaultdict(list)
        nets = sorted(set(self.old.netlist.drivers) | set(self.old.netlist.inputs))
        for net in nets:
            self.signature_index[self.old_values.net(net)].append(net)

    def new_only(self, net):
        """True where the new net's cone reaches a variable that the placed netlist lacks."""
        memo = self.new_dependence
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            variable = self.new.variable_of(current)
            if variable is not None:
                memo[current] = variable not in self.old_variable_set
                stack.pop()
                continue
            instance, _ = self.new.netlist.drivers[current]
            master, pins = self.new.netlist.instances[instance]
            inputs = [pins[pin] for pin in self.new.netlist.library.cells[master]["inputs"] if pin in pins]
            missing = [input_net for input_net in inputs if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = any(memo[input_net] for input_net in inputs)
            stack.pop()
        return memo[net]

    def prove_equal(self, new_net, old_net):
        support = self.new.support(new_net, self.new_support)
        if support != self.old.support(old_net, self.old_support):
            return False
        variables = sorted(support)
        if len(variables) <= EXHAUSTIVE_LIMIT:
            width = 1 << len(variables)
            patterns = {}
            for position, variable in enumerate(variables):
                block = (1 << (1 << position)) - 1
                period = 1 << (position + 1)
                pattern = 0
                for start in range(1 << position, width, period):
                    pattern |= block << start
                patterns[variable] = pattern
            new_eval = Evaluator(self.new.netlist, self.new.variable_of, patterns.get, width)
            old_eval = Evaluator(self.old.netlist, self.old.variable_of, patterns.get, width)
            self.proofs["exhaustive"] += 1
            return new_eval.net(new_net) == old_eval.net(old_net)
        lines = []
        variable_names = {}
        new_name = smt_cone(self.new, new_net, "n", variable_names, lines)
        old_name = smt_cone(self.old, old_net, "o", variable_names, lines)
        declarations = [f"(declare-const {name} Bool)" for name in variable_names.values()]
        script = "\n".join(declarations + lines + [f"(assert (not (= {new_name} {old_name})))", "(check-sat)"])
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write(script)
        result = subprocess.run(["z3", "-smt2", "-T:120", handle.name], capture_output=True, text=True)
        Path(handle.name).unlink()
        answer = result.stdout.strip()
        self.proofs["solver"] += 1
        if answer == "unsat":
            return True
        if answer != "sat":
            self.proofs["refused"] += 1
            self.log(f"solver gave '{answer}' for {new_net} against {old_net}: the gate is copied")
        return False

    def feeds_output(self, net):
        """A net that drives an output port, or only the buffers of output ports, is left alone: a
        new load there would slow the port's path. The gate is copied instead."""
        if net in self.old_outputs:
            return True
        loads = self.old.netlist.loads.get(net, [])
        if not loads:
            return False
        for instance, _ in loads:
            master, pins = self.old.netlist.instances[instance]
            if not master.startswith("BUF") or pins.get("Y") not in self.old_outputs:
                return False
        return True

    def preference(self, net):
        """Of equal nets, the one nearest its source: a port's first buffer rather than the port, and
        never a net further down a buffer or hold buffer chain than needed."""
        depth = 0
        current = net
        while True:
            driver = self.old.netlist.drivers.get(current)
            if driver is None:
                return (2 if depth == 0 else 1, depth, net)
            instance, _ = driver
            master, pins = self.old.netlist.instances[instance]
            if not master.startswith(("BUF", "HB")) or "A" not in pins:
                return (0 if depth == 0 else 1, depth, net)
            depth += 1
            current = pins["A"]

    def resolve(self, new_net):
        if new_net in self.resolved:
            return self.resolved[new_net]
        stack = [new_net]
        while stack:
            net = stack[-1]
            if net in self.resolved:
                stack.pop()
                continue
            match = None
            if not self.new_only(net):
                signature = self.new_values.net(net)
                candidates = [candidate for candidate in self.signature_index.get(signature, [])
                              if not self.feeds_output(candidate)]
                for candidate in sorted(candidates, key=self.preference):
                    if self.prove_equal(net, candidate):
                        match = candidate
                        break
            if match is not None:
                self.resolved[net] = self.port_buffer(match) if match in self.old_inputs else match
                stack.pop()
                continue
            variable = self.new.variable_of(net)
            if variable is not None:
                self.resolved[net] = self.new_variable(net, variable)
                stack.pop()
                continue
            instance, pin = self.new.netlist.drivers[net]
            master, pins = self.new.netlist.instances[instance]
            inputs = [pins[input_pin] for input_pin in self.new.netlist.library.cells[master]["inputs"] if input_pin in pins]
            missing = [input_net for input_net in inputs if input_net not in self.resolved]
            if missing:
                stack.extend(missing)
                continue
            self.resolved[net] = self.copy_output(instance, pin)
            stack.pop()
        return self.resolved[new_net]

    def port_buffer(self, port):
        """An input port that no logic read before gets a buffer of its own, as the flow gives every
        input, so that no new gate loads the pin."""
        if port not in self.port_buffers:
            name = f"{self.prefix}_input_{len(self.port_buffers)}"
            net = f"{name}_Y"
            self.cells.append((name, "BUFx2_ASAP7_75t_R", {"A": port, "Y": net}))
            self.nets.append(net)
            self.port_buffers[port] = net
        return self.port_buffers[port]

    def copy_output(self, instance, pin):
        master, pins = self.new.netlist.instances[instance]
        if instance not in self.copied:
            name = f"{self.prefix}_{len(self.copied)}"
            connections = {}
            for input_pin in self.new.netlist.library.cells[master]["inputs"]:
                if input_pin in pins:
                    connections[input_pin] = self.resolved[pins[input_pin]]
            self.copied[instance] = (name, master, connections)
            self.cells.append(self.copied[instance])
        name, _, connections = self.copied[instance]
        net = f"{name}_{pin}"
        if pin not in connections:
            connections[pin] = net
            self.nets.append(net)
        return connections[pin]

    def new_variable(self, net, variable):
        kind = variable[0]
        if kind == "register":
            instance = self.new.registers[variable[1]]
            name = f"{self.prefix}_register_{len(self.new_registers)}"
            self.new_registers.append((instance, name))
            self.nets.append(name)
            return name
        if kind == "opaque":
            instance, pin = variable[1], variable[2]
            master, _ = self.new.netlist.instances[instance]
            name = f"{self.prefix}_opaque_{len(self.cells)}"
            self.cells.append((instance, master, {pin: name}))
            self.nets.append(name)
            return name
        raise ValueError(f"net {net} rests on {variable}, which the placed netlist lacks")


def compare_points(design):
    """Compare points of a design: name -> net."""
    points = {}
    netlist = design.netlist
    for instance, (master, pins) in netlist.instances.items():
        if master.startswith(("DFF", "SDF")) and "D" in pins:
            points[("D", register_name(instance))] = pins["D"]
        elif master.startswith("ICG"):
            points[("ENA", instance)] = pins.get("ENA")
        elif not netlist.library.combinational(master) and not master.startswith(("TIE", "DFF", "SDF")):
            cell = netlist.library.cells[master]
            for pin, net in pins.items():
                if pin.split("[")[0] not in cell["outputs"]:
                    points[("macro", instance, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="netlist of the placed database")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--opaque", nargs="*", default=[], help="instance patterns kept as free inputs")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports left as placed")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = open(arguments.report, "w")

    def log(text):
        print(text)
        report.write(text + "\n")

    library = Library(arguments.lib)
    old = Design(Netlist(arguments.placed, library), arguments.opaque)
    new = Design(Netlist(arguments.new, library), arguments.opaque)
    log(f"placed netlist: {len(old.netlist.instances)} cells, new netlist: {len(new.netlist.instances)} cells")

    patch = Patch(old, new, arguments.prefix, log)
    patch.old_variable_set = set(old.variables.values())
    patch.index_old_nets()

    # CHANGED COMPARE POINTS
    old_points = compare_points(old)
    new_points = compare_points(new)
    changed = []
    for point, new_net in sorted(new_points.items(), key=str):
        if new_net is None:
            continue
        if point[0] == "port" and any(re.fullmatch(pattern, point[1]) for pattern in arguments.ignore):
            continue
        old_net = old_points.get(point)
        if old_net is None:
            if point[0] == "D":
                continue
            log(f"compare point {' '.join(point[1:])} ({point[0]}) has no counterpart in the placed netlist")
            continue
        if patch.new_only(new_net) or patch.new_values.net(new_net) != patch.old_values.net(old_net):
            changed.append(point)
    missing = [point for point in old_points if point not in new_points and point[0] != "macro"]
    for point in missing:
        log(f"compare point {point} of the placed netlist is gone from the new one")
    log(f"compare points: {len(new_points)}, changed: {len(changed)}")
    for point in changed:
        log(f"changed {' '.join(point[1:])} ({point[0]})")

    # CONES
    edits = []
    for point in changed:
        net = patch.resolve(new_points[point])
        edits.append((point, net))
    for instance, net in patch.new_registers:
        master, pins = new.netlist.instances[instance]
        data = patch.resolve(pins["D"])
        edits.append((("new register", instance, master), (data, net)))

    # Cells of the opaque groups that no cone reached, such as the unused half of a tie pair, are
    # added unconnected beside the rest.
    copied_names = {name for name, _, _ in patch.cells}
    for instance, (master, _) in sorted(new.netlist.instances.items()):
        if instance not in copied_names and any(re.fullmatch(pattern, instance) for pattern in arguments.opaque):
            patch.cells.append((instance, master, {}))

    log(f"cells copied: {len(patch.cells)}, new registers: {len(patch.new_registers)}")
    log(f"proofs: {patch.proofs['exhaustive']} by enumeration, {patch.proofs['solver']} by the solver, "
        f"{patch.proofs['refused']} undecided")
    masters = defaultdict(int)
    for _, master, _ in patch.cells:
        masters[master] += 1
    for master, count in sorted(masters.items()):
        log(f"  {count:4d} {master}")

    write_tcl(arguments.tcl, patch, edits, old)
    report.close()


def tcl_name(name):
    return "{" + name + "}"


def instance_name(name):
    """The database escapes the brackets of a hierarchical instance name."""
    if "." in name:
        name = name.replace("[", "\\[").replace("]", "\\]")
    return tcl_name(name)


def write_tcl(path, patch, edits, old):
    lines = ["# Written by flow/cone_patch.py: cells, nets and connections of the functional patch."]
    lines.append("set patch_block [ord::get_db_block]")
    lines.append("set patch_db [ord::get_db]")
    lines.append("set patch_cells {}")
    lines.append("set patch_nets {}")
    lines.append("set patch_touched {}")
    lines.append("set patch_registers {}")
    lines.append("set patch_disconnected {}")
    lines.append("set patch_orphans {}")
    lines.append("proc patch_net {name} {")
    lines.append("    set net [$::patch_block findNet $name]")
    lines.append("    if {$net eq \"NULL\"} { error \"patch: net $name not found\" }")
    lines.append("    lappend ::patch_touched $name")
    lines.append("    return $net")
    lines.append("}")
    lines.append("proc patch_master {name} {")
    lines.append("    set master [$::patch_db findMaster $name]")
    lines.append("    if {$master eq \"NULL\"} { error \"patch: no cell $name\" }")
    lines.append("    return $master")
    lines.append("}")
    for net in patch.nets:
        lines.append(f"odb::dbNet_create $patch_block {tcl_name(net)}")
        lines.append(f"lappend patch_nets {tcl_name(net)}")
    for name, master, connections in patch.cells:
        lines.append(f"set inst [odb::dbInst_create $patch_block [patch_master {master}] {instance_name(name)}]")
        lines.append(f"lappend patch_cells {instance_name(name)}")
        for pin, net in connections.items():
            lines.append(f"[$inst findITerm {pin}] connect [patch_net {tcl_name(net)}]")
    for point, target in edits:
        kind = point[0]
        if kind == "D":
            instance = old.registers[point[1]]
            lines.append(f"set iterm [[$patch_block findInst {instance_name(instance)}] findITerm D]")
            lines.append("lappend patch_disconnected [[$iterm getNet] getName]")
            lines.append("$iterm disconnect")
            lines.append(f"$iterm connect [patch_net {tcl_name(target)}]")
        elif kind == "port":
            port = point[1]
            buffer = f"{patch.prefix}_port_{len(lines)}"
            lines.append(f"set net [patch_net {tcl_name(port)}]")
            lines.append("set kept [$net isDoNotTouch]")
            lines.append("$net setDoNotTouch 0")
            lines.append("set driver [$net getFirstOutput]")
            lines.append("if {$driver ne \"NULL\"} { lappend patch_orphans [[$driver getInst] getName]; $driver disconnect }")
            lines.append(f"set inst [odb::dbInst_create $patch_block [patch_master BUFx2_ASAP7_75t_R] {tcl_name(buffer)}]")
            lines.append(f"lappend patch_cells {tcl_name(buffer)}")
            lines.append(f"[$inst findITerm A] connect [patch_net {tcl_name(target)}]")
            lines.append("[$inst findITerm Y] connect $net")
            lines.append("$net setDoNotTouch $kept")
        elif kind == "new register":
            instance, master = point[1], point[2]
            data, output = target
            scan_master = re.sub(r"^DFFHQN(x\d)_", r"SDFH\1_", master)
            lines.append(f"set inst [odb::dbInst_create $patch_block [patch_master {scan_master}] {instance_name(instance)}]")
            lines.append(f"lappend patch_registers {instance_name(instance)}")
            lines.append(f"[$inst findITerm D] connect [patch_net {tcl_name(data)}]")
            lines.append(f"[$inst findITerm QN] connect [patch_net {tcl_name(output)}]")
        else:
            raise ValueError(f"compare point {point} can't be patched by this script")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
