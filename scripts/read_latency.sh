#!/bin/bash
# ============================================================================
# read_latency.sh : per-lane read latency runs of the testbench
# ============================================================================
#
# Usage: scripts/read_latency.sh [-t TEST]... [FILE.sv]...
# A FILE.sv given here stands in for the file of the same name in tb/.
# READ_LATENCY_SOURCE names another folder that holds rtl/, tb/ and
# tests/cases (a patched copy), with the files of the design file.
# READ_LATENCY_JOBS sets the build threads (3).
# Exit status 0 on pass, 1 on a failed run or lane, 2 if the check can't run.

set -u
cd "$(dirname "$0")/.."

work=${READ_LATENCY_DIR:-build/read_latency}
source=""
tests=()
replacements=()
while [ $# -gt 0 ]; do
    case "$1" in
        -t) tests+=("$2"); shift 2 ;;
        *)  replacements+=("$1"); shift ;;
    esac
done

# Runs of the bench in which every lane is read
if [ ${#tests[@]} -eq 0 ]; then
    tests=(workload ties core_reset drop_enable windows rotation)
fi

for tool in verilator python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "READ LATENCY FAIL: $tool not found"
        exit 2
    fi
done
mkdir -p "$work" || exit 2
work=$(cd "$work" && pwd) || exit 2
if [ -n "${READ_LATENCY_SOURCE:-}" ]; then
    source=$(cd "$READ_LATENCY_SOURCE" 2> /dev/null && pwd)/
    if [ "$source" = "/" ]; then
        echo "READ LATENCY FAIL: source folder $READ_LATENCY_SOURCE not found"
        exit 2
    fi
fi

# ---------------------------------------------------------------- sources
design=designs/coquimbo_vce.json
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if [ $? -ne 0 ] || [ -z "$rtl" ]; then
    echo "READ LATENCY FAIL: no file list read from $design"
    exit 2
fi
mapfile -t sources <<< "$rtl"
sources=("${sources[@]/#/$source}")

bench=()
for file in "$source"tb/coquimbo_vce_tb.sv "$source"tb/vce_read_latency.sv; do
    for replacement in "${replacements[@]+"${replacements[@]}"}"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
            file=$replacement
        fi
    done
    bench+=("$file")
done
for replacement in "${replacements[@]+"${replacements[@]}"}"; do
    case "$(basename "$replacement")" in
        coquimbo_vce_tb.sv|vce_read_latency.sv) ;;
        *) echo "READ LATENCY FAIL: $replacement replaces no bench file in ${source}tb/"; exit 2 ;;
    esac
done
for file in "${sources[@]}" "${bench[@]}" "$source"rtl/models/fakeram7_128x64.v "$source"tb/models/vce_tie_cells.v; do
    if [ ! -f "$file" ]; then
        echo "READ LATENCY FAIL: $file not found"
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

# ---------------------------------------------------------------- build
rm -rf "$work/obj"
verilator --binary --timing --assert -j "${READ_LATENCY_JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module coquimbo_vce_tb -Mdir "$work/obj" \
    "${sources[@]}" "$source"rtl/models/fakeram7_128x64.v "$source"tb/models/vce_tie_cells.v "$work/icg_model.v" "${bench[@]}" \
    > "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$work/obj/Vcoquimbo_vce_tb" ]; then
    tail -n 40 "$work/build.log"
    echo "READ LATENCY FAIL: verilator could not build the bench"
    exit 2
fi

# ---------------------------------------------------------------- runs
# The limit is the specification's, section 8.3. The monitor fails a slower
# read inside the run as well.
limit=7
failed=0
worst=(0 0 0 0)
for test in "${tests[@]}"; do
    log=$work/$test.log
    # The bench reads tests/cases from the folder that it starts in.
    ( cd "${source:-.}" && timeout --kill-after=10 300 "$work/obj/Vcoquimbo_vce_tb" "+test=$test" ) > "$log" 2>&1
    status=$?
    grep -E '^(read latency|BENCH FAIL)' "$log" | sed "s/^/$test: /"

    if [ $status -eq 124 ] || [ $status -eq 137 ]; then
        echo "READ LATENCY FAIL: run $test stopped after 300 s"
        failed=1
    elif [ $status -ne 0 ]; then
        echo "READ LATENCY FAIL: run $test exited with $status"
        failed=1
    fi
    if grep -q '^BENCH FAIL' "$log" || ! grep -q '^BENCH PASS' "$log"; then
        echo "READ LATENCY FAIL: bench run $test did not pass"
        failed=1
    fi

    # every lane once, as a whole number within the limit
    latencies=""
    lanes_read=0
    for lane in 0 1 2 3; do
        figures=$(grep -c "^FIGURE read_latency_lane$lane " "$log")
        value=$(sed -n "s/^FIGURE read_latency_lane$lane \([0-9][0-9]*\)\$/\1/p" "$log")
        if [ "$figures" -eq 0 ]; then
            echo "READ LATENCY FAIL: run $test gave no read latency for lane $lane"
            failed=1
        elif [ "$figures" -ne 1 ] || [ "$(printf '%s\n' "$value" | grep -c .)" -ne 1 ]; then
            echo "READ LATENCY FAIL: run $test: unreadable read latency of lane $lane"
            grep "^FIGURE read_latency_lane$lane " "$log"
            failed=1
        elif [ "$value" -gt "$limit" ]; then
            echo "READ LATENCY FAIL: run $test: lane $lane read latency $value cycles, limit $limit"
            failed=1
        else
            latencies="$latencies $value"
            lanes_read=$((lanes_read + 1))
            if [ "$value" -gt "${worst[$lane]}" ]; then
                worst[$lane]=$value
            fi
        fi
    done
    if [ $lanes_read -eq 4 ]; then
        printf 'run %-12s lanes 0 to 3 read in%s cycles\n' "$test" "$latencies"
    fi
done

if [ $failed -ne 0 ]; then
    exit 1
fi
for lane in 0 1 2 3; do
    echo "FIGURE read_latency_lane$lane ${worst[$lane]}"
done
echo "READ LATENCY PASS: ${#tests[@]} runs, every lane read within $limit cycles"
exit 0
