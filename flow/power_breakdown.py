#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import re
import statistics
import sys
import tomllib

TOLERANCE_MW = 0.1
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

KINDS = ["clock tree", "registers", "combinational", "hold buffers", "repair and port buffers",
         "memory views", "added memory power"]

UNIT_PATTERNS = [
    (re.compile(r"^(engines\[\d+\]\.u_engine)\."), None),
    (re.compile(r"^(u_intake)\."), None),
    (re.compile(r"^(u_root_table)\."), None),
    (re.compile(r"^(u_req_arb)\."), None),
    (re.compile(r"^(u_xbar)\."), None),
    (re.compile(r"^(u_merge)\."), None),
    (re.compile(r"^(u_passthru)\."), None),
    (re.compile(r"^u_cfg_(port|regs)\."), "u_cfg_*"),
    (re.compile(r"^u_reset_(core|cfg)\."), "u_reset_*"),
]
REPAIR_PREFIXES = ("rebuffer", "split", "input", "output", "load_slew")
CLOCK_PREFIXES = ("clkbuf", "clkinv", "memory_clock_")
CLOCK_TREE_UNIT = "clock tree"
MEMORY_UNIT = "memories"
TOP_UNIT = "top level"


class BreakdownError(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as stream:
                return stream.read()
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")


# SIGN-OFF POWER TABLE
def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise BreakdownError(f"{path}: the first line is not the header {' '.join(COLUMNS)}")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise BreakdownError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}: {line!r}")
        try:
            internal, switching, leakage, total = (float(value) * 1000.0 for value in fields[2:])
        except ValueError:
            raise BreakdownError(f"{path}:{number}: a power column is not a number: {line!r}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise BreakdownError(f"{path}:{number}: the total is not the sum of its columns")
        if fields[0] in instances:
            raise BreakdownError(f"{path}:{number}: instance {fields[0]} appears twice")
        instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                "leakage": leakage, "total": total}
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return instances


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path}: {error}")
    figures = report.get("figures", {})
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f"{path}: no figure {', '.join(missing)}")
    return figures


# LIBERTY PIN DIRECTIONS
# The power script of the sign-off run names every library that it read, so the same ones are used.
def library_paths(power_script):
    text = read_text(power_script)
    match = re.search(r"set ::so::libs \[list ((?:\"[^\"]+\"\s*)+)\]", text)
    if not match:
        raise BreakdownError(f"{power_script}: no list of libraries")
    return re.findall(r"\"([^\"]+)\"", match.group(1))


def read_libraries(paths, wanted):
    token = re.compile(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)|\b(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)"
                       r"|\bdirection\s*:\s*\"?(\w+)|\bclock\s*:\s*\"?true|\bclock_gating_integrated_cell\b"
                       r"|\b(ff|latch)\s*\(")
    cells = {}
    for path in paths:
        cell = pin = None
        for match in token.finditer(read_text(path)):
            text = match.group(0)
            if match.group(1):
                cell = match.group(1) if match.group(1) in wanted else None
                pin = None
                if cell and cell not in cells:
                    cells[cell] = {"pins": {}, "clock_pins": set(), "sequential": False, "gate": False}
            elif cell is None:
                continue
            elif match.group(2):
                pin = match.group(3)
            elif match.group(4):
                if pin is not None:
                    cells[cell]["pins"][pin] = match.group(4)
            elif text.startswith("clock_gating"):
                cells[cell]["gate"] = True
            elif text.startswith("clock"):
                if pin is not None:
                    cells[cell]["clock_pins"].add(pin)
            else:
                cells[cell]["sequential"] = True
    missing = sorted(wanted - set(cells))
    if missing:
        raise BreakdownError(f"no library describes the cells {', '.join(missing[:5])}")
    return cells


# NETLIST
def net_bits(expression, where):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise BreakdownError(f"{where}: unbalanced concatenation {expression[:60]!r}")
        items = [item.strip() for item in expression[1:-1].split(",")]
    elif expression:
        items = [expression]
    else:
        return []
    bits = []
    for item in items:
        if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ_]+", item):
            continue
        if item.startswith("\\"):
            bits.append(item[1:].strip())
        elif re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", item):
            bits.append(item)
        else:
            raise BreakdownError(f"{where}: cannot read the net {item!r}")
    return bits


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    instance = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.S)
    connection = re.compile(r"\s*\.(\w+)\s*\(([^()]*)\)\s*(?:,|$)", re.S)
    instances = {}
    ports = set()
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            modules += 1
            continue
        if keyword in ("input", "output", "inout"):
            declaration = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            if not declaration:
                raise BreakdownError(f"{path}: cannot read the declaration {statement[:80]!r}")
            name = declaration.group(4).lstrip("\\")
            if declaration.group(2) is None:
                ports.add(name)
            else:
                high, low = int(declaration.group(2)), int(declaration.group(3))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            continue
        if keyword == "wire":
            continue
        match = instance.fullmatch(statement)
        if not match:
            raise BreakdownError(f"{path}: cannot read the statement {statement[:80]!r}")
        cell, name, body = match.group(1), match.group(2).lstrip("\\").strip(), match.group(3)
        pins = {}
        position = 0
        while position < len(body):
            pin = connection.match(body, position)
            if not pin:
                raise BreakdownError(f"{path}: cannot read the connections of {name} near {body[position:position + 60]!r}")
            pins[pin.group(1)] = net_bits(pin.group(2), f"{path}: {name}.{pin.group(1)}")
            position = pin.end()
        if name in instances:
            raise BreakdownError(f"{path}: instance {name} appears twice")
        instances[name] = {"cell": cell, "pins": pins}
    if modules != 1:
        raise BreakdownError(f"{path}: {modules} modules, expected one flat module")
    return instances, ports


# PLACEMENT AND ROUTED WIRES
def read_def(path, netlist):
    component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    scale = None
    die = None
    places = {}
    nets = []
    section = None
    statement = []
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                corners = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (corners[2], corners[3])
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS"):
                section = "nets"
            continue
        if text.startswith("END "):
            section = None
            continue
        if section == "components":
            match = component.match(text)
            if not match:
                raise BreakdownError(f"{path}:{number}: cannot read the component {text[:80]!r}")
            places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
            continue
        statement.append(text)
        if not text.endswith(";"):
            continue
        body = " ".join(statement)
        statement = []
        head, _, routing = body.partition("+ ROUTED")
        connections = [(inst.replace("\\", ""), pin) for inst, pin in
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0])]
        length = 0
        for wire in re.split(r"\bNEW\b", routing):
            wire = re.split(r"\bRECT\b|\bVIRTUAL\b", wire)[0]
            last = None
            for x, y in point.findall(wire):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    length += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        nets.append((connections, length))
    if scale is None or die is None:
        raise BreakdownError(f"{path}: no UNITS or DIEAREA line")
    missing = [name for name in netlist if netlist[name]["pins"] and name not in places]
    if missing:
        raise BreakdownError(f"{path}: {len(missing)} connected instances are not placed, such as {missing[0]}")
    return scale, die, places, nets


# CONNECTIVITY
def build_nets(netlist, libraries):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, instance in netlist.items():
        directions = libraries.get(instance["cell"], {"pins": {}})["pins"]
        for pin, bits in instance["pins"].items():
            direction = directions.get(pin)
            if direction is None:
                raise BreakdownError(f"cell {instance['cell']} of {name} has no pin {pin} in its library")
            for bit in bits:
                if direction == "output":
                    drivers[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))
    return drivers, loads


def is_buffer(cell):
    return re.match(r"(BUF|INV|CKINV)", cell) is not None


# Walk from a clock pin back to the port through buffers and inverters. The walk ends at a clock
# gate (the register is gated by it) or at a port (free-running). Buffers passed before a gate are
# noted as the gate's subtree.
def clock_source(net, netlist, libraries, drivers, ports, on_tree, behind_gate):
    seen = set()
    path = []
    while net not in seen:
        seen.add(net)
        if net in ports:
            return "free", None, net
        driver = drivers.get(net)
        if driver is None:
            return "undriven", None, None
        name, _ = driver
        cell = netlist[name]["cell"]
        if libraries[cell]["gate"]:
            on_tree.add(name)
            behind_gate.update(path)
            clock_pins = libraries[cell]["clock_pins"]
            inputs = [bits for pin, bits in netlist[name]["pins"].items() if pin in clock_pins]
            _, _, port = clock_source(inputs[0][0], netlist, libraries, drivers, ports, on_tree, behind_gate)
            return "gated", name, port
        if not is_buffer(cell):
            return "logic", name, None
        on_tree.add(name)
        path.append(name)
        inputs = [bits for pin, bits in netlist[name]["pins"].items()
                  if libraries[cell]["pins"][pin] == "input"]
        net = inputs[0][0]
    return "loop", None, None


def named_unit(name):
    for pattern, label in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            return label or match.group(1)
    return None


# Cells with a generated name take the unit of the cells that they drive. Each round gives every
# cell still without a unit the most common unit among its loads that have one (ties by name), until
# a round assigns nothing. Cells that drive only ports, or only cells still without a unit, then take
# the most common unit of their drivers in the same way. Whatever is left stays at the top level.
def assign_units(netlist, libraries, drivers, loads, units):
    outputs = {}
    inputs = {}
    for name, instance in netlist.items():
        directions = libraries[instance["cell"]]["pins"]
        outputs[name] = [bit for pin, bits in instance["pins"].items() if directions[pin] == "output" for bit in bits]
        inputs[name] = [bit for pin, bits in instance["pins"].items() if directions[pin] != "output" for bit in bits]
    open_cells = [name for name in netlist if name not in units and netlist[name]["pins"]]
    rounds = 0
    for neighbours in (
            lambda name: [load for bit in outputs[name] for load, _ in loads.get(bit, [])],
            lambda name: [drivers[bit][0] for bit in inputs[name] if bit in drivers]):
        while True:
            rounds += 1
            found = {}
            for name in open_cells:
                votes = collections.Counter(units[other] for other in neighbours(name) if other in units)
                if votes:
                    found[name] = min(votes, key=lambda unit: (-votes[unit], unit))
            if not found:
                break
            units.update(found)
            open_cells = [name for name in open_cells if name not in found]
    for name in netlist:
        units.setdefault(name, TOP_UNIT)
    return rounds, open_cells


def register_group(name):
    base = name.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", base)


# REPORT
def table(headings, rows, text_columns=(0,)):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    lines = []
    for row in [headings] + rows:
        cells = [str(value).ljust(widths[column]) if column in text_columns else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if row is headings:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


# Each net's routed length goes to the unit of its driver, or of its loads when a port drives it.
def placement_tables(def_path, netlist, libraries, units, columns_by_unit, figures):
    scale, die, places, nets = read_def(def_path, netlist)
    wire = collections.defaultdict(float)
    for connections, length in nets:
        driving = [inst for inst, pin in connections if inst in netlist
                   and libraries[netlist[inst]["cell"]]["pins"].get(pin) == "output"]
        if driving:
            unit = units[driving[0]]
        else:
            votes = collections.Counter(units[inst] for inst, _ in connections if inst in netlist)
            unit = min(votes, key=lambda name: (-votes[name], name)) if votes else TOP_UNIT
        wire[unit] += length / scale
    total = sum(wire.values())
    lines = ["WIRE LENGTH AND PLACEMENT BY UNIT"]
    reference = figures.get("wire_length_um")
    if not isinstance(reference, (int, float)):
        raise BreakdownError("the sign-off report has no figure wire_length_um to hold the routed length against")
    lines.append(f"routed signal wire {total / 1000:.1f} mm in {len(nets)} nets, the sign-off report "
                 f"{reference / 1000:.1f} mm")
    if abs(total - reference) > 0.001 * reference:
        raise BreakdownError(f"{def_path}: the routed length {total:.0f} um is not the sign-off report's {reference:.0f} um")
    spread = collections.defaultdict(list)
    for name, unit in units.items():
        if netlist[name]["pins"] and name in places:
            spread[unit].append(places[name])
    rows = []
    for unit in sorted(spread, key=lambda name: -wire[name]):
        points = spread[unit]
        north = sum(1 for _, y in points if y >= die[1] / 2)
        centre_x = statistics.fmean(x for x, _ in points) / scale
        centre_y = statistics.fmean(y for _, y in points) / scale
        switching = columns_by_unit[unit]["switching"]
        rows.append([unit, len(points), f"{wire[unit] / 1000:.1f}", f"{wire[unit] / len(points):.1f}",
                     mw(switching), f"{centre_x:.0f}, {centre_y:.0f}", f"{100 * north / len(points):.0f}"])
    lines.append(table(["unit", "cells", "wire mm", "um per cell", "switching mW", "centre um", "north %"], rows))
    lines.append("")
    return lines


def breakdown(arguments):
    power_dir = arguments.power_dir.rstrip("/")
    powers = read_instances(f"{power_dir}/instances.tsv")
    figures = read_report(arguments.report or f"{power_dir}/../report.json")
    netlist, ports = read_netlist(arguments.netlist)
    try:
        with open(arguments.limits, "rb") as stream:
            added_per_cell = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BreakdownError(f"cannot read {arguments.limits}: {error}")
    if not added_per_cell:
        raise BreakdownError(f"{arguments.limits} gives no added macro power")

    # Same instances in both
    only_power = sorted(set(powers) - set(netlist))
    only_netlist = sorted(set(netlist) - set(powers))
    if only_power or only_netlist:
        raise BreakdownError(f"the power table and the netlist differ: {len(only_power)} instances only in the "
                             f"table ({', '.join(only_power[:3])}), {len(only_netlist)} only in the netlist "
                             f"({', '.join(only_netlist[:3])})")
    for name, power in powers.items():
        if power["cell"] != netlist[name]["cell"]:
            raise BreakdownError(f"{name} is {power['cell']} in the power table and {netlist[name]['cell']} in the netlist")

    used_cells = {instance["cell"] for instance in netlist.values() if instance["pins"]}
    libraries = read_libraries(library_paths(f"{power_dir}/power.tcl"), used_cells)
    for cell in {instance["cell"] for instance in netlist.values()} - used_cells:
        libraries[cell] = {"pins": {}, "clock_pins": set(), "sequential": False, "gate": False}
    drivers, loads = build_nets(netlist, libraries)

    macros = {name for name, instance in netlist.items() if instance["cell"] in added_per_cell}
    gates = {name for name, instance in netlist.items() if libraries[instance["cell"]]["gate"]}
    registers = {name for name, instance in netlist.items()
                 if libraries[instance["cell"]]["sequential"] and name not in gates and name not in macros}

    # Clock network and gating
    on_tree = set()
    behind_gate = set()
    register_clock = {}
    for name in sorted(registers | macros | gates):
        instance = netlist[name]
        for pin in sorted(libraries[instance["cell"]]["clock_pins"]):
            if pin not in instance["pins"] or not instance["pins"][pin]:
                continue
            source = clock_source(instance["pins"][pin][0], netlist, libraries, drivers, ports, on_tree, behind_gate)
            if name in registers:
                register_clock[name] = source
    unclocked = sorted(name for name in registers if name not in register_clock)
    if unclocked:
        raise BreakdownError(f"{len(unclocked)} registers have no clock pin connection, such as {unclocked[0]}")
    on_tree |= {name for name in netlist if name.startswith(CLOCK_PREFIXES)}

    # Kind of every instance
    kinds = {}
    for name in netlist:
        if name in macros:
            kinds[name] = "memory views"
        elif name in gates or name in on_tree:
            kinds[name] = "clock tree"
        elif name in registers:
            kinds[name] = "registers"
        elif name.startswith("hold"):
            kinds[name] = "hold buffers"
        elif name.startswith(REPAIR_PREFIXES):
            kinds[name] = "repair and port buffers"
        else:
            kinds[name] = "combinational"

    # Unit of every instance
    units = {}
    # A memory votes for the unit of its wrapper, so that the logic around it stays in that unit.
    for name in netlist:
        if named_unit(name):
            units[name] = named_unit(name)
        elif name in on_tree:
            units[name] = CLOCK_TREE_UNIT
    named_count = len(units)
    rounds, left_over = assign_units(netlist, libraries, drivers, loads, units)
    for name in macros:
        units[name] = MEMORY_UNIT

    # Added memory power
    views_mw = sum(powers[name]["total"] for name in macros)
    added_mw = figures["macro_power_mw"] - views_mw
    macro_counts = collections.Counter(netlist[name]["cell"] for name in macros)
    added_by_config = sum(added_per_cell[cell] * count for cell, count in macro_counts.items())
    if abs(added_mw - added_by_config) > TOLERANCE_MW:
        raise BreakdownError(f"the sign-off run adds {added_mw:.3f} mW to the memory views, the configuration "
                             f"{added_by_config:.3f} mW")
    added = {name: added_per_cell[netlist[name]["cell"]] * added_mw / added_by_config for name in macros}

    # Sums against the sign-off report
    sums = {column: sum(power[column] for power in powers.values()) for column in ("internal", "switching", "leakage", "total")}
    checks = [
        ("internal", sums["internal"], figures["internal_power_mw"]),
        ("switching", sums["switching"], figures["switching_power_mw"]),
        ("leakage", sums["leakage"], figures["leakage_power_mw"]),
        ("instances and added memory power", sums["total"] + added_mw, figures["power_mw"]),
        ("clock, sequential, combinational and memories",
         figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
         + figures["macro_power_mw"], figures["power_mw"]),
    ]
    by_kind = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    columns_by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    count_by_kind = collections.Counter()
    count_by_unit = collections.Counter()
    for name, power in powers.items():
        # Taps, fill and decaps have no connections and draw nothing. A cell of the design may also
        # be left open, as the unused half of each revision tie pair is: it counts in the unit of its
        # name.
        if not netlist[name]["pins"] and (power["total"] == 0.0 or name not in units):
            continue
        kind, unit = kinds[name], units[name]
        by_kind[kind] += power["total"]
        by_unit[unit][kind] += power["total"]
        count_by_kind[kind] += 1
        count_by_unit[unit] += 1
        for column in ("internal", "switching", "leakage"):
            columns_by_unit[unit][column] += power[column]
    unpowered = sum(power["total"] for name, power in powers.items() if not netlist[name]["pins"] and name not in units)
    if unpowered != 0.0:
        raise BreakdownError(f"cells without connections and without a unit by name draw {unpowered:.6f} mW")
    for name, value in added.items():
        by_kind["added memory power"] += value
        by_unit[MEMORY_UNIT]["added memory power"] += value
    total_kind = sum(by_kind.values())
    total_unit = sum(sum(row.values()) for row in by_unit.values())
    checks += [("by kind", total_kind, figures["power_mw"]), ("by unit", total_unit, figures["power_mw"])]

    out = []
    out.append(f"Power breakdown of {power_dir}")
    out.append(f"netlist {arguments.netlist}")
    out.append(f"sign-off total {figures['power_mw']:.3f} mW, memories {figures['macro_power_mw']:.3f} mW "
               f"(views {views_mw:.3f}, added {added_mw:.3f})")
    out.append(f"{len(powers)} instances, {sum(1 for name in netlist if netlist[name]['pins'])} with connections, "
               f"{named_count} with a unit by name, the rest by connectivity in {rounds} rounds, "
               f"{len(left_over)} left at the top level")
    if left_over:
        cells = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", netlist[name]["cell"]) for name in left_over)
        out.append("top level: " + ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items())))
    out.append("")

    out.append("SUMS AGAINST THE SIGN-OFF REPORT (mW)")
    rows = []
    failed = False
    for label, value, reference in checks:
        verdict = "ok" if abs(value - reference) <= TOLERANCE_MW else "MISMATCH"
        failed |= verdict != "ok"
        rows.append([label, mw(value), mw(reference), verdict])
    out.append(table(["sum", "here", "report", ""], rows))
    out.append("")

    out.append("BY KIND")
    rows = [[kind, count_by_kind[kind] if kind != "added memory power" else len(macros), mw(by_kind[kind]),
             f"{100 * by_kind[kind] / total_kind:.1f}"] for kind in KINDS]
    logic = sum(by_kind[kind] for kind in KINDS if kind not in ("memory views", "added memory power"))
    rows.append(["logic (all but memories)", "", mw(logic), f"{100 * logic / total_kind:.1f}"])
    rows.append(["total", sum(count_by_kind.values()), mw(total_kind), "100.0"])
    out.append(table(["kind", "cells", "mW", "%"], rows))
    out.append("")
    out.append("The sign-off report's own groups: clock "
               f"{figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
               f"combinational {figures['combinational_power_mw']:.3f}, memories {figures['macro_power_mw']:.3f} mW.")
    out.append("")

    unit_order = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    short = {"clock tree": "clock", "registers": "regs", "combinational": "comb", "hold buffers": "hold",
             "repair and port buffers": "repair", "memory views": "views", "added memory power": "added"}
    out.append("BY UNIT AND KIND (mW)")
    rows = []
    for unit in unit_order:
        rows.append([unit, count_by_unit[unit]] + [mw(by_unit[unit][kind]) for kind in KINDS]
                    + [mw(sum(by_unit[unit].values()))])
    rows.append(["total", sum(count_by_unit.values())] + [mw(by_kind[kind]) for kind in KINDS] + [mw(total_kind)])
    out.append(table(["unit", "cells"] + [short[kind] for kind in KINDS] + ["total"], rows))
    out.append("")

    out.append("BY UNIT AND COLUMN OF THE POWER TABLE (mW, added memory power not included)")
    rows = []
    for unit in unit_order:
        values = columns_by_unit[unit]
        total = values["internal"] + values["switching"] + values["leakage"]
        share = 100 * values["switching"] / total if total else 0.0
        rows.append([unit, mw(values["internal"]), mw(values["switching"]), mw(values["leakage"]), mw(total),
                     f"{share:.1f}"])
    rows.append(["total", mw(sums["internal"]), mw(sums["switching"]), mw(sums["leakage"]), mw(sums["total"]),
                 f"{100 * sums['switching'] / sums['total']:.1f}"])
    out.append(table(["unit", "internal", "switching", "leakage", "total", "switching %"], rows))
    out.append("")

    if arguments.def_file:
        out.extend(placement_tables(arguments.def_file, netlist, libraries, units, columns_by_unit, figures))

    # Clock of every register
    def clock_label(name):
        state, _, port = register_clock[name]
        return port if state == "free" else state

    out.append("CLOCK TREE BY WHAT IT DRIVES")
    tree_rows = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in netlist:
        if kinds[name] != "clock tree":
            continue
        if name in gates:
            side = "clock gates"
        elif name in behind_gate:
            side = "behind a clock gate"
        else:
            side = "free-running tree"
        tree_rows[side][0] += 1
        tree_rows[side][1] += powers[name]["total"]
        tree_rows[side][2] += powers[name]["switching"]
    rows = [[side, values[0], mw(values[1]), mw(values[2])] for side, values in sorted(tree_rows.items())]
    out.append(table(["part", "cells", "mW", "switching mW"], rows))
    out.append("")

    # A register whose output never switched draws its clock power alone. The median of these, per
    # flop and clock, is the idle figure that the groups are held against.
    idle = {}
    out.append("REGISTERS BY CLOCK (idle: median of the flops whose output did not switch)")
    rows = []
    for label in sorted({clock_label(name) for name in registers}):
        members = [name for name in registers if clock_label(name) == label]
        power = sum(powers[name]["total"] for name in members)
        quiet = [1000 * powers[name]["total"] for name in members if powers[name]["switching"] == 0.0]
        idle[label] = statistics.median(quiet) if quiet else None
        rows.append([label, len(members), mw(power), f"{1000 * power / len(members):.2f}", len(quiet),
                     f"{idle[label]:.2f}" if quiet else "none"])
    out.append(table(["clock", "flops", "mW", "uW per flop", "quiet flops", "idle uW per flop"], rows))
    out.append("")
    free_labels = [label for label in idle if label in ports]
    missing_idle = [label for label in free_labels if idle[label] is None]
    if missing_idle:
        raise BreakdownError(f"no quiet free-running flop on {', '.join(missing_idle)}, so there is no idle figure")

    groups = collections.defaultdict(lambda: {"count": 0, "mw": 0.0, "clocks": set(), "gates": set()})
    for name in registers:
        group = groups[register_group(name)]
        group["count"] += 1
        group["mw"] += powers[name]["total"]
        group["clocks"].add(clock_label(name))
        if register_clock[name][1]:
            group["gates"].add(register_clock[name][1])
    for group in groups.values():
        group["clock"] = next(iter(group["clocks"])) if len(group["clocks"]) == 1 else "mixed"
        group["uw"] = 1000 * group["mw"] / group["count"]
        group["idle"] = group["clock"] in free_labels and group["uw"] <= arguments.idle_ratio * idle[group["clock"]]

    ungated = sorted((item for item in groups.items() if item[1]["clock"] in free_labels), key=lambda item: -item[1]["mw"])
    idle_groups = [item for item in ungated if item[1]["idle"]]
    out.append(f"TOP FREE-RUNNING REGISTER GROUPS (idle: at most {arguments.idle_ratio:.2f} times the idle figure of their clock)")
    rows = [[group, values["clock"], values["count"], mw(values["mw"]), f"{values['uw']:.2f}",
             "idle" if values["idle"] else ""] for group, values in ungated[:arguments.top]]
    out.append(table(["group", "clock", "flops", "mW", "uW per flop", ""], rows, text_columns=(0, 1, 5)))
    out.append("")
    idle_flops = sum(values["count"] for _, values in idle_groups)
    idle_mw = sum(values["mw"] for _, values in idle_groups)
    out.append(f"{len(idle_groups)} free-running groups of {len(ungated)} are idle: {idle_flops} flops, {idle_mw:.3f} mW.")
    if idle.get("gated") is not None:
        out.append(f"At the gated idle figure they would draw {idle_flops * idle['gated'] / 1000:.3f} mW. The difference "
                   "bounds what gating them can save, before the gates' own power and the cycles in which they are enabled.")
    out.append("")

    # Hold buffers by the pin at the end of their chain
    out.append("HOLD BUFFERS BY WHAT THEY FEED")
    hold_rows = collections.defaultdict(lambda: [0, 0.0])
    for name in netlist:
        if kinds[name] != "hold buffers":
            continue
        ends = set()
        pending = [name]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            directions = libraries[netlist[current]["cell"]]["pins"]
            for pin, bits in netlist[current]["pins"].items():
                if directions[pin] != "output":
                    continue
                for bit in bits:
                    if bit in ports:
                        ends.add("output port")
                    for load, load_pin in loads.get(bit, []):
                        if kinds[load] == "hold buffers":
                            pending.append(load)
                        elif load in macros:
                            ends.add("memory input")
                        elif load in registers:
                            ends.add("scan input (SI)" if load_pin == "SI" else f"register {load_pin}")
                        else:
                            ends.add("logic")
        label = " and ".join(sorted(ends)) or "nothing"
        hold_rows[label][0] += 1
        hold_rows[label][1] += powers[name]["total"]
    rows = [[label, values[0], mw(values[1]), f"{1000 * values[1] / values[0]:.3f}"]
            for label, values in sorted(hold_rows.items(), key=lambda item: -item[1][0])]
    out.append(table(["end of chain", "buffers", "mW", "uW each"], rows))
    out.append("")

    summary_lines = len(out)
    out.append("ALL REGISTER GROUPS")
    rows = []
    for group, values in sorted(groups.items()):
        gate = ", ".join(sorted(values["gates"])) if values["gates"] else ""
        rows.append([group, values["count"], mw(values["mw"]), f"{values['uw']:.2f}", values["clock"],
                     "idle" if values["idle"] else "", gate])
    out.append(table(["group", "flops", "mW", "uW per flop", "clock", "", "gate"], rows, text_columns=(0, 4, 5, 6)))
    out.append("")

    if failed:
        out.append("FAIL: a sum differs from the sign-off report by more than 0.1 mW")
    else:
        out.append("PASS: every sum is within 0.1 mW of the sign-off report")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(out) + "\n")
    summary = out[:summary_lines] + [f"All register groups are in {arguments.output}.", out[-1]]
    return "\n".join(summary) + "\n", failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power_dir")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--limits", default="signoff/housefly_lpm.limits.toml")
    parser.add_argument("--report")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--idle-ratio", type=float, default=1.2)
    arguments = parser.parse_args()
    try:
        report, failed = breakdown(arguments)
    except BreakdownError as error:
        print(f"power-breakdown: {error}", file=sys.stderr)
        return 1
    print(report, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
