#!/usr/bin/env bash
# Whole sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

failures=()

# Run one step, keep going, and remember a failure
step() {
    local name=$1
    shift
    echo "signoff: $name: $*"
    if "$@"; then
        echo "signoff: $name: done"
    else
        echo "signoff: $name: FAILED"
        failures+=("$name")
    fi
}

# The engine first, since the top's check of levels reads its run
step engine signoff run signoff/cme_engine.toml
step top signoff run signoff/cme_top.toml

# The project's own checks
step sim_checks make sim-checks
step flat_checks make flat-checks
step target_checks make target-checks

if [ ${#failures[@]} -gt 0 ]; then
    echo "signoff: FAILED or not signed off: ${failures[*]}"
    exit 1
fi
echo "signoff: every step ended without failure"
