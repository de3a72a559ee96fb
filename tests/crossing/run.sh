#!/bin/bash
# ============================================================================
# run.sh : reset bound and host phase runs in the simulator
# ============================================================================
#
# Usage: tests/crossing/run.sh reset-bound|host-phases WORK_DIR [RUN ...]
# CROSSING_RTL names the RTL folder (rtl/ by default), and CROSSING_RUNS
# replaces the run list of the target.

set -uo pipefail

target=${1:-}
work=$(mkdir -p "${2:?work folder}" && realpath "$2")
shift 2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${CROSSING_RTL:-$root/rtl}
simulate=${SIMULATE_TOPS:-tools/simulate_tops.sh}
[[ $simulate = /* ]] || simulate=$root/$simulate
limit_s=300
failed=0

# ============================================================================
# Runs
# ============================================================================

# Reset bound: LABEL:PERIOD_NS:BOUND:TWO_EDGE_BOUND:MODE. The bound is the
# specification's, in core cycles from E8 to pl_ready. The second figure is
# the same sum taken with two receiving edges per synchronizer, which is all
# that a synchronizer takes in zero delay with plain first stages.
RESET_RUNS="1250-plain:0.8:37:25:plain 1250-late:0.8:37:25:late
            1062-plain:0.941176:33:25:plain 1062-late:0.941176:33:25:late"
RESETS=400

# Host phases: LABEL:HCLK_NS:FIRST_EDGE_NS:MODE:SEED, all at 0.8 ns. The
# fixed run has the testbench's hclk, whose edges keep one offset from
# clk_core. Every other period walks the phase by its difference from five
# core periods at each hclk cycle.
HOST_RUNS="fixed:4.0:1.337:plain:1
           plus13:4.013:1.337:plain:2 minus13:3.987:1.337:plain:3
           plus12:4.0123:2.9:plain:4 minus12:3.9877:2.9:plain:5
           plus9:4.0091:1.337:plain:6 minus9:3.9909:1.337:plain:7
           plus7:4.0071:2.9:plain:8 minus7:3.9929:2.9:plain:9
           plus3:4.0037:1.337:plain:10 minus3:3.9963:1.337:plain:11
           plus04:4.0004:1.337:plain:12 minus04:3.9996:2.9:plain:13
           plus13-late:4.013:1.337:late:14 minus9-late:3.9909:1.337:late:15
           plus5-late:4.0053:2.9:late:16 minus5-late:3.9947:2.9:late:17"
HOST_PERIOD=0.8

case $target in
    reset-bound) runs=${CROSSING_RUNS:-$RESET_RUNS}; top=reset_bound ;;
    host-phases) runs=${CROSSING_RUNS:-$HOST_RUNS}; top=host_phases ;;
    *) echo "FAIL crossing: unknown target '$target'"; exit 1 ;;
esac

# Runs named on the command line, by label
if [ $# -gt 0 ]; then
    chosen=""
    for label in "$@"; do
        entry=$(echo $runs | tr ' ' '\n' | grep "^$label:")
        [ -n "$entry" ] || { echo "FAIL crossing: no run $label in $target"; exit 1; }
        chosen="$chosen $entry"
    done
    runs=$chosen
fi

# ============================================================================
# File list
# ============================================================================

# The top comes first, so its time unit holds for the bench components,
# which have none of their own.
ls "$rtl"/*.sv > /dev/null 2>&1 || { echo "FAIL crossing: no RTL in $rtl"; exit 1; }
echo "RTL $rtl"
{
    echo "$here/$top.sv"
    echo "$root/tb/cells/asap7_cells.sv"
    ls "$root"/tb/macros/*.v
    ls "$rtl"/*.sv
    if [ $top = host_phases ]; then
        echo "$root/tb/ahb_master.sv"
        echo "$root/tb/payload_source.sv"
        echo "$root/tb/converter_monitor.sv"
    fi
} > "$work/files.f"

# The cases are read from the project root.
cd "$root"

# ============================================================================
# Reset bound
# ============================================================================

reset_bound() {
    local summary=$work/summary.tsv
    printf 'run\tperiod_ns\tmode\texit\tverdict\tresets\tworst\tbound\ttwo_edge_bound\tcoincident\tfailing\tfailing_from_ns\tfailing_to_ns\tseconds\n' > "$summary"
    for entry in $runs; do
        IFS=: read -r label period bound two_edge mode <<< "$entry"
        local log=$work/$label.log table=$work/$label.tsv
        local option=""
        [ "$mode" = late ] && option=+late
        rm -f "$table"
        local begin=$(date +%s.%N)
        timeout $limit_s "$simulate" "$work/files.f" $top 1 "+period_ns=$period" "+resets=$RESETS" \
            "+bound=$bound" "+sync_bound=$two_edge" "+table=$table" $option > "$log" 2>&1
        local code=$?
        local seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $begin }")

        local verdict=none
        grep -q '^RESET BOUND PASS' "$log" && verdict=PASS
        grep -q '^RESET BOUND FAIL' "$log" && verdict=FAIL
        local rows=0
        [ -f "$table" ] && rows=$(($(wc -l < "$table") - 1))

        # Resets over either bound and the offsets of their first hclk edge
        local stats="- - - - -"
        if [ $rows -gt 0 ]; then
            stats=$(awk -F'\t' -v bound=$bound -v two=$two_edge -v mode=$mode -v last=$RESETS '
                NR > 1 {
                    if ($9 > worst) worst = $9
                    if ($1 == last) coincident = $9
                    if ($9 > bound || (mode == "plain" && $9 > two)) {
                        failing++
                        if ($1 != last && (from == "" || $2 < from)) from = $2
                        if ($1 != last && (to == "" || $2 > to)) to = $2
                    }
                }
                END { printf "%d %s %d %s %s", worst, coincident == "" ? "-" : coincident, failing,
                             from == "" ? "-" : from, to == "" ? "-" : to }' "$table")
        fi
        read -r worst coincident failing from to <<< "$stats"
        printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$label" "$period" "$mode" $code $verdict \
            $rows "$worst" $bound $two_edge "$coincident" "$failing" "$from" "$to" $seconds >> "$summary"

        echo
        echo "run $label: core period $period ns, $mode first stages ($seconds s)"
        grep -e '^count ' -e '^coincident ' -e '^worst ' "$log" | sed 's/^/  /'
        grep -m5 'RESET BOUND FAIL' "$log" | sed 's/^/  /'
        if [ $code -eq 0 ] && [ $verdict = PASS ] && [ $rows -eq $((RESETS + 1)) ]; then
            echo "PASS reset bound $label: worst $worst core cycles, bound $bound"
        else
            echo "FAIL reset bound $label: exit $code, verdict $verdict, $rows of $((RESETS + 1)) resets," \
                 "$failing over a bound, see $log"
            failed=1
        fi
    done
}

# ============================================================================
# Host phases
# ============================================================================

# Bins of the walking runs together. Every offset from clk_core must be
# reached by changes of req and by the hclk edges that sample changes of
# ack. The offsets of req from the div4 edges and the delays of ack are
# given but not required.
coverage_union() {
    local files=()
    for entry in $runs; do
        IFS=: read -r label hclk_ns first mode seed <<< "$entry"
        [ "$label" = fixed ] || files+=("$work/$label.coverage.tsv")
    done
    [ ${#files[@]} -gt 0 ] || return 0

    # A set counts the bins that every run has, since the bins of the ack
    # delay end at each run's own hclk period.
    awk -F'\t' '
        FNR == 1 { runs++; next }
        { rows[runs, $1]++
          names[$1] = 1
          if ($3 > 0) hit[$1, $2 / 10] = 1 }
        END {
            for (set in names) {
                total = -1
                for (run = 1; run <= runs; run++)
                    if (total < 0 || rows[run, set] < total)
                        total = rows[run, set]
                reached = 0
                for (bin = 0; bin < total; bin++)
                    if ((set, bin) in hit)
                        reached++
                printf "%s\t%d\t%d\n", set, reached, total
            }
        }' "${files[@]}" | sort
}

host_phases() {
    local summary=$work/summary.tsv
    printf 'run\thclk_ns\tfirst_edge_ns\tmode\texit\tverdict\tcrossing_faults\tother_checks\tfirst_failure\thclk_core\trequest_core\trequest_div4\tack_core\tack_delay\tseconds\n' > "$summary"
    for entry in $runs; do
        IFS=: read -r label hclk_ns first mode seed <<< "$entry"
        local log=$work/$label.log coverage=$work/$label.coverage.tsv
        local option=""
        [ "$mode" = late ] && option=+late
        rm -f "$coverage"
        local begin=$(date +%s.%N)
        timeout $limit_s "$simulate" "$work/files.f" $top 1 "+period_ns=$HOST_PERIOD" "+hclk_ns=$hclk_ns" \
            "+hclk_start_ns=$first" "+seed=$seed" "+coverage=$coverage" $option > "$log" 2>&1
        local code=$?
        local seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $begin }")

        local verdict=none
        grep -q '^HOST PHASES PASS' "$log" && verdict=PASS
        grep -q '^HOST PHASES FAIL' "$log" && verdict=FAIL
        local crossing=$(sed -n 's/^HOST PHASES crossing faults \([0-9]*\), other checks.*/\1/p' "$log")
        local other=$(sed -n 's/^HOST PHASES crossing faults [0-9]*, other checks \([0-9]*\)/\1/p' "$log")
        local first_failure=$(grep -m1 '^check failed' "$log" | sed 's/^check failed at [0-9.]* ns: //')
        local bins=()
        for set in hclk_core request_core request_div4 ack_core ack_delay; do
            bins+=("$(sed -n "s/^coverage $set \([0-9]*\) of \([0-9]*\) bins.*/\1\/\2/p" "$log")")
        done
        printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$label" "$hclk_ns" "$first" \
            "$mode" $code $verdict "${crossing:--}" "${other:--}" "${first_failure:--}" "${bins[0]:--}" \
            "${bins[1]:--}" "${bins[2]:--}" "${bins[3]:--}" "${bins[4]:--}" $seconds >> "$summary"

        echo
        echo "run $label: hclk $hclk_ns ns from $first ns, $mode first stages, seed $seed ($seconds s)"
        grep -e '^core period' -e '^stream ' -e '^traffic ' -e '^longest ' -e '^rule ' -e '^coverage ' "$log" \
            | sed 's/^/  /'
        grep -m5 '^check failed' "$log" | sed 's/^/  /'

        # Every walking run reaches every offset from clk_core with its
        # hclk edges.
        local walked=yes
        if [ "$label" != fixed ]; then
            local reached=${bins[0]%/*} total=${bins[0]#*/}
            [ -n "$reached" ] && [ "$reached" = "$total" ] || walked=no
        fi
        if [ $code -eq 0 ] && [ $verdict = PASS ] && [ -f "$coverage" ] && [ $walked = yes ]; then
            echo "PASS host phases $label"
        else
            echo "FAIL host phases $label: exit $code, verdict $verdict, hclk edges in ${bins[0]:-no} bins, see $log"
            failed=1
        fi
    done

    # Offsets reached by the walking runs together
    [ "$(echo $runs | tr ' ' '\n' | grep -vc '^fixed:')" -gt 0 ] || return 0
    echo
    echo "bins reached by the walking runs together"
    coverage_union | tee "$work/union.tsv" | awk -F'\t' '{ printf "  %-13s %4d of %4d\n", $1, $2, $3 }'
    for set in request_core ack_core; do
        local row=$(grep "^$set"$'\t' "$work/union.tsv")
        local reached=$(echo "$row" | cut -f2) total=$(echo "$row" | cut -f3)
        if [ -z "$row" ] || [ "$reached" != "$total" ]; then
            echo "FAIL host phases: $set reached ${reached:-no} of ${total:-no} bins"
            failed=1
        fi
    done
}

if [ $top = reset_bound ]; then
    reset_bound
else
    host_phases
fi

echo
if [ $failed -ne 0 ]; then
    echo "FAIL $target: see $work/summary.tsv"
    exit 1
fi
echo "PASS $target: see $work/summary.tsv"
