#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# reset_xcheck.sh
# Four-state Icarus check of the ports after reset
# -----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/checks/reset_xcheck
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
cd "$root"

fail() {
    echo "reset_xcheck FAIL: $*"
    exit 1
}

# =============================================================================
# Options
# =============================================================================
# --substitute rtl/name.sv=other.sv compiles other.sv in place of a design file
declare -A substitute=()
while [ $# -gt 0 ]; do
    case $1 in
        --substitute)
            [ $# -ge 2 ] || fail "--substitute needs FILE=REPLACEMENT"
            case $2 in
                *=*) substitute[${2%%=*}]=${2#*=} ;;
                *)   fail "--substitute needs FILE=REPLACEMENT, got $2" ;;
            esac
            shift 2
            ;;
        *)
            fail "unknown option $1"
            ;;
    esac
done

for tool in python3 iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done

# =============================================================================
# Sources
# =============================================================================
design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
    fail "design.json not readable"
[ -n "$design_files" ] || fail "design.json lists no files"

sources=""
for file in $design_files; do
    source=$file
    if [ -n "${substitute[$file]:-}" ]; then
        source=${substitute[$file]}
        unset "substitute[$file]"
        echo "substituted $file by $source"
    fi
    [ -f "$source" ] || fail "$source missing"
    sources="$sources $source"
done
for file in "${!substitute[@]}"; do
    fail "$file is not a design file"
done

# Derived SRAM models
# Icarus rejects the edge path in the kit's specify blocks. The block holds
# timing placeholders only, so the copies drop it and keep the function and
# its X behaviour unchanged.
mkdir -p "$build"
models=""
for macro in fakeram_256x128 fakeram7_256x32 fakeram7_256x34; do
    [ -f "$kit/$macro.v" ] || fail "$kit/$macro.v missing"
    sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$kit/$macro.v" > "$build/$macro.v"
    grep -q specify "$build/$macro.v" && fail "specify block left in $macro"
    grep -q "rd_out <= 'x;" "$build/$macro.v" || fail "X read of $macro not found"
    models="$models $build/$macro.v"
done

# The clock gate cell and its latch primitive
stdcells=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$stdcells" ] || fail "$stdcells missing"

# =============================================================================
# Compile and run
# =============================================================================
if ! iverilog -g2012 -s reset_xcheck_tb -o "$build/reset_xcheck.vvp" \
        tests/reset/reset_xcheck_tb.sv $sources $models "$stdcells" > "$build/compile.log" 2>&1; then
    cat "$build/compile.log"
    fail "Icarus compile failed (see $build/compile.log)"
fi

timeout 600 vvp -n "$build/reset_xcheck.vvp" > "$build/run.log" 2>&1
status=$?
grep -E '^(ok|FAIL|--) ' "$build/run.log"
[ $status -eq 0 ] || fail "simulation ended with status $status (see $build/run.log)"

verdict=$(grep -E '^reset_xcheck_tb (PASS|FAIL)' "$build/run.log" | tail -n 1)
case $verdict in
    "reset_xcheck_tb PASS")
        echo "reset_xcheck PASS"
        ;;
    "")
        fail "no verdict in $build/run.log"
        ;;
    *)
        fail "${verdict#reset_xcheck_tb FAIL }"
        ;;
esac
