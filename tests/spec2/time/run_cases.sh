#!/usr/bin/env bash
# Time base cases, one simulation each
set -u -o pipefail

bench=${1:?usage: run_cases.sh BENCH CASEFILE}
cases=${2:?usage: run_cases.sh BENCH CASEFILE}
logs=$(dirname "$bench")/logs/$(basename "$cases" .txt)
rm -rf "$logs"
mkdir -p "$logs"
limit=${SPEC2_CASE_TIMEOUT:-200}

if [ ! -x "$bench" ] || [ ! -f "$cases" ]; then
    echo "run_cases.sh: missing bench $bench or case file $cases"
    echo "0 passed, 1 failed"
    exit 1
fi

# Read the case and expected-failure lines
declare -a names seeds
declare -A expected
while read -r word rest; do
    case "$word" in
        ''|'#'*) ;;
        case)
            read -r name setting <<<"$rest"
            if ! [[ $setting =~ ^seed=([0-9]+)$ ]]; then
                echo "run_cases.sh: unparsed case line: case $rest"
                echo "0 passed, 1 failed"
                exit 1
            fi
            names+=("$name")
            seeds+=("${BASH_REMATCH[1]}")
            ;;
        xfail)
            expected[$rest]=1
            ;;
        *)
            echo "run_cases.sh: unparsed line: $word $rest"
            echo "0 passed, 1 failed"
            exit 1
            ;;
    esac
done <"$cases"
if [ ${#names[@]} -eq 0 ]; then
    echo "run_cases.sh: no cases in $cases"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run every case side by side
for index in "${!names[@]}"; do
    name=${names[$index]}
    list=""
    for entry in "${!expected[@]}"; do
        [ "${entry%%.*}" = "$name" ] && list="$list,${entry#*.}"
    done
    log=$logs/${name}_${seeds[$index]}.log
    timeout "$limit" "$bench" +case="$name" +seed="${seeds[$index]}" +ecp5_seed="${seeds[$index]}" \
        +xfail="${list#,}" >"$log" 2>&1 &
done
wait

# Add up the tallies
passed=0
failed=0
for index in "${!names[@]}"; do
    name=${names[$index]}
    log=$logs/${name}_${seeds[$index]}.log
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    grep -E '^(FAIL|xfail|time:)' "$log" | sed "s/^/  /"
    if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        passed=$((passed + BASH_REMATCH[1]))
        failed=$((failed + BASH_REMATCH[2]))
        echo "case $name seed ${seeds[$index]}: $summary"
    else
        failed=$((failed + 1))
        echo "case $name seed ${seeds[$index]}: no tally, log $log"
    fi
done

# A listed expected failure that no longer fails is reported
for entry in "${!expected[@]}"; do
    if ! grep -q "^xfail $entry " "$logs"/*.log; then
        echo "FAIL $entry is listed as an expected failure but did not fail"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
