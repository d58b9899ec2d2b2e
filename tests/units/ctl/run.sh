#!/usr/bin/env bash
# Control unit bench runner
set -uo pipefail
cd "$(dirname "$0")/../../.."

if [ $# -ne 3 ]; then
    echo "usage: run.sh OUTPUT_DIR BENCH CASES"
    echo "0 passed, 1 failed"
    exit 1
fi
out=$1
bench=$2
cases=$3
limit=${CTL_TIMEOUT:-300}
mkdir -p "$out"

# Refuse to judge without the bench, the case file or timeout
for need in "$bench" "$cases"; do
    if [ ! -e "$need" ]; then
        echo "ctl: $need is missing"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
if ! command -v timeout >/dev/null; then
    echo "ctl: timeout is missing"
    echo "0 passed, 1 failed"
    exit 1
fi

# Read the case lines: name, expect, plusargs
names=()
expects=()
arguments=()
number=0
while IFS= read -r line || [ -n "$line" ]; do
    number=$((number + 1))
    line=${line%%#*}
    read -ra fields <<<"$line"
    [ ${#fields[@]} -eq 0 ] && continue
    if [ ${#fields[@]} -lt 2 ] || ! [[ ${fields[1]} == pass || ${fields[1]} == fail:* ]]; then
        echo "ctl: $cases:$number: expected NAME pass|fail:CHECK [PLUSARGS...]"
        echo "0 passed, 1 failed"
        exit 1
    fi
    names+=("${fields[0]}")
    expects+=("${fields[1]}")
    arguments+=("${fields[*]:2}")
done <"$cases"
if [ ${#names[@]} -eq 0 ]; then
    echo "ctl: no cases in $cases"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run every case side by side
echo "ctl: running ${#names[@]} cases of $(basename "$cases")"
for index in "${!names[@]}"; do
    log=$out/${names[$index]}.log
    read -ra plusargs <<<"${arguments[$index]}"
    ( timeout "$limit" "$bench" "${plusargs[@]}" >"$log" 2>&1; echo $? >"$log.status" ) &
    while [ "$(jobs -rp | wc -l)" -ge "$(nproc)" ]; do sleep 0.2; done
done
wait

# Judge each case from its tally and its failed checks
passed=0
failed=0
: >"$out/names.pass"
: >"$out/names.caught"
for index in "${!names[@]}"; do
    name=${names[$index]}
    expect=${expects[$index]}
    log=$out/$name.log
    status=$(cat "$log.status" 2>/dev/null || echo 1)
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$summary" ]; then
        echo "ctl: FAIL $name: no tally (status $status, 124 is a time-out), log $log"
        tail -5 "$log" | sed 's/^/  /'
        failed=$((failed + 1))
        continue
    fi
    checks_passed=${summary%% passed*}
    checks_failed=$(echo "$summary" | sed -n 's/.*, \([0-9]*\) failed/\1/p')
    if [ "$expect" = pass ]; then
        sed -n 's/^ctl: PASS \([^(]*[^ (]\).*/\1/p' "$log" >>"$out/names.pass"
        if [ "$status" = 0 ] && [ "$checks_failed" = 0 ] && [ "$checks_passed" -gt 0 ]; then
            echo "ctl: PASS $name ($summary)"
            passed=$((passed + 1))
        else
            echo "ctl: FAIL $name (status $status, $summary), log $log"
            grep -E '^ctl: FAIL' "$log" | head -8 | sed 's/^/  /'
            failed=$((failed + 1))
        fi
        continue
    fi

    # A planted fault must fail the named check
    sed -n 's/^ctl: FAIL \([^(]*[^ (]\).*/\1/p' "$log" >>"$out/names.caught"
    wanted=${expect#fail:}
    if [ "$status" = 0 ] && [ "$checks_failed" -gt 0 ] &&
       grep -qxF "${wanted//_/ }" <(sed -n 's/^ctl: FAIL \([^(]*[^ (]\).*/\1/p' "$log" | tr _ ' '); then
        echo "ctl: PASS $name (planted fault caught by '${wanted//_/ }', $summary)"
        passed=$((passed + 1))
    else
        echo "ctl: FAIL $name ('${wanted//_/ }' must fail but did not, status $status, $summary), log $log"
        failed=$((failed + 1))
    fi
done

# Every check of the passing cases must have failed under some planted fault
sort -u "$out/names.pass" >"$out/names.pass.sorted"
sort -u "$out/names.caught" >"$out/names.caught.sorted"
never=$(comm -23 "$out/names.pass.sorted" "$out/names.caught.sorted")
total=$(wc -l <"$out/names.pass.sorted")
if [ -n "$never" ]; then
    echo "ctl: checks never seen failing under a planted fault, $(echo "$never" | wc -l) of $total:"
    echo "$never" | sed 's/^/  /'
    if [ "${CTL_REQUIRE_CAUGHT:-1}" = 1 ]; then
        failed=$((failed + 1))
    fi
else
    echo "ctl: every one of $total checks seen failing under a planted fault"
    passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
