#!/usr/bin/env bash
# Models of the clock gate's other sizes
#
# Usage: tests/own/icg_sizes.sh NETLIST OUT
#
# The testbench models only ICGx1_ASAP7_75t_L, and Yosys writes no model of a
# clock gate from the Liberty. The clock tree stage and the ECO rounds use
# other sizes (ICGx2, ICGx4, ICGx8DC), whose pins and function are the same,
# so each size that NETLIST instantiates gets a module in OUT (generated
# here, not committed) that passes its pins to the ICGx1 model. It fails on
# a clock gate name that is not of that form.

set -uo pipefail

netlist=${1:?netlist}
out=${2:?output file}
[[ -f $netlist ]] || { echo "icg_sizes: no netlist $netlist"; exit 1; }

sizes=$(grep -o '^ *ICG[A-Za-z0-9_]* ' "$netlist" | tr -d ' ' | sort -u | grep -v -x ICGx1_ASAP7_75t_L)
{
    echo "// Clock gate sizes of $(basename "$netlist"), written by tests/own/icg_sizes.sh"
    for size in $sizes; do
        if [[ ! $size =~ ^ICGx[0-9]+(DC)?_ASAP7_75t_(L|R|SL)$ ]]; then
            echo "icg_sizes: $size is not a clock gate size that the ICGx1 model serves" >&2
            exit 1
        fi
        cat <<VERILOG

module $size (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);
    ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
VERILOG
    done
} >"$out" || { echo "icg_sizes: cannot write $out"; exit 1; }
echo "icg_sizes: $(wc -w <<<"$sizes") clock gate sizes besides ICGx1 in $(basename "$netlist")"
