#!/bin/sh
# ============================================================================
# rtl_equiv.sh  One module's RTL against its form in a release
# ============================================================================

set -eu

module=$1
work=$2
release=$3
rtl=$(realpath "$4")
boxes=$5
shift 5
names="$*"

# Behavioural models of macros, read into both forms alike
models=""
for model in ${MODELS:-}; do
    models="$models $(realpath "$model")"
done

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved folder with every input one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/release" "$work"/*.log "$work"/*.json "$work"/*.yaml
mkdir -p "$work/in" "$work/release"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The release form comes from history, never from a copy in the tree
release_sources=""
sources=""
for name in $names; do
    git show "$release:rtl/$name.sv" > "$work/release/$name.sv"
    release_sources="$release_sources $work/release/$name.sv"
    sources="$sources $rtl/$name.sv"
done
release_sources="$release_sources $models"

# Each sed script in EDITS carries a function change into the release form,
# so that the check proves the rest unchanged. A script that changes no
# release file stops the check.
for edit in ${EDITS:-}; do
    before=$(cat $work/release/*.sv | sha256sum)
    sed -i -f "$edit" $work/release/*.sv
    if [ "$(cat $work/release/*.sv | sha256sum)" = "$before" ]; then
        echo "rtl_equiv.sh: $edit changes no release file"
        exit 1
    fi
    echo "rtl_equiv.sh: release form edited by $edit"
done
sources="$sources $models"

# A macro that a model stands for loses its Liberty view, which would
# otherwise keep it a box compared at its pins.
libs="'$cells'"
lib_options="--lib $cells"
for view in $MACRO_LIBS; do
    cell=$(sed -n 's/^[[:space:]]*cell[[:space:]]*([[:space:]]*\([A-Za-z0-9_]*\).*/\1/p' "$view" | head -1)
    if [ -n "$models" ] && grep -q -E "^[[:space:]]*module[[:space:]]+$cell([[:space:]]|\(|$)" $models; then
        echo "rtl_equiv.sh: $cell read from its model"
        continue
    fi
    cp "$view" "$work/in/"
    libs="$libs, 'in/$(basename "$view")'"
    lib_options="$lib_options --lib $work/in/$(basename "$view")"
done

box_options=""
for box in $boxes; do
    box_options="$box_options --blackbox $box"
done

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# An input that the release lacks, such as scan_en of an SRAM wrapper, goes
# on a shell around the release form and is read by nothing there.
gatesyn ports --top "$module" -o "$work/release_ports.json" $release_sources > "$work/ports.log" 2>&1 \
    || { tail -20 "$work/ports.log"; exit 1; }
gatesyn ports --top "$module" -o "$work/ports.json" $sources >> "$work/ports.log" 2>&1 \
    || { tail -20 "$work/ports.log"; exit 1; }

python3 - "$work" "$module" <<'EOF'
import json
import sys

work, module = sys.argv[1:3]
release = json.load(open(f"{work}/release_ports.json"))["modules"][module]["ports"]
current = json.load(open(f"{work}/ports.json"))["modules"][module]["ports"]

added = [name for name in current if name not in release]
dropped = [name for name in release if name not in current]
if dropped or any(current[name]["direction"] != "input" for name in added):
    sys.exit(f"rtl_equiv.sh: ports of {module} differ beyond new inputs: added {added}, dropped {dropped}")
for name in release:
    if release[name]["direction"] != current[name]["direction"] or len(release[name]["bits"]) != len(current[name]["bits"]):
        sys.exit(f"rtl_equiv.sh: port {name} of {module} changed")

top = module
if added:
    top = f"{module}_release"
    lines = [f"module {top} ("]
    declarations = []
    for name, port in current.items():
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {port['direction']:6} logic {vector}{name}")
    lines.append(",\n".join(declarations))
    lines += [");", f"  {module} u_release (.*);", "endmodule", ""]
    open(f"{work}/release/shell.sv", "w").write("\n".join(lines))
    print(f"rtl_equiv.sh: release form of {module} read through a shell with the new inputs {', '.join(added)}")

open(f"{work}/release_top", "w").write(top + "\n")
open(f"{work}/reset", "w").write("rst_n\n" if "rst_n" in current else "\n")
EOF

release_top=$(cat "$work/release_top")
if [ -f "$work/release/shell.sv" ]; then
    release_sources="$release_sources $work/release/shell.sv"
fi

# ----------------------------------------------------------------------------
# Reference forms and the candidate netlist
# ----------------------------------------------------------------------------

gatesyn ref --top "$release_top" $lib_options $box_options --findings "$work/in/release.findings" \
    -o "$work/in/release.v" $release_sources > "$work/release_ref.log" 2>&1 \
    || { tail -20 "$work/release_ref.log"; exit 1; }

gatesyn ref --top "$module" $lib_options $box_options --findings "$work/in/current.findings" \
    -o "$work/in/current.v" $sources > "$work/current_ref.log" 2>&1 \
    || { tail -20 "$work/current_ref.log"; exit 1; }

# clk_core period, in picoseconds
period_ps=8928

# A modelled macro is built from registers, 16,384 bits for the larger one
memory_options=""
if [ -n "$models" ]; then
    memory_options="--mem-max-bits 16384"
fi

gatesyn --top "$module" $lib_options $box_options --same-polarity --registers keep \
    --period $period_ps --threads "$THREADS" --hints "$work/in/stages" $memory_options \
    -o "$work/in/net.v" $sources > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; exit 1; }

# A box pin that the release's box lacks is taken off the netlist copy that
# meets the release, but only where it carries an input that the job holds.
python3 - "$work/in/net.v" "$work/in/release.v.boxes" "$work/in/net_release.v" $boxes <<'EOF'
import os
import re
import sys

source, box_file, target = sys.argv[1:4]
boxes = sys.argv[4:]
held = {"scan_en"} | set(os.environ.get("HELD", "").split())

box_pins = {}
for match in re.finditer(r"module\s+(\w+)\s*\(([^)]*)\)", open(box_file).read()):
    box_pins[match.group(1)] = {pin.strip() for pin in match.group(2).split(",")}

text = open(source).read()
removed = 0

def strip(match):
    global removed
    body = match.group(2)
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        if pin in box_pins[match.group(1)]:
            continue
        if net.strip() not in held:
            sys.exit(f"rtl_equiv.sh: box pin {pin} carries {net.strip()}, which the job does not hold")
        body, count = re.subn(rf"\s*\.{pin}\({re.escape(net)}\),?", "", body, count=1)
        removed += count
    return match.group(0).replace(match.group(2), body)

for box in boxes:
    text = re.sub(rf"\b({box})\s+\S+\s*\((.*?)\);", strip, text, flags=re.S)
open(target, "w").write(text)
if removed:
    print(f"rtl_equiv.sh: {removed} box pins held at a constant left off the copy that meets the release")
EOF

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

reset_port=$(cat "$work/reset")
reset_lines=""
if [ -n "$reset_port" ]; then
    reset_lines="reset: {$reset_port: 0}
reset_cycles: 4"
fi

# release: the netlist against the release form, which proves the change.
# synthesis: the same netlist against the current form, so that the proof
# holds for the RTL and not only for the netlist.
write_job() {
    cat > "$work/$1.yaml" <<EOF
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/$3', 'in/$2.v.boxes']
verilog_design1_top: '$4'
verilog_design2_top: '$module'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk]
constants: {scan_en: 0$5}
$reset_lines
clock_gates: as_enables
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIV_WALL
report_json: $1.json
log_file: $1.log
EOF
}

# An input in HELD, which the release lacks, is held at 0 against the
# release form only, so the current form is still proved with it free.
held_constants=""
for port in ${HELD:-}; do
    held_constants="$held_constants, $port: 0"
done

write_job release release net_release.v "$release_top" "$held_constants"
write_job synthesis current net.v "$module" ""

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

check=$(basename "$work")
cd "$work"
verdict=0
for job in release synthesis; do
    status=0
    eqcheck --config $job.yaml > $job.out 2>&1 || status=$?
    echo "$check $job: exit $status"
    if [ -f $job.log ]; then
        grep -E 'Verdict|Found difference for' $job.log | sed -e 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /  /'
        grep -E 'diagnosis: (points|suspect|registers|[0-9]+ points)' $job.log | head -6 \
            | sed -e 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /  /'
    else
        tail -5 $job.out
    fi
    if [ $status -ne 0 ] && [ $verdict -eq 0 ]; then
        verdict=$status
    fi
done

exit $verdict
