#!/usr/bin/env bash
# Stand-in for one ECO round

set -euo pipefail

# Take OpenROAD's arguments and keep the log
log=""
while (($#)); do
    case $1 in
        -log) log=$2; shift 2 ;;
        -threads) shift 2 ;;
        *) shift ;;
    esac
done

stage=$(basename "$ECO_OUTPUT" .odb)
round=${stage##*_round}
plan=($STAND_IN_PLAN)
outcome=${plan[round - 1]:-none}
report_dir=$FLOW_DIR/reports
mkdir -p "$report_dir" "$(dirname "$log")"

echo "stand-in: $stage $outcome input=$(basename "$ECO_INPUT") spef=$(basename "$ECO_SPEF")" \
    "sdc=$ECO_SDC margin=${ECO_HOLD_SETUP_MARGIN:-} threads=${THREADS:-} clock_trim=${ECO_CLOCK_TRIM:-unset}" \
    "setup_margin=${ECO_SETUP_MARGIN:-unset} skip_pin_swap=${ECO_SKIP_PIN_SWAP:-unset}" | tee "$log"

# Write a report with two setup paths, the worse one second, and a hold path
write_report() {
    local slack=$1
    cat >"$2" <<REPORT
Startpoint: scan_in[3] (input port clocked by core_clk)
Endpoint: u_scan.chain_reg[3] (rising edge-triggered flip-flop clocked by core_clk)
Path Group: ports
Path Type: max
Scene: slow

   12.0   slack (MET)

Startpoint: u_desc.g_lane[3].count[2]_reg (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: u_lane3.pay_data[4]_reg (rising edge-triggered flip-flop clocked by core_clk)
Path Group: core_clk
Path Type: max
Scene: slow

   $slack   slack (VIOLATED)

Startpoint: u_lane1.crc_reg[0] (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: u_lane1.crc_reg[1] (rising edge-triggered flip-flop clocked by core_clk)
Path Group: core_clk
Path Type: min
Scene: fast

   -9.9   slack (VIOLATED)
REPORT
}

# Write the figures as flow/eco.tcl does
write_figures() {
    printf '%s\n' "setup_wns_ss $1" "hold_wns_ff ${hold_fast:-3.1}" "hold_wns_ss 9.0" "slew_pins_ss ${slew_slow:-0}" \
        "slew_pins_ff 0" \
        "added $2" "resized 0" "moved 0" "removed 0" ${reconnected:+"reconnected $reconnected"} \
        "nets_rerouted $3" "drc_markers $4" \
        >"$report_dir/${stage}_figures.txt"
    # The margin as given and the slack on estimated wires after repair, unless the plan leaves them out
    if [[ -n ${estimated:-} ]]; then
        printf '%s\n' "setup_margin ${ECO_SETUP_MARGIN:-2}" "setup_estimated_ss $estimated" \
            >>"$report_dir/${stage}_figures.txt"
    fi
}

write_report -3.0 "$report_dir/${stage}_start.rpt"
case $outcome in
    met|miss|hold|far|noestimate)
        # A miss loses 5.0 ps from its estimate, a far miss 13.0 ps
        case $outcome in
            miss) setup=-3.0 estimated=2.0 ;;
            far) setup=-9.0 estimated=4.0 ;;
            noestimate) setup=-3.0 estimated="" ;;
            *) setup=1.2 estimated=3.0 ;;
        esac
        if [[ $outcome == hold ]]; then
            hold_fast=-0.0
            slew_slow=2
        fi
        write_report "$setup" "$report_dir/${stage}_end.rpt"
        echo "$stage from $(basename "$ECO_INPUT")" >"$ECO_OUTPUT"
        echo "spef of $stage" >"$FLOW_DIR/$stage.spef"
        echo "summary of $stage" >"$report_dir/${stage}_summary.rpt"
        write_figures "$setup" 6 10 0
        ;;
    swap)
        # Only pins swapped: nothing added, resized or moved, setup still missed
        reconnected=2
        estimated=3.2
        write_report -1.0 "$report_dir/${stage}_end.rpt"
        echo "$stage from $(basename "$ECO_INPUT")" >"$ECO_OUTPUT"
        echo "spef of $stage" >"$FLOW_DIR/$stage.spef"
        echo "summary of $stage" >"$report_dir/${stage}_summary.rpt"
        write_figures -1.0 0 4 0
        ;;
    clean|stuck)
        [[ $outcome == clean ]] && setup=2.2 || setup=-3.0
        estimated=$setup
        cp "$ECO_INPUT" "$ECO_OUTPUT"
        cp "$ECO_SPEF" "$FLOW_DIR/$stage.spef"
        echo "no repair needed, output equal to the input" >"$report_dir/${stage}_summary.rpt"
        write_figures "$setup" 0 0 -
        ;;
    *)
        echo "stand-in: $stage stops with an error" | tee -a "$log"
        exit 1
        ;;
esac
