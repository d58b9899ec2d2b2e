#!/usr/bin/env bash
# Scheduling share of a release stage
share=$1
target=${2#--target=}
shift 2

# Keep the shell calls of make functions and the full-share stages as they are
if [ -z "$target" ] || [ "$share" = full ]; then
    exec /bin/bash "$@"
fi

# Run the recipe in a session of its own at nice 10
# The kernel's automatic session groups share the processor between
# sessions, so nice alone would rank the recipe only against make's own
# session. The new session's group is lowered from inside it, because
# writing the group before the child has left make's session would lower
# make and the seeds. Without session groups the file is absent and nice
# still ranks the recipe below the seeds.
setsid /bin/bash -c 'echo 10 > /proc/self/autogroup 2> /dev/null; exec nice -n 10 /bin/bash "$@"' stage "$@" &
child=$!

# Pass a stop on to the whole session
trap 'kill -TERM -- "-$child" 2> /dev/null' TERM INT HUP
wait "$child"
status=$?
while kill -0 "$child" 2> /dev/null; do
    wait "$child"
    status=$?
done
exit $status
