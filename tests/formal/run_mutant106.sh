#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_mutant106.sh
# Induction proof that counter-buffer mutant 106 is inert
# -----------------------------------------------------------------------------
# Usage: tests/formal/run_mutant106.sh [RTL_DIR] [COUNTERS_EDIT]
# COUNTERS_EDIT is a sed file applied to both copies of aqm_counters, for
# example tests/cases/mutant106_counters_bad.sed, with which the proof must
# fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
edit=${2:-}
build=$root/build/formal_mutant106
rm -rf "$build"
mkdir -p "$build"
cd "$root"

fail() {
    echo "MUTANT 106 PROOF FAIL: $1"
    exit 1
}

# -----------------------------------------------------------------------------
# Real and mutant copies
# -----------------------------------------------------------------------------
source=$build/aqm_counters.sv
cp "$rtl/aqm_counters.sv" "$source"
if [ -n "$edit" ]; then
    sed -f "$edit" "$rtl/aqm_counters.sv" > "$source" || fail "edit $edit did not apply"
    cmp -s "$rtl/aqm_counters.sv" "$source" && fail "edit $edit changed nothing"
fi

# Mutant 106 holds merge at 1 in the guard of the merge write into
# entry_delta_q. The edit must change exactly one line.
sed -e 's/^module aqm_counters /module aqm_counters_mutant /' \
    -e 's/^\( *if (\)merge & match_q\[i\]) begin$/\11'"'"'b1 \& match_q[i]) begin/' \
    "$source" > "$build/aqm_counters_mutant.sv"
changed=$(diff "$source" "$build/aqm_counters_mutant.sv" | grep -c '^>')
[ "$changed" -eq 2 ] || fail "mutant 106 not applied to $rtl/aqm_counters.sv ($changed lines changed)"

# Claims and state inside each copy
claims=$build/claims.sv
cat > "$claims" <<'CLAIMS'

    // -------------------------------------------------------------------------
    // Claims
    // -------------------------------------------------------------------------
    // claim_guard holds when no entry is matched without a merge, which is
    // the only state in which the mutant's guard differs from the real one.
    (* keep *) logic claim_guard;
    (* keep *) logic claim_merges;
    (* keep *) logic claim_pointers;

    assign claim_guard    = &(~match_q | {DEPTH{merge}});
    assign claim_merges   = ~update_valid_q | (|match_q);
    assign claim_pointers = (head_q < INDEX_WIDTH'(DEPTH)) & (tail_q < INDEX_WIDTH'(DEPTH));

    // Every register, for the comparison of the two copies
    localparam int ENTRY_WIDTH = 1 + 8 + $bits(delta_t);

    (* keep *) logic [DEPTH*ENTRY_WIDTH-1:0] state_entries;
    (* keep *) logic [2*INDEX_WIDTH+2*$bits(delta_t)+DEPTH+200:0] state_engine;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            state_entries[i*ENTRY_WIDTH +: ENTRY_WIDTH] = {entry_valid_q[i], entry_function_q[i],
                                                          entry_delta_q[i]};
        end
    end

    assign state_engine = {head_q, tail_q, phase_q, wait_count_q, read_done_q,
                           update_valid_q, update_function_q, update_delta_q, match_q,
                           access_rmw_q, access_read_q, access_function_q, access_word_q,
                           access_delta_q, write_valid_q, write_function_q, write_line_q,
                           read_data_q, credit_q};

CLAIMS

for copy in aqm_counters aqm_counters_mutant; do
    file=$build/$copy.sv
    last=$(grep -n '^endmodule' "$file" | tail -n 1 | cut -d: -f1)
    [ -n "$last" ] || fail "no endmodule in $file"
    { head -n $((last - 1)) "$file"; cat "$claims"; tail -n +"$last" "$file"; } > "$file.tmp"
    mv "$file.tmp" "$file"
done

# -----------------------------------------------------------------------------
# Miter at the block's depth
# -----------------------------------------------------------------------------
# DEPTH is CREDITS of sapodilla_aqm (PEB_DEPTH 14 plus 8).
miter=$build/mutant106_miter.sv
cat > "$miter" <<'MITER'
module mutant106_miter (
    input logic         clk,
    input logic         reset_n,
    input logic         sweep_active,
    input logic [7:0]   sweep_index,
    input logic         update_valid,
    input logic [7:0]   update_function,
    input logic [1:0]   update_verdict,
    input logic [13:0]  update_length,
    input logic         read_valid,
    input logic [7:0]   read_function,
    input logic [1:0]   read_word,
    input logic [127:0] sram_rdata
);

    localparam int DEPTH = 22;

    logic [1:0]   real_credit_return,   mutant_credit_return;
    logic         real_read_done,       mutant_read_done;
    logic [31:0]  real_read_data,       mutant_read_data;
    logic         real_sram_ce,         mutant_sram_ce;
    logic         real_sram_we,         mutant_sram_we;
    logic [7:0]   real_sram_addr,       mutant_sram_addr;
    logic [127:0] real_sram_wdata,      mutant_sram_wdata;

    aqm_counters #(
        .DEPTH (DEPTH)
    ) u_real (
        .clk             (clk),
        .reset_n         (reset_n),
        .sweep_active    (sweep_active),
        .sweep_index     (sweep_index),
        .update_valid    (update_valid),
        .update_function (update_function),
        .update_verdict  (update_verdict),
        .update_length   (update_length),
        .credit_return   (real_credit_return),
        .read_valid      (read_valid),
        .read_function   (read_function),
        .read_word       (read_word),
        .read_done       (real_read_done),
        .read_data       (real_read_data),
        .sram_ce         (real_sram_ce),
        .sram_we         (real_sram_we),
        .sram_addr       (real_sram_addr),
        .sram_wdata      (real_sram_wdata),
        .sram_rdata      (sram_rdata)
    );

    aqm_counters_mutant #(
        .DEPTH (DEPTH)
    ) u_mutant (
        .clk             (clk),
        .reset_n         (reset_n),
        .sweep_active    (sweep_active),
        .sweep_index     (sweep_index),
        .update_valid    (update_valid),
        .update_function (update_function),
        .update_verdict  (update_verdict),
        .update_length   (update_length),
        .credit_return   (mutant_credit_return),
        .read_valid      (read_valid),
        .read_function   (read_function),
        .read_word       (read_word),
        .read_done       (mutant_read_done),
        .read_data       (mutant_read_data),
        .sram_ce         (mutant_sram_ce),
        .sram_we         (mutant_sram_we),
        .sram_addr       (mutant_sram_addr),
        .sram_wdata      (mutant_sram_wdata),
        .sram_rdata      (sram_rdata)
    );

    (* keep *) logic claim_outputs;

    assign claim_outputs = (real_credit_return == mutant_credit_return)
                         & (real_read_done     == mutant_read_done)
                         & (real_read_data     == mutant_read_data)
                         & (real_sram_ce       == mutant_sram_ce)
                         & (real_sram_we       == mutant_sram_we)
                         & (real_sram_addr     == mutant_sram_addr)
                         & (real_sram_wdata    == mutant_sram_wdata);

endmodule
MITER

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------
# The guard claims start from free registers with no reset and are checked
# from the first edge on. claim_guard from the free start itself and
# claim_merges (an update that allocates) must be refuted, which shows that
# the claims are not vacuous.
#
# The copies are compared from a start of zeros, as the sign-off's own proof
# starts. Equal registers, claim_guard and claim_pointers together are
# inductive, and the outputs are functions of the registers and inputs.
# claim_pointers is needed because a read of an entry past DEPTH is free in
# each copy. A bounded comparison of
# the outputs alone took more than 300 s at 12 edges, because entries that
# are never written keep their values.
status=0
sources="$build/aqm_counters.sv $build/aqm_counters_mutant.sv $miter"

# name, expectation, skip, sat options
prove() {
    local name=$1
    local expect=$2
    local skip=$3
    local options=$4
    local log=$build/$name.log
    yosys -l "$log" -p "
        read_slang --top mutant106_miter $sources
        hierarchy -top mutant106_miter
        proc
        memory -nordff
        flatten
        opt_clean
        sat -tempinduct $options -seq $skip -maxsteps 4 -timeout 300 -show-ports -dump_vcd $build/$name.vcd" \
        > /dev/null 2>&1
    local verdict
    if [ ! -s "$log" ] || grep -q 'TIMEOUT' "$log"; then
        verdict=undecided
    elif grep -q 'Induction step proven: SUCCESS!' "$log"; then
        verdict=proven
    elif grep -q 'model found for base case: FAIL!' "$log"; then
        verdict=refuted
    else
        verdict=undecided
    fi
    if [ "$verdict" = "$expect" ]; then
        echo "PASS $name $verdict"
    else
        echo "FAIL $name $verdict, expected $expect (see $log)"
        status=1
    fi
}

same="-set-init-zero -prove claim_outputs 1 -prove u_real.claim_guard 1 -prove u_real.claim_pointers 1"
same="$same -prove u_real.state_entries u_mutant.state_entries"
same="$same -prove u_real.state_engine u_mutant.state_engine"

prove real_guard        proven  1 "-prove u_real.claim_guard 1"
prove mutant_guard      proven  1 "-prove u_mutant.claim_guard 1"
prove free_start_guard  refuted 0 "-prove u_real.claim_guard 1"
prove real_merges       refuted 1 "-prove u_real.claim_merges 1"
prove same_from_zero    proven  0 "$same"

if [ "$status" -eq 0 ]; then
    echo "MUTANT 106 PROOF PASS"
else
    echo "MUTANT 106 PROOF FAIL"
fi
exit "$status"
