#!/usr/bin/env bash
# Gate-level scan shift through every chain, Verilator on the kit's cell models
set -uo pipefail

netlist=${NETLIST:?NETLIST names the netlist}
out=${OUT:-build/checks/scan_shift}
threads=${THREADS:-4}
limit=${TIMEOUT:-1200}
checks=$(dirname "$0")
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
start=$SECONDS

fail() {
    echo "FAIL scan_shift: $*"
    exit 1
}

for tool in verilator openroad awk timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
    [ -s "$file" ] || fail "$file missing or empty"
done
rm -rf "$out"
mkdir -p "$out"

# Chain lengths from the netlist itself
NETLIST=$netlist timeout "$limit" openroad -no_init -no_splash -exit "$checks/scan_chains.tcl" > "$out/chains.log" 2>&1
grep -E '^(chain|flops|FAIL)' "$out/chains.log"
lengths=$(sed -n 's/^lengths //p' "$out/chains.log")
[ "$(wc -w <<< "$lengths")" -eq 8 ] || fail "chain lengths not found, see $out/chains.log"

renamed=$(awk -f "$checks/rename_instances.awk" "$netlist" "$netlist" 2>&1 > "$out/netlist.v") ||
    fail "netlist not copied"
[ "$renamed" -eq 0 ] || echo "note: $renamed instances share a net's name and are renamed in the simulation copy"

# Build
# -O0 keeps the C++ compile of the 40,000-cell model short; the run is a few hundred cycles.
timeout "$limit" verilator --binary --timing -j "$threads" --build-jobs "$threads" -CFLAGS -O0 \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY=#1 --top-module scan_shift_tb -Mdir "$out/obj" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$out/netlist.v" "$checks/scan_shift_tb.sv" \
    > "$out/build.log" 2>&1 || fail "Verilator build failed or timed out, see $out/build.log"
built=$SECONDS

# Shift
plusargs=()
chain=0
for length in $lengths; do
    plusargs+=("+length$chain=$length")
    chain=$((chain + 1))
done
timeout "$limit" "$out/obj/Vscan_shift_tb" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
grep -E '^chain|SCAN SHIFT' "$out/sim.log"
[ $status -eq 0 ] || fail "simulation exited with $status, see $out/sim.log"
verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$out/sim.log" | tail -n 1)
summary="chains of $(tr ' ' '/' <<< "$lengths") flops, build $((built - start)) s, run $((SECONDS - built)) s"
[[ $verdict == "SCAN SHIFT PASS"* ]] || fail "${verdict:-no verdict from the bench}, $summary"
echo "PASS scan_shift: every scan_out repeats its scan_in after exactly its chain's length, $summary"
