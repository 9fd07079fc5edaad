#!/bin/sh
status=0
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "FAIL $log: no log"
        status=1
    elif [ "$(tail -n 1 "$log")" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
        echo "FAIL $log: $(grep -m 1 -E 'BENCH (FAIL|ERROR)|Error' "$log" | cut -c 1-160)"
        status=1
    else
        echo "pass $log"
    fi
done
exit $status
