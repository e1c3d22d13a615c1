#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh : scan shift simulation through every chain
# ============================================================================
#
# Usage: scripts/scan_shift_sim.sh vce_lane LANE.v
#        scripts/scan_shift_sim.sh coquimbo_vce TOP.v LANE.v
# The netlists are the scan-stitched ones of the level (a signoff
# OUT/layout/final.v). SCAN_SIM picks icarus (default) or verilator, SCAN_WORK
# the work folder. Exit status 0 on pass, 1 on a miss, 2 if it can't run.

set -u
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}

level=${1:-}
top_netlist=${2:-}
lane_netlist=${3:-}
simulator=${SCAN_SIM:-icarus}
window=${SCAN_WINDOW:-128}
threads=${SCAN_THREADS:-3}
work=${SCAN_WORK:-build/checks/scan/$level}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
sram_model=rtl/models/fakeram7_128x64.v

cannot_run() {
    echo "SCAN FAIL: $*"
    exit 2
}

# ---------------------------------------------------------------- inputs
case "$level" in
    vce_lane)
        netlists=("$top_netlist")
        ;;
    coquimbo_vce)
        netlists=("$lane_netlist" "$top_netlist")
        ;;
    *)
        cannot_run "level '$level' is neither vce_lane nor coquimbo_vce"
        ;;
esac
for file in "${netlists[@]}" "$sram_model"; do
    [ -n "$file" ] && [ -s "$file" ] || cannot_run "cannot read netlist '$file'"
done
case "$simulator" in
    verilator) tools=(yosys python3 verilator) ;;
    icarus)    tools=(yosys python3 iverilog vvp) ;;
    *)         cannot_run "SCAN_SIM '$simulator' is neither verilator nor icarus" ;;
esac
for tool in "${tools[@]}"; do
    command -v "$tool" > /dev/null || cannot_run "$tool not found"
done
rm -rf "$work"
mkdir -p "$work" || cannot_run "cannot make $work"

# ---------------------------------------------------------------- cell models
# Every flavor's cells from their typical Liberty. Yosys leaves out the
# clock gates, whose function is a state table, so their model is written here.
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

: > "$work/clock_gates.v"
for gate in $(grep -ho 'ICGx[0-9a-z]*_ASAP7_75t_[A-Z]*' "${netlists[@]}" | sort -u); do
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

# ---------------------------------------------------------------- chains
{
    for library in "${libraries[@]}"; do
        echo "read_liberty -lib $library"
    done
    echo "read_verilog -lib $sram_model"
    for netlist in "${netlists[@]}"; do
        echo "read_verilog $netlist"
    done
    echo "hierarchy -top $level"
    echo "flatten"
    echo "write_json $work/flat.json"
} > "$work/flatten.ys"
yosys -q -l "$work/flatten.log" "$work/flatten.ys" > /dev/null 2>&1 || cannot_run "yosys could not read the netlists, see $work/flatten.log"

python3 scripts/scan_chains.py "$work/flat.json" "$level" "$work/chains.txt" | tee "$work/chains.log"
traced=${PIPESTATUS[0]}
[ "$traced" -le 1 ] || cannot_run "the chains could not be traced"
[ -s "$work/chains.txt" ] || { echo "SCAN FAIL: no chain could be traced"; exit 1; }

# ---------------------------------------------------------------- testbench
# scan_en rises one cycle before the first shift edge, as a tester drives
# it. After shift edge k, scan_out[c] shows the bit shifted in at edge
# k - length + 1, inverted once for every inversion on the chain.
chain_setup=$(awk '{ printf "        length[%d] = %d;\n        parity[%d] = %d;\n", $1, $2, $1, $3 }' "$work/chains.txt")
longest=$(awk 'BEGIN { m = 0 } $2 > m { m = $2 } END { print m }' "$work/chains.txt")
if [ "$level" = coquimbo_vce ]; then
    test_port=".test_mode(test_mode),"
else
    test_port=""
fi

cat > "$work/scan_shift_tb.v" <<EOF
\`timescale 1ns/1ps
module scan_shift_tb;
    localparam integer WINDOW = $window;
    localparam integer EDGES  = $longest + $window;

    reg        clk       = 1'b0;
    reg        scan_en   = 1'b0;
    reg        test_mode = 1'b1;
    reg  [7:0] scan_in   = 8'h00;
    wire [7:0] scan_out;

    integer length [0:7];
    integer parity [0:7];
    integer errors [0:7];
    integer checked [0:7];
    integer chain;
    integer edge_index;
    integer position;
    integer failed;
    reg     expected;

    $level dut (
        .clk(clk),
        $test_port
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Pattern bit k of chain c, different for every chain
    function pattern_bit;
        input integer chain_index;
        input integer bit_index;
        reg [31:0] hash;
        begin
            hash = bit_index * 32'h9e3779b1 + (chain_index + 1) * 32'h85ebca6b;
            hash = hash ^ (hash >> 15);
            hash = hash * 32'h2c1b3c6d;
            hash = hash ^ (hash >> 12);
            pattern_bit = hash[7];
        end
    endfunction

    always #5 clk = ~clk;

    initial begin
        for (chain = 0; chain < 8; chain = chain + 1) begin
            length[chain] = 0;
            parity[chain] = 0;
            errors[chain] = 0;
            checked[chain] = 0;
        end
$chain_setup

        // capture edges, then scan_en a full cycle ahead of the first shift edge
        repeat (3) @(posedge clk);
        #1;
        scan_en = 1'b1;
        for (chain = 0; chain < 8; chain = chain + 1)
            scan_in[chain] = pattern_bit(chain, 0);

        for (edge_index = 0; edge_index < EDGES; edge_index = edge_index + 1) begin
            @(posedge clk);
            #1;
            for (chain = 0; chain < 8; chain = chain + 1) begin
                position = edge_index - length[chain] + 1;
                if (length[chain] > 0 && position >= 0 && position < WINDOW) begin
                    expected = pattern_bit(chain, position) ^ (parity[chain] != 0);
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] == 0)
                            \$display("chain %0d: first mismatch at shift edge %0d, bit %0d, expected %b, got %b",
                                      chain, edge_index, position, expected, scan_out[chain]);
                        errors[chain] = errors[chain] + 1;
                    end
                end
                scan_in[chain] = pattern_bit(chain, edge_index + 1);
            end
        end

        failed = 0;
        for (chain = 0; chain < 8; chain = chain + 1) begin
            if (length[chain] == 0) begin
                \$display("chain %0d: not simulated, no traced length", chain);
                failed = 1;
            end else begin
                \$display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], checked[chain]);
                if (errors[chain] != 0 || checked[chain] != WINDOW)
                    failed = 1;
            end
        end
        if (failed)
            \$display("SCAN SIM FAIL");
        else
            \$display("SCAN SIM PASS");
        \$finish;
    end
endmodule
EOF

# ---------------------------------------------------------------- simulation
sources=("$work/cells.v" "$work/clock_gates.v" "$sram_model" "${netlists[@]}" "$work/scan_shift_tb.v")
if [ "$simulator" = verilator ]; then
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
        --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift "${sources[@]}" \
        > "$work/build.log" 2>&1 || cannot_run "verilator build failed, see $work/build.log"
    "$work/obj/scan_shift" > "$work/sim.log" 2>&1
else
    iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" "${sources[@]}" \
        > "$work/build.log" 2>&1 || cannot_run "iverilog build failed, see $work/build.log"
    vvp -n "$work/scan_shift.vvp" > "$work/sim.log" 2>&1
fi
cat "$work/sim.log"

# ---------------------------------------------------------------- verdict
if ! grep -q "^SCAN SIM PASS" "$work/sim.log"; then
    grep -q "^SCAN SIM FAIL" "$work/sim.log" || cannot_run "the simulation ended without a verdict, see $work/sim.log"
    echo "SCAN FAIL: $level, shift mismatch"
    exit 1
fi
if [ "$traced" -ne 0 ]; then
    echo "SCAN FAIL: $level, chains shift but the netlist has misses above"
    exit 1
fi
echo "SCAN PASS: $level, $(wc -l < "$work/chains.txt") chains"
exit 0
