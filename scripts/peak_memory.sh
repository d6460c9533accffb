#!/bin/sh
# runs a command in a session of its own and prints the peak of its processes'
# summed resident memory, sampled every 5 s, and its time; exits as it does
label=$1
shift
start=$(date +%s)
setsid "$@" &
pid=$!
peak=0
while kill -0 "$pid" 2>/dev/null; do
    rss=$(ps -o rss= -s "$pid" 2>/dev/null | awk '{ sum += $1 } END { print sum + 0 }')
    [ "$rss" -gt "$peak" ] && peak=$rss
    sleep 5
done
wait "$pid"
status=$?
echo "$label: peak memory $peak kB over its processes (sampled every 5 s), $(( $(date +%s) - start )) s, exit $status"
exit $status
