# Power at the workload by unit

import argparse
import csv
import fnmatch
import hashlib
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

UNITS = [
    ("u_frontend", "Front end"),
    ("u_correlator", "Correlator"),
    ("u_despreader", "Despreader"),
    ("u_decoder", "Decoder"),
    ("u_field", "Field unit"),
    ("u_apb", "APB"),
    ("u_clocks", "Clock dividers and bypass multiplexers"),
    ("u_resets", "Reset synchronizers"),
]

# Cells of the clock trees that the tree builder, the tree script and the
# ECO stage's clock repeaters add, by instance name. Clock gates count here
# too, by cell.
CLOCK_NAMES = ("clkbuf_*", "clk_samp_port*", "clk_samp_tree_root*", "clock_match*", "*_balance*", "slew_split*",
               "macro_feed*", "macro_clock_buffer_*", "clock_slew*", "rec_clk_driver")
CLOCK_GATE_CELLS = ("ICG*",)
SRAM_CELLS = ("fake*",)
PHYSICAL_CELLS = ("FILLER*", "TAPCELL*", "DECAP*")
OUTPUT_PINS = ("Y", "GCLK", "Q", "QN")

CLOCK_ROW = "Clock network"
OTHER_ROW = "Other: repair, hold and port buffers, top-level gates"
PHYSICAL_ROW = "Fill and tap cells"
TOLERANCE_MW = 0.01
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")


def fail(message):
    print(f"power_units: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def any_match(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def macro_power(config):
    """Assumed power of each macro master, from the sign-off configuration and its includes"""
    assumed = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        if not path.is_file():
            fail(f"missing sign-off configuration {path}")
        data = tomllib.loads(path.read_text())
        included = data.get("include", [])
        pending += [Path(name) for name in ([included] if isinstance(included, str) else included)]
        assumed.update(data.get("power", {}).get("macro_mw", {}))
    return assumed


def clock_drivers(def_path):
    """Instances that drive a net of the DEF marked as a clock net"""
    drivers = set()
    in_nets = False
    pins = []
    clock = False
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if not in_nets:
                in_nets = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                pins = []
                clock = False
            pins += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
            clock = clock or "USE CLOCK" in text
            if text.endswith(";"):
                if clock:
                    drivers |= {instance for instance, pin in pins if instance != "PIN" and pin in OUTPUT_PINS}
                pins = []
    if not in_nets:
        fail(f"{def_path} has no NETS section")
    return drivers


def classify(instance, cell):
    if any_match(cell, PHYSICAL_CELLS):
        return PHYSICAL_ROW
    unit = instance.split(".")[0] if instance.startswith("u_") else None
    if any_match(cell, SRAM_CELLS):
        if unit is None:
            fail(f"SRAM {instance} belongs to no unit")
        return f"{unit} SRAM"
    if any_match(cell, CLOCK_GATE_CELLS) or any_match(instance, CLOCK_NAMES):
        return CLOCK_ROW
    if unit is not None:
        if unit not in dict(UNITS):
            fail(f"{instance} belongs to no known unit")
        return unit
    return OTHER_ROW


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", type=Path)
    options = parser.parse_args()

    # Read the sign-off's figures and the run it took the activity from
    report_path = options.signoff / "report.json"
    if not report_path.is_file():
        fail(f"missing {report_path}")
    report = json.loads(report_path.read_text())
    power = report.get("checks", {}).get("power", {})
    figures = power.get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        fail(f"{report_path} has no power_mw or macro_power_mw figure")
    signoff_total = figures["power_mw"]["value"]
    signoff_macros = figures["macro_power_mw"]["value"]
    workload_ns = figures.get("workload_ns", {}).get("value")
    condition = None
    for item in power.get("items", []):
        found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and found:
            condition = found.groups()
    if condition is None:
        fail(f"{report_path} names no run, mode and corner for the total power")
    print(f"power_units: sign-off {report.get('name')} in {options.signoff}: {signoff_total:.3f} mW "
          f"on the run {condition[0]}, mode {condition[1]}, corner {condition[2]}")

    # Find the clock nets' drivers in the layout that the sign-off read
    layouts = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    if len(layouts) != 1:
        fail(f"{report_path} lists {len(layouts)} DEF inputs, expected one")
    def_path = Path(layouts[0])
    if not def_path.is_file():
        fail(f"missing {def_path}")
    digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
    if digest != report["inputs"][layouts[0]]:
        fail(f"{def_path} changed since the sign-off read it (sha256 {digest[:12]}, sign-off "
             f"{report['inputs'][layouts[0]][:12]})")
    drivers = clock_drivers(def_path)
    print(f"power_units: {len(drivers)} clock net drivers in {def_path} (sha256 {digest[:12]})")

    # Sum every instance into its row
    assumed = macro_power(options.config)
    table = options.signoff / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"missing {table}")
    rows = defaultdict(lambda: defaultdict(float))
    seen = set()
    with table.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if tuple(reader.fieldnames or ()) != ("instance", "cell") + COLUMNS:
            fail(f"{table} has the columns {reader.fieldnames}")
        for number, line in enumerate(reader, start=2):
            instance, cell = line["instance"], line["cell"]
            if instance in seen:
                fail(f"{table} line {number}: {instance} listed twice")
            seen.add(instance)
            try:
                values = [float(line[column]) * 1000 for column in COLUMNS]
            except (TypeError, ValueError):
                fail(f"{table} line {number}: unreadable power figures for {instance}")
            row = classify(instance, cell)
            if instance in drivers and row not in (CLOCK_ROW, "u_clocks"):
                fail(f"{instance} ({cell}) drives a clock net but falls in the row {row}")
            for column, value in zip(COLUMNS, values):
                rows[row][column] += value
            rows[row]["assumed"] += assumed.get(cell, 0.0) if any_match(cell, SRAM_CELLS) else 0.0
            rows[row]["instances"] += 1
    print(f"power_units: {len(seen)} instances read from {table}")

    # Hold the sums to the sign-off's totals
    for values in rows.values():
        values["sum"] = values["total_w"] + values["assumed"]
    total = sum(values["sum"] for values in rows.values())
    macros = sum(values["sum"] for name, values in rows.items() if name.endswith(" SRAM"))
    print(f"power_units: sum {total:.4f} mW against the sign-off's {signoff_total:.4f} mW, "
          f"macros {macros:.4f} mW against {signoff_macros:.4f} mW")
    if abs(total - signoff_total) > TOLERANCE_MW or abs(macros - signoff_macros) > TOLERANCE_MW:
        fail(f"the units do not add up to the sign-off's power within {TOLERANCE_MW} mW")

    # Write the table, units in data-flow order, each with its SRAMs
    order = []
    for unit, title in UNITS:
        order.append((unit, f"{title} (``{unit}``)"))
        if f"{unit} SRAM" in rows:
            order.append((f"{unit} SRAM", f"{title} SRAMs"))
    order += [(CLOCK_ROW, CLOCK_ROW), (OTHER_ROW, OTHER_ROW), (PHYSICAL_ROW, PHYSICAL_ROW)]
    if set(rows) - {name for name, _ in order}:
        fail(f"rows left out of the table: {sorted(set(rows) - {name for name, _ in order})}")
    header = ["Unit", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Assumed (mW)", "Total (mW)",
              "Share"]
    lines = [header]
    for name, title in order:
        values = rows[name]
        lines.append([title, f"{int(values['instances']):,}", f"{values['internal_w']:.3f}",
                      f"{values['switching_w']:.3f}", f"{values['leakage_w']:.3f}",
                      f"{values['assumed']:.3f}" if values["assumed"] else "", f"{values['sum']:.3f}",
                      f"{100 * values['sum'] / total:.1f}%"])
    lines.append(["Sum", f"{len(seen):,}"] + [f"{sum(values[column] for values in rows.values()):.3f}"
                                              for column in COLUMNS[:3]] +
                 [f"{sum(values['assumed'] for values in rows.values()):.3f}", f"{total:.3f}", "100.0%"])
    lines.append(["Sign-off total", "", "", "", "", "", f"{signoff_total:.3f}", ""])

    widths = [max(len(line[index].replace("``", "")) for line in lines) for index in range(len(header))]
    for line in lines:
        cells = [line[0].replace("``", "").ljust(widths[0])]
        cells += [text.rjust(width) for text, width in zip(line[1:], widths[1:])]
        print("  " + "  ".join(cells))

    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        text = [".. list-table::", "   :header-rows: 1", "   :widths: 34 9 9 9 9 9 9 7", ""]
        for line in lines:
            for index, cell in enumerate(line):
                text.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
        duration = f" ({workload_ns / 1000:,.1f} us)" if workload_ns else ""
        text += ["", f"From the sign-off output ``{options.signoff}`` of ``{def_path}`` (sha256 ``{digest[:12]}``): "
                 f"activity of the run ``{condition[0]}``{duration}, mode {condition[1]}, corner {condition[2]}.", ""]
        options.out.write_text("\n".join(text))
        print(f"power_units: wrote {options.out}")
    print(f"power_units: PASS, {len(rows)} rows add up to the sign-off's {signoff_total:.3f} mW")


if __name__ == "__main__":
    main()
