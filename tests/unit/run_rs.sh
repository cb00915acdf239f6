#!/bin/bash
# Lint, simulate and synthesize the Reed-Solomon units
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_rs
rtl=$root/rtl
model=$root/tb/models
unit=$root/tests/unit
mkdir -p "$build"
failures=0

# Lint each unit with the package and the clock gate
for module in rs_syndrome kes_pe kes_solver chien_forney; do
    echo "== lint $module"
    extra=""
    [ $module = kes_solver ] && extra=$rtl/kes_pe.sv
    if verilator --lint-only -Wall --top-module $module \
            $rtl/fec_pkg.sv $model/ICGx1_ASAP7_75t_L.v $rtl/clock_gate.sv $extra $rtl/$module.sv \
            > "$build/lint_$module.log" 2>&1; then
        echo "   clean"
    else
        sed 's/^/   /' "$build/lint_$module.log" | head -20
        failures=$((failures + 1))
    fi
done

sources="$rtl/fec_pkg.sv $model/ICGx1_ASAP7_75t_L.v $rtl/clock_gate.sv $rtl/rs_syndrome.sv
         $rtl/kes_pe.sv $rtl/kes_solver.sv $rtl/chien_forney.sv $unit/rs_bench_pkg.sv"

# Build one bench, with optional parameter overrides
# Loops are left rolled because unrolling the bench's own decoder model makes
# C++ files of hundreds of megabytes.
build_bench() {
    local bench=$1
    local name=$2
    shift 2
    echo "== build $name"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --unroll-count 8 \
            --top-module $bench -Mdir "$build/$name" -o $name "$@" \
            $sources "$unit/$bench.sv" > "$build/$name.build.log" 2>&1; then
        echo "   build failed, see $build/$name.build.log"
        failures=$((failures + 1))
        return 1
    fi
}

# Run one bench and expect PASS, or FAIL when a fault is injected
run_bench() {
    local bench=$1
    local name=$2
    local expect=$3
    shift 3
    local log=$build/$name${1:+_inject}.log
    echo "== run $name $* (expect $expect)"
    if [ ! -x "$build/$name/$name" ]; then
        echo "   no binary"
        failures=$((failures + 1))
        return
    fi
    timeout 1800 "$build/$name/$name" "$@" > "$log" 2>&1
    grep -v '^- ' "$log" | tail -n 6 | sed 's/^/   /'
    if grep -q "^$expect $bench" "$log"; then
        echo "   ok"
    else
        echo "   unexpected result, see $log"
        failures=$((failures + 1))
    fi
}

build_bench rs_syndrome_tb rs_syndrome_tb
run_bench rs_syndrome_tb rs_syndrome_tb PASS
run_bench rs_syndrome_tb rs_syndrome_tb FAIL +inject

build_bench kes_solver_tb kes_solver_tb
run_bench kes_solver_tb kes_solver_tb PASS
run_bench kes_solver_tb kes_solver_tb FAIL +inject

build_bench chien_forney_tb chien_forney_tb -GCODEWORDS=1500
run_bench chien_forney_tb chien_forney_tb PASS
run_bench chien_forney_tb chien_forney_tb FAIL +inject
for width in 3 4; do
    build_bench chien_forney_tb chien_forney_w${width}_tb -GWIDTH=$width -GCODEWORDS=400
    run_bench chien_forney_tb chien_forney_w${width}_tb PASS
done

# Copy the LVT slow-corner libraries for synthesis
library=$build/lib
mkdir -p "$library"
for group in AO INVBUF OA SIMPLE SEQ; do
    source_lib=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_* | head -n 1)
    case $source_lib in
        *.gz) zcat "$source_lib" > "$library/$group.lib" ;;
        *)    cp "$source_lib" "$library/$group.lib" ;;
    esac
done
liberty="-liberty $library/SIMPLE.lib -liberty $library/INVBUF.lib -liberty $library/AO.lib -liberty $library/OA.lib"

# Synthesize each unit and count cells
for module in rs_syndrome kes_solver chien_forney; do
    echo "== synth $module"
    if yosys -q -l "$build/synth_$module.log" -p "
        read_liberty -lib $library/SEQ.lib $library/SIMPLE.lib $library/INVBUF.lib $library/AO.lib $library/OA.lib
        read_slang $rtl/fec_pkg.sv $rtl/clock_gate.sv $rtl/kes_pe.sv $rtl/$module.sv --top $module
        synth -top $module -flatten
        dfflibmap -liberty $library/SEQ.lib -dont_use *DFFHQx4* -dont_use *DFFHQNx2* -dont_use *DFFHQNx3*
        abc -D 1000 $liberty -dont_use *x1p*_ASAP7*
        opt_clean
        hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
        tee -q -o $build/stat_$module.txt stat $liberty -liberty $library/SEQ.lib
        write_verilog -noattr $build/netlist_$module.v
    "; then
        grep -E '^ +[0-9]+ +[0-9.E+]+ +(cells|DFF|ICG)' "$build/stat_$module.txt" | sed 's/^/   /'
    else
        echo "   synthesis failed, see $build/synth_$module.log"
        failures=$((failures + 1))
    fi
done

if [ "$failures" -eq 0 ]; then
    echo "Reed-Solomon unit checks: all passed"
else
    echo "Reed-Solomon unit checks: $failures failed"
    exit 1
fi
