#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$root/build/flow/4_place.odb}
record=${2:-$(dirname "$database")/reports/4_place_scan_chains.rpt}
work=${SCAN_SIM_DIR:-$root/build/scan/sim}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
fault=${SCAN_FAULT:-}

fail() {
    echo "scan-sim: $*"
    echo "scan-sim: FAIL"
    exit 1
}

# Check the tools and inputs
for tool in openroad yosys iverilog vvp; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -f $database ]] || fail "no database $database"
[[ -f $record ]] || fail "no chain record $record"
mkdir -p "$work" || fail "cannot make $work"

# Read the chain lengths
# The record holds one line a chain: number, clock, length, wire, first and last flop.
lengths=$(awk '!/^#/ && NF >= 3 {printf "+length%d=%d ", $1, $3}' "$record")
[[ $(wc -w <<<"$lengths") -eq 16 ]] || fail "$record does not list 16 chains"
echo "scan-sim: chain lengths from $record"

# Write the netlist
echo "scan-sim: writing the netlist from $database${fault:+ with fault $fault}"
SCAN_DB=$database SCAN_NETLIST=$work/netlist.v SCAN_FAULT=$fault \
    openroad -no_init -no_splash -exit "$root/tests/scan/write_netlist.tcl" >"$work/netlist.log" 2>&1 \
    || fail "netlist export failed, see $work/netlist.log"
grep '^scan netlist: fault' "$work/netlist.log"

# Build the cell models from the kit's Liberty
# Yosys leaves out the clock gate, and the tap cell has no Liberty view, so
# both come from models of our own.
libraries=()
for flavour in L SL; do
    for name in AO_${flavour}VT_SS_nldm_211120.lib.gz INVBUF_${flavour}VT_SS_nldm_220122.lib.gz \
                OA_${flavour}VT_SS_nldm_211120.lib.gz SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz \
                SEQ_${flavour}VT_SS_nldm_220123.lib; do
        library=$platform/lib/NLDM/asap7sc7p5t_$name
        [[ -f $library ]] || fail "no Liberty file $library"
        libraries+=("read_liberty -ignore_miss_func $library;")
    done
done
echo "scan-sim: building cell models from ${#libraries[@]} Liberty files"
yosys -q -p "${libraries[*]} write_verilog -noattr $work/cells.v" >"$work/cells.log" 2>&1 \
    || fail "cell models failed, see $work/cells.log"

# Model the clock gate's other sizes on ICGx1
"$root/tests/own/icg_sizes.sh" "$work/netlist.v" "$work/icg_sizes.v" || fail "clock gate sizes failed"

# Compile and run
echo "scan-sim: compiling with Icarus"
iverilog -g2012 -o "$work/scan.vvp" -s scan_shift_tb \
    "$root/tests/scan/scan_shift_tb.sv" "$root/tests/scan/TAPCELL_ASAP7_75t_L.v" \
    "$root/tb/models/ICGx1_ASAP7_75t_L.v" "$work/icg_sizes.v" "$root/tb/models/fakeregfile_64x64.sv" \
    "$work/cells.v" "$work/netlist.v" >"$work/compile.log" 2>&1 \
    || fail "compile failed, see $work/compile.log"
echo "scan-sim: shifting, which takes about ten minutes"
start=$(date +%s)
# shellcheck disable=SC2086
vvp -n "$work/scan.vvp" $lengths 2>&1 | tee "$work/scan.log"
echo "scan-sim: simulation took $(( $(date +%s) - start )) s"
[[ $(grep -c '^SCAN' "$work/scan.log") -eq 1 ]] && grep -q '^SCAN PASS$' "$work/scan.log" \
    || fail "the chains did not shift as recorded"
echo "scan-sim: PASS"
