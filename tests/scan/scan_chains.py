import re
import sys
from pathlib import Path

CHAINS = 16
CFG_CHAIN = 15
CLOCKS = ("clk_core", "clk_cfg")

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)"
    r"|(\S)",
    re.S,
)

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|SDFL|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_OUT_GATE = "scan_out_gate_"

# Spare flops sit on no chain. A flop is left out as a spare only when its name says so and its
# clock pin is on a net that a spare tie cell alone drives.
SPARE_FLOP = re.compile(r"spare_.*_flop")
SPARE_TIE = "spare_"
TIE_CELLS = ("TIEHIx1", "TIELOx1")
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "GCLK", "CON", "SN", "rd_out", "rdata_out"}


# NETLIST
def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, other = match.groups()
        if escaped:
            yield ("name", escaped)
        elif constant:
            yield ("constant", constant)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", number)
        elif other:
            yield ("symbol", other)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.pin_nets = {}
        self.aliases = []
        self.inputs = set()
        self.parse(list(tokens(Path(path).read_text())))

    def parse(self, stream):
        position = 0

        def skip_statement(start):
            index = start
            while stream[index] != ("symbol", ";"):
                index += 1
            return index + 1

        while position < len(stream):
            kind, value = stream[position]
            if kind == "name" and value == "input":
                end = skip_statement(position)
                self.inputs.update(name for kind, name in stream[position + 1:end] if kind == "name")
                position = end
            elif kind == "name" and value in ("module", "output", "inout", "wire", "supply0", "supply1",
                                              "tri"):
                position = skip_statement(position)
            elif kind == "name" and value == "endmodule":
                return
            elif kind == "name" and value == "assign":
                equals = position + 1
                while stream[equals] != ("symbol", "="):
                    equals += 1
                end = skip_statement(position)
                self.aliases.append((self.net(stream[position + 1:equals]),
                                     self.net(stream[equals + 1:end - 1])))
                position = end
            elif kind == "name":
                position = self.instance(stream, position)
            else:
                raise SystemExit(f"netlist: unexpected {value!r} at token {position}")

    def instance(self, stream, position):
        cell = stream[position][1]
        index = position + 1
        if stream[index] == ("symbol", "#"):
            raise SystemExit(f"netlist: parameters on an instance of {cell}")
        name = stream[index][1]
        index += 1
        if stream[index] != ("symbol", "("):
            raise SystemExit(f"netlist: no port list for {cell} {name}")
        index += 1
        pins = {}
        pin_nets = {}
        while stream[index] != ("symbol", ")"):
            if stream[index] == ("symbol", ","):
                index += 1
                continue
            if stream[index] != ("symbol", "."):
                raise SystemExit(f"netlist: {name} connects a port by order")
            pin = stream[index + 1][1]
            depth = 0
            start = index + 3
            index = start
            while depth > 0 or stream[index] != ("symbol", ")"):
                if stream[index] == ("symbol", "("):
                    depth += 1
                elif stream[index] == ("symbol", ")"):
                    depth -= 1
                index += 1
            pins[pin] = self.net(stream[start:index])
            pin_nets[pin] = self.members(stream[start:index])
            index += 1
        if stream[index + 1] != ("symbol", ";"):
            raise SystemExit(f"netlist: no end of instance {name}")
        self.cells[name] = CELL_SUFFIX.sub("", cell)
        self.pins[name] = pins
        self.pin_nets[name] = pin_nets
        return index + 2

    # Concatenations reach only the memory macros, which no chain passes.
    @staticmethod
    def net(part):
        if not part or part[0] == ("symbol", "{"):
            return None
        return "".join(value for _, value in part)

    # Every net that a connection names, concatenations included, for finding the drivers of a net
    @staticmethod
    def members(part):
        if part and part[0] == ("symbol", "{"):
            part = part[1:-1]
        nets = []
        current = []
        for token in part + [("symbol", ",")]:
            if token == ("symbol", ","):
                if current and current[0][0] == "name":
                    nets.append("".join(value for _, value in current))
                current = []
            else:
                current.append(token)
        return nets


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Nets driven by one spare tie cell and by nothing else: no other cell output, assign or input port
def tied_nets(netlist):
    drivers = {}
    for name, pins in netlist.pin_nets.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers.setdefault(net, []).append(name)
    for target, source in netlist.aliases:
        if target is not None:
            drivers.setdefault(target, []).append(f"assign from {source}")
    tied = {}
    for net, sources in drivers.items():
        cell = sources[0]
        if (len(sources) == 1 and netlist.cells.get(cell) in TIE_CELLS
                and plain(cell).startswith(SPARE_TIE) and net.split("[")[0] not in netlist.inputs):
            tied[net] = cell
    return tied


class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.followers = {}
        self.scan_loads = {}
        self.drivers = {}
        for name, base in netlist.cells.items():
            pins = netlist.pins[name]
            if BUFFER.match(base) or INVERTER.match(base) or name.startswith(SCAN_OUT_GATE):
                inverting = 1 if INVERTER.match(base) else 0
                self.followers.setdefault(pins.get("A"), []).append((pins.get("Y"), inverting))
                self.drivers[pins.get("Y")] = pins.get("A")
            elif SCAN_FLOP.match(base):
                self.scan_loads.setdefault(pins.get("SI"), []).append(name)
            elif CLOCK_GATE.match(base):
                self.drivers[pins.get("GCLK")] = pins.get("CLK")
        for target, source in netlist.aliases:
            self.followers.setdefault(source, []).append((target, 0))
            self.drivers[target] = source

    # Scan inputs and scan_out bits that net reaches through buffers, inverters and scan-out gates alone
    def endpoints(self, net):
        found = []
        seen = {net}
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            for flop in self.scan_loads.get(current, []):
                found.append(("flop", flop, inversions))
            port = re.fullmatch(r"scan_out\[(\d+)\]", current or "")
            if port:
                found.append(("port", int(port.group(1)), inversions))
            for target, inverting in self.followers.get(current, []):
                if target is not None and target not in seen:
                    seen.add(target)
                    pending.append((target, inversions + inverting))
        return found

    def clock(self, flop):
        net = self.netlist.pins[flop].get("CLK")
        for _ in range(200):
            if net in CLOCKS:
                return net
            if net not in self.drivers:
                return f"undriven {net}"
            net = self.drivers[net]
        return "a clock loop"


# TRACE
def trace_chain(graph, chain):
    net = f"scan_in[{chain}]"
    flops = []
    visited = set()
    inversions = 0
    while True:
        found = graph.endpoints(net)
        if not found:
            return flops, inversions, f"{net} reaches no scan input and no scan_out"
        if len(found) > 1:
            listed = ", ".join(str(item[1]) for item in found[:4])
            return flops, inversions, f"{net} reaches {len(found)} ends ({listed})"
        kind, target, path_inversions = found[0]
        inversions += path_inversions
        if kind == "port":
            if target != chain:
                return flops, inversions, f"chain ends at scan_out[{target}]"
            return flops, inversions, None
        if target in visited:
            return flops, inversions, f"chain loops at {target}"
        visited.add(target)
        flops.append(target)
        inversions += 1
        net = graph.netlist.pins[target].get("QN")


def read_report(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and all(field.isdigit() for field in (fields[0], fields[2], fields[3])):
            rows[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]),
                                    "inversions": int(fields[3])}
    if not rows:
        raise SystemExit(f"{path}: no chain rows")
    return rows


def trace(netlist_path, report_path, out_dir):
    netlist = Netlist(netlist_path)
    graph = Graph(netlist)
    report = read_report(report_path) if Path(report_path).exists() else None
    if report is None:
        print(f"no report {report_path}: chain lengths are not compared")

    chained = set()
    rows = []
    plusargs = []
    for chain in range(CHAINS):
        flops, inversions, problem = trace_chain(graph, chain)
        problems = [problem] if problem else []
        clocks = sorted({graph.clock(flop) for flop in flops})
        expected_clock = "clk_cfg" if chain == CFG_CHAIN else "clk_core"
        if flops and clocks != [expected_clock]:
            problems.append(f"clocks {', '.join(clocks)}, not {expected_clock} alone")
        spares_on_chain = [flop for flop in flops if SPARE_FLOP.fullmatch(plain(flop))]
        if spares_on_chain:
            problems.append(f"{len(spares_on_chain)} spare flops on the chain, "
                            f"first {spares_on_chain[0]}")
        if report is not None and not problem:
            row = report.get(chain)
            if row is None:
                problems.append("missing from the report")
            else:
                if row["length"] != len(flops):
                    problems.append(f"report length {row['length']}")
                if row["inversions"] % 2 != inversions % 2:
                    problems.append(f"report inversions {row['inversions']} of the other polarity")
                if row["clock"] != expected_clock:
                    problems.append(f"report clock {row['clock']}")
        chained.update(flops)
        inverted = inversions % 2
        verdict = "; ".join(problems) if problems else "traced"
        rows.append(f"{chain} {len(flops)} {inversions} {inverted} {'/'.join(clocks) or '-'} "
                    f"{'ok' if not problems else 'fault'} {verdict}")
        print(f"chain {chain}: {len(flops)} flops, {inversions} inversions, "
              f"{'inverted' if inverted else 'true'}, {'/'.join(clocks) or 'no clock'}: {verdict}")
        length = len(flops) if not problem else 0
        plusargs.append(f"+chain{chain}_length={length}")
        plusargs.append(f"+chain{chain}_inverted={inverted}")

    scan_flops = [name for name, base in netlist.cells.items() if SCAN_FLOP.match(base)]
    other_flops = [name for name, base in netlist.cells.items() if OTHER_FLOP.match(base)]
    tied = tied_nets(netlist)
    spares = []
    unchained = []
    for name in scan_flops:
        if name in chained:
            continue
        if SPARE_FLOP.fullmatch(plain(name)) and netlist.pins[name].get("CLK") in tied:
            spares.append(name)
        else:
            unchained.append(name)
    print(f"{len(scan_flops)} scan flops, {len(chained)} in chains, "
          f"{len(spares)} spare flops left out, {len(unchained)} outside, "
          f"{len(other_flops)} other flops")
    for name in unchained[:10]:
        clock = netlist.pins[name].get("CLK")
        if SPARE_FLOP.fullmatch(plain(name)):
            print(f"outside every chain: {name}, named as a spare, clock {clock} not tied")
        elif clock in tied:
            print(f"outside every chain: {name}, clock tied by {tied[clock]}, not named as a spare")
        else:
            print(f"outside every chain: {name}")
    for name in other_flops[:10]:
        print(f"other flop: {name}")
    if report is not None and set(report) - set(range(CHAINS)):
        print(f"report lists chains {sorted(set(report) - set(range(CHAINS)))} that the netlist lacks")

    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.txt").write_text("\n".join(rows) + "\n")
    (out / "chains.f").write_text("\n".join(plusargs) + "\n")
    (out / "outside.txt").write_text(f"{len(unchained)} {len(other_flops)} {len(spares)}\n")
    (out / "spares.txt").write_text("".join(f"{name}\n" for name in spares))


# JUDGE
def judge(out_dir, log_path):
    out = Path(out_dir)
    rows = {}
    for line in (out / "chains.txt").read_text().splitlines():
        fields = line.split(" ", 6)
        rows[int(fields[0])] = (fields[5], fields[6])
    outside, without_scan, spares = (int(value) for value in (out / "outside.txt").read_text().split())
    verdicts = {}
    log = Path(log_path).read_text() if Path(log_path).exists() else ""
    for match in re.finditer(r"^SHIFT chain (\d+) (PASS|FAIL)(.*)$", log, re.M):
        verdicts[int(match.group(1))] = (match.group(2), match.group(3).strip())

    passed = 0
    failed = 0
    for chain in range(CHAINS):
        state, trace_verdict = rows.get(chain, ("fault", "not traced"))
        simulated, detail = verdicts.get(chain, ("FAIL", f"no verdict from the simulation in {log_path}"))
        reasons = []
        if state != "ok":
            reasons.append(trace_verdict)
        if simulated != "PASS":
            reasons.append(detail)
        if reasons:
            failed += 1
            print(f"chain {chain}: FAIL: {'; '.join(reasons)}")
        else:
            passed += 1
            print(f"chain {chain}: pass, {detail}")
    if outside or without_scan:
        failed += 1
        print(f"flops outside the chains: FAIL: {outside} scan flops unchained, "
              f"{without_scan} other flops, {spares} spare flops left out")
    else:
        passed += 1
        print(f"flops outside the chains: pass, none, {spares} spare flops left out")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "trace":
        trace(sys.argv[2], sys.argv[3], sys.argv[4])
        return 0
    if len(sys.argv) == 4 and sys.argv[1] == "judge":
        return judge(sys.argv[2], sys.argv[3])
    raise SystemExit("usage: scan_chains.py trace NETLIST REPORT OUT_DIR | judge OUT_DIR LOG")


if __name__ == "__main__":
    sys.exit(main())
