# Tables and excerpts from the timing sessions

import argparse
import csv
import fnmatch
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
TREES = ("samp", "dec", "log")
TREE_NAMES = {"samp": "clk_samp tree", "dec": "clk_dec tree", "log": "clk_log tree", "pclk": "pclk", "port": "port"}
TOLERANCE_PS = 1.0

# Crossing interfaces: launch and capture clock (functional mode), the
# registers that launch and capture, by their RTL names
INTERFACES = [
    ("Despreader soft bits and SNR into the decoder", "clk_samp", "clk_dec",
     ["u_despreader.sb_*_xd*", "u_despreader.snr*"], ["u_decoder.soft_*"]),
    ("Divider phase count into the decoder phase", "clk_samp", "clk_dec",
     ["u_clocks.samp_phase*"], ["u_clocks.dec_phase*"]),
    ("Decoder results into the field unit", "clk_dec", "clk_log",
     ["u_decoder.cw_*_xl*"], ["u_field.*"]),
    ("Configuration from clk_log into the correlator", "clk_log", "clk_samp",
     ["u_apb.u_core.cfg_*"], ["u_correlator.*", "u_frontend.*", "u_despreader.*"]),
    ("Configuration from clk_log into the decoder", "clk_log", "clk_dec",
     ["u_apb.u_core.cfg_*"], ["u_decoder.*"]),
    ("Configuration transfer, request", "pclk", "clk_log",
     ["u_apb.u_bus.cfg_request*"], ["u_apb.u_core.u_cfg_request_sync.*"]),
    ("Configuration transfer, acknowledge", "clk_log", "pclk",
     ["u_apb.u_core.cfg_acknowledge*"], ["u_apb.u_bus.u_cfg_acknowledge_sync.*"]),
    ("Configuration words qualified by the request", "pclk", "clk_log",
     ["u_apb.u_bus.cfg_hold*"], ["u_apb.u_core.*"]),
    ("Log read, request", "pclk", "clk_log",
     ["u_apb.u_bus.read_request*"], ["u_apb.u_core.u_read_request_sync.*"]),
    ("Log read, acknowledge", "clk_log", "pclk",
     ["u_apb.u_core.read_acknowledge*"], ["u_apb.u_bus.u_read_acknowledge_sync.*"]),
    ("Log read address qualified by the request", "pclk", "clk_log",
     ["u_apb.u_bus.read_address*"], ["u_apb.u_core.*"]),
    ("Log read data and kept mark qualified by the acknowledge", "clk_log", "pclk",
     ["u_apb.u_core.read_data_first*", "u_apb.u_core.read_data_second*", "u_apb.u_core.read_kept*"],
     ["u_apb.u_bus.*"]),
    ("Record port, valid and data to the MAC", "clk_log", "rec_clk",
     ["u_field.u_record.*"], ["rec_valid", "rec_data*"]),
    ("Record port, ready from the MAC", "rec_clk", "clk_log",
     ["rec_ready"], ["u_field.u_record.*"]),
    ("Tester inputs with their pclk delay, into the clk_samp tree", "pclk", "clk_samp",
     ["scan_en", "rst_n", "presetn"], ["*"]),
    ("Tester inputs with their pclk delay, into the clk_dec tree", "pclk", "clk_dec",
     ["scan_en", "rst_n", "presetn"], ["*"]),
    ("Tester inputs with their pclk delay, into the clk_log tree", "pclk", "clk_log",
     ["scan_en", "rst_n", "presetn"], ["*"]),
]


# The tree that carries each clock in the shift mode
CLOCK_TREE = {"clk_samp": "samp", "clk_dec": "dec", "clk_log": "log", "pclk": "pclk", "rec_clk": "port"}

ADDER_CELLS = ("FA", "HA", "MAJ", "XOR", "XNOR")
BUFFER_CELLS = ("BUF", "INV", "HB")
MUX_CELLS = ("AO22", "AOI22", "AO222", "AOI222", "OA22", "OAI22", "OA222", "OAI222", "AO33", "AOI33", "OA33", "OAI33")


def fail(message):
    print(f"timing_tables: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"missing session output {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    return rows


def register(name):
    """RTL name of a register, macro or port, without its pin and cell suffix"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.split("/")[0])


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(register(name), pattern) for pattern in patterns)


def ps(value):
    return f"{float(value):+,.1f}"


def cell_class(cell):
    base = cell.split("_ASAP7")[0]
    if base.startswith(BUFFER_CELLS):
        return "buffers and inverters"
    if base.startswith(ADDER_CELLS):
        return "adder and carry cells"
    if base.startswith(MUX_CELLS):
        return "and-or (multiplexer) cells"
    return "other gates"


def unit(instance):
    head = instance.split(".")[0]
    return head if head.startswith("u_") else "cells added by the flow"


def breakdown(summary, points):
    """Delay of a path's data path by kind, and its logic depth"""
    parts = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    start_cell = points[0]["cell"] if points else ""
    first = float(points[0]["arrival_ps"]) if points else 0.0
    launch = summary["launch_clock_ps"]
    if start_cell == "port":
        parts["input budget"] += first
    elif launch:
        kind = "SRAM clock-to-output" if start_cell.startswith("fake") else "register clock-to-output"
        parts[kind] += first - float(launch)
    else:
        fail(f"path {summary['start']} to {summary['end']} has no launching clock arrival")
    cells = set()
    for previous, point in zip(points, points[1:]):
        step = float(point["arrival_ps"]) - float(previous["arrival_ps"])
        if point["direction"] == "input":
            parts["wire"] += step
            continue
        if point["cell"] == "port":
            parts["wire"] += step
            continue
        kind = cell_class(point["cell"])
        parts[kind] += step
        units[kind][unit(point["instance"])] += step
        cells.add(point["instance"])
    return parts, units, len(cells)


def dominant(summary, points):
    parts, units, depth = breakdown(summary, points)
    budget = parts.pop("input budget", 0.0)
    total = sum(value for value in parts.values() if value > 0)
    if total <= 0:
        fail(f"path {summary['start']} to {summary['end']} has no delay to classify")
    kind = max(parts, key=parts.get)
    label = kind
    if kind in units:
        main = max(units[kind], key=units[kind].get)
        label = f"{kind}, {main}"
        start = register(summary["start"])
        if kind.startswith("and-or") and main == "u_decoder" and start.startswith("u_decoder.g_post"):
            label = "lane shifter (and-or cells after the posterior SRAM), u_decoder"
    after = f", after an input budget of {budget:,.0f} ps" if budget else ""
    return f"{label} ({parts[kind]:.0f} of {total:.0f} ps{after})", depth


def short(name):
    return register(name)


def list_table(rows, widths=None):
    """An rst list-table from rows, the first row the header"""
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in rows:
        for index, cell in enumerate(row):
            text = str(cell).replace("\n", " ")
            if not text.startswith("``") and ("*" in text or "`" in text or text.startswith("_") or "$" in text):
                text = f"``{text}``"
            lines.append(f"   {'*' if index == 0 else ' '} - {text}")
    return "\n".join(lines)


def literal(lines):
    body = "\n".join("    " + line if line else "" for line in lines)
    return "::\n\n" + body


def replace_block(path, name, text, origin):
    """Rewrite the generated block NAME of an rst file"""
    content = path.read_text()
    begin = f".. begin generated {name}"
    end = f".. end generated {name}"
    if begin not in content or end not in content:
        fail(f"{path} has no block {name}")
    head, rest = content.split(begin, 1)
    _, tail = rest.split(end, 1)
    note = f"..\n   Generated by scripts/timing_tables.py from {origin}. Regenerate with make timing-reports."
    path.write_text(f"{head}{begin}\n\n{note}\n\n{text}\n\n{end}{tail}")


def excerpt(text, group, slack, keep=3):
    """A few lines of the report of a group's worst path"""
    for block in text.split("== "):
        if not block.startswith(group + "\n"):
            continue
        reports = ["Startpoint:" + part for part in block.split("Startpoint:")[1:]]
        for report in reports:
            lines = report.splitlines()
            found = [line for line in lines if line.strip().endswith(("(MET)", "(VIOLATED)"))]
            # The report prints one decimal, so a slack ending in 5 in the
            # second decimal may round either way
            if not found or abs(float(found[0].split()[0]) - float(slack)) > 0.05 + 1e-6:
                continue
            chosen = [line for line in lines if line.startswith(("Startpoint:", "Endpoint:"))]
            arrival = [index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")]
            network = [index for index, line in enumerate(lines) if "clock network delay" in line or "(in)" in line]
            ruler = [index + 1 for index, line in enumerate(lines) if line.startswith("---")]
            if not arrival or not (network or ruler):
                fail(f"the report of {group} has no data path")
            data = lines[(network or ruler)[0]:arrival[0] + 1]
            if len(data) > 2 * keep + 2:
                data = data[:keep + 1] + ["   ..."] + data[-keep:]
            chosen += data
            for marker in ("library setup time", "library hold time", "output external delay", "max_delay",
                           "data required time", "slack ("):
                match = [line for line in lines[arrival[0] + 1:] if marker in line]
                if match and match[0] not in chosen:
                    chosen.append(match[0])
            return [line.rstrip() for line in chosen]
        fail(f"no report of group {group} with slack {slack}")
    fail(f"no report of group {group}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--worst-paths", required=True, type=Path)
    parser.add_argument("--exceptions", required=True, type=Path)
    parser.add_argument("--constraints", required=True, type=Path)
    parser.add_argument("--crossings", required=True, type=Path)
    parser.add_argument("--check-only", action="store_true")
    options = parser.parse_args()

    report_path = options.signoff / "report.json"
    if not report_path.is_file():
        fail(f"missing {report_path}")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    origin = f"the {options.timer} sessions on {options.signoff} and {options.netlist}"
    run = f"``make timing-reports`` on ``{options.signoff}``"

    # Compare each session's worst slack with the sign-off's figure
    print("timing_tables: worst slack against the sign-off's figures")
    reproduction = [["Mode", "Corner", "Setup, sign-off (ps)", "Setup, this run (ps)", "Hold, sign-off (ps)",
                     "Hold, this run (ps)"]]
    misses = 0
    for mode in MODES:
        for corner in CORNERS:
            rows = {row["side"]: row for row in read_table(options.sessions / f"{mode}_{corner}" / "slack.tsv")}
            line = [mode, corner]
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key not in figures or side not in rows:
                    fail(f"no {key} in the sign-off report or no {side} row in the session")
                expected = float(figures[key]) * 1000
                measured = float(rows[side]["slack_ps"])
                verdict = "ok" if abs(measured - expected) <= TOLERANCE_PS else "MISS"
                misses += verdict != "ok"
                print(f"  {mode} {corner} {side}: sign-off {expected:.3f} ps, session {measured:.3f} ps, {verdict}")
                line += [f"{expected:+.3f}", f"{measured:+.3f}"]
            reproduction.append(line)
    if misses:
        fail(f"{misses} worst slacks differ from the sign-off's by more than {TOLERANCE_PS} ps")
    if options.check_only:
        print("timing_tables: PASS, every worst slack within 1 ps of the sign-off")
        return

    # Worst paths by group
    paths = {}
    points = defaultdict(list)
    excerpts = {}
    for mode in MODES:
        for corner in CORNERS:
            folder = options.sessions / f"{mode}_{corner}"
            if not (folder / "paths.tsv").is_file():
                continue
            for row in read_table(folder / "paths.tsv"):
                paths[(mode, corner, row["group"], int(row["rank"]))] = row
            for row in read_table(folder / "points.tsv"):
                points[(mode, corner, row["group"], int(row["rank"]))].append(row)
            excerpts[(mode, corner)] = (folder / "excerpts.txt").read_text()
    for needed in (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")):
        if needed not in excerpts:
            fail(f"no paths from the {needed[0]} {needed[1]} session")

    def path_rows(mode, corner, group, header):
        rows = []
        rank = 1
        while (mode, corner, group, rank) in paths:
            summary = paths[(mode, corner, group, rank)]
            label, depth = dominant(summary, points[(mode, corner, group, rank)])
            rows.append(header + [rank, f"``{short(summary['start'])}``", f"``{short(summary['end'])}``", depth, label,
                                  ps(summary["slack_ps"])])
            rank += 1
        if not rows:
            fail(f"group {group} of the {mode} {corner} session has no path")
        return rows

    setup_groups = [
        ("setup:clk_samp", "clk_samp"), ("setup:sram>clk_samp", "clk_samp, from its SRAMs"),
        ("setup:clk_dec", "clk_dec"), ("setup:sram>clk_dec", "clk_dec, from its SRAMs"),
        ("setup:clk_log", "clk_log"), ("setup:sram>clk_log", "clk_log, from its SRAMs"),
        ("setup:rec_clk", "record port, rec_clk (outputs)"), ("setup:rec_ready", "record port, rec_clk (rec_ready)"),
        ("setup:pclk", "pclk"), ("setup:pclk>clk_log", "pclk to clk_log (bounded)"),
        ("setup:clk_log>pclk", "clk_log to pclk (bounded)"),
    ]
    setup_table = [["Capture", "#", "Start", "End", "Depth", "Dominant delay", "Slack (ps)"]]
    for group, name in setup_groups:
        setup_table += path_rows("func", "SS", group, [name])
    hold_table = [["Mode, corner", "#", "Start", "End", "Depth", "Dominant delay", "Slack (ps)"]]
    for mode in MODES:
        for corner in ("FF", "SS"):
            hold_table += path_rows(mode, corner, "hold:all", [f"{mode} {corner}"])
    tree_table = [["Launch", "Capture", "Worst setup path, SS", "Depth", "Dominant delay", "Setup (ps)",
                   "Hold SS (ps)", "Hold FF (ps)"]]
    for launch in TREES:
        for capture in TREES:
            key = f"{launch}>{capture}"
            first = paths.get(("shift", "SS", f"setup:{key}", 1))
            hold_ss = paths.get(("shift", "SS", f"hold:{key}", 1))
            hold_ff = paths.get(("shift", "FF", f"hold:{key}", 1))
            if first is None:
                if hold_ss is not None or hold_ff is not None:
                    fail(f"tree pair {key} has hold paths but no setup path")
                tree_table.append([TREE_NAMES[launch], TREE_NAMES[capture], "no path", "", "", "", "", ""])
                continue
            label, depth = dominant(first, points[("shift", "SS", f"setup:{key}", 1)])
            tree_table.append([TREE_NAMES[launch], TREE_NAMES[capture],
                               f"``{short(first['start'])}`` to ``{short(first['end'])}``", depth, label,
                               ps(first["slack_ps"]), ps(hold_ss["slack_ps"]), ps(hold_ff["slack_ps"])])

    lines = []
    for (mode, corner), groups in ((("func", "SS"), ("setup:clk_samp", "setup:clk_dec", "setup:sram>clk_dec",
                                                       "setup:clk_log", "setup:rec_clk", "setup:pclk>clk_log",
                                                       "setup:clk_log>pclk")),
                                   (("func", "FF"), ("hold:all",)), (("shift", "FF"), ("hold:all",)),
                                   (("shift", "SS"), ("setup:log>samp", "hold:samp>dec"))):
        for group in groups:
            lines.append(f"[{mode} {corner} {group}]")
            lines += excerpt(excerpts[(mode, corner)], group, paths[(mode, corner, group, 1)]["slack_ps"])
            lines.append("")
    # One row in the columns of the run table
    setup_worst = {}
    hold_worst = {}
    for mode in MODES:
        setup_worst[mode] = float(read_table(options.sessions / f"{mode}_SS" / "slack.tsv")[0]["slack_ps"])
        hold_worst[mode] = min((float(read_table(options.sessions / f"{mode}_{corner}" / "slack.tsv")[1]["slack_ps"]),
                                corner) for corner in CORNERS)
    total = "0" if min(setup_worst.values()) >= 0 else "not summed"
    runs_line = [["Run", "Stage reached", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Area (um2)"],
                 [f"``{options.worst_paths.name}``", "routed layout timed again on sign-off's parasitics, both modes",
                  ", ".join(f"{ps(setup_worst[mode])} ({mode})" for mode in MODES), total,
                  ", ".join(f"{ps(hold_worst[mode][0])} ({mode} {hold_worst[mode][1]})" for mode in MODES),
                  "n/a", "n/a", "n/a"]]

    replace_block(options.worst_paths, "reproduction", list_table(reproduction), origin)
    replace_block(options.worst_paths, "setup", list_table(setup_table, [14, 3, 24, 24, 6, 24, 8]), origin)
    replace_block(options.worst_paths, "hold", list_table(hold_table, [10, 3, 26, 26, 6, 24, 8]), origin)
    replace_block(options.worst_paths, "trees", list_table(tree_table, [10, 10, 30, 6, 24, 8, 8, 8]), origin)
    replace_block(options.worst_paths, "excerpts", literal(lines), origin)
    replace_block(options.worst_paths, "summary", list_table(runs_line), origin)
    print("timing_tables: worst paths written")

    # Exceptions with the endpoints that they reach
    exception_rows = [["Mode", "Line", "Command", "What it covers", "Written reason", "Endpoints reached"]]
    raw = []
    path_sum = 0
    timed = {}
    excepted = {}
    for mode in MODES:
        sdc = Path(f"constraints/{mode}.sdc").read_text().splitlines()
        rows = read_table(options.sessions / f"{mode}_SS" / "exceptions.tsv")
        if not rows:
            fail(f"no exception found in the {mode} constraints")
        listing = read_table(options.sessions / f"{mode}_SS" / "exception_ends.tsv")
        excepted[mode] = {row["end_pin"] for row in listing}
        for row in rows:
            number = int(row["line"])
            command = sdc[number - 1].strip()
            # The comment above the group of commands that this line belongs to
            reason = []
            above = number - 2
            while above >= 0 and sdc[above].strip() and not sdc[above].startswith("#"):
                above -= 1
            while above >= 0 and sdc[above].startswith("#"):
                reason.insert(0, sdc[above].lstrip("# ").strip())
                above -= 1
            if not reason:
                fail(f"constraints/{mode}.sdc line {number} has no written reason above it")
            count = int(row["endpoints"])
            if row["command"] == "set_case_analysis":
                reach = (f"{count:,}: {int(row['clock_pins']):,} register clock pins, "
                         f"{int(row['constant']):,} data pins held constant")
                raw.append(f"{mode:5} line {number:3}  {row['command']:18} endpoints {count:6}  "
                           f"register clock pins {row['clock_pins']:>6}  held constant {row['constant']:>6}")
            else:
                if sum(1 for end in listing if int(end["line"]) == number) != count:
                    fail(f"constraints/{mode}.sdc line {number}: the endpoint list does not match its count")
                if count and int(row["bounded"]) == 0:
                    fail(f"constraints/{mode}.sdc line {number} reaches endpoints but bounds none")
                if row["side"] == "min" and int(row["hold_paths"]):
                    fail(f"constraints/{mode}.sdc line {number} cuts hold, but {row['hold_paths']} hold paths remain")
                path_sum += count
                reach = f"{count:,}"
                raw.append(f"{mode:5} line {number:3}  {row['command']:18} endpoints {count:6}  "
                           f"bounded {row['bounded']:>6}  hold paths {row['hold_paths']:>6}")
            exception_rows.append([mode, number, row["command"], covers(command), " ".join(reason), reach])
        timed[mode] = int(read_table(options.sessions / f"{mode}_SS" / "timed.tsv")[0]["value"])
        raw.append(f"{mode:5} endpoints timed for setup {timed[mode]}, distinct endpoints with a path exception "
                   f"{len(excepted[mode])}")
    exception_count = len(exception_rows) - 1
    checks = report.get("checks", {})
    signed = checks.get("exceptions", {}).get("figures", {})
    signoff_excepted = signed.get("excepted_endpoints", {}).get("value")
    signoff_exceptions = signed.get("exceptions", {}).get("value")
    signoff_timed = checks.get("constrained", {}).get("figures", {}).get("timed_endpoints", {}).get("value")
    if None in (signoff_excepted, signoff_exceptions, signoff_timed):
        fail("the sign-off report has no exceptions, excepted_endpoints or timed_endpoints figure")
    timed_sum = sum(timed.values())
    raw.append(f"exceptions {exception_count} (sign-off {signoff_exceptions}), endpoints summed over the path "
               f"exceptions {path_sum} (sign-off {signoff_excepted}), endpoints timed for setup summed over the "
               f"modes {timed_sum} (sign-off {signoff_timed})")
    if exception_count != signoff_exceptions or path_sum != signoff_excepted or timed_sum != signoff_timed:
        fail("the counts do not add up to the sign-off's: " + raw[-1])
    totals = [["Figure", "Sign-off", "This run"],
              ["Exceptions in both modes", f"{signoff_exceptions}", f"{exception_count}"],
              ["Endpoints reached, summed over the path exceptions of both modes", f"{signoff_excepted:,}",
               f"{path_sum:,}"],
              ["Endpoints timed for setup, functional plus shift", f"{signoff_timed:,}",
               f"{timed['func']:,} + {timed['shift']:,} = {timed_sum:,}"],
              ["Distinct endpoints with a path exception, functional plus shift", "not given",
               f"{len(excepted['func']):,} + {len(excepted['shift']):,} = "
               f"{len(excepted['func']) + len(excepted['shift']):,}"]]

    # Tester inputs in the shift mode: pclk-bounded endpoints that keep an ordinary clk_samp check
    tester = read_table(options.sessions / "shift_SS" / "tester_inputs.tsv")
    tester_rows = [["Port", "Endpoints bounded from pclk", "with a clk_samp setup check", "without",
                    "with a clk_samp hold check", "without"]]
    for port in ("scan_en", "rst_n", "presetn"):
        bounded = {row["end_pin"] for row in tester if row["port"] == port and row["launch"] == "pclk"
                   and row["side"] == "max" and row["kind"] == "bounded"}
        held = [row for row in tester if row["port"] == port and row["launch"] == "pclk" and row["side"] == "min"]
        if held:
            fail(f"{port} has pclk-launched hold paths in the shift mode, so the hold false path does not act")
        setup = {row["end_pin"] for row in tester if row["port"] == port and row["launch"] == "clk_samp"
                 and row["side"] == "max" and row["kind"] in ("setup", "recovery")}
        hold = {row["end_pin"] for row in tester if row["port"] == port and row["launch"] == "clk_samp"
                and row["side"] == "min" and row["kind"] in ("hold", "removal")}
        other = [row for row in tester if row["port"] == port and row["launch"] == "clk_samp"
                 and row["kind"] not in ("setup", "recovery", "hold", "removal")]
        if other:
            fail(f"{port} has clk_samp-launched paths that end in {other[0]['kind']}")
        tester_rows.append([port, f"{len(bounded):,}", f"{len(bounded & setup):,}", f"{len(bounded - setup):,}",
                            f"{len(bounded & hold):,}", f"{len(bounded - hold):,}"])
        raw.append(f"shift {port}: bounded from pclk {len(bounded)}, clk_samp setup {len(setup)} "
                   f"(of the bounded {len(bounded & setup)}), clk_samp hold {len(hold)} (of the bounded {len(bounded & hold)})")

    # Synchronous pairs: every endpoint checked, none excepted, the same slack without the path exceptions
    census_rows = [["Mode", "Launch", "Capture", "Setup or recovery checks", "Hold or removal checks",
                    "Bounded or other", "Same slack without the path exceptions"]]
    for mode in MODES:
        with_exceptions = read_table(options.sessions / f"{mode}_SS" / "census.tsv")
        without = read_table(options.sessions / f"{mode}_SS_bare" / "census.tsv")
        bare = {(row["side"], row["launch"], row["capture"], row["end_pin"]): row["slack_ps"] for row in without}
        pairs = sorted({(row["launch"], row["capture"]) for row in with_exceptions} |
                       {(row["launch"], row["capture"]) for row in without})
        for launch, capture in pairs:
            mine = [row for row in with_exceptions if (row["launch"], row["capture"]) == (launch, capture)]
            theirs = {key: value for key, value in bare.items() if key[1:3] == (launch, capture)}
            setup = sum(row["kind"] in ("setup", "recovery", "output", "gating") and row["side"] == "max" for row in mine)
            hold = sum(row["kind"] in ("hold", "removal", "output", "gating") and row["side"] == "min" for row in mine)
            other = len(mine) - setup - hold
            same = sum(abs(float(row["slack_ps"]) - float(theirs.get((row["side"], launch, capture, row["end_pin"]), "nan"))) < 0.001
                       for row in mine)
            census_rows.append([mode, launch, capture, f"{setup:,}", f"{hold:,}", f"{other:,}",
                                f"{same:,} of {len(theirs):,}"])
            raw.append(f"{mode} {launch}>{capture}: setup {setup}, hold {hold}, other {other}, "
                       f"same slack without exceptions {same} of {len(theirs)} (with {len(mine)})")
            if other or same != len(mine) or len(mine) != len(theirs):
                fail(f"{mode} {launch} to {capture}: an exception reaches a synchronous path ({raw[-1]})")

    replace_block(options.constraints, "exceptions", list_table(exception_rows, [6, 5, 14, 25, 40, 10]), origin)
    replace_block(options.constraints, "totals", list_table(totals), origin)
    replace_block(options.constraints, "tester", list_table(tester_rows), origin)
    replace_block(options.constraints, "census", list_table(census_rows), origin)
    replace_block(options.exceptions, "raw", literal(raw), origin)
    print("timing_tables: exceptions written")

    # Crossing interfaces
    arrivals = {}
    for mode in MODES:
        for corner in ("SS", "FF"):
            for row in read_table(options.sessions / f"{mode}_{corner}" / "arrivals.tsv"):
                arrivals[(mode, corner, row["instance"])] = (float(row["early_ps"]) + float(row["late_ps"])) / 2
    crossing_rows = [["Interface", "Mode", "Clocks", "Registers, launch / capture", "Skew SS / FF (ps)",
                      "Setup SS (ps)", "Hold FF (ps)", "Hold SS (ps)"]]
    raw_crossings = []
    for mode in MODES:
        ends = {corner: read_table(options.sessions / f"{mode}_{corner}" / "crossings.tsv") for corner in ("SS", "FF")}
        used = {corner: set() for corner in ("SS", "FF")}
        for name, launch, capture, starts, stops in INTERFACES:
            if mode == "shift" and "rec_clk" in (launch, capture):
                continue
            if mode == "func" and "scan_en" in starts:
                continue
            found = {}
            for corner in ("SS", "FF"):
                rows = []
                for index, row in enumerate(ends[corner]):
                    if mode == "func":
                        pair = (row["launch"], row["capture"]) == (launch, capture)
                    elif row["launch_tree"] == "port":
                        pair = (row["launch"], row["capture_tree"]) == (launch, CLOCK_TREE[capture])
                    else:
                        pair = (row["launch_tree"], row["capture_tree"]) == (CLOCK_TREE[launch], CLOCK_TREE[capture])
                    if pair and matches(row["start"], starts) and matches(row["end"], stops):
                        rows.append(row)
                        used[corner].add(index)
                found[corner] = rows
            if not found["SS"]:
                fail(f"{mode}: no path for the interface {name}")
            launchers = {row["start"] for row in found["SS"]}
            catchers = {row["end"] for row in found["SS"]}
            ports = all(row["launch_tree"] == "port" for row in found["SS"])
            noun = ("port " if len(launchers) == 1 else "ports ") if ports else ""
            counts = f"{len(launchers):,} {noun}/ {len(catchers):,}"
            asynchronous = "pclk" in (launch, capture)
            port = "rec_clk" in (launch, capture)
            if asynchronous:
                skew = "asynchronous"
            elif port:
                skew = "port timing"
            else:
                spreads = []
                # Clock gates drive a clock and are no sinks of the tree, as in the clock check
                sinks = {name_ for name_ in launchers | catchers if not name_.endswith(".u_icg")}
                for corner in ("SS", "FF"):
                    missing = [name_ for name_ in sinks if (mode, corner, name_) not in arrivals]
                    if missing:
                        fail(f"{name}: {missing[0]} has no clock arrival in {mode} {corner}")
                    times = [arrivals[(mode, corner, name_)] for name_ in sinks]
                    spreads.append(max(times) - min(times))
                skew = f"{spreads[0]:.1f} / {spreads[1]:.1f}"
            setup = [float(row["slack_ps"]) for row in found["SS"] if row["side"] == "max"]
            hold_ss = [float(row["slack_ps"]) for row in found["SS"] if row["side"] == "min"]
            hold_ff = [float(row["slack_ps"]) for row in found["FF"] if row["side"] == "min"]
            bounded = all(row["kind"] == "bounded" for row in found["SS"] if row["side"] == "max")
            clocks = f"{launch} to {capture}" if mode == "func" else \
                f"{TREE_NAMES[CLOCK_TREE[launch]]} to {TREE_NAMES[CLOCK_TREE[capture]]}"
            hold_cut = "cut (bounded)" if asynchronous else "none"
            crossing_rows.append([
                name, mode, clocks, counts, skew,
                (ps(min(setup)) + (" (bound)" if bounded else "")) if setup else "none",
                ps(min(hold_ff)) if hold_ff else hold_cut, ps(min(hold_ss)) if hold_ss else hold_cut])
            raw_crossings.append(f"{mode}: {name}: {len(found['SS'])} path ends at SS, {len(found['FF'])} at FF, "
                                 f"{len(launchers)} launching, {len(catchers)} capturing")
        for corner in ("SS", "FF"):
            left = [row for index, row in enumerate(ends[corner]) if index not in used[corner]]
            if mode == "shift":
                left = [row for row in left if row["launch_tree"] != row["capture_tree"]]
            if left:
                row = left[0]
                fail(f"{mode} {corner}: {len(left)} crossing path ends belong to no interface, "
                     f"e.g. {row['start']} to {row['end']} ({row['launch']} to {row['capture']}, "
                     f"trees {row['launch_tree']} to {row['capture_tree']})")
    replace_block(options.crossings, "crossings", list_table(crossing_rows, [28, 6, 14, 10, 10, 10, 10, 10]), origin)
    replace_block(options.exceptions, "crossings", literal(raw_crossings), origin)
    print("timing_tables: crossings written")
    print(f"timing_tables: PASS, tables regenerated from {run}")


def covers(command):
    """A short reading of an exception's objects"""
    text = command
    text = re.sub(r"\[get_ports \{([^}]*)\}\]", r"ports \1", text)
    text = re.sub(r"\[get_ports ([^\]]*)\]", r"port \1", text)
    text = re.sub(r"\[get_clocks \{?([^}\]]*)\}?\]", r"clock \1", text)
    words = text.split()
    command_word = words[0]
    rest = " ".join(words[1:])
    rest = rest.replace("-ignore_clock_latency ", "").replace("-from ", "from ").replace("-to ", "to ")
    rest = rest.replace("-hold ", "hold, ")
    if command_word == "set_max_delay":
        value, _, tail = rest.partition(" ")
        return f"{tail}, at most {value} ps"
    if command_word == "set_case_analysis":
        value, _, tail = rest.partition(" ")
        return f"{tail} held at {value}"
    return rest


if __name__ == "__main__":
    main()
