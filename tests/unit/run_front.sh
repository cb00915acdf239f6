#!/bin/bash
# Lane front-end unit benches
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)
build=$root/build/unit_front
mkdir -p "$build"
failures=0

rtl=$root/rtl
gate_rtl="$rtl/clock_gate.sv $root/tb/models/ICGx1_ASAP7_75t_L.v"
front_rtl="$gate_rtl $rtl/rx_fifo.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv $rtl/delim_search.sv $rtl/burst_ctrl.sv $rtl/burst_align.sv $rtl/descrambler.sv $rtl/hdr_check.sv"
cases="positions threshold0 threshold4 threshold15 windows framing noise disabled"
verilate="verilator --binary --timing -j 4 -Wno-ZERODLY"

note_failure() {
    echo "run_front: FAILED $1"
    failures=$((failures + 1))
}

# Lint the units
echo "run_front: lint"
for unit in sync_2ff reset_sync rx_fifo delim_search burst_ctrl burst_align descrambler hdr_check; do
    sources="$rtl/$unit.sv"
    if [ "$unit" = rx_fifo ]; then
        sources="$sources $rtl/sync_2ff.sv"
    fi
    if [ "$unit" = delim_search ]; then
        sources="$sources $gate_rtl"
    fi
    if ! verilator --lint-only -Wall $sources --top-module "$unit" > "$build/lint_$unit.log" 2>&1; then
        cat "$build/lint_$unit.log"
        note_failure "lint $unit"
    fi
done
if ! verilator --lint-only -Wall $rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v --top-module clock_gate > "$build/lint_clock_gate.log" 2>&1; then
    cat "$build/lint_clock_gate.log"
    note_failure "lint clock_gate"
fi

# Generate the lane cases from the reference model
echo "run_front: generating cases"
python3 tests/unit/lane_front_cases.py "$build/cases" --seed 1 || note_failure "case generation"

# Build a bench into its own folder
build_bench() {
    local folder=$1 top=$2
    shift 2
    mkdir -p "$folder"
    if ! $verilate --Mdir "$folder/obj" --top-module "$top" -o bench "$@" > "$folder/build.log" 2>&1; then
        tail -20 "$folder/build.log"
        return 1
    fi
}

# Run a bench and expect its pass line
expect_pass() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    grep -E "^(summary|PASS|FAIL)" "$log" | sed 's#'"$build"'/cases/##'
    grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"
}

# Run a bench on a known-bad design and expect it to fail
expect_fail() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    if grep -q "^FAIL" "$log"; then
        echo "run_front: caught as expected: $(grep -m1 '^FAIL' "$log" | sed 's#'"$build"'/cases/##' | cut -c1-150)"
        return 0
    fi
    return 1
}

echo "run_front: wrappers"
if build_bench "$build/wrappers" wrappers_tb tests/unit/wrappers_tb.sv $rtl/reset_sync.sv $rtl/sync_2ff.sv $rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v; then
    expect_pass "$build/wrappers/run.log" "$build/wrappers/obj/bench" || note_failure "wrappers_tb"
else
    note_failure "wrappers_tb build"
fi

echo "run_front: rx_fifo"
if build_bench "$build/rx_fifo" rx_fifo_tb tests/unit/rx_fifo_tb.sv $rtl/rx_fifo.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv; then
    for seed in 1 2 3 4 5 6 7 8; do
        expect_pass "$build/rx_fifo/run_$seed.log" "$build/rx_fifo/obj/bench" +seed=$seed || note_failure "rx_fifo_tb seed $seed"
    done
else
    note_failure "rx_fifo_tb build"
fi

echo "run_front: lane front end"
if build_bench "$build/lane_front" lane_front_tb tests/unit/lane_front_tb.sv $front_rtl; then
    for period in 3215 2500 2050 2000; do
        echo "run_front: rx period $period ps"
        for name in $cases; do
            expect_pass "$build/lane_front/run_${name}_$period.log" "$build/lane_front/obj/bench" \
                +case="$build/cases/$name" +rx_period=$period || note_failure "lane_front_tb $name at $period ps"
        done
    done
    echo "run_front: header limit set below the design's latency"
    expect_fail "$build/lane_front/run_limit.log" "$build/lane_front/obj/bench" \
        +case="$build/cases/positions" +header_limit=6 || note_failure "latency check did not fire"
else
    note_failure "lane_front_tb build"
fi

# Four-state run, in which no control output may be unknown after reset
echo "run_front: lane front end in Icarus"
mkdir -p "$build/lane_front_icarus"
if iverilog -g2012 -o "$build/lane_front_icarus/bench" tests/unit/lane_front_tb.sv $front_rtl \
        > "$build/lane_front_icarus/build.log" 2>&1; then
    for name in positions windows framing; do
        expect_pass "$build/lane_front_icarus/run_$name.log" vvp -n "$build/lane_front_icarus/bench" \
            +case="$build/cases/$name" || note_failure "lane_front_tb $name in Icarus"
    done
else
    cat "$build/lane_front_icarus/build.log"
    note_failure "lane_front_tb Icarus build"
fi

# Known-bad variants, each of which a bench must reject
mutant() {
    local name=$1 file=$2 from=$3 to=$4
    local folder=$build/mutants/$name
    mkdir -p "$folder"
    python3 - "$rtl/$file" "$folder/$file" "$from" "$to" <<'PY' || return 1
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if old not in text:
    sys.exit(f"mutant text not found in {source}")
open(target, "w").write(text.replace(old, new, 1))
PY
}

run_fifo_mutant() {
    local name=$1
    local folder=$build/mutants/$name
    build_bench "$folder" rx_fifo_tb tests/unit/rx_fifo_tb.sv "$folder/rx_fifo.sv" $rtl/sync_2ff.sv $rtl/reset_sync.sv || return 1
    expect_fail "$folder/run.log" "$folder/obj/bench" +seed=1
}

run_lane_mutant() {
    local name=$1 file=$2
    local folder=$build/mutants/$name
    local sources=""
    for source in $front_rtl; do
        if [ "$(basename "$source")" = "$file" ]; then
            sources="$sources $folder/$file"
        else
            sources="$sources $source"
        fi
    done
    build_bench "$folder" lane_front_tb tests/unit/lane_front_tb.sv $sources || return 1
    for period in 3215 2000; do
        for case_name in $cases; do
            if expect_fail "$folder/run_${case_name}_$period.log" "$folder/obj/bench" \
                    +case="$build/cases/$case_name" +rx_period=$period; then
                return 0
            fi
        done
    done
    return 1
}

echo "run_front: mutants"
mutant fifo_pointer_not_loaded rx_fifo.sv "read_binary <= write_binary_core;" "read_binary <= 4'd0;" \
    && run_fifo_mutant fifo_pointer_not_loaded || note_failure "mutant fifo_pointer_not_loaded survived"
mutant fifo_count_kept rx_fifo.sv "word_count  <= '0;" "word_count  <= word_count;" \
    && run_fifo_mutant fifo_count_kept || note_failure "mutant fifo_count_kept survived"
mutant search_highest_position delim_search.sv "for (int i = 15; i >= 0; i--) begin" "for (int i = 0; i <= 15; i++) begin" \
    && run_lane_mutant search_highest_position delim_search.sv || note_failure "mutant search_highest_position survived"
mutant search_threshold_low delim_search.sv "total = {3'b011, ~threshold};" "total = {3'b011, ~threshold} + 7'd1;" \
    && run_lane_mutant search_threshold_low delim_search.sv || note_failure "mutant search_threshold_low survived"
mutant window_edge burst_ctrl.sv "window_position <= {11'd0, window_tolerance, 1'b0};" "window_position < {11'd0, window_tolerance, 1'b0};" \
    && run_lane_mutant window_edge burst_ctrl.sv || note_failure "mutant window_edge survived"
mutant missed_early burst_ctrl.sv "&& !searching;" ";" \
    && run_lane_mutant missed_early burst_ctrl.sv || note_failure "mutant missed_early survived"
mutant align_first_word burst_align.sv "assign offset_now   = burst_start ? match_offset : offset;" "assign offset_now   = offset;" \
    && run_lane_mutant align_first_word burst_align.sv || note_failure "mutant align_first_word survived"
mutant keystream_tap descrambler.sv "keystream_now[38:7]" "keystream_now[37:6]" \
    && run_lane_mutant keystream_tap descrambler.sv || note_failure "mutant keystream_tap survived"
mutant parity_ignored hdr_check.sv " && !(^pay_data)" "" \
    && run_lane_mutant parity_ignored hdr_check.sv || note_failure "mutant parity_ignored survived"

# An unreset control flop must show up in the four-state run
folder=$build/mutants/hdr_valid_unreset
if mutant hdr_valid_unreset hdr_check.sv "            hdr_valid       <= 1'b0;" "" \
        && iverilog -g2012 -o "$folder/bench" tests/unit/lane_front_tb.sv \
            $(echo $front_rtl | sed "s#$rtl/hdr_check.sv#$folder/hdr_check.sv#") > "$folder/build.log" 2>&1 \
        && expect_fail "$folder/run.log" vvp -n "$folder/bench" +case="$build/cases/positions"; then
    :
else
    note_failure "mutant hdr_valid_unreset survived"
fi

# Count cells per unit
echo "run_front: cell counts"
for unit in sync_2ff reset_sync rx_fifo delim_search burst_ctrl burst_align descrambler hdr_check; do
    sources="$rtl/$unit.sv"
    if [ "$unit" = rx_fifo ]; then
        sources="$sources $rtl/sync_2ff.sv"
    fi
    if [ "$unit" = delim_search ]; then
        sources="$sources $gate_rtl"
    fi
    if yosys -q -p "read_slang $sources --top $unit; synth -top $unit -flatten; tee -o $build/stat_$unit.txt stat" > "$build/yosys_$unit.log" 2>&1; then
        echo "run_front: $unit $(awk '/cells$/ {print $1; exit}' "$build/stat_$unit.txt") cells"
    else
        note_failure "synthesis of $unit"
    fi
done

if [ "$failures" -eq 0 ]; then
    echo "run_front: PASS"
else
    echo "run_front: FAIL ($failures)"
    exit 1
fi
