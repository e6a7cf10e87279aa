#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_scan_tie.sh
# Scan output tie bench on the RTL or an edited copy
# -----------------------------------------------------------------------------
# Usage: tests/scan/run_scan_tie.sh [TOP_EDIT]
# TOP_EDIT is a sed file applied to a copy of rtl/sapodilla_aqm.sv, for
# example tests/cases/scan_out_tied_high.sed, with which the bench must fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
edit=${1:-}
build=$root/build/scan_tie
kit=$FLOW_HOME/platforms/asap7
rm -rf "$build"
mkdir -p "$build/models" "$build/rtl"
cd "$root"

fail() {
    echo "SCAN TIE FAIL: $1"
    exit 1
}

# SRAM models with a write that replaces the word
for macro in fakeram_256x128 fakeram7_256x32 fakeram7_256x34; do
    sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/verilog/$macro.v" > "$build/models/$macro.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$build/models/$macro.v" || fail "write fix not applied to $macro"
done

# RTL copy, edited where asked
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json not read"
for file in $files; do
    cp "$file" "$build/rtl/" || fail "no $file"
done
if [ -n "$edit" ]; then
    sed -f "$edit" rtl/sapodilla_aqm.sv > "$build/rtl/sapodilla_aqm.sv" || fail "sed -f $edit"
    changed=$(diff rtl/sapodilla_aqm.sv "$build/rtl/sapodilla_aqm.sv" | grep -c '^>')
    [ "$changed" -eq 1 ] || fail "$edit changed $changed lines of rtl/sapodilla_aqm.sv, not one"
fi

# build and run
copies=$(for file in $files; do echo "$build/rtl/$(basename "$file")"; done)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module aqm_scan_tie_tb -Mdir "$build/obj" \
    tests/scan/asap7_icg_models.sv "$build"/models/*.v $copies tests/scan/scan_tie_tb.sv \
    > "$build/verilator.log" 2>&1 || fail "verilator (see $build/verilator.log)"
"$build/obj/Vaqm_scan_tie_tb" +seed=1 | tee "$build/run.log"
tail -n 5 "$build/run.log" | grep -q '^BENCH PASS$' || fail "bench did not pass${edit:+ with $edit}"
echo "SCAN TIE PASS${edit:+ with $edit}"
