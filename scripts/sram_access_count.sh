#!/bin/sh
# SRAM access count on the workload

# Usage: scripts/sram_access_count.sh [CHECKOUT]
# CHECKOUT is the tree whose RTL, testbench and cases are simulated, the repository by default.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
checkout=$(cd "${1:-$root}" && pwd)
build=${SRAM_COUNT_BUILD:-$root/build/sram_access_count}
threads=${THREADS:-4}
mkdir -p "$build"
build=$(cd "$build" && pwd)

fail() {
    echo "sram: FAIL $1"
    exit 1
}

# Build the locked testbench with the counters bound in
echo "sram: building the testbench of $checkout in $build"
cd "$checkout"
if ! verilator --binary --timing -j "$threads" -Wno-fatal --top-module stabilizer_tb -Mdir "$build/obj" \
        -f tb/stabilizer_tb.f "$root/scripts/sram_access_count.sv" > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    fail "the testbench did not build"
fi

# Run the sustained workload
echo "sram: running +test=workload"
if ! "$build/obj/Vstabilizer_tb" +test=workload +period_ns=12.5 > "$build/workload.log" 2>&1; then
    tail -n 20 "$build/workload.log"
    fail "the workload run ended with an error"
fi
grep -q '^BENCH PASS' "$build/workload.log" || fail "the workload run did not pass"

# Check that every counter reported and the shadow copy of the data path held
ports=$(grep -c '^sram: port ' "$build/workload.log" || true)
uses=$(grep -c '^sram: use ' "$build/workload.log" || true)
[ "$ports" -eq 10 ] || fail "$ports of 10 macros reported their port counts"
[ "$uses" -eq 10 ] || fail "$uses of 10 macros reported their read use"
grep -q '^sram: check .*source errors 0, latency errors 0, data mismatches 0$' "$build/workload.log" \
    || fail "the read tracking lost the data: $(grep '^sram: check' "$build/workload.log")"
grep '^sram: ' "$build/workload.log"
echo "sram: counts in $build/workload.log"
