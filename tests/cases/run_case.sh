#!/bin/sh
# Runs one directed case of the testbench: run_case.sh NAME OUT [PLUSARGS]
name=$1
out=$2
shift 2
log=$out/$name.log
if [ $# -eq 0 ]; then
    set -- +test="$name" +seed=21
fi
"$out/obj/Vlinnet_rwb_tb" "$@" +period_ns=7.8125 > "$log" 2>&1
if grep -q '^BENCH PASS' "$log" && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "case $name: pass"
    exit 0
fi
echo "case $name: FAIL (see $log)"
grep -m 5 'BENCH ERROR' "$log"
exit 1
