#!/bin/sh
# ============================================================================
# sram_views.sh  Run-time copies of the SRAM LEF and Liberty views
# ============================================================================

# The Liberty copy drops the 0.04 ns slew limit on address and mask pins,
# which no cell meets. The limit the design is held to is the SDC's own,
# and the pins are listed as macro pins in the sign-off configuration.
# The LEF copy gives every input pin a gate area, so that antenna repair
# protects the nets into the macros.

set -eu

out=$1
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    lib=${macro}_TT_1p8V_25C.lib

    sed -e '/^[[:space:]]*max_transition[[:space:]]*:[[:space:]]*0\.04[[:space:]]*;/d' \
        "$kit/lib/$lib" > "$out/$lib.tmp"
    if grep -q 'max_transition *: *0\.04' "$out/$lib.tmp"; then
        echo "sram_views.sh: slew limit left in $lib" >&2
        exit 1
    fi
    mv "$out/$lib.tmp" "$out/$lib"

    sed -e 's/^\([[:space:]]*\)DIRECTION[[:space:]]\+INPUT[[:space:]]*;[[:space:]]*$/&\n\1ANTENNAGATEAREA 0.06 ;/' \
        "$kit/lef/$macro.lef" > "$out/$macro.lef.tmp"
    inputs=$(grep -c 'DIRECTION[[:space:]]\+INPUT' "$out/$macro.lef.tmp")
    areas=$(grep -c 'ANTENNAGATEAREA 0.06 ;' "$out/$macro.lef.tmp")
    if [ "$inputs" -eq 0 ] || [ "$inputs" -ne "$areas" ]; then
        echo "sram_views.sh: $areas gate areas for $inputs inputs in $macro.lef" >&2
        exit 1
    fi
    mv "$out/$macro.lef.tmp" "$out/$macro.lef"
done
