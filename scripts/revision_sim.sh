#!/usr/bin/env bash
# ============================================================================
# revision_sim.sh : VCE_ID read from the top netlist and its moved copies
# ============================================================================
#
# Usage: scripts/revision_sim.sh TOP.v [LANE.v]
# Without LANE.v the partitions are the idle stub of tb/vce_lane_stub.v.
# REVISION_METAL is the metal revision the netlist must read (default 0),
# REVISION_SIM picks icarus (default) or verilator, REVISION_WORK the work
# folder. Exit status 0 on pass, 1 on a wrong read, 2 if it can't run.

set -u
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}

top_netlist=${1:-}
lane_netlist=${2:-}
metal=${REVISION_METAL:-0}
# Icarus is the default because it is four-state: a bit whose net is open
# in a copy reads unknown there, where Verilator would read 0.
simulator=${REVISION_SIM:-icarus}
threads=${REVISION_THREADS:-2}
work=${REVISION_WORK:-build/checks/revision/sim}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
sram_model=rtl/models/fakeram7_128x64.v
bench=tb/vce_revision_tb.sv

cannot_run() {
    echo "REVISION FAIL: $*"
    exit 2
}

# ---------------------------------------------------------------- inputs
[ -n "$top_netlist" ] && [ -s "$top_netlist" ] || cannot_run "cannot read top netlist '$top_netlist'"
if [ -n "$lane_netlist" ]; then
    [ -s "$lane_netlist" ] || cannot_run "cannot read partition netlist '$lane_netlist'"
    partition=$lane_netlist
else
    partition=tb/vce_lane_stub.v
fi
for file in "$sram_model" "$bench" "$partition"; do
    [ -s "$file" ] || cannot_run "cannot read $file"
done
[[ "$metal" =~ ^([0-9]|1[0-5])$ ]] || cannot_run "REVISION_METAL '$metal' is not 0 to 15"
case "$simulator" in
    verilator) tools=(yosys python3 verilator) ;;
    icarus)    tools=(yosys python3 iverilog vvp) ;;
    *)         cannot_run "REVISION_SIM '$simulator' is neither verilator nor icarus" ;;
esac
for tool in "${tools[@]}"; do
    command -v "$tool" > /dev/null || cannot_run "$tool not found"
done
rm -rf "$work"
mkdir -p "$work" || cannot_run "cannot make $work"

# ---------------------------------------------------------------- cell models
# As in the scan shift simulation: every flavor's cells from their typical
# Liberty, and a latch model for the clock gates, whose function Yosys drops.
libraries=()
for group in AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz \
             SEQ_%_TT_nldm_220123.lib SIMPLE_%_TT_nldm_211120.lib.gz; do
    for flavor in LVT RVT SLVT; do
        library=$kit/asap7sc7p5t_${group/\%/$flavor}
        [ -r "$library" ] || cannot_run "cannot read $library"
        libraries+=("$library")
    done
done

{
    for library in "${libraries[@]}"; do
        echo "read_liberty -ignore_miss_func $library"
    done
    echo "write_verilog -noattr $work/cells.v"
} > "$work/cells.ys"
yosys -q -l "$work/cells.log" "$work/cells.ys" > /dev/null 2>&1 || cannot_run "yosys could not model the cells, see $work/cells.log"
for tie in TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R; do
    grep -q "^module $tie(" "$work/cells.v" || cannot_run "no model of $tie in $work/cells.v"
done

: > "$work/clock_gates.v"
for gate in $(grep -ho 'ICGx[0-9a-z]*_ASAP7_75t_[A-Z]*' "$top_netlist" $lane_netlist | sort -u); do
    grep -q "^module $gate(" "$work/cells.v" && continue
    cat >> "$work/clock_gates.v" <<EOF
module $gate (CLK, ENA, SE, GCLK);
    input CLK;
    input ENA;
    input SE;
    output GCLK;
    reg enable_latch;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
EOF
done

# ---------------------------------------------------------------- netlists
# The netlist as it is, then one copy for each bit with its net moved to the
# other cell of its pair, which must read that bit inverted.
base=$(( 0x56434530 | metal ))
runs=(base)
netlists=("$top_netlist")
expects=("$(printf %08x $base)")
for bit in 0 1 2 3; do
    python3 scripts/revision_move.py "$top_netlist" $bit "$work/moved_bit$bit.v" | tee "$work/moved_bit$bit.log"
    [ "${PIPESTATUS[0]}" -eq 0 ] || cannot_run "bit $bit could not be moved in $top_netlist"
    runs+=("bit$bit")
    netlists+=("$work/moved_bit$bit.v")
    expects+=("$(printf %08x $(( base ^ (1 << bit) )))")
done

# ---------------------------------------------------------------- simulation
failed=0
for index in "${!runs[@]}"; do
    run=${runs[$index]}
    sources=("$work/cells.v" "$work/clock_gates.v" "$sram_model" "$partition" "${netlists[$index]}" "$bench")
    log=$work/$run.log
    start=$(date +%s)
    if [ "$simulator" = verilator ]; then
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
            --top-module vce_revision_tb -Mdir "$work/obj_$run" -o revision_sim "${sources[@]}" \
            > "$work/build_$run.log" 2>&1 || cannot_run "verilator build of $run failed, see $work/build_$run.log"
        timeout 600 "$work/obj_$run/revision_sim" +expect=${expects[$index]} > "$log" 2>&1
    else
        iverilog -g2012 -s vce_revision_tb -o "$work/$run.vvp" "${sources[@]}" \
            > "$work/build_$run.log" 2>&1 || cannot_run "iverilog build of $run failed, see $work/build_$run.log"
        timeout 600 vvp -n "$work/$run.vvp" +expect=${expects[$index]} > "$log" 2>&1
    fi
    seconds=$(( $(date +%s) - start ))
    if grep -q "^REVISION SIM PASS" "$log"; then
        echo "REVISION PASS $run: $(grep -m 1 '^REVISION READ' "$log" | sed 's/^REVISION READ //') ($seconds s)"
    elif grep -q "^REVISION SIM FAIL" "$log"; then
        echo "REVISION FAIL $run: $(grep -m 1 '^REVISION SIM FAIL' "$log" | sed 's/^REVISION SIM FAIL: //') ($seconds s)"
        failed=1
    else
        cannot_run "$run ended without a verdict (time limit 600 s), see $log"
    fi
done

# ---------------------------------------------------------------- verdict
if [ $failed -ne 0 ]; then
    echo "REVISION FAIL: a read of VCE_ID was wrong"
    exit 1
fi
echo "REVISION PASS: VCE_ID $(printf %08x $base), and every moved copy read its bit inverted"
exit 0
