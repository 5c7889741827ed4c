#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# four_state_sim.sh  Icarus four-state run of the RTL after reset
# ---------------------------------------------------------------------------
# Usage: scripts/four_state_sim.sh FILE_LIST OUTPUT_FOLDER
set -u

file_list=${1:?file list}
out=${2:?output folder}
limit=${FOUR_STATE_TIMEOUT:-300}

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
here=$(dirname "$0")

fail() {
    echo "FOUR STATE FAIL: $*"
    exit 1
}

mkdir -p "$out"
rm -f "$out"/sim.vvp "$out"/compile.log "$out"/sim.log
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$file_list" ] || fail "no file list $file_list"
sources=$(sed -e 's,//.*,,' -e '/^[+-]/d' "$file_list")
[ -n "$sources" ] || fail "empty file list $file_list"

# Kit models for the clock gate and the SRAM. Icarus cannot use the kit's
# ifnone edge paths and says so for each cell, so those lines are left out
# of the log that is shown.
timeout "$limit" iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$out/sim.vvp" \
    $sources "$here/four_state_tb.sv" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$out/compile.log" 2>&1
compile_status=$?
grep -v -e "sorry: ifnone with an edge-sensitive path" -e "sorry: constant selects in always_\* processes" "$out/compile.log"
[ $compile_status -eq 0 ] || fail "compilation failed (status $compile_status)"

start=$(date +%s)
timeout "$limit" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
sim_status=$?
cat "$out/sim.log"
echo "Simulation time: $(( $(date +%s) - start )) s"
[ $sim_status -ne 124 ] || fail "time-out after $limit s"
[ $sim_status -eq 0 ] || fail "simulator status $sim_status"
grep -qi -e "^error" -e "error:" "$out/sim.log" && fail "simulator reported an error"
grep -q "FOUR STATE FAIL" "$out/sim.log" && fail "simulation found errors"
[ "$(grep -v -e '^\s*$' -e '\$finish called' "$out/sim.log" | tail -1)" = "FOUR STATE PASS" ] \
    || fail "simulation did not pass"
echo "FOUR STATE PASS"
