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
