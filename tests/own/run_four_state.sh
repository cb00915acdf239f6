#!/usr/bin/env bash
# Four-state reset simulation

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/flow/1_synth.v}
work=${FOUR_STATE_DIR:-$root/build/own/four_state}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
fault=${OWN_FAULT:-}

fail() {
    echo "four-state: $*"
    echo "four-state: FAIL"
    exit 1
}

# Check the tools and inputs
for tool in yosys iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -f $netlist ]] || fail "no netlist $netlist"
mkdir -p "$work" || fail "cannot make $work"

# Build the cell models from the kit's Liberty
# Yosys gives no model for the clock gate, so the testbench's own ICGx1 model
# is compiled with them.
commands=()
for vt in LVT SLVT; do
    for name in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        library=$platform/lib/NLDM/asap7sc7p5t_$name
        [[ -f $library ]] || fail "no Liberty file $library"
        commands+=("read_liberty -ignore_miss_func $library;")
    done
done
echo "four-state: building cell models from ${#commands[@]} Liberty files"
timeout 600 yosys -q -p "${commands[*]} write_verilog -noattr $work/cells.v" >"$work/cells.log" 2>&1 \
    || fail "cell models failed, see $work/cells.log"

# Model the clock gate's other sizes on ICGx1
"$root/tests/own/icg_sizes.sh" "$netlist" "$work/icg_sizes.v" || fail "clock gate sizes failed"

# Check that every cell of the netlist has a model
models=$(grep -ho '^module [A-Za-z0-9_]*' "$work/cells.v" "$root/tb/models/ICGx1_ASAP7_75t_L.v" \
    "$work/icg_sizes.v" "$root/tb/models/fakeregfile_64x64.sv" | awk '{print $2}' | sort -u)
used=$(grep -o '^ *[A-Za-z][A-Za-z0-9_]* [A-Za-z_\\]' "$netlist" | awk '{print $1}' \
    | grep -v -x -e module -e input -e output -e wire -e inout -e assign -e reg | sort -u)
missing=$(comm -13 <(echo "$models") <(echo "$used"))
[[ -z $missing ]] || fail "no model for $(echo $missing)"
echo "four-state: $(wc -w <<<"$used") cell types in $netlist, all modelled"

# Compile and run
echo "four-state: compiling with Icarus"
timeout 1200 iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
    "$root/tests/own/four_state_tb.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.v" "$work/icg_sizes.v" \
    "$root/tb/models/fakeregfile_64x64.sv" "$work/cells.v" "$netlist" >"$work/compile.log" 2>&1 \
    || fail "compile failed or timed out, see $work/compile.log"
echo "four-state: simulating${fault:+ with fault $fault}"
start=$(date +%s)
timeout 1800 vvp -n "$work/four_state.vvp" ${fault:++fault=$fault} 2>&1 | tee "$work/four_state.log"
status=${PIPESTATUS[0]}
echo "four-state: simulation took $(( $(date +%s) - start )) s"
[[ $status -eq 0 ]] || fail "vvp ended with status $status (124 is the time-out)"
[[ $(grep -c '^FOUR_STATE' "$work/four_state.log") -eq 1 ]] && grep -q '^FOUR_STATE PASS$' "$work/four_state.log" \
    || fail "control outputs were unknown after reset, or the run did not finish"
echo "four-state: PASS"
