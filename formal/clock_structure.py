#!/usr/bin/env python3
# Clock sinks and crossing sources of the synchronous clocks

import argparse
import collections
import glob
import gzip
import json
import os
import re
import subprocess
import sys

ROOTS = {
    "clk_samp": "u_clocks.u_samp_mux.u_mux",
    "clk_dec": "u_clocks.u_dec_mux.u_mux",
    "clk_log": "u_clocks.u_log_mux.u_mux",
}

# Slower clocks read faster ones only under the phase rule
READERS = [("clk_samp", "clk_dec"), ("clk_samp", "clk_log"), ("clk_dec", "clk_log")]
SUFFIX = {"clk_dec": "_xd", "clk_log": "_xl"}

FLOPS = {"$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
MEMORY_PORTS = ("$memwr", "$memrd", "$memwr_v2", "$memrd_v2")

# Kit cells with state, by name: (kind, edge or level, clock pin)
KIT_STATE = [
    (r"ICG\w+", "gate", "rise", "CLK"),
    (r"DFFHQN?\w+", "flop", "rise", "CLK"),
    (r"DFFASRHQN\w+", "flop", "rise", "CLK"),
    (r"SDFH\w+", "flop", "rise", "CLK"),
    (r"DFFLQN?\w+", "flop", "fall", "CLK"),
    (r"SDFL\w+", "flop", "fall", "CLK"),
    (r"DHL\w+", "latch", "high", "CLK"),
    (r"DLL\w+", "latch", "low", "CLK"),
]


def log(message):
    print(f"clock_structure: {message}", flush=True)


def fail(message):
    log(f"FAIL, {message}")
    sys.exit(1)


def liberty_cells(paths):
    """Names of the kit's cells, and those with a flip-flop, latch or state table"""
    cells, stateful = set(), set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        # Split the library at each cell group
        parts = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        for name, body in zip(parts[1::2], parts[2::2]):
            cells.add(name)
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
                stateful.add(name)
    return cells, stateful


def run_yosys(script, out_json, log_path):
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", script + f"; write_json {out_json}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        fail(f"yosys stopped, see {log_path}")
    with open(out_json) as handle:
        return json.load(handle)


class Netlist:
    def __init__(self, design, top, macros, stateful):
        self.module = design["modules"][top]
        self.macros = macros
        self.stateful = stateful
        self.cells = self.module["cells"]
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    fail(f"cell {name} ({cell['type']}) has no direction for pin {port}")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.sinks[bit].append((name, port, index))
        self.inputs = {}
        self.outputs = collections.defaultdict(list)
        for port, data in self.module["ports"].items():
            for index, bit in enumerate(data["bits"]):
                if isinstance(bit, str):
                    continue
                if data["direction"] == "input":
                    self.inputs[bit] = (port, index)
                else:
                    self.outputs[bit].append((port, index))
        # Name each bit after its most readable net
        self.names = {}
        for net, data in sorted(self.module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for index, bit in enumerate(data["bits"]):
                if isinstance(bit, str) or bit in self.names:
                    continue
                width = len(data["bits"])
                self.names[bit] = net if width == 1 else f"{net}[{index + data.get('offset', 0)}]"
        # Name whole vectors after the net that is exactly that vector
        self.vectors = {}
        for net, data in sorted(self.module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            self.vectors.setdefault(tuple(data["bits"]), net)
        # Memories take the clock of their write ports
        self.memory_writers = collections.defaultdict(list)
        for name, cell in self.cells.items():
            if cell["type"] == "$memwr_v2":
                self.memory_writers[cell["parameters"]["MEMID"]].append(name)

    def kind(self, name):
        """(kind, edge, clock pins) of a cell with state, else None"""
        cell = self.cells[name]
        kind = cell["type"]
        parameters = cell.get("parameters", {})
        if kind in FLOPS:
            edge = "rise" if int(parameters["CLK_POLARITY"], 2) else "fall"
            return ("flop", edge, ["CLK"])
        if kind in LATCHES:
            return ("latch", kind, ["EN"])
        if kind in ("$memwr_v2", "$memrd_v2"):
            if int(parameters["CLK_ENABLE"], 2):
                edge = "rise" if int(parameters["CLK_POLARITY"], 2) else "fall"
                return ("memory port", edge, ["CLK"])
            if kind == "$memwr_v2":
                return ("memory port", "unclocked", [])
            return None
        if kind.startswith("$mem") and kind not in ("$meminit", "$meminit_v2"):
            fail(f"unsupported memory cell {name} ({kind})")
        if kind in self.macros:
            pins = [port for port in cell["connections"] if re.search(r"clk", port)]
            return ("macro", "model", pins)
        for pattern, state, edge, pin in KIT_STATE:
            if re.fullmatch(pattern, kind):
                return (state, edge, [pin])
        if kind in self.stateful:
            fail(f"kit cell {kind} has state that this script does not classify")
        return None

    def bit_name(self, bit):
        return self.names.get(bit, f"bit {bit}")

    def element_name(self, name):
        """A readable name for a state element: its output net"""
        cell = self.cells[name]
        if cell["type"] == "$memwr_v2":
            return "memory " + cell["parameters"]["MEMID"].lstrip("\\")
        if cell["type"] in self.macros or re.match(r"ICG", cell["type"]):
            return name
        for port in ("Q", "QN", "DATA"):
            bits = cell["connections"].get(port)
            if bits:
                if tuple(bits) in self.vectors:
                    return self.vectors[tuple(bits)]
                net = self.bit_name(bits[0])
                return re.sub(r"\[\d+\]$", "", net)
        return name

    def root_bits(self):
        roots = {}
        for domain, cell_name in ROOTS.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                fail(f"clock multiplexer {cell_name} not found")
            roots[domain] = cell["connections"]["Y"][0]
        if "pclk" in self.module["ports"]:
            roots["pclk"] = self.module["ports"]["pclk"]["bits"][0]
        return roots

    def clock_nets(self):
        """Every clock net of each domain, through clock gates and buffers, and each sink on it"""
        domains = {}
        sinks = collections.defaultdict(list)
        for domain, root in self.root_bits().items():
            queue = [(root, "")]
            while queue:
                bit, path = queue.pop()
                if bit in domains:
                    continue
                domains[bit] = domain
                for port, index in self.outputs.get(bit, []):
                    sinks[domain].append(("port", port, "output port", path))
                for name, port, index in self.sinks[bit]:
                    cell = self.cells[name]
                    kind = self.kind(name)
                    if kind and port in kind[2]:
                        sinks[domain].append((name, port, kind, path))
                        if kind[0] == "gate":
                            queue.append((cell["connections"]["GCLK"][0], path + " gated"))
                    elif re.fullmatch(r"(BUF|HB)\w+", cell["type"]):
                        queue.append((cell["connections"]["Y"][0], path))
                    else:
                        sinks[domain].append((name, port, ("data use", cell["type"], []), path))
        return domains, sinks

    def source_of(self, bit, domains):
        """The state element, port or clock behind a bit, or None where logic continues"""
        if bit in domains:
            return ("clock", domains[bit], self.bit_name(bit))
        if bit in self.inputs:
            return ("port", None, self.inputs[bit][0])
        if bit not in self.driver:
            return ("undriven", None, self.bit_name(bit))
        name, port, index = self.driver[bit]
        kind = self.kind(name)
        if kind is not None:
            return ("element", name, None)
        return None

    def fan_in(self, bit):
        """Input bits of the logic that drives bit, memories as their write ports"""
        name, port, index = self.driver[bit]
        cell = self.cells[name]
        directions = cell["port_directions"]
        result = []
        for pin, bits in cell["connections"].items():
            if directions[pin] == "input":
                result.extend(b for b in bits if not isinstance(b, str))
        extra = []
        if cell["type"] == "$memrd_v2":
            extra = self.memory_writers[cell["parameters"]["MEMID"]]
        return result, extra


def element_domain(netlist, name, domains):
    kind = netlist.kind(name)
    cell = netlist.cells[name]
    for pin in kind[2]:
        bit = cell["connections"][pin][0]
        if bit in domains:
            return domains[bit]
    return "unclocked"


def crossing_sources(netlist, domains):
    """For each reading domain, the state elements of faster domains in the logic before its sinks"""
    element_domains = {}
    for name in netlist.cells:
        if netlist.kind(name) is not None:
            element_domains[name] = element_domain(netlist, name, domains)
    memo = {}

    def sources(bit):
        # Iterative walk back to state elements, ports and clocks
        found = set()
        stack = [bit]
        seen = set()
        expanded = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = netlist.source_of(current, domains)
            if source is not None:
                found.add(source)
                continue
            # Expand each driving cell once, since its fan-in is the same for every output bit
            driver = netlist.driver[current][0]
            if driver in expanded:
                continue
            expanded.add(driver)
            inputs, writers = netlist.fan_in(current)
            stack.extend(inputs)
            for writer in writers:
                found.add(("element", writer, None))
        return found

    result = collections.defaultdict(lambda: collections.defaultdict(set))
    for name, domain in element_domains.items():
        if domain not in SUFFIX:
            continue
        kind = netlist.kind(name)
        cell = netlist.cells[name]
        directions = cell["port_directions"]
        for pin, bits in cell["connections"].items():
            if pin in kind[2] or directions[pin] != "input":
                continue
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if bit not in memo:
                    memo[bit] = sources(bit)
                for source in memo[bit]:
                    if source[0] != "element":
                        continue
                    source_domain = element_domains[source[1]]
                    if (source_domain, domain) in READERS:
                        label = f"{kind[0]} {netlist.element_name(name)} pin {pin}"
                        result[(source_domain, domain)][netlist.element_name(source[1])].add(label)
    return result


def main():
    parser = argparse.ArgumentParser(description="Report the sinks of each synchronous clock and the crossing sources")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files")
    parser.add_argument("--top", default="sswd")
    parser.add_argument("--define", nargs="*", default=[], help="macros that the build's design description defines")
    parser.add_argument("--macros", nargs="+", required=True, help="macro simulation models")
    parser.add_argument("--libs", required=True, help="glob of the kit's Liberty files, one corner")
    parser.add_argument("--netlist", help="synthesized netlist, checked as well")
    parser.add_argument("--out", required=True, help="folder for the report and the Yosys files")
    args = parser.parse_args()

    for path in args.rtl + args.macros + ([args.netlist] if args.netlist else []):
        if not os.path.exists(path):
            fail(f"missing input {path}")
    libs = sorted(glob.glob(args.libs))
    if not libs:
        fail(f"no Liberty files match {args.libs}")
    os.makedirs(args.out, exist_ok=True)
    cells, stateful = liberty_cells(libs)
    log(f"read {len(libs)} Liberty files, {len(cells)} cells, {len(stateful)} with state")
    log("RTL defines: " + (" ".join(args.define) or "none"))
    macro_names = []
    for path in args.macros:
        with open(path) as handle:
            macro_names += re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)
    report = []

    # Check the macro models: rising edges of their clock pins only
    log("reading the macro models")
    design = run_yosys("read_verilog -sv " + " ".join(args.macros) + "; proc; opt_clean",
                       os.path.join(args.out, "models.json"), os.path.join(args.out, "models.log"))
    report.append("Macro models")
    report.append("============")
    model_faults = 0
    for module in macro_names:
        data = design["modules"].get(module)
        if data is None:
            fail(f"macro model {module} not read")
        clock_ports = {bit: port for port, entry in data["ports"].items() for bit in entry["bits"]
                       if re.search(r"clk", port) and entry["direction"] == "input"}
        kinds = collections.Counter()
        for name, cell in data["cells"].items():
            kind = cell["type"]
            if kind in LATCHES or kind.startswith("$mem") and kind not in MEMORY_PORTS + ("$meminit", "$meminit_v2"):
                kinds[f"{kind} (not allowed)"] += 1
                model_faults += 1
                continue
            if kind in FLOPS or kind in MEMORY_PORTS:
                parameters = cell["parameters"]
                clocked = kind in FLOPS or int(parameters["CLK_ENABLE"], 2)
                if not clocked:
                    if kind.startswith("$memwr"):
                        kinds[f"{kind} unclocked (not allowed)"] += 1
                        model_faults += 1
                    continue
                clock = cell["connections"]["CLK"][0]
                rising = int(parameters["CLK_POLARITY"], 2) == 1
                ok = rising and clock in clock_ports
                label = f"{kind} on rising {clock_ports.get(clock, 'non-clock net')}"
                kinds[label + ("" if ok else " (not allowed)")] += 1
                if not ok:
                    model_faults += 1
            if kind in ("$aldff", "$adff", "$dffsr"):
                kinds[f"{kind} asynchronous (not allowed)"] += 1
                model_faults += 1
        report.append(f"{module}: " + ", ".join(f"{count} x {label}" for label, count in sorted(kinds.items())))
    report.append("")

    # Read the RTL as the mutants see it, with kit cells and macros as boxes
    script = "".join(f"read_liberty -lib {path}; " for path in libs)
    script += "read_verilog -sv -lib " + " ".join(args.macros) + "; "
    defines = "".join(f"-D {name} " for name in args.define)
    script += f"read_slang {defines}--top {args.top} --ignore-assertions --ignore-timing " + " ".join(args.rtl)
    script += "; proc; flatten; opt_clean"
    targets = [("RTL", script, "rtl")]
    if args.netlist:
        script = "".join(f"read_liberty -lib {path}; " for path in libs)
        script += "read_verilog -sv -lib " + " ".join(args.macros) + "; "
        script += f"read_verilog {args.netlist}; hierarchy -top {args.top}; flatten"
        targets.append(("synthesized netlist", script, "netlist"))

    faults = model_faults
    for title, script, stem in targets:
        log(f"reading the {title}")
        design = run_yosys(script, os.path.join(args.out, f"{stem}.json"), os.path.join(args.out, f"{stem}.log"))
        netlist = Netlist(design, args.top, set(macro_names), stateful)
        domains, sinks = netlist.clock_nets()
        report.append(f"Clock sinks, {title}")
        report.append("=" * len(report[-1]))
        for domain in ("clk_samp", "clk_dec", "clk_log", "pclk"):
            counts = collections.Counter()
            for name, port, kind, path in sinks[domain]:
                cell_type = "port" if name == "port" else netlist.cells[name]["type"]
                if name == "port":
                    label = f"output port {port}"
                else:
                    label = f"{cell_type} pin {port}, {kind[0]} {kind[1]}"
                allowed = kind != "output port" and (kind[0] in ("flop", "memory port") and kind[1] == "rise"
                                                     or kind[0] in ("gate", "macro"))
                if domain == "clk_dec" and not allowed:
                    label += " (not allowed on clk_dec)"
                    faults += 1
                counts[(path.strip() or "ungated") + ": " + label] += 1
            report.append(f"{domain}:")
            for label, count in sorted(counts.items()):
                report.append(f"    {count:6d}  {label}")
        report.append("")
        log(f"{title}: clk_dec has {len(sinks['clk_dec'])} sinks")

        # Crossing sources, from the RTL only
        if stem != "rtl":
            continue
        crossings = crossing_sources(netlist, domains)
        report.append("Crossing sources, RTL")
        report.append("=====================")
        for source_domain, domain in READERS:
            entries = crossings.get((source_domain, domain), {})
            report.append(f"{source_domain} read by {domain}: {len(entries)} source registers")
            for source, readers in sorted(entries.items()):
                report.append(f"    {source}")
                for reader in sorted(readers)[:6]:
                    report.append(f"        read by {reader}")
                if len(readers) > 6:
                    report.append(f"        and {len(readers) - 6} more")
        report.append("")

    path = os.path.join(args.out, "clock_structure.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if faults:
        fail(f"{faults} sinks or model processes outside the allowed kinds, see {path}")
    log(f"PASS, report in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
