#!/bin/bash
# ============================================================================
# xcheck.sh : four-state check of control outputs after reset
# ============================================================================
#
# Usage: scripts/xcheck.sh [-D DEFINE]... [FILE.v]...
# A FILE.v given here stands in for the file of the same name in rtl/.
# XCHECK_SOURCE names another folder that holds rtl/ and tb/ (a patched copy).
# Exit status 0 on pass, 1 on an unknown output, 2 if the check can't run.

set -u
cd "$(dirname "$0")/.."

work=${XCHECK_DIR:-build/xcheck}
source=${XCHECK_SOURCE:+$XCHECK_SOURCE/}
defines=()
replacements=()
while [ $# -gt 0 ]; do
    case "$1" in
        -D) defines+=("-D$2"); shift 2 ;;
        *)  replacements+=("$1"); shift ;;
    esac
done

for tool in iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "XCHECK FAIL: $tool not found"
        exit 2
    fi
done
mkdir -p "$work" || exit 2
for file in "$source"rtl/coquimbo_vce.v "$source"rtl/models/fakeram7_128x64.v "$source"tb/models/vce_tie_cells.v \
    "$source"tb/vce_xcheck_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "XCHECK FAIL: $file not found"
        exit 2
    fi
done

# ---------------------------------------------------------------- sources
sources=()
for file in "$source"rtl/*.v; do
    for replacement in "${replacements[@]+"${replacements[@]}"}"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
            file=$replacement
        fi
    done
    sources+=("$file")
done
for replacement in "${replacements[@]+"${replacements[@]}"}"; do
    if [ ! -f "${source}rtl/$(basename "$replacement")" ] || [ ! -f "$replacement" ]; then
        echo "XCHECK FAIL: $replacement replaces no file in ${source}rtl/"
        exit 2
    fi
done

# The kit has no simulation model of the low-VT clock gate, so a
# four-state latch model stands in for it here.
cat > "$work/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable_latch;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch <= ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
MODEL

# ---------------------------------------------------------------- run
iverilog -g2012 -o "$work/xcheck.vvp" -s vce_xcheck_tb "${defines[@]+"${defines[@]}"}" \
    "${sources[@]}" "$source"rtl/models/fakeram7_128x64.v "$source"tb/models/vce_tie_cells.v "$work/icg_model.v" \
    "$source"tb/vce_xcheck_tb.sv \
    > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
    cat "$work/build.log"
    echo "XCHECK FAIL: iverilog could not build the check"
    exit 2
fi

vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1
status=$?
cat "$work/xcheck.log"
if [ $status -ne 0 ]; then
    echo "XCHECK FAIL: vvp exited with $status"
    exit 2
fi
if grep -q '^XCHECK FAIL' "$work/xcheck.log" || ! grep -q '^XCHECK PASS' "$work/xcheck.log"; then
    exit 1
fi
exit 0
