#!/bin/bash
# Run the back-end unit benches
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_back
mkdir -p "$build"
failures=0

# Build and run one bench, expecting PASS, or FAIL with an injected fault
# Set variant to build the bench again under its own name, for a fault that
# comes from a replaced source file rather than a plusarg.
run_bench() {
    local bench=$1
    local expect=$2
    local plusargs=$3
    shift 3
    local name=$bench${variant:+_$variant}
    local log=$build/$name${plusargs:+_inject}.log

    echo "== $bench${plusargs:+ $plusargs}${variant:+ variant $variant} (expect $expect)"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
            --top-module "$bench" -Mdir "$build/$name" -o "$name" +incdir+"$root/tests/unit" \
            "$@" "$root/tests/unit/$bench.sv" > "$build/$name.build.log" 2>&1; then
        echo "   build failed, see $build/$name.build.log"
        failures=$((failures + 1))
        return
    fi
    timeout 600 "$build/$name/$name" $plusargs > "$log" 2>&1
    grep -v "^- " "$log" | tail -n 10 | sed "s/^/   /"
    if grep -q "^$expect $bench" "$log"; then
        echo "   ok"
    else
        echo "   unexpected result"
        failures=$((failures + 1))
    fi
}

model=$root/tb/models
rtl=$root/rtl
unit=$root/tests/unit

run_bench sram_64x64_2p_tb PASS "" $model/ICGx1_ASAP7_75t_L.v $rtl/clock_gate.sv $rtl/sram_64x64_2p.sv $model/fakeregfile_64x64.sv
run_bench sram_64x64_2p_tb FAIL +inject=1 $model/ICGx1_ASAP7_75t_L.v $rtl/clock_gate.sv $rtl/sram_64x64_2p.sv $model/fakeregfile_64x64.sv

run_bench sram_gating_tb PASS "" $model/ICGx1_ASAP7_75t_L.v $rtl/clock_gate.sv $rtl/sram_64x64_2p.sv $model/fakeregfile_64x64.sv $unit/sram_64x64_2p_release_1_0.sv
variant=late_gate run_bench sram_gating_tb FAIL "" $model/ICGx1_ASAP7_75t_L.v $unit/clock_gate_late.sv $rtl/sram_64x64_2p.sv $model/fakeregfile_64x64.sv $unit/sram_64x64_2p_release_1_0.sv

run_bench lane_out_tb PASS "" $model/ICGx1_ASAP7_75t_L.v $rtl/clock_gate.sv $rtl/sram_64x64_2p.sv $model/fakeregfile_64x64.sv $rtl/slot_buffer.sv $rtl/lane_out.sv
run_bench lane_out_tb FAIL +inject=1 $model/ICGx1_ASAP7_75t_L.v $rtl/clock_gate.sv $rtl/sram_64x64_2p.sv $model/fakeregfile_64x64.sv $rtl/slot_buffer.sv $rtl/lane_out.sv

run_bench desc_queue_tb PASS "" $model/ICGx1_ASAP7_75t_L.v $rtl/clock_gate.sv $rtl/desc_queue.sv
run_bench desc_queue_tb FAIL +inject=1 $model/ICGx1_ASAP7_75t_L.v $rtl/clock_gate.sv $rtl/desc_queue.sv

run_bench cfg_unit_tb PASS "" $model/ICGx1_ASAP7_75t_L.v $rtl/clock_gate.sv $rtl/cfg_unit.sv
run_bench cfg_unit_tb FAIL +inject=1 $model/ICGx1_ASAP7_75t_L.v $rtl/clock_gate.sv $rtl/cfg_unit.sv

run_bench bus_stage_tb PASS "" $model/ICGx1_ASAP7_75t_L.v $rtl/clock_gate.sv $rtl/bus_stage.sv
run_bench bus_stage_tb FAIL +inject=1 $model/ICGx1_ASAP7_75t_L.v $rtl/clock_gate.sv $rtl/bus_stage.sv

all_rtl="$rtl/fec_pkg.sv $(ls $rtl/*.sv | grep -v fec_pkg.sv | tr '\n' ' ')"
run_bench bettong_fec_smoke_tb PASS "" $all_rtl $model/fakeregfile_64x64.sv $model/ICGx1_ASAP7_75t_L.v
run_bench bettong_fec_smoke_tb FAIL +inject=1 $all_rtl $model/fakeregfile_64x64.sv $model/ICGx1_ASAP7_75t_L.v

run_bench lane_events_tb PASS "" $all_rtl $model/fakeregfile_64x64.sv $model/ICGx1_ASAP7_75t_L.v

# Build lane_events_tb on a copy of one RTL file with text replaced, and expect one test to fail
variants=$build/variants

run_variant() {
    local name=$1 file=$2 test=$3
    shift 3
    mkdir -p "$variants/$name"
    if ! python3 - "$rtl/$file" "$variants/$name/$file" "$@" <<'PY'
import sys
source, target, *pairs = sys.argv[1:]
text = open(source).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if old not in text:
        sys.exit(f"{old!r} not found in {source}")
    text = text.replace(old, new)
open(target, "w").write(text)
PY
    then
        echo "== lane_events_tb variant $name: replaced text not found"
        failures=$((failures + 1))
        return
    fi
    variant=$name run_bench lane_events_tb FAIL +test=$test \
        $(echo "$all_rtl" | sed "s#$rtl/$file#$variants/$name/$file#") $model/fakeregfile_64x64.sv $model/ICGx1_ASAP7_75t_L.v
}

run_variant hdr_lane_reset hdr_check.sv reset_header "if (rst) begin" "if (rst || lane_rst) begin"
run_variant live_tolerance burst_ctrl.sv tolerance_write \
    "window_tolerance, 1'b0}" "cfg_tolerance, 1'b0}" "window_tolerance, 1'b1}" "cfg_tolerance, 1'b1}"
run_variant live_pattern delim_search.sv delimiter_write "^ word_pattern, word_threshold)" "^ cfg_pattern, cfg_threshold)"
run_variant live_threshold delim_search.sv threshold_write "^ word_pattern, word_threshold)" "^ word_pattern, cfg_threshold)"

if [ "$failures" -eq 0 ]; then
    echo "back-end unit benches: all passed"
else
    echo "back-end unit benches: $failures failed"
    exit 1
fi
