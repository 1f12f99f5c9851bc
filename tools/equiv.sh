#!/bin/bash
# Equivalence of the placed or a routed netlist with the RTL, by eqcheck
set -euo pipefail

# Arguments: platform folder, build folder of the flow, RTL files. EQUIV_NETLIST
# names a routed netlist to prove in place of the placed database's, and
# EQUIV_WORK its own working folder.
platform=$1
flow_build=$2
shift 2
rtl=("$@")
netlist=${EQUIV_NETLIST:-}

# Run in the real folder, with the inputs one folder below: eqcheck refuses
# paths through a link and inputs in its working folder
root=$(pwd -P)
work=$(realpath -m "${EQUIV_WORK:-$flow_build/equiv}")
rm -rf "$work"
mkdir -p "$work/in" "$work/out"

# Gather the slow-corner cell libraries and the macros, the macros last
libs=()
for flavour in L R SL; do
    for group in INVBUF SIMPLE AO OA; do
        libs+=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz)
    done
    libs+=("$platform"/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_*.lib)
done
for macro in fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32; do
    libs+=("$platform/lib/NLDM/$macro.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done

# Write the reference from the RTL without the scan outputs, which only the netlist drives
echo "equiv: reference from ${#rtl[@]} RTL files"
define_args=()
for define in ${EQUIV_DEFINES:-}; do
    define_args+=(-D "$define")
done
(cd "$root" && gatesyn ref --top sswd "${lib_args[@]}" "${define_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/out/findings.txt" "${rtl[@]}") > "$work/out/ref.log" 2>&1

# Write the placed netlist, or copy the routed one, then drop its scan outputs
# and the taps, which have no function
if [ -n "$netlist" ]; then
    echo "equiv: routed netlist $netlist"
    cp "$netlist" "$work/out/placed.v"
else
    echo "equiv: placed netlist from place_repair.odb"
    cat > "$work/out/write_netlist.tcl" <<TCL
set stage_input place_repair
source flow/open.tcl
write_verilog $work/out/placed.v
TCL
    (cd "$root" && PLATFORM_DIR="$platform" FLOW_BUILD="$flow_build" \
        laypnr -threads 8 -no_init -exit "$work/out/write_netlist.tcl") > "$work/out/write_netlist.log" 2>&1
fi
python3 - "$work/out/placed.v" "$work/in/net.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\(\s*scan_out,", "(", text, count=1)
text = re.sub(r"\n\s*scan_out,", "\n", text, count=1)
text = re.sub(r"\n\s*output \[15:0\] scan_out;", "", text)
text = re.sub(r"\n\s*assign scan_out\[\d+\] = [^;]*;", "", text)
# A cell that drives a scan output directly, such as a hold buffer that repair
# put at the port, drives a wire of its own once the port is gone
cut = sorted(set(re.findall(r"\(\s*scan_out\[(\d+)\]\s*\)", text)), key=int)
text = re.sub(r"\(\s*scan_out\[(\d+)\]\s*\)", r"(scan_out_cut_\1)", text)
if cut:
    text = re.sub(r"(\n\s*input clk_samp;)", "".join(f"\n wire scan_out_cut_{bit};" for bit in cut) + r"\1", text, count=1)
    print(f"equiv: {len(cut)} scan outputs driven by a cell, cut from their ports: {', '.join(cut)}")
text = re.sub(r"\n\s*TAPCELL_ASAP7_75t_\w+ \S+ \(\);", "", text)

# Merge each copy of a clock gate back into its original. The clock-tree step
# copies the large gates, each copy fed from the same clock, enable and test
# signals through buffers and inverters of the tree and of repair; a copy whose
# inputs trace to other nets or polarities than the original's stops the proof.
cell = re.compile(r"\n\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
buffered = {}
gates = {}
for match in cell.finditer(text):
    master, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {key: net.strip() for key, net in pin.findall(body)}
    if re.match(r"(BUF|HB|INV)", master) and "A" in pins and "Y" in pins:
        buffered[pins["Y"]] = (pins["A"], master.startswith("INV"))
    elif master.startswith("ICG"):
        gates[name] = (pins, match.group(0))

def source(net):
    inverted = False
    while net in buffered:
        net, inverting = buffered[net]
        inverted ^= inverting
    return (net, inverted)

merged = 0
for name, (pins, statement) in sorted(gates.items()):
    base = re.sub(r"_copy\d+$", "", name)
    if base == name:
        continue
    if base not in gates:
        sys.exit("equiv: clock gate copy %s has no original" % name)
    original = gates[base][0]
    for key in ("CLK", "ENA", "SE"):
        if source(pins[key]) != source(original[key]):
            sys.exit("equiv: clock gate copy %s takes %s from %s, its original from %s"
                     % (name, key, source(pins[key]), source(original[key])))
    text = text.replace(statement, "", 1)
    copy_net = re.compile(r"\(\s*" + re.escape(pins["GCLK"]) + r"\s*\)")
    text = copy_net.sub(lambda found: "(" + original["GCLK"] + " )", text)
    merged += 1
print("equiv: %d clock gate copies merged into their originals" % merged)
open(sys.argv[2], "w").write(text)
PY

# Copy the synthesis stages as hints
cp -r "$flow_build/synth/stages" "$work/in/stages"

# Prove with scan_en held low, both clocks listed and the pulse rule off,
# since the design has several clocks and the scan muxes only in the netlist
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'sswd'
verilog_design2_top: 'sswd'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_samp', 'pclk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: 2400
threads: 4
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
YAML

echo "equiv: proving in $work"
cd "$work"
status=0
eqcheck --config job.yaml > out/run.log 2>&1 || status=$?
tail -5 out/run.log
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL (exit $status)"
    exit 1
fi
echo "equiv: PASS"
