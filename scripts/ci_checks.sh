#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci_checks.sh : landing checks, one line of verdict each
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -n 30 "$log" | sed 's/^/    /'
    fi
}

# Function: lock, design and bench of each level, with A0's mutants and
# coverage
step signoff-bench make signoff-bench
step signoff-bench-a1 make signoff-bench-a1
step signoff-bench-b0 make signoff-bench-b0

# The review run with the probe of the kept A1 quota flag
step bench-kept make bench-kept

# The replay-entry probe, and its failure on survivor 5 of the mutant draw
step bench-probe make bench-probe
step bench-probe-bad make bench-probe-bad

# The clock gate edge check of the extra sign-off bench, and its failure
# on the same survivor
step bench-edges make bench-edges
step bench-edges-bad make bench-edges-bad

# Proofs on the park order, and their failure on bad inputs
step formal make formal
step formal-bad make formal-bad

# The A1 bench on the patched RTL
step a1-bench make a1-bench

# The row-crossing count's own failure on a layout without the entry row
step crossings-bad make crossings-bad

# Layout through global placement, with its own checks
step place make place

# The placement gate's own failure on a constraint that matches nothing
step check-placed-bad make check-placed-bad

# Equivalence of the placed netlist with the RTL
step equiv make equiv

# Constraints and taps on the placed layout
step early make early

# A1's constraints on its synthesized netlist. CI builds no A1 layout,
# which is A0's routed one rewired, so its taps are left to A0's run.
step a1-early make a1-early

# Floorplan and scan targets, and the check's own failure on a bad input
step check-floorplan make check-floorplan
step check-floorplan-bad make check-floorplan-bad

# Scan shift, four-state reset and spare cells on the placed netlist,
# and each check's own failure on a bad input
step scan-shift make scan-shift
step scan-shift-bad make scan-shift-bad
step reset-x make reset-x
step reset-x-bad make reset-x-bad
step spare-map make spare-map
step spare-map-bad make spare-map-bad

# Nets kept for the metal respin, and the check's own failure on a
# netlist without one of them
step kept-nets make kept-nets
step kept-nets-bad make kept-nets-bad

# B0's RTL: the bench, the gated macro clock check and its failure on
# three broken copies, the repair tests and their failure on release
# 1.1's RTL, the pass-through reset tests and their failure on the shared
# reset and on two broken copies, and the equivalence with A1's repaired
# RTL and its failure on a changed address
step b0-bench make b0-bench
step b0-macro-clocks make b0-macro-clocks
step b0-macro-clocks-bad make b0-macro-clocks-bad
step b0-repairs make b0-repairs
step b0-repairs-bad make b0-repairs-bad
step b0-pt-reset make b0-pt-reset
step b0-pt-reset-bad make b0-pt-reset-bad
step b0-equiv make b0-equiv
step b0-equiv-bad make b0-equiv-bad

# B0 placement with its own gate, and the pin comparison's own failure on
# a cut-down abstract
step b0-place make b0-place
step pins-compare-bad make pins-compare-bad PINS_REFERENCE=tests/cases/pins_small.lef PINS_LAYOUT=tests/cases/pins_small_b0.lef

# B0's constraints and taps on its placed layout
step b0-early make b0-early

echo "$passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
