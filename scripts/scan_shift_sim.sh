#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift_sim.sh  Scan chain trace and shift simulation of a netlist
# ---------------------------------------------------------------------------
# Usage: scripts/scan_shift_sim.sh NETLIST CHAIN_FILE OUTPUT_FOLDER
set -u

netlist=${1:?netlist}
chain_file=${2:?scan chain file}
out=${3:?output folder}
limit=${SCAN_SHIFT_TIMEOUT:-900}
seed=${SCAN_SHIFT_SEED:-1}

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
here=$(dirname "$0")

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

mkdir -p "$out"
rm -f "$out"/sim.vvp "$out"/compile.log "$out"/sim.log "$out"/trace.log "$out"/chains.args
for tool in python3 iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chain_file" ] || fail "no scan chain file $chain_file"

# Chains, traced and compared with the chain file. The file also gives the
# values of the shift pins.
python3 "$here/scan_chains.py" trace "$netlist" "$chain_file" "$out/chains.args" | tee "$out/trace.log"
trace_status=${PIPESTATUS[0]}
[ -s "$out/chains.args" ] || fail "chain trace stopped (status $trace_status)"

# Kit models without the sequential cells, which scan_shift_cells.v replaces.
# This run-time copy lives in the output folder only.
replaced=$(sed -n 's/^module \(sg13g2_[a-z0-9_]*\).*/\1/p' "$here/scan_shift_cells.v" | tr '\n' ' ')
awk -v names="$replaced" '
    BEGIN { count = split(names, list, " "); for (i = 1; i <= count; i++) skip[list[i]] = 1 }
    /^module / { name = $2; sub(/\(.*/, "", name); if (name in skip) dropping = 1 }
    !dropping { print }
    /^endmodule/ { dropping = 0 }
' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_combinational.v" || fail "kit cell models not readable"

# Compile. Icarus cannot use the kit's ifnone edge paths and says so for each
# cell, so those lines are left out of the log that is shown.
timeout "$limit" iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$out/sim.vvp" \
    "$here/scan_shift_cells.v" "$here/scan_shift_tb.sv" "$netlist" \
    "$out/sg13g2_stdcell_combinational.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$out/compile.log" 2>&1
compile_status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log"
[ $compile_status -eq 0 ] || fail "compilation failed (status $compile_status)"

# Shift
start=$(date +%s)
timeout "$limit" vvp -n "$out/sim.vvp" $(cat "$out/chains.args") +seed="$seed" > "$out/sim.log" 2>&1
sim_status=$?
cat "$out/sim.log"
echo "Simulation time: $(( $(date +%s) - start )) s"
[ $sim_status -ne 124 ] || fail "time-out after $limit s"
[ $sim_status -eq 0 ] || fail "simulator status $sim_status"
grep -qi -e "^error" -e "error:" "$out/sim.log" && fail "simulator reported an error"
grep -q "SCAN SHIFT FAIL" "$out/sim.log" && fail "simulation found errors"
[ "$(grep -v -e '^\s*$' -e '\$finish called' "$out/sim.log" | tail -1)" = "SCAN SHIFT PASS" ] \
    || fail "simulation did not pass"
grep -q "^SCAN TRACE FAIL" "$out/trace.log" && fail "chain trace failed"
grep -q "^SCAN CHAIN FILE FAIL" "$out/trace.log" && fail "scan chain file $chain_file differs from the netlist"
[ $trace_status -eq 0 ] || fail "chain trace stopped (status $trace_status)"
echo "SCAN SHIFT PASS"
