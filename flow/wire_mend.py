#!/usr/bin/env python3
# The ECO's netlist edit lists, one line a pin, "lost|gained|target NET INST PIN" and the pin's M1
# rectangles in database units. mend removes from each net the branch of its wire that led only to a
# lost pin, and splice adds the wires that the router drew for the gained pins.
import re
import sys
from collections import defaultdict

USAGE = """usage: wire_mend.py mend EDITED_DEF PINS MENDED_DEF TAPS
       wire_mend.py splice MENDED_DEF ROUTED_DEF PINS SPLICED_DEF"""

# M1 enclosure of VIA12 around its origin, from the technology LEF
VIA12_M1 = (-9, -11, 9, 11)
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
LOWER_LAYERS = ("M1", "M2", "M3", "M4")
TECH_VIAS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"),
             "VIA45": ("M4", "M5"), "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7")}


def fail(message):
    print(f"wire_mend: {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    pins = defaultdict(list)
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] not in ("lost", "gained", "target") or len(words) < 4 or (len(words) - 4) % 4:
                fail(f"{path}: unreadable line: {line.strip()}")
            values = [int(value) for value in words[4:]]
            rects = [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]
            pins[words[1]].append((words[0], words[2], words[3], rects))
    return pins


# NETS SECTION
def split_def(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail("no NETS section")
    head, body, tail = text[:start + 1], text[start + 1:end + 1], text[end + 1:]
    lines = body.split("\n")
    entries = []
    current = None
    for line in lines[1:]:
        if line.startswith("    - "):
            current = [line]
            entries.append(current)
        elif current is not None and line:
            current.append(line)
    return head, lines[0], entries, tail


def entry_name(entry):
    return entry[0].split()[1]


def unescape(name):
    return name.replace("\\", "")


def parse_statements(entry):
    """Header text and the list of routing statements, each as its own line."""
    text = "\n".join(entry)
    match = re.search(r"\n\s*\+ ROUTED ", text)
    if not match:
        return text.rstrip().rstrip(";").rstrip(), []
    header = text[:match.start()]
    routing = text[match.start():].strip()
    if not routing.endswith(";"):
        fail(f"{entry_name(entry)}: routing does not end with ';'")
    routing = routing[:-1].strip()
    statements = re.split(r"\s*\n\s*NEW ", "\n" + routing.replace("+ ROUTED ", "", 1))
    return header, [statement.strip() for statement in statements if statement.strip()]


def statement_shapes(net, statement):
    """Nodes and edges of one statement: edges are (node, node), a patch adds a node alone."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    index = 1
    points = []
    vias = []
    patches = []
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"{net}: unreadable point in '{statement}'")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
            index = close + 1
        elif token == "RECT":
            patches.append((layer, last))
            index = tokens.index(")", index) + 1
        elif token in TECH_VIAS:
            vias.append((token, last))
            index += 1
        else:
            fail(f"{net}: token '{token}' in '{statement}' is not handled")
    if vias and len(points) > 1:
        fail(f"{net}: a statement with a segment and a via is not handled: '{statement}'")
    edges = []
    if len(points) == 2 and not patches:
        edges.append(((layer, points[0]), (layer, points[1])))
    elif len(points) > 2:
        fail(f"{net}: a path of more than two points is not handled: '{statement}'")
    for name, point in vias:
        bottom, top = TECH_VIAS[name]
        if bottom != layer:
            fail(f"{net}: via {name} on layer {layer}")
        edges.append(((bottom, point), (top, point)))
    nodes = [(layer, point) for _, point in patches]
    return edges, nodes


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def on_segment(node, first, second):
    if node[0] != first[0]:
        return False
    (x, y), (x1, y1), (x2, y2) = node[1], first[1], second[1]
    if x1 == x2 == x:
        return min(y1, y2) < y < max(y1, y2)
    if y1 == y2 == y:
        return min(x1, x2) < x < max(x1, x2)
    return False


def mend_net(net, statements, lost_rects):
    shapes = [statement_shapes(net, statement) for statement in statements]
    nodes = set()
    for edges, patch_nodes in shapes:
        for first, second in edges:
            nodes.update((first, second))
        nodes.update(patch_nodes)

    # Edges split where another node lies inside a segment, each tagged with its statement
    adjacency = defaultdict(set)
    edge_statement = {}
    for number, (edges, _) in enumerate(shapes):
        for first, second in edges:
            inner = sorted((node for node in nodes if on_segment(node, first, second)),
                           key=lambda node: (node[1][0], node[1][1]))
            chain = [first] + inner + [second] if first[1] <= second[1] else [second] + inner + [first]
            chain = sorted(chain, key=lambda node: (node[1][0], node[1][1])) if inner else chain
            for left, right in zip(chain, chain[1:]):
                key = frozenset((left, right))
                adjacency[left].add(right)
                adjacency[right].add(left)
                edge_statement.setdefault(key, set()).add(number)

    terminals = {node for node in nodes if node[0] == "M1"}
    dead_ends = []
    removed_nodes = set()
    removed_edges = set()
    queue = []
    for rects in lost_rects:
        hits = [node for node in terminals if any(inside(node[1], rect) for rect in rects)]
        if not hits:
            fail(f"{net}: no via lands on a pin that the net lost")
        queue.extend(hits)
        removed_nodes.update(hits)
    while queue:
        node = queue.pop()
        for neighbour in list(adjacency[node]):
            key = frozenset((node, neighbour))
            if key in removed_edges:
                continue
            removed_edges.add(key)
            adjacency[neighbour].discard(node)
            # Wires and vias from V4 up stay, so a branch that climbs there is cut at its V4 landing.
            upper = neighbour[0] not in LOWER_LAYERS or any(
                other[0] not in LOWER_LAYERS for other in adjacency[neighbour])
            if neighbour not in terminals and neighbour not in removed_nodes and len(adjacency[neighbour]) <= 1:
                if upper:
                    dead_ends.append(neighbour)
                else:
                    removed_nodes.add(neighbour)
                    queue.append(neighbour)
        adjacency[node].clear()

    kept = []
    dropped = 0
    for number, (statement, (edges, patch_nodes)) in enumerate(zip(statements, shapes)):
        keys = [key for key, owners in edge_statement.items() if number in owners]
        gone = (keys and all(key in removed_edges for key in keys)) or \
            (patch_nodes and all(node in removed_nodes for node in patch_nodes))
        if gone:
            dropped += 1
        else:
            kept.append(statement)
    return kept, dropped, dead_ends


def segment_rect(first, second):
    half = WIDTHS[first[0]] // 2
    (x1, y1), (x2, y2) = first[1], second[1]
    return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def lower_shapes(net, statements):
    """Rectangles of the wire on M2 to M4, segments and via landings, as (layer, rect)."""
    rects = []
    for statement in statements:
        edges, _ = statement_shapes(net, statement)
        for first, second in edges:
            if first[0] == second[0] and first[0] in LOWER_LAYERS[1:]:
                rects.append((first[0], segment_rect(first, second)))
            elif first[0] != second[0]:
                for layer, (x, y) in (first, second):
                    if layer in LOWER_LAYERS[1:]:
                        half = WIDTHS[layer] // 2
                        rects.append((layer, (x - half, y - half, x + half, y + half)))
    return rects


def gap(rect, point):
    dx = max(rect[0] - point[0], point[0] - rect[2], 0)
    dy = max(rect[1] - point[1], point[1] - rect[3], 0)
    return dx + dy


def write_entry(header, statements):
    if not statements:
        return header.rstrip() + " ;"
    lines = [header.rstrip(), "      + ROUTED " + statements[0]]
    lines += ["      NEW " + statement for statement in statements[1:]]
    lines[-1] += " ;"
    return "\n".join(lines)


def mend(edited_path, pins_path, mended_path, taps_path):
    pins = read_pins(pins_path)
    with open(edited_path) as source:
        head, title, entries, tail = split_def(source.read())
    lost = {net: [rects for kind, _, _, rects in entries_ if kind == "lost"] for net, entries_ in pins.items()}
    gained = {net: [rects for kind, _, _, rects in entries_ if kind == "gained"] for net, entries_ in pins.items()}
    seen = set()
    out = []
    taps = []
    dead_ends = []
    for entry in entries:
        name = unescape(entry_name(entry))
        if name not in pins:
            out.append("\n".join(entry))
            continue
        header, statements = parse_statements(entry)
        if lost.get(name):
            kept, dropped, ends = mend_net(name, statements, lost[name])
            print(f"wire_mend: {name}: {dropped} of {len(statements)} wire statements removed with the lost pins")
            for layer, (x, y) in ends:
                print(f"wire_mend: {name}: dead end left on {layer} at ({x} {y}), below a wire that stays from V4 up")
                dead_ends.append(f"dead_end {name} {layer} {x} {y}")
            out.append(write_entry(header, kept))
        else:
            kept = statements
            out.append("\n".join(entry))
        seen.add(name)

        # The new pins join the kept wire at its M2 to M4 shape nearest to them.
        if gained.get(name):
            centres = [((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2) for rects in gained[name] for rect in rects]
            shapes = lower_shapes(name, kept)
            if not kept:
                taps.append(f"route {name}")
                continue
            if not shapes:
                fail(f"{name}: no wire on M2 to M4 is left for the new pins to join")
            layer, rect = min(shapes, key=lambda shape: min(gap(shape[1], centre) for centre in centres))
            distance = min(gap(rect, centre) for centre in centres)
            taps.append(f"tap {name} {layer} {' '.join(str(value) for value in rect)} {distance}")
    missing = [net for net in pins if net not in seen]
    if missing:
        fail(f"nets not found in {edited_path}: {' '.join(missing)}")
    with open(mended_path, "w") as target:
        target.write(head + title + "\n" + "\n".join(out) + "\n" + tail)
    with open(taps_path, "w") as target:
        target.write("\n".join(taps + dead_ends) + "\n")


# SPLICE
def covered(box, rects):
    pieces = [box]
    for rect in rects:
        remaining = []
        for piece in pieces:
            x1, y1, x2, y2 = piece
            if rect[2] <= x1 or rect[0] >= x2 or rect[3] <= y1 or rect[1] >= y2:
                remaining.append(piece)
                continue
            if x1 < rect[0]:
                remaining.append((x1, y1, rect[0], y2))
            if rect[2] < x2:
                remaining.append((rect[2], y1, x2, y2))
            low, high = max(x1, rect[0]), min(x2, rect[2])
            if y1 < rect[1]:
                remaining.append((low, y1, high, rect[1]))
            if rect[3] < y2:
                remaining.append((low, rect[3], high, y2))
        pieces = remaining
    return not pieces


# The router ends a link anywhere on its tap, often along the kept wire. The part of a new segment
# that runs over a kept segment of the same layer and track is cut off, so the link meets it at a point.
def trim_overlaps(net, kept, new):
    tracks = defaultdict(list)
    for statement in kept:
        for first, second in statement_shapes(net, statement)[0]:
            if first[0] == second[0]:
                tracks[track_key(first, second)].append(span(first, second))
    trimmed = []
    for statement in new:
        edges, _ = statement_shapes(net, statement)
        if len(edges) != 1 or edges[0][0][0] != edges[0][1][0] or track_key(*edges[0]) not in tracks:
            trimmed.append(statement)
            continue
        first, second = edges[0]
        pieces = [span(first, second)]
        for low, high in tracks[track_key(first, second)]:
            pieces = [piece for start, end in pieces
                      for piece in ((start, min(end, low)), (max(start, high), end)) if piece[1] > piece[0]]
        layer, fixed, horizontal = track_key(first, second)
        for start, end in pieces:
            if horizontal:
                trimmed.append(f"{layer} ( {start} {fixed} ) ( {end} * )")
            else:
                trimmed.append(f"{layer} ( {fixed} {start} ) ( * {end} )")
    return trimmed


def track_key(first, second):
    horizontal = first[1][1] == second[1][1]
    return (first[0], first[1][1] if horizontal else first[1][0], horizontal)


def span(first, second):
    index = 0 if first[1][1] == second[1][1] else 1
    return (min(first[1][index], second[1][index]), max(first[1][index], second[1][index]))


def splice(mended_path, routed_path, pins_path, spliced_path):
    pins = read_pins(pins_path)
    routed_nets = {net for net, entries_ in pins.items() if any(kind == "gained" for kind, *_ in entries_)}
    with open(routed_path) as source:
        _, _, routed_entries, _ = split_def(source.read())
    new_wires = {}
    for entry in routed_entries:
        name = unescape(entry_name(entry))
        if name in routed_nets:
            new_wires[name] = parse_statements(entry)[1]
    unrouted = sorted(net for net in routed_nets if not new_wires.get(net))
    if unrouted:
        fail(f"the router drew no wire for {' '.join(unrouted)}")

    # New V1 vias: the M1 enclosure must lie inside the pins that the router joined
    faults = []
    via_count = 0
    for net, statements in new_wires.items():
        rects = [rect for kind, _, _, pin_rects in pins[net] if kind in ("gained", "target") for rect in pin_rects]
        for statement in statements:
            for match in re.finditer(r"\( (-?\d+) (-?\d+) \) VIA12\b", statement):
                x, y = int(match.group(1)), int(match.group(2))
                box = (x + VIA12_M1[0], y + VIA12_M1[1], x + VIA12_M1[2], y + VIA12_M1[3])
                via_count += 1
                if not covered(box, rects):
                    faults.append(f"{net}: new V1 via at ({x} {y}) has its M1 enclosure outside the pin")
        for statement in statements:
            for token in re.findall(r"\b(VIA\w+|via\w+)\b", statement):
                if token not in TECH_VIAS:
                    faults.append(f"{net}: via {token} is not a technology via")
    for fault in faults:
        print(f"wire_mend: {fault}", file=sys.stderr)

    with open(mended_path) as source:
        head, title, entries, tail = split_def(source.read())
    out = []
    for entry in entries:
        name = unescape(entry_name(entry))
        if name in new_wires:
            header, statements = parse_statements(entry)
            new_wires[name] = trim_overlaps(name, statements, new_wires[name])
            out.append(write_entry(header, statements + new_wires[name]))
            print(f"wire_mend: {name}: {len(new_wires[name])} wire statements added to {len(statements)}")
        else:
            out.append("\n".join(entry))
    with open(spliced_path, "w") as target:
        target.write(head + title + "\n" + "\n".join(out) + "\n" + tail)
    print(f"wire_mend: {len(new_wires)} nets spliced, {via_count} new V1 vias, {len(faults)} faults")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "mend":
        mend(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        fail(USAGE)
