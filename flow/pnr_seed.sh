#!/usr/bin/env bash
# Place and route one seed
set -u -o pipefail
if [ $# -lt 5 ]; then
    echo "usage: pnr_seed.sh DIR SEED CPU_SECONDS WALL_SECONDS NEXTPNR_COMMAND..." >&2
    exit 2
fi
dir=$1 seed=$2 cpu_limit=$3 wall_limit=$4
shift 4

# Clear the last run of this seed
mkdir -p "$dir"
rm -f "$dir/routed.json" "$dir/routed.config" "$dir/report.json" "$dir/status" "$dir/usage"
echo "pnr: seed $seed started, limits $cpu_limit s of processor and $wall_limit s of wall time, log $dir/pnr.log"

# Route in a session of its own
# The kernel's automatic session groups share the processor between
# sessions, so a seed left in make's session would split one share with
# every stage there. The processor limit ends a stalled router whatever the
# load, and the wall-clock bound only catches a seed that gets no processor.
# The hard limit a minute later kills a seed that survives SIGXCPU. Core
# dumps are off because a seed holds gigabytes.
start=$(date +%s)
status=0
setsid timeout "$wall_limit" prlimit --cpu="$cpu_limit:$((cpu_limit + 60))" --core=0 \
    "$@" --seed "$seed" --write "$dir/routed.json" --textcfg "$dir/routed.config" \
    --report "$dir/report.json" --detailed-timing-report --log "$dir/pnr.log" -q || status=$?
wall=$(( $(date +%s) - start ))

# Record the processor time of the seed
times > "$dir/times.txt"
processor=$(awk 'NR == 2 {
    total = 0
    for (field = 1; field <= 2; field++) {
        split($field, part, "m")
        total += part[1] * 60 + part[2]
    }
    printf "%.0f", total
}' "$dir/times.txt")
printf 'processor %s\nwall %s\ncpu_limit %s\nwall_limit %s\n' "$processor" "$wall" "$cpu_limit" "$wall_limit" \
    > "$dir/usage"
echo "$status" > "$dir/status"
echo "pnr: seed $seed finished with status $status after $processor s of processor and $wall s of wall time"
