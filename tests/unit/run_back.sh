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

    echo "== $bench ${plusargs:-}${variant:-} (expect $expect)"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
            --top-module "$bench" -Mdir "$build/$name" -o "$name" \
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

if [ "$failures" -eq 0 ]; then
    echo "back-end unit benches: all passed"
else
    echo "back-end unit benches: $failures failed"
    exit 1
fi
