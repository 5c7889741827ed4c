#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# clock_tree_check.sh  Clock tree figures at slow and fast, judged
# ---------------------------------------------------------------------------
# Usage: scripts/clock_tree_check.sh DATABASE SPEF OUTPUT_FOLDER
set -u

database=${1:?database}
spef=${2:?spef}
out=${3:?output folder}
here=$(cd "$(dirname "$0")" && pwd)

sdc=${CLOCK_SDC:-$here/../constraints/monza_ddp_func.sdc}
clocks=${CLOCK_NAMES:-clk ring_clk}
max_insertion=${CLOCK_MAX_INSERTION_NS:-4.855}
max_skew=${CLOCK_MAX_SKEW_NS:-0.971}
limit=${CLOCK_TIMEOUT:-1200}

fail() {
    echo "CLOCK TREE FAIL: $*"
    exit 1
}

openroad=${FLOW_HOME:-}/../tools/install/OpenROAD/bin/openroad
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -x "$openroad" ] || fail "no OpenROAD at $openroad"
command -v timeout > /dev/null || fail "timeout not found"
[ -f "$database" ] || fail "no database $database"
[ -f "$spef" ] || fail "no parasitics $spef"
[ -f "$sdc" ] || fail "no constraints $sdc"
[ -n "${SLOW_LIB_FILES:-}" ] || fail "SLOW_LIB_FILES is not set"
[ -n "${FAST_LIB_FILES:-}" ] || fail "FAST_LIB_FILES is not set"

# ---------------------------------------------------------------------------
# One session per corner
# ---------------------------------------------------------------------------

begin=$(date +%s)
for corner in slow fast; do
    case $corner in
        slow) libraries=$SLOW_LIB_FILES ;;
        fast) libraries=$FAST_LIB_FILES ;;
    esac
    mkdir -p "$out/$corner"
    rm -f "$out/$corner/figures.txt"
    start=$(date +%s)
    CLOCK_CORNER=$corner CLOCK_LIB_FILES=$libraries CLOCK_DATABASE=$database CLOCK_SPEF=$spef \
    CLOCK_SDC=$sdc CLOCK_OUTPUT=$out/$corner/figures.txt \
        timeout "$limit" "$openroad" -no_init -exit -threads 2 "$here/clock_tree_report.tcl" \
        > "$out/$corner/openroad.log" 2>&1
    status=$?
    echo "$corner corner: $(( $(date +%s) - start )) s, log $out/$corner/openroad.log"
    if [ $status -ne 0 ] || [ "$(tail -1 "$out/$corner/figures.txt" 2>/dev/null)" != complete ]; then
        grep -E "^(Error|\[ERROR)" "$out/$corner/openroad.log" | head -5
        [ $status -eq 124 ] && fail "$corner session timed out after $limit s"
        fail "$corner session stopped (status $status)"
    fi
done

# ---------------------------------------------------------------------------
# Table and verdict
# ---------------------------------------------------------------------------

echo
rm -f "$out/failures.txt"
awk -v clocks="$clocks" -v max_insertion="$max_insertion" -v max_skew="$max_skew" \
    -v failures="$out/failures.txt" '
    function failure(text) { print text > failures }

    $1 == "corner" { corner = $2; next }

    $1 == "insertion" {
        rows[++count] = sprintf("%-9s %-6s %-18s %6d %9s %9s %9s", $2, corner, $3, $4,
                                $5 == "" ? "-" : $5, $6 == "" ? "-" : $6, $7 == "" ? "-" : $7)
        if ($4 == 0) failure(sprintf("root gate branch %s reaches no sink at %s", $3, corner))
        if ($3 == "all") {
            seen[$2 "," corner] = 1
            if (corner == "slow" && $7 + 0 > max_insertion + 0)
                failure(sprintf("%s insertion delay %.3f ns at slow exceeds %s ns", $2, $7, max_insertion))
        }
        next
    }

    $1 == "skew" {
        skews[++skew_count] = sprintf("%-9s %-6s %6d %9.3f %9.3f %9.3f  %s  %s", $2, corner, $4, $5, $6, $7, $8, $9)
        if (corner == "slow" && $7 + 0 > max_skew + 0)
            failure(sprintf("%s register skew %.3f ns at slow exceeds %s ns", $2, $7, max_skew))
        next
    }

    $1 == "path_skew" {
        if (!($2 in path_clocks)) path_order[++path_count] = $2
        path_clocks[$2] = 1
        path_skew[$2 "," corner "," $3] = $4
        next
    }

    $1 == "gate" {
        if (!($2 in gates)) gate_order[++gate_count] = $2
        gates[$2] = 1
        slack[$2 "," corner] = $3
        if ($3 == "none") failure(sprintf("%s enable has no timed path at %s", $2, corner))
        else if ($3 + 0 < 0) failure(sprintf("%s enable slack %.3f ns at %s", $2, $3, corner))
        next
    }

    $1 == "unannotated" { unannotated[corner]++; next }

    $1 == "missing" {
        missing[corner]++
        if (missing[corner] == 1) first_missing[corner] = $2
        else if (missing[corner] <= 3) first_missing[corner] = first_missing[corner] ", " $2
        else if (missing[corner] == 4) first_missing[corner] = first_missing[corner] ", ..."
        next
    }

    END {
        print "Insertion delay, late arrival of the rising clock edge"
        printf "%-9s %-6s %-18s %6s %9s %9s %9s\n", "Clock", "Corner", "Branch", "Sinks", "Min ns", "Mean ns", "Max ns"
        for (i = 1; i <= count; i++) print rows[i]
        print ""
        print "Register skew, sinks without SRAM clock pins (limit " max_skew " ns at slow)"
        printf "%-9s %-6s %6s %9s %9s %9s  %s  %s\n", "Clock", "Corner", "Sinks", "Earliest", "Latest", "Skew ns",
               "Earliest sink", "Latest sink"
        for (i = 1; i <= skew_count; i++) print skews[i]
        print ""
        print "Worst skew of timed paths, report_clock_skew (uncertainty included)"
        printf "%-9s %-6s %9s %9s\n", "Clock", "Corner", "Setup ns", "Hold ns"
        for (i = 1; i <= path_count; i++)
            for (c = 1; c <= 2; c++) {
                clock = path_order[i]
                name = c == 1 ? "slow" : "fast"
                printf "%-9s %-6s %9s %9s\n", clock, name, path_skew[clock "," name ",setup"], path_skew[clock "," name ",hold"]
            }
        print ""
        print "Root clock gate enable, setup slack"
        printf "%-26s %9s %9s\n", "Gate", "Slow ns", "Fast ns"
        for (i = 1; i <= gate_count; i++)
            printf "%-26s %9s %9s\n", gate_order[i], slack[gate_order[i] ",slow"], slack[gate_order[i] ",fast"]
        print ""

        split(clocks, wanted, " ")
        for (i in wanted)
            for (c = 1; c <= 2; c++) {
                name = c == 1 ? "slow" : "fast"
                if (!((wanted[i] "," name) in seen)) failure(sprintf("%s has no register sinks at %s", wanted[i], name))
            }
        for (c = 1; c <= 2; c++) {
            name = c == 1 ? "slow" : "fast"
            if (name in unannotated)
                failure(sprintf("%d driven nets have no parasitics at %s", unannotated[name], name))
            if (name in missing)
                failure(sprintf("%d clock sinks have no propagated arrival at %s (%s)", missing[name], name, first_missing[name]))
        }
    }
' "$out/slow/figures.txt" "$out/fast/figures.txt" > "$out/clock_tree.txt" || fail "figures not readable"
cat "$out/clock_tree.txt"

echo "Run time: $(( $(date +%s) - begin )) s for both corners"
if [ -s "$out/failures.txt" ]; then
    cat "$out/failures.txt"
    fail "$(paste -sd ';' "$out/failures.txt" | sed 's/;/; /g')"
fi
echo "CLOCK TREE PASS"
