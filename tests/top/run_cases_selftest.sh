#!/usr/bin/env bash
# Case runner self-test: processor-time limit, wall-clock backstop, forked cases
set -u -o pipefail

out=${1:?usage: run_cases_selftest.sh OUTPUT_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rm -rf "$out"
mkdir -p "$out"
cases=tests/cases/top/runner/cases.txt
runner="python3 tests/top/run_cases.py --cases $cases --binary fake=tests/cases/top/runner/fake_case.py --jobs 4"
passed=0
failed=0

# The runner gives each case a low share of the processor, so on a busy
# machine a case gets little of it; each check that is not about the
# wall-clock backstop gives a backstop far above its processor time.
LONG_WALL=900

# NAME EXPECTED_LINE_PATTERN RUNNER_ARGS...
check() {
    local name=$1 pattern=$2
    shift 2
    echo "case: $name"
    $runner --logs "$out/$name" "$@" > "$out/$name.log" 2>&1
    if grep -qE "$pattern" "$out/$name.log"; then
        passed=$((passed + 1))
        echo "PASS $name: $(grep -m1 -E "$pattern" "$out/$name.log")"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        sed 's/^/  /' "$out/$name.log"
    fi
}

check "short case within its limits" "^pass  short: 1 passed, 0 failed, exit 0" --timeout 30 --wall-limit $LONG_WALL --only short
check "processor time past the limit" "^FAIL  spin-long: ran past 4 s of processor time in one process" \
    --timeout 4 --wall-limit $LONG_WALL --only spin-long
check "waiting past the wall-clock backstop" "^FAIL  sleep-long: ran past the wall-clock backstop of 8 s" \
    --timeout 30 --wall-limit 8 --only sleep-long
check "two forked processes each within the limit" "^pass  forked: 1 passed, 0 failed, exit 0" \
    --timeout 9 --wall-limit $LONG_WALL --only forked
check "a non-positive limit refused" "^limits must be positive" --timeout 0 --only short

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
