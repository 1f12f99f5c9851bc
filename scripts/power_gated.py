# Power of the gated and free parts at the workload

import argparse
import csv
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_units  # noqa: E402

TOLERANCE_MW = 0.01
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
GATE_NAMES = ("u_correlator.u_datapath_gate.u_icg*",)
CORRELATOR = "u_correlator"
CLOCK_ROW = power_units.CLOCK_ROW

# Register pins that never carry functional data
SCAN_PINS = ("SI", "SE")

# Clock sources by the net or instance output that starts each tree
TREE_PORTS = {"clk_samp": "clk_samp", "pclk": "pclk"}
TREE_MUXES = {"u_clocks.u_samp_mux.u_mux": "clk_samp", "u_clocks.u_dec_mux.u_mux": "clk_dec",
              "u_clocks.u_log_mux.u_mux": "clk_log"}

GATED, FREE = 1, 2


def fail(message):
    print(f"power_gated: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# The shared helpers report their own failures through this module's fail
power_units.fail = fail


def say(message):
    print(f"power_gated: {message}", flush=True)


def read_liberty(paths):
    """Pin directions and the kind of each cell: register, latch, clock gate, buffer, inverter or logic"""
    cells = {}
    for path in paths:
        if not path.is_file():
            fail(f"missing Liberty file {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        stack = []
        cell = None
        for number, line in enumerate(text.splitlines(), start=1):
            header = re.match(r"\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", line)
            if header:
                group, name = header.group(1), header.group(2).strip()
                stack.append((group, name))
                if group == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "clocks": set(), "kind": "logic", "functions": {}})
                elif group in ("ff", "latch") and cell is not None and cell["kind"] == "logic":
                    cell["kind"] = "register" if group == "ff" else "latch"
            elif cell is not None and "clock_gating_integrated_cell" in line:
                cell["kind"] = "clock gate"
            else:
                attribute = re.match(r"\s*(direction|clock|function)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if attribute and cell is not None and stack and stack[-1][0] in ("pin", "bus"):
                    key, value = attribute.groups()
                    pin = stack[-1][1]
                    if key == "direction":
                        cell["pins"][pin] = value.strip()
                    elif key == "clock" and value.strip() == "true":
                        cell["clocks"].add(pin)
                    elif key == "function":
                        cell["functions"][pin] = value.strip()
            for _ in range(line.count("{") - (1 if header else 0)):
                stack.append(("", ""))
            for _ in range(line.count("}")):
                if not stack:
                    fail(f"{path} line {number}: unbalanced braces")
                if stack.pop()[0] == "cell":
                    cell = None
        if stack:
            fail(f"{path}: {len(stack)} groups left open at the end")

    # Buffers and inverters have one input and one output with the function A or !A
    for cell in cells.values():
        if cell["kind"] == "logic" and cell["clocks"]:
            cell["kind"] = "macro"
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if cell["kind"] == "logic" and len(inputs) == 1 and len(outputs) == 1:
            function = cell["functions"].get(outputs[0], "").replace(" ", "")
            if function in (inputs[0], f"({inputs[0]})"):
                cell["kind"] = "buffer"
            elif function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
                cell["kind"] = "inverter"
    return cells


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\d+)"
                   r"|([(){}.,;=:])|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, index, number, punctuation, other = match.groups()
        if other is not None:
            yield ("bad", other)
        elif escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif index is not None:
            yield ("index", index.replace(" ", ""))
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", punctuation)


def read_netlist(path):
    """Instances with their pins' nets, the ports and the assignments of a flat gate-level netlist"""
    if not path.is_file():
        fail(f"missing netlist {path}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text())
    statements = []
    current = []
    for token in tokens(text):
        if token[0] == "bad":
            fail(f"{path}: unexpected character {token[1]!r} near {' '.join(t[1] for t in current[-6:])}")
        current.append(token)
        if token == ("punct", ";"):
            statements.append(current)
            current = []
    if current and current != [("name", "endmodule")]:
        fail(f"{path}: text after the last statement")

    ports = {}
    instances = {}
    assigns = []
    widths = {}

    def expression(items, where):
        """Bits of a connection, most significant first"""
        bits = []
        index = 0
        operand = False
        while index < len(items):
            kind, value = items[index]
            if kind in ("name", "constant"):
                if operand:
                    fail(f"{path}: two nets without a comma in {where}: {' '.join(t[1] for t in items)}")
                operand = True
            elif (kind, value) == ("punct", ","):
                operand = False
            if kind == "name":
                if index + 1 < len(items) and items[index + 1][0] == "index":
                    bits.append(f"{value}{items[index + 1][1]}")
                    index += 2
                    continue
                if value in widths:
                    high, low = widths[value]
                    step = -1 if high >= low else 1
                    bits += [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    bits.append(value)
            elif kind == "constant":
                bits.append(f"constant {value}")
            elif (kind, value) not in (("punct", "{"), ("punct", "}"), ("punct", ",")):
                fail(f"{path}: cannot read the connection {' '.join(t[1] for t in items)} in {where}")
            index += 1
        return bits

    module_seen = False
    for statement in statements:
        head = statement[0][1]
        if head == "module":
            module_seen = True
            continue
        if head in ("input", "output", "inout", "wire"):
            rest = statement[1:-1]
            width = None
            if rest and rest[0][0] == "index":
                high, low = (int(value) for value in rest[0][1].strip("[]").split(":"))
                width = (high, low)
                rest = rest[1:]
            for kind, value in rest:
                if kind == "name":
                    if width:
                        widths[value] = width
                    if head != "wire":
                        ports[value] = head
                elif (kind, value) != ("punct", ","):
                    fail(f"{path}: cannot read the declaration {' '.join(t[1] for t in statement)}")
            continue
        if head == "assign":
            if ("punct", "=") not in statement:
                fail(f"{path}: cannot read the assignment {' '.join(t[1] for t in statement)}")
            split = statement.index(("punct", "="))
            left = expression(statement[1:split], "an assignment")
            right = expression(statement[split + 1:-1], "an assignment")
            if len(left) != len(right):
                fail(f"{path}: assignment of {len(right)} bits to {len(left)}")
            assigns += list(zip(left, right))
            continue

        # Instance: CELL NAME ( .PIN(expression), ... );
        if len(statement) < 4 or statement[0][0] != "name" or statement[1][0] != "name" or statement[2][1] != "(":
            fail(f"{path}: cannot read the statement {' '.join(t[1] for t in statement[:12])}")
        cell, name = statement[0][1], statement[1][1]
        pins = {}
        body = statement[3:-2]
        if statement[-2] != ("punct", ")"):
            fail(f"{path}: instance {name} does not end with ')'")
        index = 0
        while index < len(body):
            if body[index] == ("punct", ","):
                index += 1
                continue
            if body[index] != ("punct", ".") or body[index + 1][0] != "name" or body[index + 2] != ("punct", "("):
                fail(f"{path}: cannot read the pins of instance {name}")
            pin = body[index + 1][1]
            depth = 1
            end = index + 3
            while depth:
                if end >= len(body):
                    fail(f"{path}: unbalanced parentheses in instance {name}")
                depth += {"(": 1, ")": -1}.get(body[end][1], 0) if body[end][0] == "punct" else 0
                end += 1
            pins[pin] = expression(body[index + 3:end - 1], f"pin {pin} of {name}")
            index = end
        if name in instances:
            fail(f"{path}: instance {name} declared twice")
        instances[name] = (cell, pins)
    if not module_seen or not instances:
        fail(f"{path}: no module with instances")
    return instances, ports, widths, assigns


class Design:
    """Connectivity of one netlist, with each pin's direction from Liberty"""

    def __init__(self, netlist, cells):
        instances, ports, widths, assigns = read_netlist(netlist)
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.sinks = defaultdict(list)

        # Join the nets that an assignment names twice
        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in assigns:
            left, right = root(left), root(right)
            if left != right:
                alias[left] = right
        self.root = root

        def bits(port):
            if port in widths:
                high, low = widths[port]
                step = -1 if high >= low else 1
                return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
            return [port]

        for port, direction in ports.items():
            for bit in bits(port):
                if direction == "input":
                    self.driver[root(bit)] = ("PORT", bit)
                else:
                    self.sinks[root(bit)].append(("PORT", bit))

        missing = set()
        for name, (cell, pins) in instances.items():
            if cell not in cells:
                missing.add(cell)
                continue
            directions = cells[cell]["pins"]
            for pin, nets in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    fail(f"{netlist}: {name} ({cell}) has a pin {pin} that Liberty does not list")
                for bit, net in enumerate(nets):
                    if net.startswith("constant"):
                        continue
                    net = root(net)
                    label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if direction == "output":
                        if net in self.driver:
                            fail(f"{netlist}: net {net} has two drivers, {self.driver[net]} and {name}/{label}")
                        self.driver[net] = (name, label)
                    else:
                        self.sinks[net].append((name, pin))
        if missing:
            fail(f"{netlist}: cells without a Liberty view: {sorted(missing)[:10]}")

    def kind(self, name):
        return self.cells[self.instances[name][0]]["kind"]

    def outputs(self, name):
        cell, pins = self.instances[name]
        directions = self.cells[cell]["pins"]
        return [self.root(net) for pin, nets in pins.items() if directions[pin] == "output"
                for net in nets if not net.startswith("constant")]

    def inputs(self, name):
        cell, pins = self.instances[name]
        directions = self.cells[cell]["pins"]
        return [(pin, self.root(net)) for pin, nets in pins.items() if directions[pin] != "output"
                for net in nets if not net.startswith("constant")]

    def is_clock_pin(self, name, pin):
        return pin in self.cells[self.instances[name][0]]["clocks"]


def trace_clock(design, starts):
    """Registers, buffers and inverters, and any other sinks, reached from the start nets through buffers and
    inverters"""
    registers, buffers, others = set(), set(), set()
    queue = deque(starts)
    seen = set(starts)
    while queue:
        net = queue.popleft()
        for name, pin in design.sinks.get(net, []):
            if name == "PORT":
                others.add((name, pin))
            elif design.kind(name) in ("buffer", "inverter"):
                buffers.add(name)
                for output in design.outputs(name):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
            elif design.kind(name) == "register" and design.is_clock_pin(name, pin):
                registers.add(name)
            else:
                others.add((name, pin))
    return registers, buffers, others


def clock_source(design, net):
    """The tree whose source lies behind a clock net, through buffers, inverters and clock gates"""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            return None
        source, pin = driver
        if source == "PORT":
            return TREE_PORTS.get(pin)
        if source in TREE_MUXES:
            return TREE_MUXES[source]
        kind = design.kind(source)
        if kind in ("buffer", "inverter"):
            net = design.inputs(source)[0][1]
        elif kind == "clock gate":
            net = [net for pin, net in design.inputs(source) if design.is_clock_pin(source, pin)][0]
        else:
            return None
    return None


def tree_of(design, name):
    """The clock tree of a clock network instance, by the source behind its clock input"""
    inputs = design.inputs(name)
    if design.kind(name) == "clock gate":
        inputs = [(pin, net) for pin, net in inputs if design.is_clock_pin(name, pin)]
    if len(inputs) != 1:
        fail(f"clock network instance {name} ({design.instances[name][0]}) has {len(inputs)} clock inputs")
    tree = clock_source(design, inputs[0][1])
    if tree is None:
        fail(f"clock network instance {name} hangs on no known clock source")
    return tree


def registers_by_tree(design):
    """Registers by the tree behind their clock pin"""
    trees = defaultdict(set)
    for name, (cell, pins) in design.instances.items():
        if design.kind(name) != "register":
            continue
        clocks = [pin for pin in pins if design.is_clock_pin(name, pin)]
        if len(clocks) != 1 or len(pins[clocks[0]]) != 1:
            fail(f"register {name} ({cell}) has {len(clocks)} clock pins")
        trees[clock_source(design, design.root(pins[clocks[0]][0]))].add(name)
    return trees


def reaches_port(design, name, port, clock_instances):
    """Whether the instance's output reaches the port through clock network instances and buffers alone"""
    queue = deque(design.outputs(name))
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for sink, pin in design.sinks.get(net, []):
            if sink == "PORT":
                if pin == port:
                    return True
                continue
            if sink in clock_instances or design.kind(sink) in ("buffer", "inverter"):
                for output in design.outputs(sink):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
    return False


def register_sinks(design, name, clock_instances):
    """Registers whose clock pin the instance drives through clock network instances, buffers and inverters"""
    registers, others = set(), set()
    queue = deque(design.outputs(name))
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for sink, pin in design.sinks.get(net, []):
            if sink == "PORT":
                others.add(pin)
            elif sink in clock_instances or design.kind(sink) in ("buffer", "inverter"):
                for output in design.outputs(sink):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
            elif design.kind(sink) == "register" and design.is_clock_pin(sink, pin):
                registers.add(sink)
            else:
                others.add(sink)
    return registers, others


def forward_cones(design, gated, scan):
    """For every combinational instance, whether its forward cone through combinational instances ends at gated
    registers, at other endpoints, or at both"""
    combinational = {name for name in design.instances if design.kind(name) in ("logic", "buffer", "inverter")}

    def endpoint(sink, pin):
        if sink == "PORT":
            return FREE
        if sink in combinational:
            return None
        kind = design.kind(sink)
        if kind == "register" and not design.is_clock_pin(sink, pin):
            if pin in SCAN_PINS and not scan:
                return 0
            return GATED if sink in gated else FREE
        return FREE

    # Order the combinational instances so that every fanout comes first
    fanout = {}
    pending = {}
    users = defaultdict(list)
    for name in combinational:
        targets = set()
        mask = 0
        for net in design.outputs(name):
            for sink, pin in design.sinks.get(net, []):
                end = endpoint(sink, pin)
                if end is None:
                    targets.add(sink)
                else:
                    mask |= end
        fanout[name] = mask
        pending[name] = len(targets)
        for target in targets:
            users[target].append(name)
    ready = deque(name for name, count in pending.items() if count == 0)
    done = 0
    while ready:
        name = ready.popleft()
        done += 1
        for user in users[name]:
            fanout[user] |= fanout[name]
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    if done != len(combinational):
        fail(f"{len(combinational) - done} combinational instances lie on a loop")
    return fanout


def read_power(signoff, config, def_path):
    """Power of each instance at the workload, held to the sign-off's total"""
    report_path = signoff / "report.json"
    if not report_path.is_file():
        fail(f"missing {report_path}")
    try:
        report = json.loads(report_path.read_text())
        figures = report["checks"]["power"]["figures"]
        signoff_total = figures["power_mw"]["value"]
        signoff_macros = figures["macro_power_mw"]["value"]
    except (ValueError, KeyError, TypeError):
        fail(f"{report_path} has no power_mw or macro_power_mw figure")
    condition = None
    for item in report["checks"]["power"].get("items", []):
        found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and found:
            condition = found.groups()
    if condition is None:
        fail(f"{report_path} names no run, mode and corner for the total power")

    # The layout must be the one that the sign-off read
    layouts = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    if len(layouts) != 1:
        fail(f"{report_path} lists {len(layouts)} DEF inputs, expected one")
    if not def_path.is_file():
        fail(f"missing {def_path}")
    digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
    if digest != report["inputs"][layouts[0]]:
        fail(f"{def_path} is not the layout that the sign-off read (sha256 {digest[:12]}, sign-off "
             f"{report['inputs'][layouts[0]][:12]})")

    assumed = power_units.macro_power(config)
    table = signoff / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"missing {table}")
    power = {}
    with table.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if tuple(reader.fieldnames or ()) != ("instance", "cell") + COLUMNS:
            fail(f"{table} has the columns {reader.fieldnames}")
        for number, line in enumerate(reader, start=2):
            instance, cell = line["instance"], line["cell"]
            if not instance or not cell or None in line.values() or None in line:
                fail(f"{table} line {number}: cannot read the line")
            if instance in power:
                fail(f"{table} line {number}: {instance} listed twice")
            try:
                values = [float(line[column]) * 1000 for column in COLUMNS]
            except (TypeError, ValueError):
                fail(f"{table} line {number}: unreadable power figures for {instance}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{table} line {number}: {instance}'s parts do not add up to its total")
            macro = assumed.get(cell, 0.0) if power_units.any_match(cell, power_units.SRAM_CELLS) else 0.0
            power[instance] = (cell, values, macro)
    return {"report": report, "total": signoff_total, "macros": signoff_macros, "condition": condition,
            "power": power, "digest": digest, "table": table,
            "workload_ns": figures.get("workload_ns", {}).get("value")}


def gate_activity(signoff, gates):
    """Toggle rate of each gate's output against its clock input, from the activity that the power read"""
    path = signoff / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"missing {path}")
    wanted = {f"{gate}.{pin}": (gate, pin) for gate in gates for pin in ("CLK", "GCLK")}
    rates = {}
    with path.open() as handle:
        for line in handle:
            found = re.match(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}', line)
            if found and found.group(1) in wanted:
                try:
                    rates[wanted[found.group(1)]] = float(found.group(2))
                except ValueError:
                    fail(f"{path}: cannot read the line {line.strip()}")
    if len(rates) != len(wanted):
        fail(f"{path} lacks the activity of {sorted(set(wanted.values()) - set(rates))[:3]}")
    return {gate: rates[(gate, "GCLK")] / rates[(gate, "CLK")] for gate in gates}


def strip_suffix(name):
    return re.sub(r"\$_\w+_$", "", name)


def analyse(label, options, lib_cells, gated_names=None):
    """Rows of power for one build; with gated_names, the gated set is taken by name from the other build"""
    say(f"{label}: reading {options['netlist']}")
    design = Design(options["netlist"], lib_cells)
    say(f"{label}: {len(design.instances):,} instances, {len(design.driver):,} driven nets")
    data = read_power(options["signoff"], options["config"], options["def"])
    power = data["power"]
    say(f"{label}: {len(power):,} instances at {data['total']:.3f} mW from {data['table']} "
        f"(run {data['condition'][0]}, mode {data['condition'][1]}, corner {data['condition'][2]})")

    # The netlist must hold exactly the logic that the power table lists
    logic = {name for name, (cell, _, _) in power.items()
             if not power_units.any_match(cell, power_units.PHYSICAL_CELLS)}
    if logic != set(design.instances):
        only_power = sorted(logic - set(design.instances))
        only_netlist = sorted(set(design.instances) - logic)
        fail(f"{label}: the netlist and the power table differ: {len(only_power)} instances only in the table "
             f"({only_power[:3]}), {len(only_netlist)} only in the netlist ({only_netlist[:3]})")
    for name, (cell, _) in design.instances.items():
        if power[name][0] != cell:
            fail(f"{label}: {name} is {cell} in the netlist and {power[name][0]} in the power table")

    rows = {name: power_units.classify(name, cell) for name, (cell, _, _) in power.items()}
    clock_instances = {name for name, row in rows.items() if row == CLOCK_ROW}
    correlator = {name for name, row in rows.items() if row == CORRELATOR}
    correlator_registers = {name for name in correlator if design.kind(name) == "register"}
    latches = {name for name in correlator if design.kind(name) in ("latch", "clock gate")}
    if latches:
        fail(f"{label}: latches or clock gates in the correlator's row: {sorted(latches)[:5]}")

    # Gated registers: behind the datapath gates, or by name from the other build
    gates = sorted(name for name in design.instances if power_units.any_match(name, GATE_NAMES))
    result = {"label": label, "data": data, "gates": gates}
    if gated_names is None:
        if not gates:
            fail(f"{label}: no instance matches {GATE_NAMES}")
        starts = []
        for gate in gates:
            if design.kind(gate) != "clock gate":
                fail(f"{label}: {gate} is not a clock gate")
            starts += design.outputs(gate)
        gated, gated_buffers, others = trace_clock(design, starts)
        if others:
            fail(f"{label}: the gated clock reaches {len(others)} pins that are no register clock, such as "
                 f"{sorted(others)[:3]}")
        outside = sorted(gated - correlator_registers)
        if outside:
            fail(f"{label}: {len(outside)} registers outside the correlator behind the gates, such as {outside[:3]}")
        not_clock = sorted(gated_buffers - clock_instances)
        if not_clock:
            fail(f"{label}: {len(not_clock)} buffers behind the gates are not in the clock network row, such as "
                 f"{not_clock[:3]}")
        result["gated"] = gated
        result["gated_buffers"] = gated_buffers
        open_share = gate_activity(options["signoff"], gates)
        result["open"] = (min(open_share.values()), max(open_share.values()))
        say(f"{label}: the gates pass {100 * result['open'][0]:.2f}% (fewest) to {100 * result['open'][1]:.2f}% "
            "(most) of their clock's edges in the workload's activity")
        say(f"{label}: {len(gates)} datapath gates drive {len(gated_buffers)} buffers and inverters and "
            f"{len(gated):,} registers, of the correlator's {len(correlator_registers):,}")
    else:
        if gates:
            fail(f"{label}: has datapath gates of its own, {gates[:3]}")
        exact = gated_names & correlator_registers
        by_stem = {}
        for name in correlator_registers - exact:
            by_stem.setdefault(strip_suffix(name), []).append(name)
        matched_by_stem = set()
        for name in gated_names - exact:
            found = by_stem.get(strip_suffix(name), [])
            if len(found) == 1:
                matched_by_stem.add(found[0])
        gated = exact | matched_by_stem
        result["gated"] = gated
        result["match"] = (len(exact), len(matched_by_stem), len(gated_names) - len(gated))
        say(f"{label}: of the {len(gated_names):,} gated registers' names, {len(exact):,} match exactly, "
            f"{len(matched_by_stem):,} by the name without the cell-type suffix, {result['match'][2]:,} not at all; "
            f"{len(gated):,} of the correlator's {len(correlator_registers):,} registers taken as gated")
    gated = result["gated"]

    # Correlator logic by its forward cone, with and without the scan pins
    cones = forward_cones(design, gated, scan=False)
    cones_scan = forward_cones(design, gated, scan=True)
    classes = {0: "none", GATED: "gated", FREE: "free", GATED | FREE: "mixed"}
    changed = sum(1 for name in correlator - correlator_registers if cones[name] != cones_scan[name])
    say(f"{label}: {changed} of the correlator's combinational instances change class if scan pins count")
    result["scan_changed"] = changed

    # Clock network by tree, the gated branch apart
    trees = {name: tree_of(design, name) for name in sorted(clock_instances)}
    log_to_port = {name for name, tree in trees.items()
                   if tree == "clk_log" and reaches_port(design, name, "rec_clk", clock_instances)
                   and not register_sinks(design, name, clock_instances)[0]}
    for name in log_to_port:
        trees[name] = "rec_clk"

    # Buffers of the clk_samp tree whose registers are all gated, for the build without gates
    by_sinks = set()
    if gated_names is not None:
        for name, tree in trees.items():
            if tree != "clk_samp":
                continue
            registers, others = register_sinks(design, name, clock_instances)
            if registers and registers <= gated and not others:
                by_sinks.add(name)
        say(f"{label}: {len(by_sinks)} clk_samp tree instances drive only registers of the gated set")
    by_tree = registers_by_tree(design)
    if None in by_tree:
        fail(f"{label}: {len(by_tree[None])} registers hang on no known clock source, such as "
             f"{sorted(by_tree[None])[:3]}")
    if not result["gated"] <= by_tree["clk_samp"]:
        fail(f"{label}: registers of the gated set off the clk_samp tree")
    result["samp_registers"] = by_tree["clk_samp"]
    say(f"{label}: registers by clock tree: " + ", ".join(f"{tree} {len(names):,}" for tree, names in
                                                            sorted(by_tree.items())))

    # Sum every instance into its row
    sums = defaultdict(lambda: defaultdict(float))
    for name, (cell, values, macro) in power.items():
        row = rows[name]
        if row == CORRELATOR:
            if name in correlator_registers:
                row = ("correlator", "registers gated" if name in gated else "registers free")
            else:
                row = ("correlator", f"logic {classes[cones[name]]}")
        elif row == CLOCK_ROW:
            if name in gates:
                row = ("clock", "gates")
            elif name in result.get("gated_buffers", ()) or name in by_sinks:
                row = ("clock", "clk_samp gated")
            elif trees[name] == "clk_samp":
                row = ("clock", "clk_samp free")
            else:
                row = ("clock", trees[name])
        for column, value in zip(COLUMNS, values):
            sums[row][column] += value
        sums[row]["assumed"] += macro
        sums[row]["sum"] += values[3] + macro
        sums[row]["instances"] += 1
    total = sum(values["sum"] for values in sums.values())
    macros = sum(values["sum"] for name, values in sums.items() if isinstance(name, str) and name.endswith(" SRAM"))
    say(f"{label}: rows add up to {total:.4f} mW against the sign-off's {data['total']:.4f} mW, macros "
        f"{macros:.4f} mW against {data['macros']:.4f} mW")
    if abs(total - data["total"]) > TOLERANCE_MW or abs(macros - data["macros"]) > TOLERANCE_MW:
        fail(f"{label}: the rows do not add up to the sign-off's power within {TOLERANCE_MW} mW")
    result["sums"] = sums
    result["total"] = total
    result["by_sinks"] = len(by_sinks)
    result["correlator_registers"] = correlator_registers
    return result


ROWS = [(unit, f"{title} (``{unit}``)") for unit, title in power_units.UNITS[:1]] + [
    (("correlator", "registers gated"), "Correlator registers of the gated set"),
    (("correlator", "registers free"), "Correlator registers on the free clock"),
    (("correlator", "logic gated"), "Correlator logic feeding only the gated set"),
    (("correlator", "logic free"), "Correlator logic feeding none of the gated set"),
    (("correlator", "logic mixed"), "Correlator logic feeding both"),
    (("correlator", "logic none"), "Correlator logic feeding no data input"),
    ("u_correlator SRAM", "Correlator SRAMs"),
] + [(name, label) for unit, title in power_units.UNITS[2:]
     for name, label in ((unit, f"{title} (``{unit}``)"), (f"{unit} SRAM", f"{title} SRAMs"))] + [
    (("clock", "gates"), "Clock network: the datapath gates"),
    (("clock", "clk_samp gated"), "Clock network: clk_samp behind the gates"),
    (("clock", "clk_samp free"), "Clock network: clk_samp, the rest"),
    (("clock", "clk_dec"), "Clock network: clk_dec"),
    (("clock", "clk_log"), "Clock network: clk_log"),
    (("clock", "rec_clk"), "Clock network: rec_clk"),
    (("clock", "pclk"), "Clock network: pclk"),
    (power_units.OTHER_ROW, power_units.OTHER_ROW),
    (power_units.PHYSICAL_ROW, power_units.PHYSICAL_ROW),
]


def main():
    parser = argparse.ArgumentParser()
    for build in ("before", "after"):
        parser.add_argument(f"--{build}-signoff", required=True, type=Path)
        parser.add_argument(f"--{build}-config", required=True, type=Path)
        parser.add_argument(f"--{build}-netlist", required=True, type=Path)
        parser.add_argument(f"--{build}-def", required=True, type=Path)
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--out", type=Path)
    options = parser.parse_args()

    say(f"reading {len(options.liberty)} Liberty files")
    lib_cells = read_liberty(options.liberty)
    say(f"{len(lib_cells)} cells in Liberty")

    def build(name):
        return {key: getattr(options, f"{name}_{key}") for key in ("signoff", "config", "netlist", "def")}

    after = analyse("after", build("after"), lib_cells)
    before = analyse("before", build("before"), lib_cells, gated_names=after["gated"])
    after_name = after["data"]["report"].get("name", "after")
    before_name = before["data"]["report"].get("name", "before")

    # Share of the clk_samp registers behind the gates
    share = len(after["gated"]) / len(after["samp_registers"])
    say(f"{after_name}: {len(after['gated']):,} of the {len(after['samp_registers']):,} clk_samp registers behind "
        f"the datapath gates ({100 * share:.1f}%)")

    # Rows of both builds side by side
    known = {name for name, _ in ROWS}
    for result in (before, after):
        left = set(result["sums"]) - known
        if left:
            fail(f"{result['label']}: rows left out of the table: {sorted(map(str, left))}")
    header = ["Part", f"{before_name} instances", f"{before_name} (mW)", f"{after_name} instances",
              f"{after_name} (mW)", "Change (mW)"]
    lines = [header]
    for name, title in ROWS:
        first, second = before["sums"].get(name), after["sums"].get(name)
        if first is None and second is None:
            continue
        cells = [title]
        for values in (first, second):
            cells += [f"{int(values['instances']):,}", f"{values['sum']:.3f}"] if values else ["", ""]
        change = (second["sum"] if second else 0.0) - (first["sum"] if first else 0.0)
        cells.append(f"{change:+.3f}")
        lines.append(cells)

    # Subtotals of the correlator and the clock network
    for group, title in (("correlator", "Correlator without its SRAMs"), ("clock", "Clock network")):
        cells = [f"{title}, rows above"]
        figures = []
        for result in (before, after):
            count = sum(values["instances"] for name, values in result["sums"].items()
                        if isinstance(name, tuple) and name[0] == group)
            value = sum(values["sum"] for name, values in result["sums"].items()
                        if isinstance(name, tuple) and name[0] == group)
            cells += [f"{int(count):,}", f"{value:.3f}"]
            figures.append(value)
        cells.append(f"{figures[1] - figures[0]:+.3f}")
        lines.append(cells)
    cells = ["Sum"]
    for result in (before, after):
        cells += [f"{int(sum(values['instances'] for values in result['sums'].values())):,}",
                  f"{result['total']:.3f}"]
    cells.append(f"{after['total'] - before['total']:+.3f}")
    lines.append(cells)
    lines.append(["Sign-off total", "", f"{before['data']['total']:.3f}", "", f"{after['data']['total']:.3f}",
                  f"{after['data']['total'] - before['data']['total']:+.3f}"])

    widths = [max(len(line[index].replace("``", "")) for line in lines) for index in range(len(header))]
    for line in lines:
        cells = [line[0].replace("``", "").ljust(widths[0])]
        cells += [text.rjust(width) for text, width in zip(line[1:], widths[1:])]
        say("  " + "  ".join(cells))

    exact, by_stem, unmatched = before["match"]
    condition = after["data"]["condition"]
    closed = (100 * (1 - after["open"][1]), 100 * (1 - after["open"][0]))
    closed_text = f"{closed[0]:.1f}%" if abs(closed[1] - closed[0]) < 0.05 else f"{closed[0]:.1f}% to {closed[1]:.1f}%"
    note = [
        f"Power at the workload (sign-off ``power``, the run ``{condition[0]}``, mode {condition[1]}, corner "
        f"{condition[2]}) by instance, from the sign-off outputs ``{options.before_signoff}`` of "
        f"``{options.before_def}`` (sha256 ``{before['data']['digest'][:12]}``) and ``{options.after_signoff}`` of "
        f"``{options.after_def}`` (sha256 ``{after['data']['digest'][:12]}``). Rows other than the correlator's "
        "and the clock network's are those of the power by unit. The SRAM rows include the assumed macro power.",
        "",
        f"The gated set is the {len(after['gated']):,} registers of ``{after_name}`` whose clock pin lies behind "
        f"one of its {len(after['gates'])} datapath gates (``u_correlator.u_datapath_gate.u_icg`` and its copies), "
        "traced in the routed netlist through buffers and inverters. "
        f"That is {100 * share:.1f}% of the {len(after['samp_registers']):,} registers clocked by clk_samp, and "
        f"{len(after['gated']):,} of the correlator's {len(after['correlator_registers']):,}. In the workload's "
        f"activity the gates are closed for {closed_text} of the clk_samp edges. In ``{before_name}`` "
        f"the same registers are found by instance name: {exact:,} match exactly, {by_stem:,} by the name without "
        f"the cell-type suffix, and {unmatched:,} are not found. ``{before_name}`` has no gate, so there the set "
        "only marks the registers that the gate stops in the other build.",
        "",
        "Each combinational instance of the correlator is placed by its forward cone, followed through "
        "combinational instances of any unit to register data inputs, SRAM inputs, clock-gate enables and output "
        "ports. It is gated if every endpoint is a register of the gated set, free if none is, and mixed otherwise. "
        "Scan inputs (SI, SE) are not endpoints, since the functional mode does not select them. Counting them "
        f"would move {before['scan_changed']} and {after['scan_changed']} instances of ``{before_name}`` and "
        f"``{after_name}``. Note that the cone gives the registers that a cell feeds, not whether it stops "
        "switching. A cell that feeds only the gated set but has a free input, such as stage 1's adders on the "
        "front-end samples, goes on switching while the gate is closed.",
        "",
        "The clock network is that of the power by unit: the tree builder's buffers and inverters by name and "
        "every clock gate, each with the switching of the net that it drives. Each is assigned to the tree of the "
        "source behind its clock input (the ``clk_samp`` and ``pclk`` ports or a clock multiplexer of "
        "``u_clocks``), and the ``clk_log`` instances that drive only the ``rec_clk`` port form the ``rec_clk`` "
        f"row. In ``{after_name}`` the datapath gates count apart, and clk_samp behind the gates is every buffer "
        f"between the gates and the registers. ``{before_name}`` has a different tree, so its row holds the "
        f"{before['by_sinks']} clk_samp buffers whose sinks are all registers of the gated set, and buffers that "
        "also feed other registers stay in the rest of the tree.",
        "",
    ]
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        text = [f".. Generated by scripts/power_gated.py (make power-gated); do not edit.", "",
                ".. list-table::", "   :header-rows: 1", "   :widths: 40 12 10 12 10 10", ""]
        for line in lines:
            for index, cell in enumerate(line):
                text.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
        text += [""] + note
        options.out.write_text("\n".join(text))
        say(f"wrote {options.out}")
    say(f"PASS, both builds' rows add up to their sign-off totals ({before['total']:.3f} and "
        f"{after['total']:.3f} mW)")


if __name__ == "__main__":
    main()
