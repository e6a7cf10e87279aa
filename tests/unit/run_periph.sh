#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_periph.sh
# Lint and unit testbenches of the peripheral units
# -----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/periph
kit=$FLOW_HOME/platforms/asap7
mkdir -p "$build/models" "$build/stubs"
cd "$root"

# -----------------------------------------------------------------------------
# Derived SRAM models
# -----------------------------------------------------------------------------
# The kit models OR a write into the old word. A write must replace the word,
# so the copies under build/ are corrected before simulation.
for macro in fakeram_256x128 fakeram7_256x32 fakeram7_256x34; do
    sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
        "$kit/verilog/$macro.v" > "$build/models/$macro.v"
    if ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/models/$macro.v"; then
        echo "FAIL: write fix not applied to $macro"
        exit 1
    fi
done

# Port-only cells for lint
cat > "$build/stubs/kit_stubs.sv" <<'STUB'
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
/* verilator lint_off DECLFILENAME */
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule
module fakeram_256x128 (output logic [127:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                        input logic [127:0] wd_in, input logic clk, input logic ce_in);
endmodule
module fakeram7_256x32 (output logic [31:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                        input logic [31:0] wd_in, input logic clk, input logic ce_in);
endmodule
module fakeram7_256x34 (output logic [33:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                        input logic [33:0] wd_in, input logic clk, input logic ce_in);
endmodule
STUB

status=0
units="aqm_sync aqm_reset_sync aqm_clock_gate aqm_sram_256x128 aqm_sram_256x32 aqm_sram_256x34
       aqm_evt_fifo aqm_vrd_fifo aqm_init aqm_counters aqm_regs_core aqm_ahb"

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------
for unit in $units; do
    needed="rtl/$unit.sv"
    case $unit in
        aqm_regs_core|aqm_ahb) needed="rtl/aqm_sync.sv $needed" ;;
    esac
    if verilator --lint-only -Wall --top-module "$unit" "$build/stubs/kit_stubs.sv" $needed \
           > "$build/lint_$unit.log" 2>&1; then
        echo "LINT PASS $unit"
    else
        echo "LINT FAIL $unit (see $build/lint_$unit.log)"
        status=1
    fi
done

files=""
for unit in $units; do
    files="$files rtl/$unit.sv"
done
if yosys -q -l "$build/yosys_read.log" -p "
        read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
        read_liberty -lib $kit/lib/NLDM/fakeram_256x128.lib
        read_liberty -lib $kit/lib/NLDM/fakeram7_256x32.lib
        read_liberty -lib $kit/lib/NLDM/fakeram7_256x34.lib
        read_slang $files
        hierarchy -check
        proc
        check -assert" > /dev/null 2>&1; then
    echo "LINT PASS yosys read_slang"
else
    echo "LINT FAIL yosys read_slang (see $build/yosys_read.log)"
    status=1
fi

# -----------------------------------------------------------------------------
# Unit testbenches
# -----------------------------------------------------------------------------
models="$build/models/fakeram_256x128.v $build/models/fakeram7_256x32.v $build/models/fakeram7_256x34.v"

run_bench() {
    local bench=$1
    shift
    local work=$build/obj_$bench
    rm -rf "$work"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
             --top-module "$bench" --Mdir "$work" -o "$bench" \
             "$@" "tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1; then
        echo "FAIL $bench: build (see $build/$bench.build.log)"
        status=1
        return
    fi
    "$work/$bench" > "$build/$bench.log" 2>&1
    local verdict
    verdict=$(grep -E "^$bench (PASS|FAIL)" "$build/$bench.log" | tail -n 1)
    echo "${verdict:-FAIL $bench: no verdict (see $build/$bench.log)}"
    case $verdict in
        "$bench PASS"*) ;;
        *) status=1 ;;
    esac
}

run_bench aqm_sync_tb       rtl/aqm_sync.sv rtl/aqm_reset_sync.sv
run_bench aqm_sram_tb       rtl/aqm_sram_256x128.sv rtl/aqm_sram_256x32.sv rtl/aqm_sram_256x34.sv $models
run_bench aqm_evt_fifo_tb   rtl/aqm_evt_fifo.sv
run_bench aqm_vrd_fifo_tb   rtl/aqm_vrd_fifo.sv
run_bench aqm_init_tb       rtl/aqm_init.sv
run_bench aqm_counters_tb   rtl/aqm_counters.sv rtl/aqm_sram_256x128.sv $models
run_bench aqm_crossing_tb   rtl/aqm_sync.sv rtl/aqm_reset_sync.sv rtl/aqm_init.sv rtl/aqm_counters.sv \
                            rtl/aqm_regs_core.sv rtl/aqm_ahb.sv rtl/aqm_sram_256x128.sv \
                            rtl/aqm_sram_256x34.sv $models

# The clock gate needs the kit's latch primitive, which Icarus reads
stdcells=$kit/verilog/stdcell
if iverilog -g2012 -o "$build/aqm_clock_gate_tb.vvp" tests/unit/aqm_clock_gate_tb.sv rtl/aqm_clock_gate.sv \
       "$stdcells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$stdcells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
       > "$build/aqm_clock_gate_tb.build.log" 2>&1; then
    vvp -n "$build/aqm_clock_gate_tb.vvp" > "$build/aqm_clock_gate_tb.log" 2>&1
    grep -E "PASS|FAIL" "$build/aqm_clock_gate_tb.log" | tail -n 1
    grep -q "aqm_clock_gate_tb PASS" "$build/aqm_clock_gate_tb.log" || status=1
else
    echo "FAIL aqm_clock_gate_tb: build (see $build/aqm_clock_gate_tb.build.log)"
    status=1
fi

if [ "$status" -eq 0 ]; then
    echo "PERIPHERAL UNITS PASS"
else
    echo "PERIPHERAL UNITS FAIL"
fi
exit "$status"
