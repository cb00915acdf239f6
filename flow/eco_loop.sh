#!/usr/bin/env bash
# Last ECO rounds until timing is met

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_dir=$FLOW_DIR
log_dir=$flow_dir/logs
report_dir=$flow_dir/reports
final_odb=$ECO_OUTPUT
final_spef=${final_odb%.odb}.spef
base=$(basename "$final_odb" .odb)
extra_rounds=${ECO_EXTRA_ROUNDS:-4}
# ECO_LOOP_CLOCK_TRIM=1 repairs and trims the clock tree in the first round
# only (ECO_CLOCK_TRIM in flow/eco.tcl), on the earlier round's extraction.
loop_clock_trim=${ECO_LOOP_CLOCK_TRIM:-0}
[[ $loop_clock_trim == 0 || $loop_clock_trim == 1 ]] || { echo "eco-loop: ECO_LOOP_CLOCK_TRIM is '$loop_clock_trim', not 0 or 1"; exit 1; }
earlier_stages=("$@")

# Setup margin of each round's repair
# The first round repairs setup to 2 ps on estimated wires, as the rounds
# before the loop do. Each later round takes the larger of the last round's
# margin and 2 ps more than the slack that the last round lost between its
# estimate after repair and its routed extraction, up to 10 ps, five times
# the first: in run 19 the ECO revision's first loop round was repaired to
# +2 ps and routed at -2.5 ps, so its second round would repair to 6.5 ps.
# The margin never falls, so that a round does not give back the slack that
# the round before it bought for the routing. Every loop round leaves pin
# swaps out (ECO_SKIP_PIN_SWAP in flow/eco.tcl, which gives the reason).
first_margin=2
max_margin=10

# Take a stand-in for OpenROAD from ECO_ROUND_STAND_IN, which only tests/eco/run_loop_test.sh sets
openroad=${ECO_ROUND_STAND_IN:-${OPENROAD:-openroad}}

fail() {
    echo "eco-loop: $*"
    echo "eco-loop: FAIL"
    exit 1
}

# Stop the loop with the table written
stop() {
    result=$1
    write_table
    fail "$result"
}

# Read one round's figures into the array figures
read_figures() {
    local file=$report_dir/$1_figures.txt key value
    figures=()
    [[ -f $file ]] || return 1
    while read -r key value; do
        figures[$key]=$value
    done <"$file"
}

# Read the end column of a summary, for rounds older than the figures file
read_summary() {
    local file=$report_dir/$1_summary.rpt
    figures=()
    [[ -f $file ]] || return 1
    if grep -q '^no repair needed' "$file"; then
        figures=([added]=0 [resized]=0 [moved]=0 [removed]=0 [nets_rerouted]=0)
        return 0
    fi
    local line
    while IFS= read -r line; do
        local -a fields
        read -ra fields <<<"$line"
        local last=${fields[-1]}
        case $line in
            "setup WNS at SS"*) figures[setup_wns_ss]=$last ;;
            "hold WNS at FF"*) figures[hold_wns_ff]=$last ;;
            "hold WNS at SS"*) figures[hold_wns_ss]=$last ;;
            "pins over slew limit at SS"*) figures[slew_pins_ss]=$last ;;
            "pins over slew limit at FF"*) figures[slew_pins_ff]=$last ;;
            "instances added"*) figures[added]=${fields[-2]} ;;
            "instances resized"*) figures[resized]=${fields[-2]} ;;
            "instances moved"*) figures[moved]=${fields[-2]} ;;
            "instances removed"*) figures[removed]=$last ;;
            "nets rerouted"*) figures[nets_rerouted]=$last ;;
            "detailed route DRC markers"*) figures[drc_markers]=$last ;;
        esac
    done <"$file"
}

# Check that a round's figures are numbers
check_figures() {
    local key
    for key in setup_wns_ss hold_wns_ff hold_wns_ss; do
        [[ ${figures[$key]:-} =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || return 1
    done
    for key in slew_pins_ss slew_pins_ff added resized moved removed ${figures[reconnected]+reconnected}; do
        [[ ${figures[$key]:-} =~ ^[0-9]+$ ]] || return 1
    done
    for key in ${figures[setup_margin]+setup_margin} ${figures[setup_estimated_ss]+setup_estimated_ss}; do
        [[ ${figures[$key]} =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || return 1
    done
}

# The next round's margin from a round's margin, estimate and routed slack
next_margin() {
    awk -v margin="$1" -v estimated="$2" -v routed="$3" -v least="$first_margin" -v most="$max_margin" '
        BEGIN {
            next_margin = estimated - routed + least
            if (next_margin < margin) next_margin = margin
            if (next_margin > most) next_margin = most
            printf "%.1f\n", next_margin
        }'
}

# List the figures that miss, empty when all are met
# A slack just under zero prints as -0.0, so any minus sign is a miss.
misses() {
    local list=()
    [[ ${figures[setup_wns_ss]} != -* ]] || list+=("setup ${figures[setup_wns_ss]} ps at SS")
    [[ ${figures[hold_wns_ff]} != -* ]] || list+=("hold ${figures[hold_wns_ff]} ps at FF")
    [[ ${figures[hold_wns_ss]} != -* ]] || list+=("hold ${figures[hold_wns_ss]} ps at SS")
    ((figures[slew_pins_ss] == 0)) || list+=("${figures[slew_pins_ss]} pins over the slew limit at SS")
    ((figures[slew_pins_ff] == 0)) || list+=("${figures[slew_pins_ff]} pins over the slew limit at FF")
    local joined
    printf -v joined '%s, ' "${list[@]}"
    echo "${joined%, }"
}

# Name the worst setup path of a round's report
worst_setup_path() {
    [[ -f $1 ]] || { echo "no report $1"; return; }
    awk '
        /^ *Startpoint:/ { start = $2 }
        /^ *Endpoint:/ { end = $2 }
        /^ *Path Type:/ { type = $3 }
        /slack \(/ && type == "max" && $1 ~ /^-?[0-9.]+$/ {
            if (!found || $1 + 0 < worst + 0) { worst = $1; worst_start = start; worst_end = end; found = 1 }
        }
        END {
            if (found) printf "worst setup path from %s to %s, slack %s ps\n", worst_start, worst_end, worst
            else print "no setup path in the report"
        }
    ' "$1"
}

# Write the table of every ECO round of the revision
write_table() {
    local table=$report_dir/eco_rounds.rpt number=0 stage
    {
        echo "ECO rounds in $flow_dir, end figures on extracted parasitics"
        echo
        printf "%-5s %-18s %9s %9s %9s %10s %7s %8s %6s %9s %8s %7s %9s\n" round stage "setup SS" "hold FF" "hold SS" \
            "slew SS/FF" added resized moved rerouted markers margin "estimated"
        printf "%-5s %-18s %9s %9s %9s %10s %7s %8s %6s %9s %8s %7s %9s\n" "" "" "(ps)" "(ps)" "(ps)" "(pins)" \
            "" "" "" "" "" "(ps)" "setup SS"
        for stage in "${earlier_stages[@]}" "${stages[@]}"; do
            number=$((number + 1))
            read_figures "$stage" || read_summary "$stage" || figures=()
            printf "%-5s %-18s %9s %9s %9s %10s %7s %8s %6s %9s %8s %7s %9s\n" "$number" "$stage" \
                "${figures[setup_wns_ss]:--}" "${figures[hold_wns_ff]:--}" "${figures[hold_wns_ss]:--}" \
                "${figures[slew_pins_ss]:--}/${figures[slew_pins_ff]:--}" "${figures[added]:--}" \
                "${figures[resized]:--}" "${figures[moved]:--}" "${figures[nets_rerouted]:--}" \
                "${figures[drc_markers]:--}" "${figures[setup_margin]:--}" "${figures[setup_estimated_ss]:--}"
        done
        echo
        echo "$result"
    } >"$table"
}

declare -A figures
stages=()
result="loop running"

# Clear the last build's loop
# A stale round or result would otherwise show in the table, or pass for
# this build's result after a failure.
rm -f "$final_odb" "$final_spef"
rm -f "$flow_dir/${base}_round"[0-9]* "$report_dir/${base}_round"[0-9]* "$log_dir/${base}_round"[0-9]*
mkdir -p "$log_dir" "$report_dir"

input=$ECO_INPUT
spef=$ECO_SPEF
last_round=$((extra_rounds + 1))
margin=$first_margin
echo "eco-loop: up to $last_round rounds from $input"

for ((round = 1; round <= last_round; round++)); do
    stage=${base}_round$round
    stages+=("$stage")
    log=$log_dir/$stage.log

    # Run the round on the previous round's database and extraction
    echo "$stage: started on $(basename "$input")"
    start=$(date +%s)
    clock_trim=0
    ((round > 1)) || clock_trim=$loop_clock_trim
    echo "$stage: setup margin $margin ps, no pin swaps"
    ECO_INPUT=$input ECO_SPEF=$spef ECO_OUTPUT=$flow_dir/$stage.odb ECO_CLOCK_TRIM=$clock_trim \
        ECO_SETUP_MARGIN=$margin ECO_SKIP_PIN_SWAP=1 "$openroad" -no_init -no_splash -exit -threads "$THREADS" -log "$log" "$root/flow/eco.tcl" \
        || stop "$stage failed, see $log"
    echo "$stage: $(( $(date +%s) - start )) s" | tee -a "$log"

    # Check the round's end figures
    read_figures "$stage" || stop "$stage wrote no figures, see $log"
    check_figures || stop "$stage has figures that are not numbers, see $report_dir/${stage}_figures.txt"
    [[ -n ${figures[setup_estimated_ss]:-} && ${figures[setup_margin]:-} == "$margin" ]] \
        || stop "$stage wrote no estimated setup slack or not its margin of $margin ps, see $report_dir/${stage}_figures.txt"
    [[ -f $flow_dir/$stage.odb && -f $flow_dir/$stage.spef ]] || stop "$stage wrote no database or SPEF, see $log"
    missed=$(misses)
    # Figures of rounds before the reconnected count have none
    changes=$((figures[added] + figures[resized] + figures[moved] + figures[removed] + ${figures[reconnected]:-0}))
    echo "eco-loop: $stage: setup ${figures[setup_wns_ss]} ps at SS, hold ${figures[hold_wns_ff]} ps at FF" \
        "and ${figures[hold_wns_ss]} ps at SS, ${figures[slew_pins_ss]} and ${figures[slew_pins_ff]} pins over" \
        "the slew limit at SS and FF, ${figures[added]} added, ${figures[resized]} resized, ${figures[moved]} moved"

    # Keep the met round as the result
    if [[ -z $missed ]]; then
        cp "$flow_dir/$stage.spef" "$final_spef"
        cp "$flow_dir/$stage.odb" "$final_odb"
        result="met after $stage, $(basename "$final_odb") is $stage.odb"
        write_table
        echo "eco-loop: $result"
        exit 0
    fi

    # Stop when repair has nothing left to try
    # A round that changes nothing writes no end report, and its start
    # report times the same database.
    report=$report_dir/${stage}_end.rpt
    [[ -f $report ]] || report=$report_dir/${stage}_start.rpt
    ((changes > 0)) || stop "$stage changed nothing and misses $missed; $(worst_setup_path "$report"), see $report"
    ((round < last_round)) \
        || stop "$stage is the last of $last_round rounds and misses $missed; $(worst_setup_path "$report"), see $report"

    margin=$(next_margin "$margin" "${figures[setup_estimated_ss]}" "${figures[setup_wns_ss]}")
    result="$stage misses $missed, round $((round + 1)) follows with a setup margin of $margin ps"
    echo "eco-loop: $result"
    write_table
    input=$flow_dir/$stage.odb
    spef=$flow_dir/$stage.spef
done
