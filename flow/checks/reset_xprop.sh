#!/usr/bin/env bash
# Four-state simulation through both resets, Icarus on the kit's cell models
set -uo pipefail

netlist=${NETLIST:?NETLIST names the netlist}
out=${OUT:-build/checks/reset_xprop}
limit=${TIMEOUT:-900}
checks=$(dirname "$0")
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
start=$SECONDS

fail() {
    echo "FAIL reset_xprop: $*"
    exit 1
}

for tool in iverilog vvp awk timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    [ -s "$file" ] || fail "$file missing or empty"
done
rm -rf "$out"
mkdir -p "$out"

renamed=$(awk -f "$checks/rename_instances.awk" "$netlist" "$netlist" 2>&1 > "$out/netlist.v") ||
    fail "netlist not copied"
[ "$renamed" -eq 0 ] || echo "note: $renamed instances share a net's name and are renamed in the simulation copy"

timeout "$limit" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_xprop_tb -o "$out/sim.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$checks/sram_model.sv" "$out/netlist.v" \
    "$checks/reset_xprop_tb.sv" > "$out/build.log" 2>&1 || fail "Icarus build failed or timed out, see $out/build.log"
built=$SECONDS

# One run for each power-up state of the core reset synchronizer's four flops
states=16
passed=0
for state in $(seq 0 $((states - 1))); do
    log=$out/sim_$state.log
    timeout "$limit" vvp -n "$out/sim.vvp" +power_up=$state > "$log" 2>&1
    status=$?
    [ $status -eq 0 ] || fail "simulation from state $state exited with $status, see $log"
    verdict=$(grep -E '^RESET XPROP (PASS|FAIL)' "$log" | tail -n 1)
    summary=$(grep -E 'core and .* ring samples' "$log")
    if [[ $verdict == "RESET XPROP PASS" ]]; then
        passed=$((passed + 1))
    else
        echo "power-up state $state: ${verdict:-no verdict from the bench}, ${summary:-no sample count}"
        grep -vE '^VCD|finish called|^RESET XPROP|core and .* ring samples' "$log"
    fi
done
timing="build $((built - start)) s, run $((SECONDS - built)) s"
[ $passed -eq $states ] || fail "$((states - passed)) of $states power-up states leave a control output unknown, $timing"
echo "PASS reset_xprop: no control output unknown from the fourth edge of reset on, from each of $states power-up states, $summary, $timing"
