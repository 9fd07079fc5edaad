#!/bin/sh
# Builds and runs one unit testbench: run.sh NAME [plusargs]
set -e
name=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/$name
mkdir -p "$out"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module ${name}_tb -Mdir "$out" -o sim \
  "$root/rtl/rwb_pkg.sv" $(sed "s|^|$root/|" "$root/tests/unit/$name.f") \
  "$root/tests/unit/${name}_tb.sv" > "$out/build.log"
"$out/sim" "$@"
