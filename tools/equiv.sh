#!/bin/sh
# ============================================================================
# equiv.sh  Equivalence of a netlist against the RTL
# ============================================================================

set -eu

top=$1
netlist=$2
rtl_list=$3
work=$4
stages=$5

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved folder with every input one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in/stages"
cp -r "$(realpath "$stages")"/. "$work/in/stages/"

libs="'$cells'"
lib_options="--lib $cells"
for view in $MACRO_LIBS; do
    cp "$view" "$work/in/"
    libs="$libs, 'in/$(basename "$view")'"
    lib_options="$lib_options --lib $work/in/$(basename "$view")"
done

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------

# The scan outputs leave both designs, because the RTL ties them off and
# the chains drive them in the netlist.
gatesyn ref --top "$top" $lib_options --remove-port scan_out \
    --threads "$THREADS" --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $(cat "$rtl_list") > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

python3 - "$netlist" "$work/in/net.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
match = re.search(rf"module\s+{top}\s*\(", text)
if not match:
    sys.exit(f"equiv.sh: no module {top} in " + source)
start = match.start()
end = text.index(");", start)
header = text[start:end]
header = re.sub(r",\s*scan_out\b", "", header)
text = text[:start] + header + text[end:]
text, count = re.subn(r"(\n\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1)
if count != 1:
    sys.exit("equiv.sh: no scan_out port in " + source)

# Each clock trunk stage is a pair of equal buffers driving one net, which
# the checker refuses as two drivers, so the copy keeps the first of each pair
pair = re.compile(r"\n\s*sky130_fd_sc_hd__clkbuf_16\s+(clk_\w+_trunk_\d+)_b\s*\(\.A\(([^)]*)\),\s*\.X\(\1\)\);")
for match in list(pair.finditer(text)):
    twin = re.search(rf"sky130_fd_sc_hd__clkbuf_16\s+{match.group(1)}_a\s*\(\.A\({re.escape(match.group(2))}\),\s*\.X\({match.group(1)}\)\);", text)
    if not twin:
        sys.exit(f"equiv.sh: {match.group(1)}_b has no equal twin")
text, removed = pair.subn("", text)
print(f"equiv.sh: {removed} paired trunk buffers left out of the copy")

# The clock tree step copies clock gates, each copy taking a share of the
# registers. The checker pairs no register behind a copy, so in the copy of
# the netlist each gate copy becomes a buffer from the gate whose clock,
# enable and test enable come from the same nets through buffers alone.
# A copy without such a gate stops the job.
instance = re.compile(r"\n\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", re.S)
connection = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
buffer_cell = re.compile(r"sky130_fd_sc_hd__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\dp|bufbuf)_\d+$")
inverter_cell = re.compile(r"sky130_fd_sc_hd__(clkinv|inv|clkinvlp)_\d+$")
gate_cell = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")

cells = []
driver = {}
for match in instance.finditer(text):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in connection.findall(body)}
    cells.append((master, name, pins, match))
    for pin in ("X", "Y", "GCLK"):
        if pin in pins:
            driver[pins[pin]] = (master, pins)

def root(net):
    for _ in range(10000):
        master, pins = driver.get(net, (None, None))
        if master and buffer_cell.match(master):
            net = pins["A"]
            continue
        if master and inverter_cell.match(master):
            inner, inner_pins = driver.get(pins["A"], (None, None))
            if inner and inverter_cell.match(inner):
                net = inner_pins["A"]
                continue
        return net
    sys.exit("equiv.sh: a buffer loop at " + net)

originals = {}
for master, name, pins, match in cells:
    if gate_cell.match(master) and not name.startswith("clock_gate_copy_"):
        key = (root(pins["CLK"]), root(pins["GATE"]), root(pins["SCE"]))
        originals.setdefault(key, pins["GCLK"])

merged = 0
pieces = []
last = 0
for master, name, pins, match in cells:
    if not (gate_cell.match(master) and name.startswith("clock_gate_copy_")):
        continue
    key = (root(pins["CLK"]), root(pins["GATE"]), root(pins["SCE"]))
    if key not in originals:
        sys.exit(f"equiv.sh: {name} has no gate with its clock, enable and test enable")
    pieces.append(text[last:match.start()])
    pieces.append(f"\n sky130_fd_sc_hd__clkbuf_1 {name} (.A({originals[key]}), .X({pins['GCLK']}));")
    last = match.end()
    merged += 1
pieces.append(text[last:])
text = "".join(pieces)
print(f"equiv.sh: {merged} clock gate copies taken as buffers from their gates")
open(target, "w").write(text)
EOF

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Several clocks need the pulse rule off, so glitches and crossings are left
# to the crossing check of sign-off.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_pb, clk_axi, scan_clk]
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_pb_n: 0, rst_axi_n: 0}
reset_cycles: 8
ignored_cells: [sky130_fd_sc_hd__tapvpwrvgnd_1, 'sky130_fd_sc_hd__fill_*', 'sky130_fd_sc_hd__decap_*', 'sky130_ef_sc_hd__decap_*']
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIV_WALL
report_json: report.json
log_file: equiv.log
EOF

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
tail -5 equiv.log
echo "equivalence: exit $status"
exit $status
