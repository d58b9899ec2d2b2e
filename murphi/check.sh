#!/bin/bash
# Murphi model runs
set -u -o pipefail

out=${1:?usage: check.sh BUILD_DIR}
limit=${MODEL_LIMIT:-300}
threads=${MODEL_THREADS:-0}
here=$(cd "$(dirname "$0")" && pwd)
passed=0
failed=0

# Refuse to run without the tools
for tool in rumur gcc timeout; do
    if ! command -v $tool > /dev/null; then
        echo "check.sh: $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
mkdir -p "$out"

# Run one configuration and judge its verdict
run() {
    local name=$1 source=$2
    shift 2
    echo "== $name"
    sed "$@" "$source" > "$out/$name.m" || { failed=$((failed + 1)); return; }
    if ! rumur --deadlock-detection stuck --threads "$threads" "$out/$name.m" --output "$out/$name.c" > "$out/$name.rumur.log" 2>&1 \
        || ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
        echo "$name: did not build"
        failed=$((failed + 1))
        return
    fi
    local start=$SECONDS
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
    local status=$?
    local took=$((SECONDS - start))
    grep -A2 "^State Space Explored" "$out/$name.log" | tail -1 | sed 's/^\s*/   /'
    if [ $status -eq 124 ]; then
        echo "$name: FAIL, not finished in $limit s"
        failed=$((failed + 1))
    elif [ $status -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
        echo "$name: FAIL after $took s"
        grep -A2 "error trace for the error" "$out/$name.log" | tail -1
        failed=$((failed + 1))
    else
        echo "$name: pass in $took s"
        passed=$((passed + 1))
    fi
}

# Run a planted fault, which must end in an error
plant() {
    local name=$1 source=$2
    shift 2
    echo "== $name (planted, must fail)"
    sed "$@" "$source" > "$out/$name.m" || { failed=$((failed + 1)); return; }
    if cmp -s "$source" "$out/$name.m"; then
        echo "$name: FAIL, the plant did not change the model"
        failed=$((failed + 1))
        return
    fi
    if ! rumur --deadlock-detection stuck --threads "$threads" "$out/$name.m" --output "$out/$name.c" > "$out/$name.rumur.log" 2>&1 \
        || ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
        echo "$name: did not build"
        failed=$((failed + 1))
        return
    fi
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
    local status=$?
    if [ $status -ne 124 ] && grep -q "error trace for the error" "$out/$name.log"; then
        echo "$name: failed as it must"
        grep -A2 "error trace for the error" "$out/$name.log" | tail -1 | sed 's/^\s*/   /'
        grep -A2 "^State Space Explored" "$out/$name.log" | tail -1 | sed 's/^\s*/   /'
        passed=$((passed + 1))
    else
        echo "$name: FAIL, the planted fault was not caught (exit $status)"
        failed=$((failed + 1))
    fi
}

run ports "$here/ports.m" -e ''
run replay_reset "$here/replay.m" -e ''
run replay_reboot "$here/replay.m" -e 's/^  RESETS: 1;/  RESETS: 0;/'
run replay_three_sessions "$here/replay.m" -e 's/^  NSESS: 2;/  NSESS: 3;/' -e '/^liveness/,$d'
run pipeline "$here/pipeline.m" -e ''
run config "$here/config.m" -e ''
run config_large "$here/config.m" -e 's/^  ADDRS: 2;/  ADDRS: 3;/' -e 's/^  WRITES: 3;/  WRITES: 4;/' \
    -e 's/^  SYS_RESETS: 1;/  SYS_RESETS: 2;/'
plant config_reset_clears "$here/config.m" \
    -e 's/^  -- taken stays written$/  -- taken stays written\n  for a: addr_t do live[a] := 0; end;/'
run delay_tags "$here/delay_tags.m" -e ''
plant delay_tags_any_tag "$here/delay_tags.m" -e 's/matches := in_period & m.tag = tag;/matches := in_period;/'
plant delay_tags_alias "$here/delay_tags.m" -e 's/!in_period & !old_in_flight() & /!in_period \& /'
plant delay_tags_alias_data "$here/delay_tags.m" -e 's/!in_period & !old_in_flight() & /!in_period \& /' \
    -e '/acknowledgement taken for another request/d'

run ports_aux "$here/ports_aux.m" -e ''
run ports_aux_long_stall "$here/ports_aux.m" -e 's/^  STALL: 2;/  STALL: 3;/' -e 's/^  GAP: 3;/  GAP: 4;/'
plant ports_aux_activity "$here/ports_aux.m" -e 's/^  aux_slot\[index\].tag := w;$/&\n  age[p] := 0;/'
plant ports_aux_ends_lost "$here/ports_aux.m" -e 's/^  aux_slot\[index\].tag := w;$/&\n  mode := Running;/'
plant ports_aux_no_window "$here/ports_aux.m" -e 's/^  if !lead_ok | w = 0 | w = SLOTS then$/  if !lead_ok then/'
plant ports_aux_no_duplicate "$here/ports_aux.m" -e 's/^  if aux_slot\[index\].full & aux_slot\[index\].tag = w then$/  if false then/'
plant ports_aux_plays_lost "$here/ports_aux.m" -e 's/^  return aux_good & mode = Running;$/  return aux_good;/'
plant ports_aux_anchor_kept "$here/ports_aux.m" -e 's/^  if anchor_valid & anchor_lag >= STALL & mode = Running then$/  if false then/'
plant ports_aux_anchor_alone "$here/ports_aux.m" -e '/^  -- Drop a stale anchor$/,/^  end;$/{/audio_running := false;/d}'
plant ports_aux_flag_kept "$here/ports_aux.m" -e '/^  -- Enter the lost state$/,/^  end;$/{/aux_good := false;/d}'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
