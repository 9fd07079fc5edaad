#!/bin/sh
key=$1
shift
row=$(grep -E "^$key[[:space:]]" signoff/pending 2>/dev/null | head -1)
start=$(date +%s)
if "$@"; then
    seconds=$(( $(date +%s) - start ))
    if [ -n "$row" ]; then
        echo "ci $key: passes but is still listed in signoff/pending; remove the row ($seconds s)"
        exit 1
    fi
    echo "ci $key: pass ($seconds s)"
    exit 0
fi
seconds=$(( $(date +%s) - start ))
if [ -n "$row" ]; then
    echo "ci $key: FAIL, open in signoff/pending: ${row#"$key"} ($seconds s)"
    exit 0
fi
echo "ci $key: FAIL ($seconds s)"
exit 1
