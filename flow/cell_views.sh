#!/bin/sh
# ============================================================================
# cell_views.sh  Run-time copy of the cell LEF for antenna repair
# ============================================================================

# The kit's LEF gives the diode cell's pin a gate area beside its diffusion
# area. Antenna repair then counts each diode as more gate on the net, which
# lowers the ratio fourfold on a small gate, and stops a diode or more short
# of what the library's sign-off view (diffusion only) needs. The copy keeps
# only the diffusion area of that pin.

set -eu

out=$1
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
mkdir -p "$(dirname "$out")"

awk '
    /^MACRO sky130_fd_sc_hd__diode_2$/ { inside = 1 }
    /^END sky130_fd_sc_hd__diode_2$/   { inside = 0 }
    inside && /ANTENNAGATEAREA/        { removed++; next }
    { print }
    END { if (removed != 1) exit 1 }
' "$kit" > "$out.tmp" || {
    echo "cell_views.sh: the diode pin's gate area was not found once in $kit" >&2
    exit 1
}
mv "$out.tmp" "$out"
