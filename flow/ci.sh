#!/usr/bin/env bash
# Landing checks: sign-off's function and early groups at both levels and on the ECO's
# patched copy, the tile through placement with the flow's checks, and the floorplan
# targets.
set -uo pipefail

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# signoff prints SIGNOFF FAIL and exits 1 when an item outside the pending lists fails
signoff_step() {
    local out=$1
    shift
    signoff run "$@" -j 8 --out "$out" 2>&1 | tail -30
}

step lock signoff lock
step function-mendipite_acq signoff_step build/signoff/ci-function-mendipite_acq signoff/mendipite_acq.toml --only lock,design,bench,mutants,coverage
step eco-source make eco-source
step function-mendipite_acq_eco signoff_step build/signoff/ci-function-mendipite_acq_eco signoff/mendipite_acq_eco.toml --only lock,design,bench
step function-acq_tile signoff_step build/signoff/ci-function-acq_tile signoff/acq_tile.toml --only lock,design,bench
step flow-acq_tile make ci-flow
step views-acq_tile make views-acq_tile acq_tile_VIEWS_FROM=4_place
step early-acq_tile signoff_step build/signoff/ci-early-acq_tile signoff/acq_tile.toml --early build/acq_tile/4_place.odb
step fourstate make check-fourstate
step synth-mendipite_acq make synth-mendipite_acq
step early-mendipite_acq signoff_step build/signoff/ci-early-mendipite_acq signoff/mendipite_acq.toml --early build/mendipite_acq/1_synth.v
step fourstate-eco make check-fourstate-eco
step synth-mendipite_acq_eco make build/mendipite_acq_eco/1_synth.v
step early-mendipite_acq_eco signoff_step build/signoff/ci-early-mendipite_acq_eco signoff/mendipite_acq_eco.toml --early build/mendipite_acq_eco/1_synth.v

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
