#!/usr/bin/env bash
# ============================================================================
# ci.sh: runs the CI steps and counts their results
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

# Each step is a make target; its log goes to build/ci
run_step() {
    local target="$1"
    local started=$SECONDS
    echo "ci: $target ..."
    if make --no-print-directory "$target" >"build/ci/$target.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $target passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures="$failures $target"
        echo "ci: $target FAILED in $((SECONDS - started)) s, last lines of build/ci/$target.log:"
        tail -n 40 "build/ci/$target.log" | sed 's/^/    /'
    fi
}

for target in $CI_STEPS; do
    run_step "$target"
done

[ -n "$failures" ] && echo "ci: failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
