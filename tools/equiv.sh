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

python3 - "$netlist" "$work/in/net.v" "$top" "$work/kept_copies" <<'EOF'
import re
import sys

source, target, top, kept_file = sys.argv[1:5]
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
# enable and test enable come from the same nets through buffers and the
# same number of inverters. A copy whose enable was rebuilt by timing repair
# is kept, and the registers behind it are then compared with their
# enables.
instance = re.compile(r"\n\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", re.S)
connection = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
buffer_cell = re.compile(r"sky130_fd_sc_hd__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\dp|bufbuf)_\d+$")
inverter_cell = re.compile(r"sky130_fd_sc_hd__(clkinv|inv|clkinvlp|bufinv)_\d+$")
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

# The source of a net through buffers and inverters, with the number of
# inversions on the way
def root(net):
    inverted = 0
    for _ in range(10000):
        master, pins = driver.get(net, (None, None))
        if master and buffer_cell.match(master):
            net = pins["A"]
            continue
        if master and inverter_cell.match(master):
            net = pins["A"]
            inverted ^= 1
            continue
        return (net, inverted)
    sys.exit("equiv.sh: a buffer loop at " + net)

# Copies made by the tree step
copy_prefixes = ("clock_gate_copy_",)

# A spare gate drives nothing and has no GCLK net
originals = {}
for master, name, pins, match in cells:
    if gate_cell.match(master) and not name.startswith(copy_prefixes) and "GCLK" in pins:
        key = (root(pins["CLK"]), root(pins["GATE"]), root(pins["SCE"]))
        originals.setdefault(key, pins["GCLK"])

merged = 0
kept = 0
pieces = []
last = 0
for master, name, pins, match in cells:
    if not (gate_cell.match(master) and name.startswith(copy_prefixes)):
        continue
    key = (root(pins["CLK"]), root(pins["GATE"]), root(pins["SCE"]))
    if key not in originals:
        kept += 1
        continue
    pieces.append(text[last:match.start()])
    pieces.append(f"\n sky130_fd_sc_hd__clkbuf_1 {name} (.A({originals[key]}), .X({pins['GCLK']}));")
    last = match.end()
    merged += 1
pieces.append(text[last:])
text = "".join(pieces)
print(f"equiv.sh: {merged} clock gate copies taken as buffers from their gates, {kept} kept")
open(kept_file, "w").write(f"{kept}\n")
open(target, "w").write(text)
EOF

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# A kept gate copy is compared through its enable, so the job then takes
# every library clock gate as an enable, which makes the search far longer.
gate_rule=""
if [ "$(cat "$work/kept_copies")" -gt 0 ]; then
    gate_rule="clock_gates: as_enables"
fi

# Several clocks need the pulse rule off, so glitches and crossings are left
# to the crossing check of sign-off. The spare flops, registers that the RTL
# lacks, need no setting: nothing reads them with scan_en held low, and free
# registers need no partner.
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
$gate_rule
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
