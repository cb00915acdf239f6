#!/usr/bin/env bash
# ECO loop control test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap '[[ -n ${KEEP_WORK:-} ]] || rm -rf "$work"' EXIT
failures=0

# Set up a revision folder with the two fixed rounds done
# Round 5_3_eco has a summary only, as before the figures file; 5_4_eco has both.
prepare() {
    flow=$work/$1
    mkdir -p "$flow/reports" "$flow/logs"
    echo "5_4_eco database" >"$flow/5_4_eco.odb"
    echo "5_4_eco spef" >"$flow/5_4_eco.spef"
    {
        printf "%-34s %12s %12s\n" "" start end
        printf "%-34s %12s %12s\n" "setup WNS at SS (ps)" 3.9 -6.0 "hold WNS at FF (ps)" -3.2 1.7 \
            "hold WNS at SS (ps)" 5.6 8.9 "pins over slew limit at SS" 281 4 "pins over slew limit at FF" 33 0
        printf "%-34s %12d %11.2f%%\n" "instances added" 667 0.59 "instances resized" 204 0.18 "instances moved" 33 0.03
        printf "%-34s %12d\n" "instances removed" 0 "nets rerouted" 1851 "detailed route DRC markers" 0
    } >"$flow/reports/5_3_eco_summary.rpt"
    printf '%s\n' "setup_wns_ss 2.2" "hold_wns_ff 3.1" "hold_wns_ss 8.9" "slew_pins_ss 0" "slew_pins_ff 0" \
        "added 51" "resized 10" "moved 0" "removed 0" "nets_rerouted 117" "drc_markers 0" \
        >"$flow/reports/5_4_eco_figures.txt"
}

# Run the loop with the stand-in round
run_loop() {
    local plan=$1
    (
        cd "$root"
        FLOW_DIR=$flow THREADS=12 ECO_INPUT=$flow/5_4_eco.odb ECO_SPEF=$flow/5_4_eco.spef \
            ECO_OUTPUT=$flow/5_5_eco.odb ECO_SDC="a.sdc b.sdc" ECO_HOLD_SETUP_MARGIN=2 \
            ECO_EXTRA_ROUNDS=${extra_rounds:-4} ECO_LOOP_CLOCK_TRIM=${loop_clock_trim:-0} STAND_IN_PLAN=$plan \
            ECO_ROUND_STAND_IN=$root/tests/eco/stand_in_round.sh flow/eco_loop.sh 5_3_eco 5_4_eco
    ) >"$flow/loop.out" 2>&1
}

# Record one check
check() {
    local name=$1
    shift
    if "$@"; then
        return 0
    fi
    echo "eco-loop test: $case_name: failed check: $name"
    failed=1
}

finish() {
    if ((failed)); then
        echo "eco-loop test: $case_name: FAIL, loop output:"
        sed 's/^/    /' "$flow/loop.out"
        failures=$((failures + 1))
    else
        echo "eco-loop test: $case_name: PASS"
    fi
}

start_case() {
    case_name=$1
    failed=0
    prepare "$1"
    echo "eco-loop test: $case_name: plan '$2'"
}

# Met after the first round
start_case met_first "met"
status=0; run_loop met || status=$?
check "exit 0" test $status -eq 0
check "database of round 1" grep -qx "5_5_eco_round1 from 5_4_eco.odb" "$flow/5_5_eco.odb"
check "spef of round 1" grep -qx "spef of 5_5_eco_round1" "$flow/5_5_eco.spef"
check "environment passed" grep -q "sdc=a.sdc b.sdc margin=2 threads=12 clock_trim=0 setup_margin=2 skip_pin_swap=1" "$flow/logs/5_5_eco_round1.log"
check "table row 5_3_eco" grep -Eq '^1 +5_3_eco +-6.0 +1.7 +8.9 +4/0 +667 +204 +33 +1851 +0 +- +-$' "$flow/reports/eco_rounds.rpt"
check "table row 5_4_eco" grep -Eq '^2 +5_4_eco +2.2 +3.1 +8.9 +0/0 +51 +10 +0 +117 +0 +- +-$' "$flow/reports/eco_rounds.rpt"
check "table row round 1" grep -Eq '^3 +5_5_eco_round1 +1.2 .* +2 +3.0$' "$flow/reports/eco_rounds.rpt"
check "table result" grep -q "met after 5_5_eco_round1" "$flow/reports/eco_rounds.rpt"
finish

# Met after the second round
start_case met_second "miss met"
status=0; run_loop "miss met" || status=$?
check "exit 0" test $status -eq 0
check "database of round 2" grep -qx "5_5_eco_round2 from 5_5_eco_round1.odb" "$flow/5_5_eco.odb"
check "spef of round 2" grep -qx "spef of 5_5_eco_round2" "$flow/5_5_eco.spef"
check "round 2 reads round 1's spef" grep -q "spef=5_5_eco_round1.spef" "$flow/logs/5_5_eco_round2.log"
check "round 1 kept" test -f "$flow/reports/5_5_eco_round1_summary.rpt" -a -f "$flow/logs/5_5_eco_round1.log"
check "table row round 1" grep -Eq '^3 +5_5_eco_round1 +-3.0 ' "$flow/reports/eco_rounds.rpt"
check "table row round 2" grep -Eq '^4 +5_5_eco_round2 +1.2 ' "$flow/reports/eco_rounds.rpt"
finish

# The margin rises by what a round lost to the routing, and never falls
# Round 1 repairs to 2 ps and routes 5.0 ps below its estimate, so round 2
# repairs to 7.0 ps; round 2 loses 5.0 ps again, and round 3 keeps 7.0.
start_case margin_rises "miss miss met"
status=0; run_loop "miss miss met" || status=$?
check "exit 0" test $status -eq 0
check "round 1 margin 2" grep -q "setup_margin=2 skip_pin_swap=1" "$flow/logs/5_5_eco_round1.log"
check "round 2 margin 7.0" grep -q "setup_margin=7.0 skip_pin_swap=1" "$flow/logs/5_5_eco_round2.log"
check "round 3 margin 7.0" grep -q "setup_margin=7.0 skip_pin_swap=1" "$flow/logs/5_5_eco_round3.log"
check "table row round 2" grep -Eq '^4 +5_5_eco_round2 +-3.0 .* +7.0 +2.0$' "$flow/reports/eco_rounds.rpt"
finish

# A round that loses more than the cap leaves the next at 10 ps
start_case margin_cap "far met"
status=0; run_loop "far met" || status=$?
check "exit 0" test $status -eq 0
check "round 2 margin 10.0" grep -q "setup_margin=10.0 " "$flow/logs/5_5_eco_round2.log"
finish

# A round without its estimate stops the loop
start_case no_estimate "noestimate met"
status=0; run_loop "noestimate met" || status=$?
check "exit 1" test $status -eq 1
check "failure named" grep -q "5_5_eco_round1 wrote no estimated setup slack or not its margin of 2 ps" "$flow/loop.out"
check "no round 2" test ! -e "$flow/logs/5_5_eco_round2.log"
finish

# Clock trim in the first round only
start_case clock_trim_first "miss met"
status=0; loop_clock_trim=1 run_loop "miss met" || status=$?
check "exit 0" test $status -eq 0
check "round 1 trims" grep -q "clock_trim=1" "$flow/logs/5_5_eco_round1.log"
check "round 2 does not" grep -q "clock_trim=0" "$flow/logs/5_5_eco_round2.log"
finish

# A clock trim setting that is not 0 or 1
start_case clock_trim_bad "met"
status=0; loop_clock_trim=yes run_loop "met" || status=$?
check "exit 1" test $status -eq 1
check "setting named" grep -q "ECO_LOOP_CLOCK_TRIM is 'yes', not 0 or 1" "$flow/loop.out"
check "no round run" test ! -e "$flow/logs/5_5_eco_round1.log"
finish

# A round that only reconnected pins changed something, so another follows
start_case swap_then_met "swap met"
status=0; run_loop "swap met" || status=$?
check "exit 0" test $status -eq 0
check "database of round 2" grep -qx "5_5_eco_round2 from 5_5_eco_round1.odb" "$flow/5_5_eco.odb"
finish

# Met by a round that changes nothing
start_case met_unchanged "clean"
status=0; run_loop clean || status=$?
check "exit 0" test $status -eq 0
check "database copied" grep -qx "5_4_eco database" "$flow/5_5_eco.odb"
check "table row round 1" grep -Eq '^3 +5_5_eco_round1 +2.2 +3.1 +9.0 +0/0 +0 +0 +0 +0 +- +2 +2.2$' "$flow/reports/eco_rounds.rpt"
finish

# Unmet and nothing changed, with a stale result and round left from an earlier build
start_case unchanged_unmet "miss stuck"
echo "old result" >"$flow/5_5_eco.odb"
echo "setup_wns_ss 9.9" >"$flow/reports/5_5_eco_round6_figures.txt"
status=0; run_loop "miss stuck" || status=$?
check "exit 1" test $status -eq 1
check "path named" grep -q "5_5_eco_round2 changed nothing and misses setup -3.0 ps at SS; worst setup path from u_desc.g_lane\[3\].count\[2\]_reg to u_lane3.pay_data\[4\]_reg, slack -3.0 ps, see .*5_5_eco_round2_start.rpt" "$flow/loop.out"
check "FAIL line" grep -qx "eco-loop: FAIL" "$flow/loop.out"
check "no result" test ! -e "$flow/5_5_eco.odb"
check "stale round cleared" test ! -e "$flow/reports/5_5_eco_round6_figures.txt"
check "table has two loop rounds" test "$(grep -c '5_5_eco_round' "$flow/reports/eco_rounds.rpt")" -eq 3
finish

# Cap of rounds reached
start_case cap_reached "miss miss miss miss miss miss"
status=0; run_loop "miss miss miss miss miss miss" || status=$?
check "exit 1" test $status -eq 1
check "path named" grep -q "5_5_eco_round5 is the last of 5 rounds and misses setup -3.0 ps at SS; worst setup path from u_desc.g_lane\[3\].count\[2\]_reg to u_lane3.pay_data\[4\]_reg, slack -3.0 ps, see .*5_5_eco_round5_end.rpt" "$flow/loop.out"
check "no sixth round" test ! -e "$flow/logs/5_5_eco_round6.log"
check "no result" test ! -e "$flow/5_5_eco.odb"
finish

# Cap of one more round
start_case cap_one_more "miss miss met"
status=0; extra_rounds=1 run_loop "miss miss met" || status=$?
check "exit 1" test $status -eq 1
check "stopped at round 2" grep -q "5_5_eco_round2 is the last of 2 rounds" "$flow/loop.out"
finish

# Hold and slew misses with setup met
# A hold slack of -0.0 ps must count as a miss.
start_case hold_slew "hold hold"
status=0; extra_rounds=1 run_loop "hold hold" || status=$?
check "exit 1" test $status -eq 1
check "misses listed" grep -q "5_5_eco_round2 is the last of 2 rounds and misses hold -0.0 ps at FF, 2 pins over the slew limit at SS; worst setup path from u_desc.g_lane\[3\].count\[2\]_reg to u_lane3.pay_data\[4\]_reg, slack 1.2 ps" "$flow/loop.out"
finish

# Round that stops with an error
start_case round_error "miss crash"
status=0; run_loop "miss crash" || status=$?
check "exit 1" test $status -eq 1
check "failure named" grep -q "eco-loop: 5_5_eco_round2 failed, see .*5_5_eco_round2.log" "$flow/loop.out"
check "no result" test ! -e "$flow/5_5_eco.odb"
check "table result" grep -q "5_5_eco_round2 failed" "$flow/reports/eco_rounds.rpt"
finish

if ((failures)); then
    echo "eco-loop test: $failures cases failed"
    exit 1
fi
echo "eco-loop test: every case passed"
