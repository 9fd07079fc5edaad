#!/bin/sh
# Runs every unit testbench and ends on a count of passed and failed benches.
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
passed=0
failed=0
for list in tests/unit/*.f; do
    name=$(basename "$list" .f)
    [ -f "tests/unit/${name}_tb.sv" ] || continue

    # runner by the SRAM models the bench needs
    case $name in
        rwb_event_buffer) runner=tests/unit/run_kit.sh ;;
        *) runner=tests/unit/run_tile_kit.sh ;;
    esac

    log=build/unit/$name.log
    mkdir -p build/unit
    if sh "$runner" "$name" > "$log" 2>&1 \
        && grep -qE '^PASS |^1 passed, 0 failed' "$log" \
        && ! grep -qE 'FAIL|%Error|Assertion failed' "$log"; then
        echo "unit $name: pass"
        passed=$((passed + 1))
    else
        echo "unit $name: FAIL (see $log)"
        tail -5 "$log"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
